// Phase counter against the divider of merger_clock_reset with test_mode free, proved by
// scripts/rtl_test_mode_equiv.sh
module merger_clock_reset_phase_check (
  input logic clk_core,
  input logic scan_clk,
  input logic test_mode,
  input logic rst_core_n,
  input logic rst_half_n,
  input logic rst_qtr_n
);

  logic clk_core_root;
  logic clk_half_root;
  logic clk_qtr_root;
  logic core_rst_n;
  logic half_rst_n;
  logic qtr_rst_n;
  logic half_edge;
  logic half_capture;
  logic qtr_edge;
  logic qtr_capture;
  logic half_phase;
  logic qtr_phase;

  merger_clock_reset u_dut (.*);

  // Core reset seen
  // The module starts in any state, so the check waits for the first event that clears the
  // core synchronizer by the specification (rst_core_n low, or test_mode high). The flag sets
  // asynchronously, in the step of the event.
  logic clear_event;
  logic cleared = 1'b0;

  assign clear_event = !rst_core_n || test_mode;

  always_ff @(posedge clk_core or posedge clear_event) begin
    if (clear_event) begin
      cleared <= 1'b1;
    end else begin
      cleared <= cleared;
    end
  end

  // Property
  always_comb begin
    if (cleared && !test_mode && core_rst_n) begin
      phase_follows_count: assert (u_dut.phase_q == u_dut.count_q);
    end
  end

  // Reach
  // The cover run must see the check active, then the counters apart in test mode, then the
  // check active again with clk_qtr announced, so that the proof is not vacuous.
  logic checking;
  logic checked = 1'b0;
  logic drift;
  logic drifted = 1'b0;

  assign checking = cleared && !test_mode && core_rst_n;
  assign drift = checked && test_mode && (u_dut.phase_q != u_dut.count_q);

  always_ff @(posedge clk_core or posedge checking) begin
    if (checking) begin
      checked <= 1'b1;
    end else begin
      checked <= checked;
    end
  end

  always_ff @(posedge clk_core or posedge drift) begin
    if (drift) begin
      drifted <= 1'b1;
    end else begin
      drifted <= drifted;
    end
  end

  always_comb begin
    checked_after_drift: cover (drifted && checking && qtr_phase);
  end

endmodule
