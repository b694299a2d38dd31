# Hold repair at one corner alone
# The flow runs this with CORNERS=slow and then CORNERS=fast, so that the divided clocks'
# source latency through the divider is the corner's own, as in sign-off. MERGER_HOLD_STAGE
# is cts or grt.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MERGER_HOLD_STAGE)
set database [dict get {cts 4_cts grt 5_1_grt} $stage]
load_design $database.odb $database.sdc
if {[llength [sta::scenes]] != 1} {
  utl::error FLW 440 "hold repair needs a session of one corner, not [llength [sta::scenes]]"
}
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

set corner $::env(CORNERS)
if {$stage eq "cts"} {
  # as the tree was built (flow/pre_cts.tcl)
  if {[info exists ::env(MERGER_CLOCK_PLAN)] && $::env(MERGER_CLOCK_PLAN) == 2} {
    set_wire_rc -clock -layers {M6 M7}
  } else {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set before [hold_buffers]
report_worst_slack -max
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

if {$stage eq "cts"} {
  detailed_placement
} else {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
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
    utl::error FLW 442 "$unguided nets without route guides after the hold repair"
  }
}
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns -min
utl::info FLW 441 "hold repair at the $corner corner ($stage): [expr {[hold_buffers] - $before}] buffers added, [hold_buffers] in all"

orfs_write_db $::env(RESULTS_DIR)/$database.odb
