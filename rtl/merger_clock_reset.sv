// Clock and reset generation for the merger.
// A two-bit divider on the raw clk_core gives clk_half (bit 0) and clk_qtr (bit 1), and the
// core reset holds it at zero, so both divided clocks leave reset in a fixed phase to clk_core.
// The divider flops are clock-only: they drive their own next state and the clock muxes.
// A phase counter on the core tree, cleared and released by the same core reset, counts in
// step with the divider and gives the core the phase enables for the single-period crossings
// and the phase outputs at the ports; test_mode holds both at zero. Each domain has its own
// three-stage reset synchronizer.
module merger_clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_qtr_n,
  output logic clk_core_root,
  output logic clk_half_root,
  output logic clk_qtr_root,
  // verilator lint_off SYNCASYNCNET
  output logic core_rst_n,
  // verilator lint_on SYNCASYNCNET
  output logic half_rst_n,
  output logic qtr_rst_n,
  output logic half_edge,
  output logic half_capture,
  output logic qtr_edge,
  output logic qtr_capture,
  output logic half_phase,
  output logic qtr_phase
);

  logic [1:0] count_q;
  logic [1:0] phase_q;
  logic       half_phase_q;
  logic       qtr_phase_q;

  // Divider
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_q + 2'd1;
    end
  end

  // Phase counter
  // The divider is clocked from the clk_core pin, ahead of the core tree, so logic that it
  // drove in the core domain set the core skew against it (329 ps at SS in runs/r15). This
  // copy runs on the core tree instead. Both see the same core_rst_n at the same clk_core
  // edge and count from zero, so phase_q equals count_q in every cycle.
  always_ff @(posedge clk_core_root) begin
    if (!core_rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Clock roots
  merger_clock_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_core_root)
  );

  merger_clock_mux u_half_mux (
    .clk0    (count_q[0]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_half_root)
  );

  merger_clock_mux u_qtr_mux (
    .clk0    (count_q[1]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_qtr_root)
  );

  // Reset synchronizers
  // The divided clocks stop while the counter is held, so the core reset clears the clk_half
  // and clk_qtr synchronizers asynchronously. We take it from u_core_sync rather than the port
  // because a four-state simulation with rst_core_n low from time zero has no port edge to
  // clear them. Its release at edge 3 comes one clk_core period before the first divided edge.
  // test_mode also clears it, so that leaving test mode is a core reset: the divider runs on
  // clk_core throughout test mode while phase_q is scanned, and the release brings them back
  // in step.
  logic core_clear_n;
  assign core_clear_n = rst_core_n & ~test_mode;

  merger_sync u_core_sync (
    .clk       (clk_core_root),
    .clear_n   (core_clear_n),
    .d         (1'b1),
    .test_mode (test_mode),
    .bypass    (rst_core_n),
    .q         (core_rst_n)
  );

  merger_sync u_half_sync (
    .clk       (clk_half_root),
    .clear_n   (core_rst_n),
    .d         (rst_half_n),
    .test_mode (test_mode),
    .bypass    (rst_half_n),
    .q         (half_rst_n)
  );

  merger_sync u_qtr_sync (
    .clk       (clk_qtr_root),
    .clear_n   (core_rst_n),
    .d         (rst_qtr_n),
    .test_mode (test_mode),
    .bypass    (rst_qtr_n),
    .q         (qtr_rst_n)
  );

  // Phase enables
  // In test mode the scan clock runs every register, the phase counter among them, while
  // clk_core still runs the divider. test_mode holds the enables and the phase registers'
  // inputs at zero there, so capture does not depend on the counter's scan state (this first
  // removed the divider's crossing into scan flops, runs/r13 and runs/r15).
  logic count_live;
  assign count_live = core_rst_n & ~test_mode;

  assign half_edge    = count_live & ~phase_q[0];
  assign half_capture = count_live & phase_q[0];
  assign qtr_edge     = count_live & (phase_q == 2'd1);
  assign qtr_capture  = count_live & (phase_q == 2'd2);

  // Phase outputs
  // Each flop announces the divided edge at the end of the next core cycle. The first clk_half
  // edge after reset is not announced, because the flop still sees the reset at edge 3.
  always_ff @(posedge clk_core_root) begin
    if (!core_rst_n) begin
      half_phase_q <= 1'b0;
      qtr_phase_q  <= 1'b0;
    end else begin
      half_phase_q <= phase_q[0] & ~test_mode;
      qtr_phase_q  <= (phase_q == 2'd0) & ~test_mode;
    end
  end

  assign half_phase = half_phase_q;
  assign qtr_phase  = qtr_phase_q;

endmodule
