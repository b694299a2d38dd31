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

  // scan_clk keeps its level while scan_run is low, and its phase stays tied to absolute time
  bit scan_run   = 1'b1;
  int scan_rises = 0;

  function automatic bit scan_level_at(time t);
    return (t / 2500) % 2;
  endfunction

  function automatic bit scan_settled(time t, bit level);
    return scan_level_at(t) == level && t % 2500 >= 20 && t % 2500 <= 2480;
  endfunction

  always #2500 if (scan_run) scan_clk = scan_level_at($time);
  always @(posedge scan_clk) scan_rises++;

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

  // Test mode exit
  // Leaving test mode with rst_core_n high is numbered as a release, from edge 1 after the exit.
  // An exit with scan_clk low and clk_core high gives the core root a short rising edge at the
  // exit. u_core_sync counts it only if its clear has released by then, which is a race in a
  // netlist without delays, so core_rst_n may rise at edge 2 or 3. For such an exit
  // (release_measured) we read core_rst_n at edge 2 and shift the whole edge table to match.
  // release_edge holds the expected edge.
  bit       after_exit       = 1'b0;
  int       release_edge     = 3;
  bit       release_measured = 1'b0;
  time      exit_time        = 0;
  bit [2:0] exit_rises;
  bit [2:0] exit_rises_expected;

  // Per release
  int         first_release;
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
    start_release(1'b0, 1'b0);
  end

  task automatic start_release(bit from_test_mode, bit measured);
    after_exit = from_test_mode;
    release_edge = 3;
    release_measured = measured;
    in_reset = 1'b0;
    edge_n = 0;
    reset_edges = 0;
    first_release = 0;
    first_half_edge = 0;
    first_qtr_edge = 0;
    half_rises = 0;
    half_trace = 'x;
    qtr_trace = 'x;
    half_phase_trace = 'x;
    qtr_phase_trace = 'x;
  endtask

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
  bit         cycle_in_test;

  always @(negedge clk_core) begin
    #(HALF_PERIOD - 3);
    cycle_state = {core_rst_n, half_edge, half_capture, qtr_edge, qtr_capture, half_phase, qtr_phase};
    cycle_in_test = test_mode;
  end

  // Checks at every clk_core edge
  always @(posedge clk_core) begin : check_edge
    logic [11:0] outputs;
    int c;
    bit half_rose;
    bit qtr_rose;
    bit phase_held;
    int n;
    last_core_rise = $time;
    if (!in_reset && !test_mode) edge_n++;
    if (in_reset) reset_edges++;
    n = edge_n + 3 - release_edge;
    #1;
    half_rose = last_half_rise == last_core_rise;
    qtr_rose  = last_qtr_rise == last_core_rise;
    if (known && !test_mode) begin
      // Release edge 2 or 3
      // Edges 1 and 2 expect the same outputs in both cases, apart from core_rst_n at edge 2.
      if (release_measured && !in_reset && edge_n == 2) begin
        release_edge = (core_rst_n === 1'b1) ? 2 : 3;
        n = edge_n + 3 - release_edge;
      end

      outputs = {clk_core_root, clk_half_root, clk_qtr_root, core_rst_n, half_rst_n, qtr_rst_n,
                 half_edge, half_capture, qtr_edge, qtr_capture, half_phase, qtr_phase};
      if ($isunknown(outputs)) fail($sformatf("control output unknown %b", outputs));

      // Edge table of the specification
      // n is the edge number in the table, edge_n shifted by an early release
      c = count_after(in_reset ? 0 : n);
      if (clk_half_root !== c[0]) fail("clk_half phase");
      if (clk_qtr_root !== c[1]) fail("clk_qtr phase");
      if (core_rst_n !== (!in_reset && n >= 3)) fail("core_rst_n release edge");
      if (!in_reset && first_release == 0 && core_rst_n === 1'b1) first_release = edge_n;
      // The phase outputs are flops with a synchronous reset, so they may still hold their
      // value in the cycle in which the core reset starts. After a test mode exit that is the
      // cycle ending at edge 1, and its value can come from before the entry when scan_clk
      // did not run.
      phase_held = in_reset ? reset_edges < 2 : after_exit && edge_n == 1;
      if (!in_reset && edge_n >= 1 && !cycle_in_test) begin
        c = count_after(n - 1);
        if (!phase_held && cycle_state[1] !== (n >= 6 && c[0] == 1'b0)) fail("half_phase");
        if (!phase_held && cycle_state[0] !== (n >= 5 && c == 1)) fail("qtr_phase");
        if (cycle_state[5] !== (n >= 4 && c[0] == 1'b0)) fail("half_edge");
        if (cycle_state[4] !== (n >= 4 && c[0] == 1'b1)) fail("half_capture");
        if (cycle_state[3] !== (n >= 4 && c == 1)) fail("qtr_edge");
        if (cycle_state[2] !== (n >= 4 && c == 2)) fail("qtr_capture");
      end
      if (!in_reset && rst_half_n && rst_qtr_n) begin
        if (edge_n <= 20 && half_rst_n !== (n >= half_release_edge)) fail("half_rst_n release edge");
        if (edge_n <= 20 && qtr_rst_n !== (n >= qtr_release_edge)) fail("qtr_rst_n release edge");
      end

      // Enables and phase outputs against the divided clocks
      // The first clk_half edge after a core reset is the one edge that half_phase leaves out.
      if (cycle_in_test) begin
        // cycle of the exit, sampled before it
      end else if (cycle_state[6] === 1'b0) begin
        if (cycle_state[5:2] !== 4'b0000) fail("phase enable high while core_rst_n is low");
        if (!phase_held && cycle_state[1:0] !== 2'b00) fail("phase output high while core_rst_n is low");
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
        half_phase_trace[edge_n] = cycle_in_test ? 1'bx : cycle_state[1];
        qtr_phase_trace[edge_n] = cycle_in_test ? 1'bx : cycle_state[0];
      end
    end
    half_rose_before = half_rose;
    qtr_rose_before = qtr_rose;
  end

  // Divided edges must coincide with clk_core edges
  // A root that rises at the instant of a test mode exit is the clock mux changing its input.
  // It is compared with the expected rises of that exit instead.
  always @(posedge clk_half_root) begin
    last_half_rise = $time;
    if (!in_reset && first_half_edge == 0) first_half_edge = edge_n;
    if (known && !test_mode && $time != last_core_rise) begin
      if ($time == exit_time) exit_rises[1] = 1'b1;
      else fail("clk_half edge not aligned to clk_core");
    end
  end

  always @(posedge clk_qtr_root) begin
    last_qtr_rise = $time;
    if (!in_reset && first_qtr_edge == 0) first_qtr_edge = edge_n;
    if (known && !test_mode && $time != last_core_rise) begin
      if ($time == exit_time) exit_rises[0] = 1'b1;
      else fail("clk_qtr edge not aligned to clk_core");
    end
  end

  always @(posedge clk_core_root) begin
    if (known && !test_mode && $time == exit_time) exit_rises[2] = 1'b1;
  end

  // Synchronized resets change only at their own clock edge, or asynchronously with the core
  // reset (the port, or core_rst_n falling at a test mode exit)
  always @(half_rst_n) begin
    if (known && !test_mode && rst_core_n && core_rst_n !== 1'b0 && $time != last_half_rise) fail("half_rst_n changed off a clk_half edge");
  end

  always @(qtr_rst_n) begin
    if (known && !test_mode && rst_core_n && core_rst_n !== 1'b0 && $time != last_qtr_rise) fail("qtr_rst_n changed off a clk_qtr edge");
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
  string row_note;
  int    row_errors;
  bit    row_open = 1'b0;
  bit    row_outside;
  int    positions = 0;
  int    failed_positions = 0;
  int    outside_positions = 0;
  int    outside_failed = 0;
  int    measured_rows = 0;
  int    measured_at_2 = 0;
  int    measured_at_3 = 0;
  int    measured_elsewhere = 0;

  task automatic open_row(string position, string length);
    row_position = position;
    row_length = length;
    row_note = "";
    row_errors = errors;
    row_open = 1'b1;
    row_outside = 1'b0;
    shown = 0;
  endtask

  function automatic string root_names(bit [2:0] rises);
    string names;
    names = "";
    if (rises == 3'b000) names = " -";
    if (rises[2]) names = {names, " core"};
    if (rises[1]) names = {names, " half"};
    if (rises[0]) names = {names, " qtr"};
    return names;
  endfunction

  task automatic close_row();
    string result;
    if (!row_open) return;
    row_open = 1'b0;
    if (first_release != release_edge) fail("first edge with core_rst_n high");
    if (first_half_edge != release_edge + 1) fail("first clk_half edge after release");
    if (first_qtr_edge != release_edge + 2) fail("first clk_qtr edge after release");
    result = "ok";
    if (errors != row_errors) result = $sformatf("FAIL (%0d)", errors - row_errors);
    if (release_measured) begin
      measured_rows++;
      if (first_release == 2) measured_at_2++;
      else if (first_release == 3) measured_at_3++;
      else measured_elsewhere++;
    end
    if (after_exit) begin
      row_note = $sformatf("   rose at exit:%s", root_names(exit_rises));
      if (release_measured) row_note = {row_note, $sformatf("   released at edge %0d of 2 or 3", first_release)};
      if (exit_rises != exit_rises_expected) row_note = {row_note, " (expected", root_names(exit_rises_expected), ")"};
      if (row_outside) row_note = {row_note, "   outside the rule"};
    end
    $display("%-14s %-8s %4d %5d %5d   %b   %b   %b   %b   %s%s",
             row_position, row_length, first_release, first_half_edge, first_qtr_edge,
             half_trace, qtr_trace, half_phase_trace, qtr_phase_trace, result, row_note);
    if (row_outside) begin
      outside_positions++;
      if (errors != row_errors) outside_failed++;
    end else begin
      positions++;
      if (errors != row_errors) failed_positions++;
    end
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

  // Test mode round trip with rst_core_n held high
  // Enters test mode 300 ps after a clk_qtr edge and leaves it `offset` ps after the start of
  // core cycle `cycle` of a clk_qtr period, at least `periods` periods later. The divider keeps
  // counting clk_core in test mode, so the period is counted from the clk_qtr edge before the
  // entry. Both changes of test_mode are made where scan_clk is at `scan_level`, at least 20 ps
  // from a scan_clk edge. High keeps to the rule and low is outside it. With `scan_stopped`
  // scan_clk sits at `scan_level` from before the entry until the next round trip.
  task automatic test_round_trip(int cycle, int offset, int periods, bit scan_stopped, bit scan_level);
    time   reference;
    time   exit_at;
    int    rises;
    bit    core_high;
    string level;
    scan_run = 1'b1;
    if (scan_stopped) begin
      wait (scan_clk === scan_level);
      scan_run = 1'b0;
    end
    wait_qtr_edge(reference);
    while (!scan_stopped && !scan_settled(reference + 300, scan_level)) reference += 4 * PERIOD;
    exit_at = reference + (4 * periods + cycle) * PERIOD + offset;
    while (!scan_stopped && !scan_settled(exit_at, scan_level)) exit_at += 4 * PERIOD;
    wait_until(reference + 300);
    close_row();
    open_row($sformatf("%0d + %0d ps", cycle, offset), "");
    row_outside = !scan_level;
    if (scan_clk !== scan_level) fail("scan_clk level at test mode entry");
    test_mode = 1'b1;
    rises = scan_rises;

    wait_until(exit_at);
    level = "low";
    if (scan_clk) level = "high";
    row_length = $sformatf("%0d %s", scan_rises - rises, level);
    core_high = offset < HALF_PERIOD;
    if (scan_clk !== scan_level) fail("scan_clk level at test mode exit");
    if (clk_core !== core_high) fail("clk_core level at test mode exit");

    // Outside the rule each root whose mux input is high rises at the exit. The divider runs
    // on through test mode, so clk_half is high in cycles 1 and 3 and clk_qtr in cycles 0 and 1.
    exit_rises = 3'b000;
    exit_rises_expected = row_outside ? {core_high, cycle % 2 == 1, cycle < 2} : 3'b000;
    exit_time = $time;
    start_release(1'b1, row_outside && core_high);
    test_mode = 1'b0;
    #1;
    if (core_rst_n !== 1'b0) fail("core_rst_n not low at once after test mode");
    if ({half_edge, half_capture, qtr_edge, qtr_capture} !== 4'b0000) fail("phase enable high at test mode exit");
    if (exit_rises !== exit_rises_expected) fail("clock roots rising at test mode exit");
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
    $display("clk_half and clk_qtr and the first edge with core_rst_n high (rst) as clk_core edge");
    $display("numbers after the release. Clocks are the levels after clk_core edges 1 to 8, phase");
    $display("outputs the levels in the cycles ending at them.");
    $display("%-14s %-8s %4s %5s %5s   %-8s   %-8s   %-8s   %-8s   %s",
             "release", "length", "rst", "half", "qtr", "clk_half", "clk_qtr", "half_ph", "qtr_ph", "result");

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

    // Test mode round trips at every exit position, within the rule and outside it
    $display("Test mode exits with rst_core_n high, positioned as above from the clk_qtr edge before");
    $display("the entry (the divider runs on through test mode). Scan is the number of scan_clk rises");
    $display("in test mode and the scan_clk level at entry and exit. Edges are numbered from the exit.");
    $display("Outside the rule (scan_clk low) with clk_core high, core_rst_n may rise at edge 2 or 3.");
    $display("Those rows are checked against the edge measured, which the rst column gives.");
    $display("%-14s %-8s %4s %5s %5s   %-8s   %-8s   %-8s   %-8s   %s",
             "exit", "scan", "rst", "half", "qtr", "clk_half", "clk_qtr", "half_ph", "qtr_ph", "result");
    positions = 0;
    failed_positions = 0;
    shown = 0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      for (int i = 0; i < 5; i++) begin
        test_round_trip(cycle, release_offset(i), 20 + 3 * cycle + i, 1'b0, 1'b1);
        test_round_trip(cycle, release_offset(i), 21 + 3 * cycle + i, 1'b0, 1'b0);
      end
    end

    // scan_clk stopped through test mode, with clk_core high and low at the exit
    for (int cycle = 0; cycle < 4; cycle++) begin
      for (int level = 1; level >= 0; level--) begin
        test_round_trip(cycle, release_offset(cycle % 3), 12, 1'b1, level[0]);
        test_round_trip(cycle, release_offset(3 + cycle % 2), 12, 1'b1, level[0]);
      end
    end
    wait_edges(8);
    close_row();
    scan_run = 1'b1;
    $display("test mode exits within the rule %0d, failing %0d", positions, failed_positions);
    $display("test mode exits outside the rule %0d, failing %0d", outside_positions, outside_failed);
    $display("outside the rule with clk_core high %0d, released at edge 2 %0d, at edge 3 %0d, elsewhere %0d",
             measured_rows, measured_at_2, measured_at_3, measured_elsewhere);
    if (positions != 28 || outside_positions != 28) fail("test mode exits missing from the table");
    if (measured_rows != 16) fail("exits with a measured release edge missing from the table");

    // Test mode bypass
    wait_edges(1);
    while (!scan_settled($time, 1'b1)) #10;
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

    if (errors == 0) $display("PASS reset_sim: dividers leave reset in a fixed phase at every release position and at every test mode exit within and outside the rule, phase enables and outputs agree with the divided clocks, no unknown control output");
    else $display("FAIL reset_sim: %0d errors", errors);
    $finish(0);
  end

endmodule
