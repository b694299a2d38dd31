# Own floorplan and scan check on a placed database and the flow settings: utilization over
# the L, notch keep-out, pin sides, macro orientation, scan chains and routing layers.
# env: CHECK_ODB (placed), CHECK_FLOORPLAN_ODB (floorplan, for the starting utilization),
#      CHECK_CONFIG (flow/config.mk)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# outline: an L whose notch is the die box minus the die polygon
proc outline {block} {
  set box [$block getDieArea]
  set xs {}
  set ys {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend xs [$point getX]
    lappend ys [$point getY]
  }
  set inner_x [lindex [lsort -integer -unique $xs] 1]
  set inner_y [lindex [lsort -integer -unique $ys] 1]
  if {[llength [lsort -unique $xs]] != 3 || [llength [lsort -unique $ys]] != 3} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list $inner_x $inner_y]]
}

proc utilization {block} {
  lassign [outline $block] x0 y0 x1 y1 notch
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  if {[llength $notch]} {
    lassign $notch notch_x notch_y
    set area [expr {$area - double($x1 - $notch_x) * ($y1 - $notch_y)}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / $area}]
}

# starting utilization, with the scan flops in place
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set start [utilization $floorplan_block]
puts [format "utilization at floorplan: %.2f%% over the L" $start]
if {abs($start - 52.0) > 1.0} {
  fail [format "starting utilization %.2f%%, target 52%% +/- 1" $start]
}
set scan_at_floorplan 0
set plain_at_floorplan 0
foreach inst [$floorplan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_at_floorplan
  } elseif {[string match DFFHQN* $master] && ![string match u_clock_reset.count_q* [plain [$inst getName]]]} {
    incr plain_at_floorplan
  }
}
if {$plain_at_floorplan} {
  fail "$plain_at_floorplan DFFHQN flops left unswapped at floorplan"
}
odb::dbDatabase_destroy $floorplan_db
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts [format "utilization placed: %.2f%% over the L" [utilization $block]]
set placed 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr placed
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "placed instances without taps: %d, standard-cell area %.0f um2" $placed $cell_area]

# the L and its notch
lassign [outline $block] die_x0 die_y0 die_x1 die_y1 notch
if {![llength $notch]} {
  fail "the die is not an L-shaped polygon"
  set notch [list $die_x1 $die_y1]
}
lassign $notch notch_x notch_y
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set notch_w [expr {$die_x1 - $notch_x}]
set notch_h [expr {$die_y1 - $notch_y}]
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um at the upper right" \
  [um $width] [um $height] [um $notch_w] [um $notch_h]]
if {abs(double($width) / $height - 1.6) > 0.02} {
  fail [format "bounding box aspect %.3f, expected 1.6" [expr {double($width) / $height}]]
}
if {abs(double($notch_w) / $width - 0.40) > 0.01 || abs(double($notch_h) / $height - 0.45) > 0.01} {
  fail "notch is not 40% of the width by 45% of the height"
}

# notch keep-out: no cell or macro reaches into it
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr intruders
    if {$intruders <= 5} {
      fail "[plain [$inst getName]] lies in the notch"
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more instances in the notch"
}

