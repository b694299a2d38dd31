# Before the tree: divider paths, clock wire parasitics and the SRAM clock pins

set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, nearly three times what the trunk sees
# on M5, so the builder would oversize the tree and overstate insertion delay.
set_wire_rc -clock -layer M5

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

# clock gate groups
# Synthesis gives one clock gate to each enable, and some drive 256 to 531 registers, so the
# builder put three or four buffer levels under each gate and delayed every other branch to
# the same depth (runs/r07). Each gate's registers are split by location into groups of at
# most 32, with a copy of the gate for each group; every copy has the gate's clock, enable
# and test enable, so each register sees the same gated clock. On the r09 placement this
# took the core registers' mean arrival at SS from 470 to 404 ps (runs/r10).
set group_size 32
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]

proc split_group {sinks size} {
  if {[llength $sinks] <= $size} {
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
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set count [llength $sorted]
  set parts [expr {int(ceil(double($count) / $size))}]
  set half [expr {int(ceil($parts / 2.0)) * $count / $parts}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_group [lrange $sorted $half end] $size]]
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
  foreach group [split_group $sinks $group_size] {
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

# SRAM clock pins
# The tree builder would give the 21 macros a tree of their own, balanced against nothing,
# so we take them off the root net now and hang them on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 401 "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [$inst getName]
  $iterm disconnect
}
utl::info FLW 402 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
