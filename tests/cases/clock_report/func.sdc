# small.v in mode func; times in ps

create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_reset.u_half_mux.u_cell/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 [get_pins u_clock_reset.u_qtr_mux.u_cell/Y]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

set_input_delay 100 -clock clk_core [get_ports {din rst_core_n}]
# The port is timed against the register at the pin, about 100 ps ahead of clk_qtr's, so the
# path from u_qtr.t2_q is a crossing pair of that size unless ports are left out.
set_output_delay 470 -clock clk_core -reference_pin [get_pins {u_core.ref_q$_DFF_P_/CLK}] [get_ports scan_out]
