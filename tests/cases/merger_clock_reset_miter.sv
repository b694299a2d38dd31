// Miter of merger_clock_reset against merger_clock_reset_old with test_mode at 0, proved by
// scripts/rtl_test_mode_equiv.sh
module merger_clock_reset_miter (
  input logic clk_core,
  input logic scan_clk,
  input logic rst_core_n,
  input logic rst_half_n,
  input logic rst_qtr_n
);

  typedef struct packed {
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
  } ports_t;

  ports_t old_ports;
  ports_t new_ports;

  merger_clock_reset_old u_old (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .clk_core_root (old_ports.clk_core_root),
    .clk_half_root (old_ports.clk_half_root),
    .clk_qtr_root  (old_ports.clk_qtr_root),
    .core_rst_n    (old_ports.core_rst_n),
    .half_rst_n    (old_ports.half_rst_n),
    .qtr_rst_n     (old_ports.qtr_rst_n),
    .half_edge     (old_ports.half_edge),
    .half_capture  (old_ports.half_capture),
    .qtr_edge      (old_ports.qtr_edge),
    .qtr_capture   (old_ports.qtr_capture),
    .half_phase    (old_ports.half_phase),
    .qtr_phase     (old_ports.qtr_phase)
  );

  merger_clock_reset u_new (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .clk_core_root (new_ports.clk_core_root),
    .clk_half_root (new_ports.clk_half_root),
    .clk_qtr_root  (new_ports.clk_qtr_root),
    .core_rst_n    (new_ports.core_rst_n),
    .half_rst_n    (new_ports.half_rst_n),
    .qtr_rst_n     (new_ports.qtr_rst_n),
    .half_edge     (new_ports.half_edge),
    .half_capture  (new_ports.half_capture),
    .qtr_edge      (new_ports.qtr_edge),
    .qtr_capture   (new_ports.qtr_capture),
    .half_phase    (new_ports.half_phase),
    .qtr_phase     (new_ports.qtr_phase)
  );

  // Reset seen
  // Both modules start in any state. A clk_core edge with rst_core_n low clears the counters
  // and phase flops of both, and the low rst_core_n has already cleared every synchronizer.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Ports
  always_comb begin
    if (reset_seen) begin
      clk_core_root_equal: assert (new_ports.clk_core_root == old_ports.clk_core_root);
      clk_half_root_equal: assert (new_ports.clk_half_root == old_ports.clk_half_root);
      clk_qtr_root_equal:  assert (new_ports.clk_qtr_root == old_ports.clk_qtr_root);
      core_rst_n_equal:    assert (new_ports.core_rst_n == old_ports.core_rst_n);
      half_rst_n_equal:    assert (new_ports.half_rst_n == old_ports.half_rst_n);
      qtr_rst_n_equal:     assert (new_ports.qtr_rst_n == old_ports.qtr_rst_n);
      half_edge_equal:     assert (new_ports.half_edge == old_ports.half_edge);
      half_capture_equal:  assert (new_ports.half_capture == old_ports.half_capture);
      qtr_edge_equal:      assert (new_ports.qtr_edge == old_ports.qtr_edge);
      qtr_capture_equal:   assert (new_ports.qtr_capture == old_ports.qtr_capture);
      half_phase_equal:    assert (new_ports.half_phase == old_ports.half_phase);
      qtr_phase_equal:     assert (new_ports.qtr_phase == old_ports.qtr_phase);
    end
  end

  // Registers
  // The ports alone are not inductive, because a clock may stop for any number of steps
  // while an inner synchronizer stage differs. phase_q has no partner in the old module, so
  // it is tied to count_q instead.
  always_comb begin
    if (reset_seen) begin
      phase_follows_count: assert (u_new.phase_q == u_new.count_q);
      count_equal:         assert (u_new.count_q == u_old.count_q);
      half_phase_q_equal:  assert (u_new.half_phase_q == u_old.half_phase_q);
      qtr_phase_q_equal:   assert (u_new.qtr_phase_q == u_old.qtr_phase_q);
      core_sync_equal:     assert (u_new.u_core_sync.stage_q == u_old.u_core_sync.stage_q);
      half_sync_equal:     assert (u_new.u_half_sync.stage_q == u_old.u_half_sync.stage_q);
      qtr_sync_equal:      assert (u_new.u_qtr_sync.stage_q == u_old.u_qtr_sync.stage_q);
    end
  end

  // Reach
  // A proof whose checks never start would pass, so the cover run must reach a state after
  // reset in which both divided resets have left their synchronizers and the phases run.
  always_comb begin
    divided_domains_running: cover (reset_seen && new_ports.half_rst_n && new_ports.qtr_rst_n
                                    && new_ports.qtr_phase && old_ports.qtr_phase);
  end

endmodule