# macros: orientation, flush edges, facing channels
set core [$block getCoreArea]
set tolerance [ord::microns_to_dbu 0.1]
proc macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [plain [$inst getName]] eq $name} {
      return $inst
    }
  }
  fail "macro $name not found"
  return ""
}
proc expect_orient {inst orients} {
  if {$inst ne "" && [$inst getOrient] ni $orients} {
    fail "[plain [$inst getName]] is [$inst getOrient], expected [join $orients { or }]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *R90* [$inst getOrient]] || [string match *R270* [$inst getOrient]]} {
    fail "[plain [$inst getName]] is rotated ([$inst getOrient]); fakeram pins must stay on a vertical edge"
  }
}
set channel_low [ord::microns_to_dbu 9.0]
set channel_high [ord::microns_to_dbu 11.0]
for {set bank 0} {$bank < 8} {incr bank} {
  set window [macro $block "g_bank\[$bank\].u_bank.u_window_ram.u_macro"]
  set state [macro $block "g_bank\[$bank\].u_bank.u_state_ram.u_macro"]
  if {$window eq "" || $state eq ""} {
    continue
  }
  if {$bank < 4} {
    expect_orient $window MY
    expect_orient $state R0
    foreach inst [list $window $state] {
      if {[$core yMax] - [[$inst getBBox] yMax] > $tolerance + [ord::microns_to_dbu 0.05]} {
        fail "[plain [$inst getName]] is not flush with the north edge"
      }
    }
  } else {
    expect_orient $window R180
    expect_orient $state MX
    foreach inst [list $window $state] {
      if {[[$inst getBBox] yMin] - [$core yMin] > $tolerance} {
        fail "[plain [$inst getName]] is not flush with the south edge"
      }
    }
  }
  set channel [expr {[[$state getBBox] xMin] - [[$window getBBox] xMax]}]
  if {$channel < $channel_low || $channel > $channel_high} {
    fail [format "bank %d channel %.2f um, expected about 10" $bank [um $channel]]
  }
  if {[[$window getBBox] xMax] > $notch_x} {
    fail "bank $bank reaches past the notch's inner edge"
  }
}
foreach bank {0 4} {
  set window [macro $block "g_bank\[$bank\].u_bank.u_window_ram.u_macro"]
  if {$window ne "" && [[$window getBBox] xMin] - [$core xMin] > $tolerance} {
    fail "bank $bank is not flush with the west edge"
  }
}
foreach {index orient} {0 R180 1 MX 2 R180 3 MX} {
  set inst [macro $block "u_release.g_ring_data\[$index\].u_data_ram.u_macro"]
  if {$inst eq ""} {
    continue
  }
  expect_orient $inst $orient
  if {[[$inst getBBox] xMin] < $notch_x || [[$inst getBBox] yMin] - [$core yMin] > $tolerance} {
    fail "ring data macro $index is not on the south edge under the notch"
  }
}
set desc [macro $block "u_release.u_desc_ram.u_macro"]
expect_orient $desc {MX R0}
if {$desc ne "" && ([[$desc getBBox] xMax] < $notch_x || [[$desc getBBox] yMin] - [$core yMin] > $tolerance)} {
  fail "descriptor macro is not on the south edge under the notch"
}
set ring3 [macro $block "u_release.g_ring_data\[3\].u_data_ram.u_macro"]
if {$ring3 ne "" && [$core xMax] - [[$ring3 getBBox] xMax] > $tolerance} {
  fail "ring data macro 3 is not flush with the east edge"
}

