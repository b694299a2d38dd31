// Four-state reset simulation of merger_clock_reset, on the RTL or a gate-level netlist
`timescale 1ps/1ps

module merger_clock_reset_tb;

  logic clk_core   = 1'b0;
  logic scan_clk   = 1'b0;
  logic test_mode  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_qtr_n  = 1'b0;

  wire clk_core_root;
  wire clk_half_root;
  wire clk_qtr_root;
  wire core_rst_n;
  wire half_rst_n;
  wire qtr_rst_n;
  wire half_edge;
  wire half_capture;
  wire qtr_edge;
  wire qtr_capture;
  wire half_phase;
  wire qtr_phase;

`ifdef MERGER_FLAT
  // Whole merger, flat netlist
  // Only the clock roots, core_rst_n and the phase outputs are still nets there. The other
  // outputs of the block are merged into the core logic, so we read the synchronizer and
  // phase counter flops (QN) by instance name and decode the enables as the specification
  // gives them. The test-mode bypass of half_rst_n and qtr_rst_n is not visible this way.
  wire         feed_a_ready;
  wire         feed_b_ready;
  wire [511:0] export_data;
  wire         export_valid;
  wire [15:0]  scan_out;

  merger dut (
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_half_n   (rst_half_n),
    .rst_qtr_n    (rst_qtr_n),
    .feed_a_data  (256'd0),
    .feed_a_valid (1'b0),
    .feed_a_last  (1'b0),
    .feed_a_ready (feed_a_ready),
    .feed_b_data  (256'd0),
    .feed_b_valid (1'b0),
    .feed_b_last  (1'b0),
    .feed_b_ready (feed_b_ready),
    .export_data  (export_data),
    .export_valid (export_valid),
    .export_ready (1'b1),
    .half_phase   (half_phase),
    .qtr_phase    (qtr_phase),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  wire phase_0    = ~dut.\u_clock_reset.phase_q[0]$_SDFF_PN0_ .QN;
  wire phase_1    = ~dut.\u_clock_reset.phase_q[1]$_SDFF_PN0_ .QN;
  wire count_live = core_rst_n & ~test_mode;

  assign clk_core_root = dut.clk_core_root;
  assign clk_half_root = dut.clk_half_root;
  assign clk_qtr_root  = dut.clk_qtr_root;
  assign core_rst_n    = dut.core_rst_n;
  assign half_rst_n    = ~dut.\u_clock_reset.u_half_sync.stage_q[2]$_DFF_PN0_ .QN;
  assign qtr_rst_n     = ~dut.\u_clock_reset.u_qtr_sync.stage_q[2]$_DFF_PN0_ .QN;
  assign half_edge     = count_live & ~phase_0;
  assign half_capture  = count_live & phase_0;
  assign qtr_edge      = count_live & ~phase_1 & phase_0;
  assign qtr_capture   = count_live & phase_1 & ~phase_0;
`else
  merger_clock_reset dut (.*);
`endif

  localparam int HALF_PERIOD = 471;
  localparam int PERIOD      = 2 * HALF_PERIOD;

  always #HALF_PERIOD clk_core = ~clk_core;
  always #2500 scan_clk = ~scan_clk;

  // Edge numbering
  // Edge n is the n-th rising clk_core edge after rst_core_n rises. It stays 0 during the reset.
  int  errors      = 0;
  int  edge_n      = 0;
  int  reset_edges = 0;
  bit  in_reset    = 1'b1;
  bit  known       = 1'b0;
  int  half_release_edge = 8;
  int  qtr_release_edge  = 13;
  time last_core_rise;
  time last_half_rise;
  time last_qtr_rise;

  // Per release
  int         first_half_edge;
  int         first_qtr_edge;
  int         half_rises;
  bit         half_rose_before;
  bit         qtr_rose_before;
  logic [1:8] half_trace;
  logic [1:8] qtr_trace;
  logic [1:8] half_phase_trace;
  logic [1:8] qtr_phase_trace;

  always @(negedge rst_core_n) begin
    in_reset = 1'b1;
    edge_n = 0;
    reset_edges = 0;
  end

  always @(posedge rst_core_n) begin
    in_reset = 1'b0;
    first_half_edge = 0;
    first_qtr_edge = 0;
    half_rises = 0;
    half_trace = 'x;
    qtr_trace = 'x;
    half_phase_trace = 'x;
    qtr_phase_trace = 'x;
  end

  function automatic int count_after(int n);
    return (n >= 3) ? (n - 3) % 4 : 0;
  endfunction

  // The first few errors of each release are printed.
  int shown = 0;

  task automatic fail(string what);
    errors++;
    shown++;
    if (shown <= 4) $display("ERROR %0t ps edge %0d: %s", $time, edge_n, what);
  endtask

  // State of each clk_core cycle
  // Sampled 3 ps before the rising edge that ends the cycle, so that a netlist without delays
  // cannot race the sample against its own clock tree.
  logic [6:0] cycle_state;

  always @(negedge clk_core) begin
    #(HALF_PERIOD - 3);
    cycle_state = {core_rst_n, half_edge, half_capture, qtr_edge, qtr_capture, half_phase, qtr_phase};
  end

  // Checks at every clk_core edge
  always @(posedge clk_core) begin : check_edge
    logic [11:0] outputs;
    int c;
    bit half_rose;
    bit qtr_rose;
    last_core_rise = $time;
    if (!in_reset && !test_mode) edge_n++;
    if (in_reset) reset_edges++;
    #1;
    half_rose = last_half_rise == last_core_rise;
    qtr_rose  = last_qtr_rise == last_core_rise;
    if (known && !test_mode) begin
      outputs = {clk_core_root, clk_half_root, clk_qtr_root, core_rst_n, half_rst_n, qtr_rst_n,
                 half_edge, half_capture, qtr_edge, qtr_capture, half_phase, qtr_phase};
      if ($isunknown(outputs)) fail($sformatf("control output unknown %b", outputs));

      // Edge table of the specification
      c = count_after(in_reset ? 0 : edge_n);
      if (clk_half_root !== c[0]) fail("clk_half phase");
      if (clk_qtr_root !== c[1]) fail("clk_qtr phase");
      if (core_rst_n !== (!in_reset && edge_n >= 3)) fail("core_rst_n release edge");
      if (!in_reset && edge_n >= 1) begin
        c = count_after(edge_n - 1);
        if (cycle_state[1] !== (edge_n >= 6 && c[0] == 1'b0)) fail("half_phase");
        if (cycle_state[0] !== (edge_n >= 5 && c == 1)) fail("qtr_phase");
        if (cycle_state[5] !== (edge_n >= 4 && c[0] == 1'b0)) fail("half_edge");
        if (cycle_state[4] !== (edge_n >= 4 && c[0] == 1'b1)) fail("half_capture");
        if (cycle_state[3] !== (edge_n >= 4 && c == 1)) fail("qtr_edge");
        if (cycle_state[2] !== (edge_n >= 4 && c == 2)) fail("qtr_capture");
      end
      if (!in_reset && rst_half_n && rst_qtr_n) begin
        if (edge_n <= 20 && half_rst_n !== (edge_n >= half_release_edge)) fail("half_rst_n release edge");
        if (edge_n <= 20 && qtr_rst_n !== (edge_n >= qtr_release_edge)) fail("qtr_rst_n release edge");
      end

      // Enables and phase outputs against the divided clocks
      // The first clk_half edge after a core reset is the one edge that half_phase leaves out.
      if (cycle_state[6] === 1'b0) begin
        if (cycle_state[5:2] !== 4'b0000) fail("phase enable high while core_rst_n is low");
        if ((!in_reset || reset_edges >= 2) && cycle_state[1:0] !== 2'b00) fail("phase output high while core_rst_n is low");
        if (half_rose || qtr_rose) fail("divided clock edge while core_rst_n is low");
      end else if (!in_reset) begin
        half_rises += half_rose;
        if (cycle_state[5] !== half_rose) fail("half_edge disagrees with clk_half");
        if (cycle_state[4] !== half_rose_before) fail("half_capture disagrees with clk_half");
        if (cycle_state[3] !== qtr_rose) fail("qtr_edge disagrees with clk_qtr");
        if (cycle_state[2] !== qtr_rose_before) fail("qtr_capture disagrees with clk_qtr");
        if (cycle_state[1] !== (half_rose && half_rises > 1)) fail("half_phase disagrees with clk_half");
        if (cycle_state[0] !== qtr_rose) fail("qtr_phase disagrees with clk_qtr");
      end

      if (!in_reset && edge_n >= 1 && edge_n <= 8) begin
        half_trace[edge_n] = clk_half_root;
        qtr_trace[edge_n] = clk_qtr_root;
        half_phase_trace[edge_n] = cycle_state[1];
        qtr_phase_trace[edge_n] = cycle_state[0];
      end
    end
    half_rose_before = half_rose;
    qtr_rose_before = qtr_rose;
  end

  // Divided edges must coincide with clk_core edges
  always @(posedge clk_half_root) begin
    last_half_rise = $time;
    if (!in_reset && first_half_edge == 0) first_half_edge = edge_n;
    if (known && !test_mode && $time != last_core_rise) fail("clk_half edge not aligned to clk_core");
  end

  always @(posedge clk_qtr_root) begin
    last_qtr_rise = $time;
    if (!in_reset && first_qtr_edge == 0) first_qtr_edge = edge_n;
    if (known && !test_mode && $time != last_core_rise) fail("clk_qtr edge not aligned to clk_core");
  end

  // Synchronized resets change only at their own clock edge, or asynchronously with rst_core_n
  always @(half_rst_n) begin
    if (known && !test_mode && rst_core_n && $time != last_half_rise) fail("half_rst_n changed off a clk_half edge");
  end

  always @(qtr_rst_n) begin
    if (known && !test_mode && rst_core_n && $time != last_qtr_rise) fail("qtr_rst_n changed off a clk_qtr edge");
  end

  // Stimulus
  task automatic wait_edges(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_until(time t);
    if (t > $time) #(t - $time);
  endtask

  // Returns just after a clk_core edge at which clk_qtr rose.
  task automatic wait_qtr_edge(output time reference);
    reference = 0;
    for (int k = 0; k < 8 && reference == 0; k++) begin
      @(posedge clk_core);
      #1;
      if (last_qtr_rise == last_core_rise) reference = last_core_rise;
    end
    if (reference == 0) begin
      fail("no clk_qtr edge to take the release position from");
      reference = last_core_rise;
    end
  endtask

  // Table of release positions
  // A row covers a release up to the next assertion of rst_core_n, so that a divider left in
  // a wrong phase is charged to the release that caused it.
  string row_position;
  string row_length;
  int    row_errors;
  int    positions = 0;
  int    failed_positions = 0;

  task automatic open_row(string position, string length);
    row_position = position;
    row_length = length;
    row_errors = errors;
    shown = 0;
  endtask

  task automatic close_row();
    string result;
    if (first_half_edge != 4) fail("first clk_half edge after release");
    if (first_qtr_edge != 5) fail("first clk_qtr edge after release");
    result = "ok";
    if (errors != row_errors) result = $sformatf("FAIL (%0d)", errors - row_errors);
    $display("%-14s %-8s %5d %5d   %b   %b   %b   %b   %s",
             row_position, row_length, first_half_edge, first_qtr_edge,
             half_trace, qtr_trace, half_phase_trace, qtr_phase_trace, result);
    positions++;
    if (errors != row_errors) failed_positions++;
  endtask

  // Releases rst_core_n `offset` ps after the start of core cycle `cycle` of a clk_qtr period.
  // The period is counted from the clk_qtr edge before the assertion, as if the divider had
  // kept running. The reset is either exactly the minimum of 4 core periods, or it is asserted
  // 300 ps into core cycle `assert_cycle` of the period before (5 to 12 periods).
  task automatic release_at(int cycle, int offset, bit minimum, int assert_cycle);
    time reference;
    time assert_time;
    time release_time;
    wait_qtr_edge(reference);
    release_time = reference + (minimum ? 4 + cycle : 8 + cycle) * PERIOD + offset;
    assert_time = minimum ? release_time - 4 * PERIOD : reference + assert_cycle * PERIOD + 300;
    wait_until(assert_time);
    close_row();
    open_row($sformatf("%0d + %0d ps", cycle, offset),
             $sformatf("%0.2f", real'(release_time - assert_time) / PERIOD));
    rst_core_n = 1'b0;
    wait_until(release_time);
    rst_core_n = 1'b1;
    wait_edges(40);
  endtask

  // Starts the pulse in core cycle `start` after a clk_qtr edge.
  task automatic domain_pulse(bit qtr, int length, int start, int offset);
    int low_edges;
    shown = 0;
    for (int k = 0; k < 8 && qtr_phase !== 1'b1; k++) @(posedge clk_core);
    if (qtr_phase !== 1'b1) fail("qtr_phase never high");
    wait_edges(start);
    #offset;
    if (qtr) rst_qtr_n = 1'b0;
    else rst_half_n = 1'b0;
    low_edges = 0;
    for (int k = 0; k < length + 12; k++) begin
      @(posedge clk_core);
      if (k == length - 1) begin
        #offset;
        if (qtr) rst_qtr_n = 1'b1;
        else rst_half_n = 1'b1;
      end else begin
        #2;
      end
      if ((qtr ? qtr_rst_n : half_rst_n) === 1'b0) low_edges++;
    end
    wait_edges(20);
    if (low_edges < (qtr ? 4 : 2)) fail($sformatf("%s reset pulse of %0d core periods not seen", qtr ? "qtr" : "half", length));
  endtask

  // Offsets in a core cycle: just after the rising edge, high phase, low phase, just before
  // the next rising edge
  function automatic int release_offset(int i);
    case (i)
      0: return 2;
      1: return 150;
      2: return 400;
      3: return 600;
      default: return PERIOD - 2;
    endcase
  endfunction

  initial begin
    #20_000_000;
    $display("FAIL reset_sim: time-out at %0t ps", $time);
    $finish(0);
  end

  initial begin
    $display("Release position is core cycle + ps after its rising edge, counted from the clk_qtr");
    $display("edge before the assertion. Reset length in core periods. First rising edges of");
    $display("clk_half and clk_qtr as clk_core edge numbers after the release. Clocks are the levels");
    $display("after clk_core edges 1 to 8, phase outputs the levels in the cycles ending at them.");
    $display("%-14s %-8s %5s %5s   %-8s   %-8s   %-8s   %-8s   %s",
             "release", "length", "half", "qtr", "clk_half", "clk_qtr", "half_ph", "qtr_ph", "result");

    // Power-up with every reset low and every flop unknown
    #(HALF_PERIOD + 100);
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    open_row("power-up", "-");
    wait_edges(4);
    known = 1'b1;
    #100;
    rst_core_n = 1'b1;
    wait_edges(40);

    // Every release position within a clk_qtr period, at minimum and longer reset lengths
    for (int minimum = 1; minimum >= 0; minimum--) begin
      for (int cycle = 0; cycle < 4; cycle++) begin
        for (int i = 0; i < 5; i++) release_at(cycle, release_offset(i), minimum[0], (cycle + i + 1) % 4);
      end
    end
    wait_edges(8);
    close_row();
    $display("releases %0d, failing %0d", positions, failed_positions);

    // clk_half and clk_qtr resets alone at minimum length in each core cycle of the period
    for (int start = 0; start < 4; start++) begin
      domain_pulse(1'b0, 4, start, 100 + start * 50);
    end
    for (int start = 0; start < 4; start++) begin
      domain_pulse(1'b1, 8, start, 100 + start * 50);
    end

    // Test mode bypass
    test_mode = 1'b1;
    #10;
    if (clk_core_root !== scan_clk || clk_half_root !== scan_clk || clk_qtr_root !== scan_clk)
      fail("clock roots do not follow scan_clk in test mode");
`ifndef MERGER_FLAT
    rst_half_n = 1'b0;
    #10;
    if (half_rst_n !== 1'b0 || core_rst_n !== 1'b1 || qtr_rst_n !== 1'b1) fail("resets not bypassed in test mode");
    rst_half_n = 1'b1;
    #10;
    if (half_rst_n !== 1'b1) fail("resets not bypassed in test mode");
`endif
    rst_core_n = 1'b0;
    #10;
    if (core_rst_n !== 1'b0) fail("core reset not bypassed in test mode");
    rst_core_n = 1'b1;
    #10;
    if (core_rst_n !== 1'b1) fail("core reset not bypassed in test mode");
    if ({half_edge, half_capture, qtr_edge, qtr_capture} !== 4'b0000) fail("phase enable not held low in test mode");

    if (errors == 0) $display("PASS reset_sim: dividers leave reset in a fixed phase at every release position, phase enables and outputs agree with the divided clocks, no unknown control output");
    else $display("FAIL reset_sim: %0d errors", errors);
    $finish(0);
  end

endmodule
