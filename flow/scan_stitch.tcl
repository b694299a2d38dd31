# Scan insertion, step 2: 16 chains stitched by location after global placement, each in one
# clock domain (14 clk_core, 1 clk_half, 1 clk_qtr). SDFH has only QN, so every chain inverts
# at each stage; the shift test accounts for that.

set block [ord::get_db_block]

# Clock domain of a register: walk back from its clock pin through clock gates and
# buffers to one of the three clock muxes.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [string map {\\ {}} [$driver getName]]
    if {[regexp {^u_clock_reset\.u_(core|half|qtr)_mux\.u_cell$} $name -> domain]} {
      return $domain
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {core {} half {} qtr {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    utl::error FLW 301 "no clock domain found for scan flop [$inst getName]"
  }
  lassign [center $inst] x y
  dict lappend flops $domain [list $x $y $inst]
}

# Core flops are cut into 14 vertical stripes of equal count, each a chain running
# up and down its stripe. The two divided domains are small and get one chain each.
proc stripes {members count} {
  set sorted [lsort -integer -index 0 $members]
  set total [llength $sorted]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set stripe [lsort -integer -index 1 [lrange $sorted $first $last]]
    lappend chains $stripe
  }
  return $chains
}

# Greedy nearest neighbour from the flop nearest the south pins.
proc nearest_path {members} {
  set left [lsort -integer -index 1 $members]
  set path [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left]} {
    lassign [lindex $path end] x y
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $path
}

set chains [stripes [dict get $flops core] 14]
lappend chains [nearest_path [dict get $flops half]]
lappend chains [nearest_path [dict get $flops qtr]]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A buffer beside each scan_in pin drives the chain's first SI. The ports were buffered
# before placement, while scan_in had no load, so without it a chain head hung straight on
# its port: scan_in[0], whose first flop lay near the pin, got no repair buffer and missed
# hold in shift by 7.6 ps and signoff's port buffer rule (runs/r13).
proc scan_in_buffer {block index} {
  set name "scan_in\[$index\]"
  set port [$block findBTerm $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect [port_net $block $name]
  [$buffer findITerm Y] connect $net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  return $net
}

# stitch: scan_in[k] -> buffer -> SI, QN -> next SI, last QN -> scan_out[k]
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    utl::error FLW 302 "scan chain $index is empty"
  }
  set net [scan_in_buffer $block $index]
  foreach item $chain {
    set inst [lindex $item 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }

  # scan_out is tied low in the RTL, and synthesis drives it through a buffer from the tie.
  # Once the chain drives the port, that buffer and tie go, or the port keeps two drivers.
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    set next NULL
    if {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  incr index
}

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
utl::info FLW 303 "scan chains stitched: [llength $chains] chains, lengths $lengths"
