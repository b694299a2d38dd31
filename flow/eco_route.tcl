# ECO on the routed database, fourth session: routes the nets that flow/eco_edit.tcl
# changed, with every other wire held where it is, and writes 6_1_fill.odb and .sdc of the
# variant 'eco'.
#
# A detailed route of the whole die costs three hours and 48 GB here, however few nets
# changed, and one run on the edited database from disk started over on every net (3.9
# million violations at half of the first pass, runs/r13). So the router is shown only
# the changed nets: every other net with wires is made a special net for the length of
# the route, its wires copied as special wiring, which the router treats as fixed metal,
# and its own wire set aside. The design is read from DEF: on a database from disk that
# held the flow's pin access, the router crashed while writing its access points (tried
# on a small design). After the route each held net gets its own wire back, unchanged,
# and the copies are deleted.

foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] \
               [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
  read_lef $lef
}
set def $::env(RESULTS_DIR)/5_6_eco_edit.def
# The DEF reader wants a width for every routing layer in each non-default rule, and the
# tree's trunk rule (flow/post_cts.tcl) names only M1 to M7 (ODB-0387). It reads on past
# that; the counts below must then match the DEF's own.
read_def -continue_on_errors $def
set block [ord::get_db_block]
set expected [dict create]
set section ""
set net_names [dict create]
set file [open $def]
while {[gets $file line] >= 0} {
  if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS|NONDEFAULTRULES) ([0-9]+) ;} $line -> section count]} {
    dict set expected $section $count
  } elseif {[regexp {^END } $line]} {
    set section ""
  } elseif {($section eq "NETS" || $section eq "SPECIALNETS") && [regexp {^\s*- (\S+)} $line -> name]} {
    dict set net_names $name 1
  }
}
close $file
# A supply net with some pins joined as ordinary connections is in both net sections.
dict set expected NETS [dict size $net_names]
dict unset expected SPECIALNETS
set found [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] \
  NETS [llength [$block getNets]] NONDEFAULTRULES [llength [$block getNonDefaultRules]]]
dict for {section count} $found {
  if {![dict exists $expected $section] || [dict get $expected $section] != $count} {
    utl::error FLW 472 "ECO: the DEF lists [expr {[dict exists $expected $section] ? [dict get $expected $section] : "no"}] $section, the design read has $count"
  }
}
utl::info FLW 473 "ECO: DEF read whole: $found"
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# --- the nets to route
set reroute [dict create]
set file [open $::env(RESULTS_DIR)/5_6_eco_reroute.txt]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 461 "ECO: net $name of 5_6_eco_reroute.txt is not in the design"
  }
  dict set reroute $name $net
}
close $file
# A net with two or more pins and no wire is routed too.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $reroute [$net getName]] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    utl::warn FLW 462 "ECO: net [$net getName] has no wire and is routed too"
    dict set reroute [$net getName] $net
  }
}

# --- patches: the DEF's RECT entries, which the path iterator below does not return
set patches [dict create]
set file [open $def]
set in_nets 0
set current ""
set patch_count 0
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS [0-9]+ ;} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current $name
  }
  if {[regexp {(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
         $line -> layer x y dx1 dy1 dx2 dy2]} {
    dict lappend patches $current [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                     [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr patch_count
  } elseif {[regexp {RECT \(} $line]} {
    utl::error FLW 463 "ECO: unread RECT entry in the DEF's NETS: $line"
  }
}
close $file
if {!$in_nets} {
  utl::error FLW 464 "ECO: no NETS section in $def"
}

# --- cells of the changed nets, for the test below
# A new or moved cell can sit where a held net's metal on M1 or its via to M2 reaches
# beyond its own cell (r14's first route: 7 shorts between new buffers' nets and held
# nets, which the router may not move). Such a held net is routed again instead. The cells
# are those of the nets flow/eco_edit.tcl changed, not of nets released by a round before:
# with those too, the set grew from 429 to 799 held nets in r14's third round.
set bin 2000
set cell_bins [dict create]
set seen [dict create]
dict for {name net} $reroute {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    dict set seen [$inst getName] 1
    set box [$inst getBBox]
    set entry [list $inst [expr {[$box xMin] - 36}] [expr {[$box yMin] - 36}] \
                 [expr {[$box xMax] + 36}] [expr {[$box yMax] + 36}]]
    for {set bx [expr {[lindex $entry 1] / $bin}]} {$bx <= [lindex $entry 3] / $bin} {incr bx} {
      for {set by [expr {[lindex $entry 2] / $bin}]} {$by <= [lindex $entry 4] / $bin} {incr by} {
        dict lappend cell_bins $bx,$by $entry
      }
    }
  }
}
# --- held nets that an earlier round found in the router's way
set release_file $::env(RESULTS_DIR)/5_7_eco_release.txt
set released 0
if {[file exists $release_file]} {
  set file [open $release_file]
  while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 477 "ECO: net $name of 5_7_eco_release.txt is not in the design"
    }
    if {![dict exists $reroute $name]} {
      dict set reroute $name $net
      incr released
    }
  }
  close $file
}

proc over_changed_cell {net x1 y1 x2 y2} {
  upvar #0 cell_bins cell_bins bin bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $cell_bins $bx,$by]} {
        continue
      }
      foreach entry [dict get $cell_bins $bx,$by] {
        lassign $entry inst cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
          set own 0
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} {
              set own 1
            }
          }
          if {!$own} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# --- hold every other routed net
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set held {}
set boxes 0
set over_cells {}
set pitr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
foreach net [$block getNets] {
  $net clearGuides
  if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set shapes {}
  set conflict 0
  $pitr begin $wire
  while {[$pitr getNextPath $path]} {
    while {[$pitr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via $x $y]
        set low [$via getBottomLayer]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set low [$shape getTechLayer]
      }
      if {!$conflict && $low eq $m1 && [over_changed_cell $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set conflict 1
      }
    }
  }
  if {[dict exists $patches $name]} {
    foreach patch [dict get $patches $name] {
      lassign $patch layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      lappend shapes [list box $layer $x1 $y1 $x2 $y2]
      if {!$conflict && $layer eq $m1 && [over_changed_cell $net $x1 $y1 $x2 $y2]} {
        set conflict 1
      }
    }
    dict unset patches $name
  }
  if {$conflict} {
    odb::dbWire_destroy $wire
    dict set reroute $name $net
    lappend over_cells $name
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $item 1] [lindex $item 2] [lindex $item 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
    }
    incr boxes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
utl::info FLW 478 "ECO: [llength $over_cells] held nets reach over changed cells on M1 and are routed again: [lrange $over_cells 0 19]"
utl::info FLW 479 "ECO: $released nets released by an earlier round (5_7_eco_release.txt)"
set unplaced_patches 0
dict for {name list} $patches {
  if {![dict exists $reroute $name]} {
    incr unplaced_patches [llength $list]
  }
}
if {$unplaced_patches} {
  utl::error FLW 465 "ECO: $unplaced_patches RECT entries belong to no held net"
}
utl::info FLW 466 "ECO: [llength $held] nets held ($boxes shapes, $patch_count patches); [dict size $reroute] nets to route"
# The nets this round routes, for scripts/eco_held_check.py.
set file [open $::env(RESULTS_DIR)/5_7_eco_routed.txt w]
foreach name [lsort [dict keys $reroute]] {
  puts $file $name
}
close $file
if {[info exists ::env(ECO_ROUTE_LIST_ONLY)] && $::env(ECO_ROUTE_LIST_ONLY)} {
  utl::info FLW 480 "ECO: list of routed nets written; no route (ECO_ROUTE_LIST_ONLY)"
  exit
}

# --- route the changed nets, with the flow's layers and capacities
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_7_eco_congestion.rpt

set report $::env(REPORTS_DIR)/5_7_eco_drc.rpt
set drt_args [list -output_drc $report -verbose 1]
foreach {var flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend drt_args $flag $::env($var)
  }
}
file delete -force $report
detailed_route {*}$drt_args

