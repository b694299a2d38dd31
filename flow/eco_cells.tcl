# ECO on the routed database with ECO_EDIT=3: a few new or larger cells, routed in
# OpenROAD's incremental form, every other wire kept. Reads 5_5_eco_swapped.odb (after
# flow/eco.tcl's swaps) and 5_4_eco.spef; writes 5_6_eco_cells.odb and its extraction
# 5_6_eco_cells.spef, which flow/eco_timing.tcl's sessions then read.
#
# The edits, each for a sign-off item of r20 that no threshold swap can mend:
#   test_mode: the port drove nine pins over about 300 um of wire, from the port on the
#     south edge to the clk_half mux 86 um west and the clk_qtr mux 30 um east of a cluster
#     93 um north; six pins read 368 ps at SS against Liberty's 320. The flow's repair
#     leaves the net alone, since case analysis holds it constant in both modes. One
#     BUFx6f goes at the middle of the sinks more than 40 um from the port and drives them;
#     the port keeps the near ones. (r23 put a BUFx2 at the port, which made it 479 ps.)
#   a clk_core port register far from those registers' mean clock arrival moves to another
#     copy of its own clock gate (below);
#   register clock pins over ECO_CLOCK_UPSIZE_PS at SS (70; the five pins over sign-off's 60
#     ps at TT read 75 to 77 ps at SS in r20): the clock gate that drives them goes one size
#     up (ICGx4 to ICGx5, one site wider).
#
# The route follows the recipe of 'signoff help closing' for an ECO round: fillers out,
# global_route -start_incremental, the edits, legalization with every other cell locked,
# the wires of each changed net removed, global_route -end_incremental, detailed_route,
# fillers and supply connections again. A pin that the router finds without an access
# point (DRT-1231, r21 and r22) has its net's wires removed and the route runs again, up
# to ECO_CELLS_ATTEMPTS times (4); the stage fails after that.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_swapped.odb 5_5_eco_swapped.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc inst_state {inst} {
  set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  lassign [$inst getLocation] x y
  return [list $master $x $y [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# --- slews on the routed wires, before any edit
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
  utl::error FLW 513 "ECO cells: $spef is missing"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set upsize_limit [expr {[info exists ::env(ECO_CLOCK_UPSIZE_PS)] ? $::env(ECO_CLOCK_UPSIZE_PS) : 70}]
set upsize [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $upsize_limit} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^ICGx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} {
        utl::error FLW 514 "ECO cells: clock pin [get_full_name $pin] at [format %.1f $slew] ps, driver $master is no clock gate"
      }
      set bigger [[ord::get_db] findMaster ICGx[expr {$size + 1}]_ASAP7_75t_$flavor]
      if {$bigger eq "NULL"} {
        utl::error FLW 515 "ECO cells: clock pin [get_full_name $pin] at [format %.1f $slew] ps, no larger gate than $master"
      }
      dict set upsize [$driver getName] [list $driver $bigger [format %.1f $slew]]
    }
  }
}

# --- clk_core port registers far from their mean clock arrival
# sign-off holds each clk_core register with a path to or from a clk_core port within 5% of
# the period (47.06 ps) of those registers' mean arrival at SS. In r20 one scan chain's last
# flop, g_bank[5].u_bank.result_window[19], read 341.8 ps against the mean of 292.8 (48.9
# ps). A register more than PORT_SKEW_GOAL ps (42) from the mean moves to the copy of its
# own clock gate (same gate, same enable) whose clock output is the least earlier that
# still brings it 10 ps inside the goal; its hold paths then have the later sessions'
# threshold swaps. The arrivals here are the late ones at SS; sign-off's are the middle of
# early and late, which differ from these by a near constant, so only differences count.
# test_mode and scan_en are left out: test_mode selects the clocks ahead of the port
# delays' reference pins, and a search from such an input does not end ('signoff help
# closing'); scan_en is held by case analysis in func.
set core_ports [get_ports {scan_in[*] scan_out[*] half_phase qtr_phase}]
set port_registers [dict create]
foreach port $core_ports {
  set direction [get_property $port direction]
  set found [expr {$direction eq "input" ?
    [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] :
    [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]}]
  foreach path_end $found {
    set pin [expr {$direction eq "input" ? [get_property $path_end endpoint] : [get_property $path_end startpoint]}]
    if {[get_property $pin is_port]} {
      continue
    }
    set clock [expr {$direction eq "input" ? [get_property $path_end endpoint_clock] : [get_property $path_end startpoint_clock]}]
    if {$clock eq "" || [get_name $clock] ne "clk_core"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] [get_property $clock_pin arrival_max_rise]
  }
}
set moves {}
if {[dict size $port_registers]} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $port_registers]] / [dict size $port_registers]}]
  set goal [expr {[info exists ::env(PORT_SKEW_GOAL)] ? $::env(PORT_SKEW_GOAL) : 42.0}]
  utl::info FLW 528 [format "ECO cells: %d clk_core port registers, mean clock arrival %.1f ps (late, SS)" \
    [dict size $port_registers] $mean]
  dict for {name arrival} $port_registers {
    set excess [expr {$arrival - $mean - $goal}]
    if {$excess <= 0} {
      continue
    }
    set inst [$block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 529 "ECO cells: port register $name at [format %.1f $arrival] ps is not behind a clock gate"
    }
    set stem [regsub {_copy[0-9]+$} [$gate getName] {}]
    set own [get_property [get_pins "[$gate getName]/GCLK"] arrival_max_rise]
    set best ""
    foreach copy [$block getInsts] {
      set copy_name [$copy getName]
      if {$copy_name ne $stem && [string first ${stem}_copy $copy_name] != 0} {
        continue
      }
      set gain [expr {$own - [get_property [get_pins "$copy_name/GCLK"] arrival_max_rise]}]
      if {$gain >= $excess + 10 && ($best eq "" || $gain < [lindex $best 1])} {
        set best [list $copy_name $gain]
      }
    }
    if {$best eq ""} {
      utl::error FLW 530 "ECO cells: port register $name at [format %.1f $arrival] ps has no copy of its gate early enough"
    }
    lappend moves [list $name [lindex $best 0] [lindex $best 1] $arrival]
  }
}

