// Two-line behavioural models of the two kit cells that rtl/merger_clock_mux.sv instantiates,
// written for scripts/rtl_test_mode_equiv.sh (Yosys does not read the kit's cell models).
module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R (input A1, A2, B1, B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
