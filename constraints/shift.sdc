# merger, mode shift (test_mode = 1, scan_en = 1); times in ps, loads in fF

source /opt/signoff/sdc.tcl

# scan_clk
# test_mode selects scan_clk at all three clock muxes, so it reaches every scanned
# register without a generated clock.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# clk_core
# It still runs the divider counter, whose outputs stop at the muxes; test_mode holds the
# phase enables and the phase registers' inputs at 0 (rtl/merger_clock_reset.sv), so the
# counter reaches no scanned register in this mode.
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 28.24 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift mode selects scan_clk at the muxes and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the resets inactive while it shifts, so the synchronizer bypass
# keeps every synchronous reset released.
set_case_analysis 1 [get_ports {rst_core_n rst_half_n rst_qtr_n}]
# With scan_en at 1 every scan flop (SDFH) takes SI, so its D pin captures nothing in this
# mode; the cells' Liberty puts no condition on SE for the D checks, so they are taken off
# here. Without this, shift timed the functional paths into D: from the divider, which
# clk_core still runs, to the ingress registers (1 ns, clk_core to scan_clk; run r12, before
# test_mode blocked the phase enables), and between the clk_half and clk_core trees, which
# in shift both start at the scan_clk mux and differ by the divider's delay (23 ps of hold
# at FF; run r12). SI, SE and CLK keep every check,
# and the flops that are not on a chain (divider, synchronizers) keep their D checks.
# Proof: scripts/scan_shift/scan_shift.py shifts a pattern through every chain of the final
# netlist with every scan flop's D held at X, and fails on any X or wrong bit at scan_out;
# the 16 chains hold all 19,977 scan flops.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] \
  -filter "lib_pin_name == D"]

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
set data_inputs [get_ports {feed_a_data[*] feed_a_valid feed_a_last feed_b_data[*] feed_b_valid feed_b_last
  export_ready test_mode scan_en scan_in[*] rst_core_n rst_half_n rst_qtr_n}]
set data_outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $data_outputs

# every port, scan_clk
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 1500 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
set_output_delay {*}$scan_arrival -max 1500 $data_outputs
set_output_delay {*}$scan_arrival -min 0 $data_outputs
