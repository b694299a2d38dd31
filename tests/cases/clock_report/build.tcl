# Placed and routed databases of small.v for the clock report's cases, written to CASE_DIR
set here [file dirname [file normalize [info script]]]
set out $::env(CASE_DIR)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $here/small.v
link_design clock_case
set block [ord::get_db_block]

# floorplan
initialize_floorplan -die_area {0 0 200 160} -core_area {2 2 198 158} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
foreach {port layer x y} {clk_core M5 10 0 scan_clk M5 60 0 test_mode M5 64 0 rst_core_n M5 68 0
                          din M5 72 0 scan_out M5 44 0 dout M5 20 160} {
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc place {name x y} {
  set inst [cell $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# The macro's clock pin is on its west edge near the top, at 41.4 um.
set ram [cell u_core.u_ram.u_macro]
$ram setOrigin [ord::microns_to_dbu 150] [ord::microns_to_dbu 60]
$ram setPlacementStatus FIRM

# The clock cells run straight from the pin to the sinks, so every path is close to its distance.
foreach {name x y} {
  u_clock_reset.clk_core_entry 10 3
  u_clock_reset.test_inv 16 3
  u_clock_reset.u_core_mux.u_cell 10 8
  {u_clock_reset.count_q[0]$_SDFF_PN0_} 20 3
  {u_clock_reset.count_q[1]$_SDFF_PN0_} 20 8
  u_clock_reset.next_0 26 3
  u_clock_reset.toggle_1 26 8
  u_clock_reset.next_1 30 8
  u_clock_reset.half_inv 30 3
  u_clock_reset.qtr_inv 34 8
  u_clock_reset.u_half_mux.u_cell 34 3
  u_clock_reset.u_qtr_mux.u_cell 38 8
  clktree_half_tap 40 3
  clktree_qtr_tap 42 8
  {u_half.h1_q$_DFF_P_} 46 3
  {u_half.h2_q$_DFF_P_} 46 8
  {u_qtr.t1_q$_DFF_P_} 52 3
  {u_qtr.t2_q$_DFF_P_} 52 8
  out_scan 44 2
  {u_core.ref_q$_DFF_P_} 12 12
  clktree_root 10 14
  clktree_1_0 12 20
  clktree_tap_0 14 26
  {u_clock_reset.u_core_sync.stage_q[0]$_DFF_PN0_} 18 26
  {u_clock_reset.u_core_sync.stage_q[1]$_DFF_PN0_} 18 31
  {u_clock_reset.u_core_sync.stage_q[2]$_DFF_PN0_} 24 31
  {u_core.c1_q$_DFF_P_} 24 26
  {u_core.c2_q$_DFF_P_} 30 26
  {u_core.c3_q$_DFF_P_} 30 31
  clktree_ram_repeater 80 60
  clktree_tap_1 144 100
  tie_1 20 60
  tie_0 20 66
  u_core.u_gate.u_cell 14 120
  {u_core.g1_q$_DFF_P_} 14 140
  {u_core.g2_q$_DFF_P_} 20 140
  out_data 20 150
} {
  place $name $x $y
}
detailed_placement
check_placement
write_db $out/placed.odb

# detour: the clock gate copy far east of its registers
set gate [cell u_core.u_gate.u_cell]
set home [$gate getLocation]
place u_core.u_gate.u_cell 150 20
detailed_placement
write_db $out/detour.odb
$gate setLocation {*}$home
detailed_placement

# moved: the SRAM on the clk_qtr tree, the clk_qtr registers on the core tree
proc reconnect {iterm net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  $iterm disconnect
  $iterm connect $net
}
reconnect [$ram findITerm clk] qtr_leaf
foreach name {{u_qtr.t1_q$_DFF_P_} {u_qtr.t2_q$_DFF_P_}} {
  reconnect [[cell $name] findITerm CLK] leaf_core
}
write_db $out/moved.odb
reconnect [$ram findITerm clk] leaf_ram
foreach name {{u_qtr.t1_q$_DFF_P_} {u_qtr.t2_q$_DFF_P_}} {
  reconnect [[cell $name] findITerm CLK] qtr_leaf
}

# routing
set_routing_layers -signal M2-M7
global_route
detailed_route -verbose 0
write_db $out/routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef

# unwired: one trunk net without its wire
odb::dbWire_destroy [[$block findNet trunk_1] getWire]
write_db $out/unwired.odb
