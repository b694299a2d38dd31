# After global routing: test_mode's buffer and the divided muxes' select inverters
#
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
#
# This session runs after global routing and its repairs, before the hold sessions, and
# routes the changed nets incrementally. Before global routing (r34, r36, r37) the same
# edit changed the global routes of clock trunk nets that it does not touch: with it,
# clktree_3_2's guides came to 413.8 um in r36 and 462.8 um in r37, against 330.0 in r20
# and 337.4 in r38 (the same tree as r37 without it), which made the registers under that
# branch late by up to 20 ps (r36's hold repair took 5,077 buffers at FF; r37 read -30.6 ps
# of setup at global route against r38's -17.0).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {!([info exists ::env(MERGER_TEST_MODE_BUFFER)] && $::env(MERGER_TEST_MODE_BUFFER))} {
  utl::error FLW 547 "flow/test_mode_fix.tcl runs only with TEST_MODE_BUFFER=1"
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
proc test_mode_fix {} {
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
  return [[[$buffer findITerm Y] getNet] getName]
}
set far_net [test_mode_fix]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_test_mode.rpt
estimate_parasitics -global_routing

# The detailed router takes its guides from the database.
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 548 "$unguided nets without route guides after the test_mode edit"
}
check_placement -verbose
global_connect
# Slew on test_mode's pins with the global routes. This session holds both corners, so the
# figure is the larger of the two; sign-off's electrical check is the judge.
foreach net [list test_mode $far_net] {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    utl::info FLW 549 [format "test_mode: %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