# The router's own report: any marker left is a rule violation in the GDS. The router may
# not move a held wire, so a violation against one is mended by routing that net too: its
# name is added to 5_7_eco_release.txt and the stage stops, to be run again (the Makefile
# runs it up to three times). A second route in the same session is not an option: the
# global router then gave the released nets guides that reach none of their pins
# (DRT-0218, r14).
if {![file exists $report]} {
  utl::error FLW 470 "ECO: the router wrote no report (5_7_eco_drc.rpt)"
}
set markers 0
set release {}
set places {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set names [lmap {whole name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    puts "  $type: $names"
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && ![dict exists $reroute $name] && [$net getSigType] ni {POWER GROUND}} {
        lappend release $name
      }
    }
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    lappend places [list $x1 $y1 $x2 $y2 $layer]
  }
}
close $file
# A violation between routed nets alone (r14's second round: a short on M2 between two of
# them, in a place the held wires left too narrow) gets room: the held nets with metal
# within 0.3 um of it, on its layer or the next, are routed in the next round too (1 um,
# tried in r14, released 74 nets around one short in bank 2's logic and left 141
# violations there).
if {$markers && ![llength $release]} {
  set margin [ord::microns_to_dbu 0.3]
  set near {}
  foreach place $places {
    lassign $place x1 y1 x2 y2 layer_name
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    lappend near [list [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
                    [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}] $level]
  }
  foreach entry $held {
    lassign $entry net wire swire
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        set layer [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$sbox getBlockVia] getBottomLayer]}]
      } else {
        set layer [$sbox getTechLayer]
      }
      set level [$layer getRoutingLevel]
      foreach area $near {
        lassign $area ax1 ay1 ax2 ay2 alevel
        if {abs($level - $alevel) <= 1 && [$sbox xMin] < $ax2 && [$sbox xMax] > $ax1 && [$sbox yMin] < $ay2 && [$sbox yMax] > $ay1} {
          lappend release [$net getName]
          break
        }
      }
    }
  }
  utl::info FLW 481 "ECO: [llength [lsort -unique $release]] held nets within 0.3 um of the [llength $places] violation areas"
}
if {$markers} {
  if {[llength $release]} {
    set file [open $release_file a]
    foreach name [lsort -unique $release] {
      puts $file $name
    }
    close $file
  }
  utl::error FLW 468 "ECO: the router left $markers violations (5_7_eco_drc.rpt); [llength [lsort -unique $release]] held nets among them added to 5_7_eco_release.txt"
}

# --- the held nets get their own wires back
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
set unrouted {}
dict for {name net} $reroute {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 467 "ECO: [llength $unrouted] nets have no wire after the route: [lrange $unrouted 0 9]"
}
utl::info FLW 469 "ECO: [dict size $reroute] nets routed, no violation left"

# --- fillers and supplies; the DEF carries no global connection rules
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_6_eco_edit.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