remove_fillers
global_route -start_incremental

set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [inst_state $inst]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_net [$net getName] [net_pins $net]
  }
}

# --- test_mode
set port [$block findBTerm test_mode]
set net [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set px [expr {([$box xMin] + [$box xMax]) / 2}]
set py [expr {([$box yMin] + [$box yMax]) / 2}]
set far {}
set xs {}
set ys {}
foreach iterm [$net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {[ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]] > 40} {
    lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $far] < 2} {
  # flow/pre_global_route.tcl buffers it before routing now
  utl::warn FLW 516 "ECO cells: test_mode has [llength $far] pins more than 40 um from its port; no buffer"
} else {
set cx [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
set cy [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets test_mode] -load_pins $far \
  -location [list $cx $cy] -buffer_name eco_test_mode_buffer -net_name eco_test_mode_far
utl::info FLW 517 [format "ECO cells: BUFx6f on test_mode at (%.1f, %.1f) um drives %d of its %d pins" \
  $cx $cy [llength $far] [expr {[llength [$net getITerms]] + [llength $far] - 1}]]
}

# --- port registers to an earlier copy of their gate
foreach move $moves {
  lassign $move name copy gain arrival
  set iterm [[$block findInst $name] findITerm CLK]
  set target ""
  foreach gate_iterm [[$block findInst $copy] getITerms] {
    if {[$gate_iterm isOutputSignal]} {
      set target [$gate_iterm getNet]
    }
  }
  $iterm disconnect
  $iterm connect $target
  utl::info FLW 531 [format "ECO cells: port register %s (%.1f ps, SS) to clock gate %s, %.1f ps earlier" \
    $name $arrival $copy $gain]
}

# --- clock gates one size up
dict for {name entry} $upsize {
  lassign $entry driver bigger slew
  set old [[$driver getMaster] getName]
  $driver swapMaster $bigger
  utl::info FLW 518 "ECO cells: $name from $old to [$bigger getName] (a register clock pin at $slew ps, SS)"
}

# --- legalization: only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [lindex [dict get $before_inst $name] 0] eq [lindex [inst_state $inst] 0] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  utl::error FLW 519 "ECO cells: legalization failed ($message)"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --- wires of every changed net
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set each [$iterm getNet]
    if {$each ne "NULL" && ![$each isSpecial]} {
      dict set reroute [$each getName] $each
    }
  }
}
foreach each [$block getNets] {
  if {![$each isSpecial] && (![dict exists $before_net [$each getName]] ||
                             [dict get $before_net [$each getName]] ne [net_pins $each])} {
    dict set reroute [$each getName] $each
  }
}
dict for {name each} $reroute {
  if {[$each getWire] ne "NULL"} {
    odb::dbWire_destroy [$each getWire]
  }
}
utl::info FLW 520 "ECO cells: [dict size $reroute] nets lose their wires: [lsort [dict keys $reroute]]"
global_route -end_incremental

# --- detailed route
set report $::env(REPORTS_DIR)/5_6_eco_cells_drc.rpt
set drt_args [list -output_drc $report -verbose 1]
foreach {var flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend drt_args $flag $::env($var)
  }
}
set attempts [expr {[info exists ::env(ECO_CELLS_ATTEMPTS)] ? $::env(ECO_CELLS_ATTEMPTS) : 4}]
proc route_once {} {
  global drt_args
  detailed_route {*}$drt_args
}
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  file delete -force $report
  set output ""
  if {![catch {tee -variable output route_once} message]} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name] || $attempt >= $attempts} {
    utl::error FLW 521 "ECO cells: the detailed route stopped in attempt $attempt: $message"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 522 "ECO cells: DRT-1231 names $pin_name, which is not a connected pin"
  }
  set each [$iterm getNet]
  utl::warn FLW 523 "ECO cells: route attempt $attempt stopped on $pin_name without an access point; net [$each getName] loses its wires"
  if {[$each getWire] ne "NULL"} {
    odb::dbWire_destroy [$each getWire]
  }
}
utl::info FLW 524 "ECO cells: detailed route took [expr {([clock seconds] - $start) / 60}] min in $attempt attempts"
if {![file exists $report]} {
  utl::error FLW 525 "ECO cells: the router wrote no report"
}
set markers 0
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $stream
if {$markers} {
  utl::error FLW 526 "ECO cells: the route left $markers violations ($report)"
}
if {![design_is_routed]} {
  utl::error FLW 527 "ECO cells: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_6_eco_cells.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco_cells.sdc

# Extraction for the timing sessions. It rewrites the wires' encoding in the database that
# it reads (flow/eco.tcl), so it runs after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_cells.spef
