// Three-stage synchronizer with asynchronous clear and test-mode bypass
module merger_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  input  logic test_mode,
  input  logic bypass,
  output logic q
);

  logic [2:0] stage_q;

  // These flops are not scanned, which is what allows the asynchronous clear.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_q <= 3'b000;
    end else begin
      stage_q <= {stage_q[1:0], d};
    end
  end

  assign q = test_mode ? bypass : stage_q[2];

endmodule
