# merger, mode func (test_mode = 0, scan_en = 0); times in ps, loads in fF

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 28.24 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_half and clk_qtr
# Both are defined on the clock mux outputs rather than on the divider flops, so that
# the tree builder sees one root per domain and the counter stays on the core tree.
set half_root [get_pins -of_objects [get_cells u_clock_reset.u_half_mux.u_cell] -filter "direction == output"]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $half_root
set_clock_uncertainty -setup 56.48 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]

set qtr_root [get_pins -of_objects [get_cells u_clock_reset.u_qtr_mux.u_cell] -filter "direction == output"]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 $qtr_root
set_clock_uncertainty -setup 112.95 [get_clocks clk_qtr]
set_clock_uncertainty -hold 10 [get_clocks clk_qtr]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Functional mode selects the divided clocks at the muxes and bypasses nothing.
set_case_analysis 0 [get_ports test_mode]
# The flow sets MERGER_SCAN_EN_FREE so that the shift paths through the scan inputs are
# timed at clk_core and get hold repair; sign-off reads this file without it.
if {![info exists ::env(MERGER_SCAN_EN_FREE)]} {
  # Scan enable is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # With the enable free, it would be timed as a clk_core input into 20,000 SE pins and
  # 302 clock gate SE pins. It changes only between shift and capture, with tester cycles
  # to spare, and neither mode times it (0 here, 1 in shift), so the flow cuts it too.
  set_false_path -from [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -late 1.05 -cell_check
# The SRAM macros come with a typical view only, so they get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# drivers and loads
set clock_ports [get_ports {clk_core scan_clk}]
set feed_inputs [get_ports {feed_a_data[*] feed_a_valid feed_a_last feed_b_data[*] feed_b_valid feed_b_last}]
set feed_outputs [get_ports {feed_a_ready feed_b_ready}]
set export_inputs [get_ports export_ready]
set export_outputs [get_ports {export_data[*] export_valid}]
set reset_ports [get_ports {rst_core_n rst_half_n rst_qtr_n}]
set core_inputs [get_ports {test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {half_phase qtr_phase scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $feed_outputs
set_load 5 $export_outputs
set_load 10 $core_outputs

# feeds A and B, clk_half
set half_arrival [at_mean_arrival clk_half]
set_input_delay {*}$half_arrival -max 940 $feed_inputs
set_input_delay {*}$half_arrival -min 0 $feed_inputs
set_output_delay {*}$half_arrival -max 940 $feed_outputs
set_output_delay {*}$half_arrival -min 0 $feed_outputs

# export, clk_qtr
set qtr_arrival [at_mean_arrival clk_qtr]
set_input_delay {*}$qtr_arrival -max 1500 $export_inputs
set_input_delay {*}$qtr_arrival -min 0 $export_inputs
set_output_delay {*}$qtr_arrival -max 1500 $export_outputs
set_output_delay {*}$qtr_arrival -min 0 $export_outputs

# phase, test and scan ports, clk_core
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 470 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 470 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# resets
# The reset ports are asynchronous to every clock. The input delay gives them an
# arrival, and the bound below replaces the clock edge as the limit for that arrival
# plus the path to the synchronizers; there is no hold requirement.
set_input_delay {*}$core_arrival -max 470 $reset_ports
set_input_delay {*}$core_arrival -min 0 $reset_ports
set_max_delay 940 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
