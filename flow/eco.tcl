# ECO on the routed database: threshold-voltage swaps only, so that no wire changes.
# Run by `make eco` through the flow's `run` target with FLOW_VARIANT=eco; the Makefile
# copies base/5_route.odb and .sdc into this variant first. Writes the list of swaps,
# 5_4_eco_swaps.txt, which flow/eco_apply.tcl applies to 5_route.odb in a session of its
# own and writes as 6_1_fill.odb and .sdc of the variant.
#
# The kit's LVT, RVT and SLVT cells of one function and size have the same outline, pins
# and metal; only the threshold implant layers differ. A swap between them leaves every
# wire, via and filler valid, and the detailed router does not run again. (An ECO that
# also inserted buffers and routed again was tried and stopped: runs/r13.)
#
# The round:
#   parasitics from the flow's RCX rules at both corners; setup repair by threshold swaps
#   alone; then every driver of a pin over the Liberty slew limit swapped to SLVT.

# With MERGER_ECO_PASS=post (ECO_EDIT=2) the same round runs once more on the design that
# flow/eco_reroute.tcl routed again (5_7_eco_routed.odb), and its files are named 5_8_eco*.
set pass [expr {[info exists ::env(MERGER_ECO_PASS)] ? $::env(MERGER_ECO_PASS) : ""}]
if {$pass ni {"" post}} {
  utl::error FLW 476 "ECO: MERGER_ECO_PASS must be empty or post, not $pass"
}
set input [expr {$pass eq "post" ? "5_7_eco_routed" : "5_route"}]
set stem [expr {$pass eq "post" ? "5_8_eco" : "5_4_eco"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# --- parasitics: the flow's RCX rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$stem.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_slack {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
report_slack "routed"

# --- SRAM clocks against their plan
# The tree hook planned each macro's clock 25 ps ahead of the mean arrival of the core
# registers on its data paths (flow/post_cts.tcl). Here it is measured again on the routed
# wires. Every cell on that clock path is SLVT already, so a threshold swap cannot move it:
# a macro more than 20 ps off its plan is listed for an ECO that edits cells.
source $::env(MERGER_ROOT)/flow/sram_clock.tcl
set core_registers [core_register_names]
set stream [open $::env(RESULTS_DIR)/${stem}_sram_clocks.txt w]
puts $stream "# macro, clock arrival, registers' mean arrival, lead (ps, SS, extracted)"
set off_plan 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set mean [mean_clock_arrival [sram_partner_pins $name $core_registers]]
  if {$mean eq ""} {
    utl::error FLW 453 "SRAM $name has no core register on its data paths"
  }
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set lead [expr {$mean - $arrival}]
  puts $stream [format "%s %.1f %.1f %.1f" [string map {\\ {}} $name] $arrival $mean $lead]
  if {abs($lead - 25.0) > 20.0} {
    incr off_plan
  }
}
close $stream
utl::info FLW 454 "ECO: $off_plan SRAM clocks more than 20 ps off their 25 ps lead (${stem}_sram_clocks.txt)"

# Each instance's master before the swaps.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# --- setup: threshold swaps alone
# repair_timing on a routed design re-estimates each net that it touches from the global
# routes, which a routed database read from disk does not hold (RSZ-0074 in the first
# attempt). A swap changes no net, so the repair runs as on a placed design; the nets keep
# the extracted parasitics.
rename design_is_routed merger_design_is_routed
proc design_is_routed {args} {
  return 0
}
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -skip_size_down -match_cell_footprint -verbose
rename design_is_routed ""
rename merger_design_is_routed design_is_routed
report_slack "after the threshold swaps for setup"

# --- slew: drivers of pins over the Liberty limit (320 ps at SS) to SLVT
# signoff found 365 such pins on r12 (worst 412 ps). A faster threshold gives a sharper
# edge into the same wire; pins that stay over need a buffer, and are listed.
proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavor]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
set limit 320.0
set swapped 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      lappend over $pin
    }
  }
  utl::info FLW 446 "ECO pass $pass: [llength $over] input pins over $limit ps"
  set changed 0
  foreach pin $over {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        $inst swapMaster $twin
        incr changed
      }
    }
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}
set remaining {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit} {
    lappend remaining "[get_full_name $pin] [format %.1f [get_property $pin slew_max]]"
  }
}
utl::info FLW 447 "ECO: $swapped drivers swapped to SLVT for slew; [llength $remaining] input pins still over $limit ps"
foreach line [lrange $remaining 0 19] {
  puts "  over: $line"
}
report_slack "after the threshold swaps for slew"

# --- the swaps, for flow/eco_apply.tcl
# Extraction rewrites the wires in the database it reads (their encoding, not their shapes),
# and a GDS streamed from such a database lost 15 M2 shapes (runs/r13). So this session
# writes only the list of swaps, and a fresh session applies it to the routed database.
set swaps [open $::env(RESULTS_DIR)/${stem}_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] ne $master} {
    puts $swaps [list $name $master]
    incr count
  }
}
close $swaps
utl::info FLW 452 "ECO: $count threshold swaps written to ${stem}_swaps.txt"
