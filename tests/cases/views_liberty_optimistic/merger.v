// ports of the small model
module merger (clk_core, scan_clk, feed_a_data, export_ready, export_data, export_valid, feed_a_ready, half_phase);
  input clk_core;
  input scan_clk;
  input [1:0] feed_a_data;
  input export_ready;
  output [1:0] export_data;
  output export_valid;
  output feed_a_ready;
  output half_phase;
endmodule