# pins: sides of the L
proc pin_side {bterm die_x0 die_y0 notch_x notch_y} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    return none
  }
  if {[$box xMin] == $die_x0} { return west }
  if {[$box yMin] == $die_y0} { return south }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch_south }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch_west }
  return other
}
set south_low [ord::microns_to_dbu 1e9]
set south_high 0
foreach bank {7} {
  set state [macro $block "g_bank\[$bank\].u_bank.u_state_ram.u_macro"]
  if {$state ne ""} { set south_low [[$state getBBox] xMax] }
}
if {$desc ne ""} {
  set south_high [[$desc getBBox] xMin]
}
# With CLOCK_PLAN=2 clk_core and scan_clk enter in the clock column that flow/layout.tcl
# computes from the macro slots, and the other south pins stay in the window.
set clock_plan [expr {[info exists ::env(MERGER_CLOCK_PLAN)] ? $::env(MERGER_CLOCK_PLAN) : 1}]
if {$clock_plan == 2} {
  source $::env(MERGER_ROOT)/flow/layout.tcl
  foreach name {clk_core scan_clk} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {abs($x - $::layout(clock_x)) > 1.0} {
      fail [format "%s at x = %.2f um, not in the clock column at x = %.2f um" $name $x $::layout(clock_x)]
    }
  }
}
set feed_a_low $die_y1
set feed_b_high 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side [pin_side $bterm $die_x0 $die_y0 $notch_x $notch_y]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[string match feed_* $name]} {
    set want west
    if {[string match feed_a_* $name]} {
      set feed_a_low [expr {min($feed_a_low, [$box yMin])}]
    } else {
      set feed_b_high [expr {max($feed_b_high, [$box yMax])}]
    }
  } elseif {[regexp {^export_data\[(\d+)\]$} $name -> bit]} {
    set want [expr {$bit < 256 ? "notch_south" : "notch_west"}]
  } elseif {$name in {export_valid export_ready}} {
    set want notch_west
  } else {
    set want south
    if {$clock_plan == 2 && $name in {clk_core scan_clk}} {
    } elseif {$box ne "" && ([$box xMin] < $south_low || [$box xMax] > $south_high)} {
      fail "$name is not between the south bank row and the ring"
    }
  }
  if {$side ne $want} {
    fail "pin $name on side $side, expected $want"
  }
  if {$box ne "" && [[$box getTechLayer] getName] ni {M4 M5}} {
    fail "pin $name on [[$box getTechLayer] getName]"
  }
}
if {$feed_a_low <= $feed_b_high} {
  fail "feed A pins are not all above feed B pins"
}

# scan chains
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^u_clock_reset\.u_(core|half|qtr)_mux\.u_cell$} [plain [$driver getName]] -> domain]} {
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
# Scan inputs and scan outputs reached from a net, through repair buffers.
proc scan_sinks {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}
set on_chain [dict create]
set domains {core 0 half 0 qtr 0}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set chain_domains {}
  set last ""
  while {1} {
    set sinks [scan_sinks $net]
    set scan_inputs {}
    set ports {}
    foreach sink $sinks {
      if {[string match *dbITerm* $sink]} { lappend scan_inputs $sink } else { lappend ports [$sink getName] }
    }
    if {[llength $scan_inputs] + [llength $ports] != 1} {
      fail "scan chain $index forks or breaks after $length flops ([llength $scan_inputs] scan inputs, ports: $ports)"
      break
    }
    if {[llength $ports]} {
      if {[lindex $ports 0] ne "scan_out\[$index\]"} {
        fail "scan chain $index ends at [lindex $ports 0]"
      }
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $on_chain [$inst getId]]} {
      fail "scan chain $index loops back to [plain [$inst getName]]"
      break
    }
    dict set on_chain [$inst getId] $index
    set domain [clock_domain $inst]
    if {$domain ni $chain_domains} {
      lappend chain_domains $domain
    }
    if {[regexp {u_(core|half|qtr)_sync} [plain [$inst getName]]]} {
      fail "scan chain $index passes a synchronizer flop [plain [$inst getName]]"
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $chain_domains] != 1} {
    fail "scan chain $index spans clock domains: $chain_domains"
  } else {
    dict incr domains [lindex $chain_domains 0]
  }
  puts "scan chain $index: $length flops, clock domain $chain_domains"
}
if {$domains ne {core 14 half 1 qtr 1}} {
  fail "chains per domain are $domains, expected core 14 half 1 qtr 1"
}
set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getId]] && [incr off_chain] <= 5} {
      fail "scan flop [plain [$inst getName]] is on no chain"
    }
  }
}
if {$off_chain > 5} {
  fail "[expr {$off_chain - 5}] more scan flops on no chain"
}
puts "scan flops: $scan_flops, on chains: [dict size $on_chain]"

# routing layers: flow settings and the database
set stream [open $::env(CHECK_CONFIG)]
set config [read $stream]
close $stream
if {![regexp {MIN_ROUTING_LAYER\s*=\s*M2\M} $config] || ![regexp {MAX_ROUTING_LAYER\s*=\s*M7\M} $config]} {
  fail "flow settings do not route signals on M2 to M7"
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
