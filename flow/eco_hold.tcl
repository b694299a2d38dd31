# ECO on the routed database, hold sessions of ECO_EDIT=2, each run with CORNERS=fast alone:
# MERGER_ECO_HOLD_MODE=func reads the design that flow/eco_edit.tcl edited
# (5_6_eco_edit.odb), MERGER_ECO_HOLD_MODE=shift the result of the func session; each
# repairs hold at the fast corner in its mode, lets only the new cells move in legalization,
# removes the wires of every net that changed, and writes 5_6_eco_hold.odb and .sdc, which
# flow/eco_reroute.tcl routes.
#
# Hold has sessions of its own for the reason of flow/hold_repair.tcl: with both corners
# loaded, a divided clock takes the slow corner's latency up to its divider at the fast
# corner too, so the repair would chase misses that sign-off, one corner at a time, does
# not see. On r20's routed database, after its threshold swaps, sign-off found hold short
# at FF on four SRAM write-data pins in func (-2.4 ps), on four scan inputs at flop SI pins
# in shift (-2.4 ps) and on 54 of the 533 outputs in shift (-4.9 ps): in shift every port
# counts from the mean scan_clk arrival over all registers, and the export registers, on
# the clk_qtr tree, are clocked earlier than that mean.
#
# Parasitics: every net that the earlier sessions left unchanged keeps the routed
# parasitics of 5_4_eco.spef; the changed nets, whose wires are gone, are estimated from
# placement, as the edit session estimated them. The SPEF is read without the changed nets
# (scripts/spef_drop_nets.py), since its entries describe them as they were. They are read
# before the constraints, since the shift SDC takes its port reference from the clock
# arrivals that it finds when it is read.
#
# The setup check at the slow corner is not in these sessions; hold buffers go on paths
# with setup to spare, and sign-off judges both.

source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(MERGER_ECO_HOLD_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 491 "ECO: MERGER_ECO_HOLD_MODE must be func or shift, not $mode"
}
set input [dict get {func 5_6_eco_edit shift 5_6_eco_hold} $mode]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength [sta::scenes]] != 1} {
  utl::error FLW 487 "ECO: the hold session needs one corner, not [llength [sta::scenes]]"
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc inst_state {inst} {
  set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  lassign [$inst getLocation] x y
  return [list $master $x $y [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [inst_state $inst]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_net [$net getName] [net_pins $net]
  }
}

# --- parasitics
set listing $::env(RESULTS_DIR)/5_6_eco_reroute.txt
set spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach file [list $listing $spef] {
  if {![file exists $file]} {
    utl::error FLW 488 "ECO: $file is missing"
  }
}
set kept_spef $::env(RESULTS_DIR)/5_6_eco_hold_kept.spef
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python $::env(MERGER_ROOT)/scripts/spef_drop_nets.py $spef $listing $kept_spef]
rename design_is_routed merger_design_is_routed
proc design_is_routed {args} {
  return 0
}
estimate_parasitics -placement
read_spef $kept_spef

# --- constraints of the mode
if {$mode eq "func"} {
  read_sdc $::env(RESULTS_DIR)/$input.sdc
  set_propagated_clock [all_clocks]
} else {
  set ::clock_tree_built 1
  read_sdc $::env(MERGER_ROOT)/constraints/shift.sdc
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave
  # every gated register of shift mode unclocked (scripts/clock_report.tcl does the same).
  unset_case_analysis [get_ports scan_en]
  # sign-off holds scan_en at 1 in shift, so its own paths are not timed there either
  set_false_path -from [get_ports scan_en]
}

proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
puts "== $mode: before the hold repair (fast corner)"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
set before [hold_buffers]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "== $mode: after the hold repair (fast corner)"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
rename design_is_routed ""
rename merger_design_is_routed design_is_routed

# --- legalization: only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  write_db $::env(RESULTS_DIR)/5_6_eco_hold_unlegal.odb
  catch {check_placement -verbose}
  utl::error FLW 489 "ECO: legalization failed ($message); the design before it is 5_6_eco_hold_unlegal.odb"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --- nets to route again
set reroute [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net clearGuides
}
utl::info FLW 490 "ECO hold, $mode: [expr {[hold_buffers] - $before}] hold buffers, $changed_insts cells new or moved; [dict size $reroute] nets to route again, $destroyed wires removed"

set file [open $listing a]
foreach name [lsort [dict keys $reroute]] {
  puts $file $name
}
close $file
file delete $kept_spef
write_db $::env(RESULTS_DIR)/5_6_eco_hold.odb
# The route and the final stage time the func mode: the sdc that goes on is the flow's.
if {$mode eq "func"} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco_hold.sdc
}
