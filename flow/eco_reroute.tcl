# ECO on the routed database, route session of ECO_EDIT=2: routes the design that
# flow/eco_edit.tcl and flow/eco_hold.tcl edited (5_6_eco_hold.odb, in which every changed
# net has lost its wires) and writes 5_7_eco_routed.odb and .sdc of the variant 'eco', on
# which flow/eco.tcl and flow/eco_apply.tcl then run a last round of threshold swaps.
#
# By default this is a whole route: every signal wire is removed, a global route gives
# every net its guides, and the detailed router routes the design as the route stage does
# (r20's route stage: 32 minutes and 23 GB at 14 threads, clean after eight passes). With
# ECO_ROUTE_ATTEMPTS=N it first tries OpenROAD's incremental ECO route, up to N times: the
# detailed router starts from the wires that the database holds, routes the nets without
# wires and mends what it finds around them. On the flow's small example design (gcd, ASAP7)
# that routed three buffers' 28 nets clean in three passes of 32 s, with each of the 416
# other nets unchanged word for word in the DEF. On this design it did not finish: r21 and
# r22 stopped three times on a pin without an access point (DRT-1231), each on a scan
# flop's SE or SI pin of a net that no edit had touched, the third in the router's second
# pass after 40 minutes; see runs/r20-routed-eco.rst.
#
# The stage then fills the rows again and joins the supplies. scripts/eco_held_check.py is
# not run here; the final stage's checks and sign-off judge the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_hold.odb 5_6_eco_hold.sdc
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
utl::info FLW 481 "ECO: $unrouted nets without wires, $listed listed by the edit and hold sessions"
if {$unrouted == 0} {
  utl::error FLW 482 "ECO: no net lacks its wires; the edit session changed nothing to route"
}

set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 0}]

# For the incremental route, the nets of the scan flops' SE pins lose their wires first. In r22 the router
# stopped twice in its first pass (DRT-1231, a pin without an access point), both times on
# an SE pin of a net that no edit had touched and with no new or moved cell within 3 um:
# u_ingress_a.count_q[1] and g_bank[3].u_bank.g_slot[31].index_q[3]. The scan enable
# reaches 21,015 such pins over 470 nets; routed afresh, they take access points of the
# router's own choice.
if {$attempts > 0} {
  set se_nets 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr se_nets
    }
  }
  utl::info FLW 497 "ECO: $se_nets nets of SE pins lose their wires"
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
# The router can stop in its first pass on a pin that it finds without an access point
# (DRT-1231), on a net that no edit touched (r21, r22; see above). Such a net loses its
# wires too, and the route starts again in this session; the database holds nothing of a
# route that stopped. After ECO_ROUTE_ATTEMPTS such stops, every signal wire is removed
# and the design is routed whole from the global route's guides, as the route stage does.
proc route_once {} {
  global drt_args
  detailed_route {*}$drt_args
}
set released {}
set whole 0
if {$attempts == 0} {
  foreach each [$block getNets] {
    if {![$each isSpecial] && [$each getSigType] ni {POWER GROUND} && [$each getWire] ne "NULL"} {
      odb::dbWire_destroy [$each getWire]
    }
  }
  set whole 1
  utl::info FLW 500 "ECO: every signal wire removed for a whole route"
}
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  file delete -force $report
  set output ""
  if {![catch {tee -variable output route_once} message]} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
    utl::error FLW 492 "ECO: the detailed route stopped: $message"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 493 "ECO: DRT-1231 names $pin_name, which is not a connected pin of the design"
  }
  if {$whole} {
    utl::error FLW 494 "ECO: the whole route stopped on $pin_name too (DRT-1231)"
  }
  set net [$iterm getNet]
  lappend released "$pin_name [$net getName]"
  if {$attempt < $attempts} {
    utl::warn FLW 495 "ECO: route attempt $attempt stopped on $pin_name without an access point; net [$net getName] loses its wires"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    utl::warn FLW 496 "ECO: route attempt $attempt stopped on $pin_name; every signal wire is removed for a whole route"
    foreach each [$block getNets] {
      if {![$each isSpecial] && [$each getSigType] ni {POWER GROUND} && [$each getWire] ne "NULL"} {
        odb::dbWire_destroy [$each getWire]
      }
    }
    set whole 1
  }
}
utl::info FLW 483 "ECO: detailed route took [expr {([clock seconds] - $start) / 60}] min in $attempt attempts[expr {$whole ? ", the last a whole route" : ""}]"
set file [open $::env(RESULTS_DIR)/5_7_eco_released.txt w]
foreach line $released {
  puts $file $line
}
close $file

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
write_db $::env(RESULTS_DIR)/5_7_eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_7_eco_routed.sdc
