# Before global routing: less capacity held back on M6 and M7
#
# flow/fastroute.tcl holds back a quarter of every layer's tracks for the detailed router,
# and the placer reads that too. Below the notch the ring macros block M1 to M4, so over
# them M6 is the only horizontal layer, and the last overflow of runs/r12 stood there, over
# the ring's west macros (x = 200 to 240 um, y = 40 to 85 um). M6 and M7 carry no cell pins,
# so the detailed router needs little room of its own there: a tenth is held back instead.
# Set here, at global routing only, so that placement keeps the stricter figure.

set_global_routing_layer_adjustment M6-M7 0.10

# Setup only in the flow's repair after global routing. With both corners loaded, the divided
# clocks get the slow corner's source latency at the fast corner as well, so their hold misses
# there are not real; flow/hold_repair.tcl repairs hold afterwards with the fast corner alone.
rename ::repair_timing_helper ::merger_repair_timing_both
proc ::repair_timing_helper {args} {
  ::merger_repair_timing_both -setup {*}$args
}

# Wires over 80 um get repeaters in the repair after global routing. After detailed routing
# r15 read 405.9 ps of slew at SS (Liberty's limit is 320 ps) on an 86 um net from an OR4x1,
# whose estimate had met the repair's 256 ps aim; r16 had 468 such nets over 60 um on x1
# drivers, and about 1,570 nets over 80 um in all.
proc ::repair_design_helper {} {
  log_cmd repair_design -verbose -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN)
}

# test_mode: select inverters by their muxes, and a buffer beside the far pins
# With TEST_MODE_BUFFER=1 (MERGER_TEST_MODE_BUFFER). The port on the south edge drives the
# core clock mux by the port, a cluster 93 um north, the clk_half mux 86 um west of it and
# the clk_qtr mux 30 um east, with no buffer: the repair leaves the net alone, since case
# analysis holds test_mode in both modes, and sign-off read 377.7 ps of slew at SS on six
# pins (r28) against Liberty's 320. A BUFx6f by the far pins took them under the limit in
# r24, but the clk_qtr mux's select inverter, which flow/pre_cts.tcl places with the
# clk_qtr divider at the clk_core pin, then drove 140 um to its mux alone (332.2 ps). So
# each divided mux's select inverter moves beside its mux cell first, then one BUFx6f goes
# at the middle of the pins more than 40 um from the port and drives them; the port keeps
# the near ones. Only the moved and new cells are legalized.
if {[info exists ::env(MERGER_TEST_MODE_BUFFER)] && $::env(MERGER_TEST_MODE_BUFFER)} {
  set block [ord::get_db_block]
  set old_insts [dict create]
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
  }
  set moved {}
  foreach domain {half qtr} {
    set inverter [$block findInst u_clock_reset.u_${domain}_mux.u_select_inv]
    set mux [$block findInst u_clock_reset.u_${domain}_mux.u_cell]
    if {$inverter eq "NULL" || $mux eq "NULL"} {
      utl::error FLW 539 "test_mode: the clk_$domain mux or its select inverter is missing"
    }
    lassign [$inverter getLocation] ix iy
    lassign [$mux getLocation] mx my
    $inverter setLocation $mx $my
    $inverter setPlacementStatus PLACED
    lappend moved $inverter
    utl::info FLW 540 [format "test_mode: clk_%s select inverter moved %.1f um to its mux" $domain \
      [ord::dbu_to_microns [expr {abs($ix - $mx) + abs($iy - $my)}]]]
  }
  set port [$block findBTerm test_mode]
  set box [[lindex [$port getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  set xs {}
  set ys {}
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst in $moved} {
      lassign [$inst getLocation] x y
    } else {
      lassign [$iterm getAvgXY] found x y
    }
    if {[ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]] > 40} {
      lappend far [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $far] < 2} {
    utl::error FLW 541 "test_mode: [llength $far] pins more than 40 um from the port, expected the clusters"
  }
  set cx [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
  set cy [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets test_mode] -load_pins $far \
    -location [list $cx $cy] -buffer_name test_mode_buffer -net_name test_mode_far
  set new_insts {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
      lappend new_insts $inst
    } elseif {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $new_insts] != 1} {
    utl::error FLW 542 "test_mode: insert_buffer added [llength $new_insts] cells, not one"
  }
  set buffer [lindex $new_insts 0]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lassign [$buffer getLocation] bx by
  utl::info FLW 543 [format "test_mode: %s (%s) at (%.1f, %.1f) um drives %d of its pins" [$buffer getName] \
    [[$buffer getMaster] getName] [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] [llength $far]]
}
