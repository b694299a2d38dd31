# ECO on the routed database, fourth session with ECO_EDIT=2: routes the design that
# flow/eco_edit.tcl edited (5_6_eco_edit.odb, in which every changed net has lost its
# wires) and writes 6_1_fill.odb and .sdc of the variant 'eco'.
#
# This is the ECO route of OpenROAD's own flow, not the held-nets route of ECO_EDIT=1
# (flow/eco_route.tcl, which ended no round clean on r14): a global route of the whole
# design gives every net its guides, and the detailed router starts from the wires that the
# database holds, routes the nets without wires and mends what it finds around them. On
# the flow's small example design (gcd, ASAP7) three buffers on the largest nets, with 28
# nets stripped of their wires, routed clean in three passes of 32 s, and each of the 416
# nets outside that set came back with its DEF entry unchanged, word for word, in a session
# that read the edited database from disk, as this one does.
#
# The stage then fills the rows again and joins the supplies; flow/pre_final_report.tcl
# and the final stage follow as for the other ECO forms. scripts/eco_held_check.py is not
# run here: the router may move a wire that it was not asked to route, to mend a
# violation, so the final stage's checks and sign-off judge the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_edit.odb 5_6_eco_edit.sdc
set block [ord::get_db_block]

# Nets without wires: the changed ones, and nothing else
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set listed [llength [split [string trim [read [open $::env(RESULTS_DIR)/5_6_eco_reroute.txt]]] "\n"]]
utl::info FLW 481 "ECO: $unrouted nets without wires, $listed listed by the edit session"
if {$unrouted == 0} {
  utl::error FLW 482 "ECO: no net lacks its wires; the edit session changed nothing to route"
}

# The flow's layers and capacities (flow/fastroute.tcl; its notch obstructions are in the
# database already).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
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
set start [clock seconds]
detailed_route {*}$drt_args
utl::info FLW 483 "ECO: detailed route took [expr {([clock seconds] - $start) / 60}] min"

# The router's report must exist and hold no marker.
if {![file exists $report]} {
  utl::error FLW 484 "ECO: the router wrote no report (5_7_eco_drc.rpt)"
}
set markers 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $file
if {$markers} {
  utl::error FLW 485 "ECO: the route left $markers violations (5_7_eco_drc.rpt)"
}
if {![design_is_routed]} {
  utl::error FLW 486 "ECO: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
