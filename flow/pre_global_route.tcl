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

# test_mode's buffer (TEST_MODE_BUFFER=1) goes in after global routing, in a session of its
# own (flow/test_mode_fix.tcl): put in here, before global routing, it changed the global
# routes of the clock trunk (r36, r37).

# short trunk nets
# With CLOCK_PLAN=2, a trunk net whose pins lie within 20 um (width plus height) loses the
# double-spacing rule. Held to M6 and M7 with the rule, three such level-1 nets of r43 (pins
# within 6 um) each read 180 tracks of overflow in one cell, and the router took three
# rounds of 30 iterations to clear them by dropping the rule itself (GRT-0273).
if {[info exists ::env(MERGER_CLOCK_PLAN)] && $::env(MERGER_CLOCK_PLAN) == 2} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < [ord::microns_to_dbu 20.0]} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  utl::info FLW 564 "$released short trunk nets without the double-spacing rule"
}
