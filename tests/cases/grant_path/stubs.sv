// Macro and clock-gate cells as black boxes, for the equivalence proofs of
// scripts/rtl_grant_path_proof.sh.
(* blackbox *) module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeram7_256x32(input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [31:0] wd_in, output [31:0] rd_out); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
