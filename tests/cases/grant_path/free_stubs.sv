// For the induction of scripts/rtl_grant_path_proof.sh: macro outputs free in every step
// (undriven, made free by setundef -anyseq), and the clock gate passing the clock. The SAT
// model steps every register once a step whatever its clock, which is exact for
// slot_leaving_q and leaving_any_q, whose next values hold them when nothing changes.
module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [63:0] wd_in, output [63:0] rd_out);
  wire [63:0] free_out;
  assign rd_out = free_out;
endmodule
module fakeram7_256x32(input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [31:0] wd_in, output [31:0] rd_out);
  wire [31:0] free_out;
  assign rd_out = free_out;
endmodule
module merger_clock_gate(input logic clk, input logic enable, input logic test_enable,
  output logic gclk);
  assign gclk = clk;
endmodule
