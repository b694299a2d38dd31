# Before the tree: divider paths, clock wire parasitics and the SRAM clock pins

set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, nearly three times what the trunk sees
# on M5, so the builder would oversize the tree and overstate insertion delay. With
# CLOCK_PLAN=2 the trunk runs on M6 and M7.
if {[info exists ::env(MERGER_CLOCK_PLAN)] && $::env(MERGER_CLOCK_PLAN) == 2} {
  set_wire_rc -clock -layers {M6 M7}
} else {
  set_wire_rc -clock -layer M5
}

proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  utl::error FLW 410 "instance $name not found"
}

# divider to mux
# Synthesis drives each divided mux from the counter through the inverter and buffer that
# also serve the phase logic, so the divided clocks' source latency would follow data
# loads. Each mux gets an inverter of its own, straight from the counter's QN, and the
# phase logic gets a buffer beside the counter.
set master [[ord::get_db] findMaster INVx3_ASAP7_75t_SL]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach {domain bit} {half 0 qtr 1} {
  set counter [find_inst "u_clock_reset.count_q\[$bit\]\$_SDFF_PN0_"]
  set counter_net [[$counter findITerm QN] getNet]
  set phase_buffer [odb::dbInst_create $block $buffer_master u_clock_reset.count_q_${bit}_phase_buffer]
  set phase_net [odb::dbNet_create $block u_clock_reset.count_q_${bit}_phase]
  foreach iterm [$counter_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $phase_net
    }
  }
  [$phase_buffer findITerm A] connect $counter_net
  [$phase_buffer findITerm Y] connect $phase_net

  set mux_pin [[find_inst u_clock_reset.u_${domain}_mux.u_cell] findITerm A1]
  set inverter [odb::dbInst_create $block $master u_clock_reset.u_${domain}_mux.u_divider_inv]
  set net [odb::dbNet_create $block u_clock_reset.${domain}_divider]
  [$inverter findITerm A] connect $counter_net
  [$inverter findITerm Y] connect $net
  $mux_pin disconnect
  $mux_pin connect $net
  foreach inst [list $phase_buffer $inverter] {
    $inst setLocation {*}[$counter getLocation]
    $inst setPlacementStatus PLACED
  }
}

# The divider, the muxes and the clock gates are on the clock path, so they take the
# fast flavor.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
  }
}
foreach {name cell} {count_q[0]$_SDFF_PN0_ DFFHQNx2_ASAP7_75t_SL count_q[1]$_SDFF_PN0_ DFFHQNx2_ASAP7_75t_SL
                     u_core_mux.u_cell AO22x2_ASAP7_75t_SL u_half_mux.u_cell AO22x2_ASAP7_75t_SL
                     u_qtr_mux.u_cell AO22x2_ASAP7_75t_SL} {
  [find_inst u_clock_reset.$name] swapMaster [[ord::get_db] findMaster $cell]
}

# divider
# The divided clocks pass the divider, its inverter and their mux (about 95 ps at SS) before
# their trees start, so each divider half sits where its own tree comes out early enough.
# With both at the core root, clk_qtr reached the export registers 80 ps after the core
# registers that they exchange data with and the core root took 84 ps of trim; with both at
# the clk_core pin, clk_half came 45 ps late at the feed registers (runs/r16). So the
# clk_qtr bit sits at the pin, beside the notch, and the clk_half bit beside its own mux,
# nearer the feeds (placed after the trees below). Each divided mux goes to the root
# of its own tree (flow/clock_tree.tcl), and flow/post_cts.tcl buffers the wire to it.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[$pin_box yMax] + [ord::microns_to_dbu 3.0]}]]
set divider(qtr) {count_q[1]$_SDFF_PN0_ count_q_1_phase_buffer u_qtr_mux.u_select_inv u_qtr_mux.u_divider_inv}
set divider(half) {count_q[0]$_SDFF_PN0_ count_q_0_phase_buffer u_half_mux.u_select_inv u_half_mux.u_divider_inv}
foreach name $divider(qtr) {
  set inst [find_inst u_clock_reset.$name]
  $inst setLocation {*}$pin_location
  $inst setPlacementStatus PLACED
}

# clock gate groups
# Synthesis gives one clock gate to each enable, and some drive 256 to 531 registers, so the
# builder put three or four buffer levels under each gate and delayed every other branch to
# the same depth (runs/r07). Each gate's registers are split by location into groups, with a
# copy of the gate for each group; every copy has the gate's clock, enable and test enable,
# so each register sees the same gated clock. Each copy drives its registers directly, with
# no buffer under it (flow/clock_tree.tcl), so a group takes at most GATE_GROUP registers
# (MERGER_GATE_GROUP; 24 unless set) within 36 um of width plus height. With 24, the leaves
# of 23 and 24 registers came within 1.3 ps of sign-off's 60 ps clock-pin slew at TT in r41
# (58.7 ps) and missed it by 9.0 ps in r43 (69.0 ps: 47.0 ps at the ICGx4 output and 22 ps
# more on the leaf wire). A group of at most 18 cuts the load on the gate and the length of
# the leaf wire by about a quarter each; the Makefile sets 18 for CLOCK_PLAN=2.
set group_size [expr {[info exists ::env(MERGER_GATE_GROUP)] ? $::env(MERGER_GATE_GROUP) : 24}]
if {![string is integer -strict $group_size] || $group_size < 2 || $group_size > 64} {
  utl::error FLW 565 "GATE_GROUP $group_size is not a register count from 2 to 64"
}
set group_span [ord::microns_to_dbu 36.0]
# GATE_CELL (MERGER_GATE_CELL) names the copies' master, ICGx4_ASAP7_75t_SL unless set.
set gate_cell [expr {[info exists ::env(MERGER_GATE_CELL)] ? $::env(MERGER_GATE_CELL) : "ICGx4_ASAP7_75t_SL"}]
set gate_master [[ord::get_db] findMaster $gate_cell]
if {$gate_master eq "NULL" || ![string match ICG* $gate_cell]} {
  utl::error FLW 538 "GATE_CELL $gate_cell is not a clock gate of the libraries"
}

# Groups of at most size sinks and, where span is given, at most span (dbu) wide plus high.
proc split_group {sinks size {span 0}} {
  set count [llength $sinks]
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($span == 0 || $dx + $dy <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set parts [expr {max(2, int(ceil(double($count) / $size)))}]
  set half [expr {int(ceil($parts / 2.0)) * $count / $parts}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_group [lrange $sorted $half end] $size $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  $gate swapMaster $gate_master
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_group $sinks $group_size $group_span] {
    if {$index > 0} {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
utl::info FLW 405 "[llength $gates] clock gates, $copies copies for groups of at most $group_size registers"

# clock gates
# The placer puts each clock gate by its enable logic, often far from the registers it
# drives, so the tree would run a long wire into the gate and another out of it. Each gate
# moves to the middle of its registers, where its own tree starts.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
}
detailed_placement
utl::info FLW 404 "$moved clock gates moved to the middle of their registers"

# clock trees
source $::env(MERGER_ROOT)/flow/clock_tree.tcl
foreach name $divider(half) {
  set inst [find_inst u_clock_reset.$name]
  $inst setLocation {*}[[find_inst u_clock_reset.u_half_mux.u_cell] getLocation]
  $inst setPlacementStatus PLACED
}
detailed_placement
