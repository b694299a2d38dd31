// Four-state reset simulation of merger_clock_reset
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

  merger_clock_reset dut (.*);

  localparam int HALF_PERIOD = 471;

  always #HALF_PERIOD clk_core = ~clk_core;
  always #2500 scan_clk = ~scan_clk;

  // Edge numbering
  // Edge n is the n-th rising clk_core edge after rst_core_n rises; it stays 0 during the reset.
  int  errors   = 0;
  int  edge_n   = 0;
  bit  in_reset = 1'b1;
  bit  known    = 1'b0;
  int  half_release_edge = 8;
  int  qtr_release_edge  = 13;
  time last_core_rise;
  time last_half_rise;
  time last_qtr_rise;

  always @(negedge rst_core_n) begin
    in_reset = 1'b1;
    edge_n = 0;
  end

  always @(posedge rst_core_n) begin
    in_reset = 1'b0;
  end

  function automatic int count_after(int n);
    return (n >= 3) ? (n - 3) % 4 : 0;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps edge %0d: %s", $time, edge_n, what);
  endtask

  // Checks around every clk_core edge
  always @(posedge clk_core) begin : check_edge
    logic [5:0] seen;
    logic [11:0] outputs;
    int c;
    last_core_rise = $time;
    seen = {half_phase, qtr_phase, half_edge, half_capture, qtr_edge, qtr_capture};
    if (!in_reset && !test_mode) edge_n++;
    #1;
    if (known && !test_mode) begin
      outputs = {clk_core_root, clk_half_root, clk_qtr_root, core_rst_n, half_rst_n, qtr_rst_n,
                 half_edge, half_capture, qtr_edge, qtr_capture, half_phase, qtr_phase};
      if ($isunknown(outputs)) fail($sformatf("control output unknown %b", outputs));
      c = count_after(in_reset ? 0 : edge_n);
      if (clk_half_root !== c[0]) fail("clk_half phase");
      if (clk_qtr_root !== c[1]) fail("clk_qtr phase");
      if (core_rst_n !== (!in_reset && edge_n >= 3)) fail("core_rst_n release edge");
      if (!in_reset && edge_n >= 1) begin
        c = count_after(edge_n - 1);
        if (seen[5] !== (edge_n >= 6 && c[0] == 1'b0)) fail("half_phase");
        if (seen[4] !== (edge_n >= 5 && c == 1)) fail("qtr_phase");
        if (seen[3] !== (edge_n >= 4 && c[0] == 1'b0)) fail("half_edge");
        if (seen[2] !== (edge_n >= 4 && c[0] == 1'b1)) fail("half_capture");
        if (seen[1] !== (edge_n >= 4 && c == 1)) fail("qtr_edge");
        if (seen[0] !== (edge_n >= 4 && c == 2)) fail("qtr_capture");
      end
      if (!in_reset && rst_half_n && rst_qtr_n) begin
        if (edge_n <= 20 && half_rst_n !== (edge_n >= half_release_edge)) fail("half_rst_n release edge");
        if (edge_n <= 20 && qtr_rst_n !== (edge_n >= qtr_release_edge)) fail("qtr_rst_n release edge");
      end
    end
  end

  // Divided edges must coincide with clk_core edges
  always @(posedge clk_half_root) begin
    last_half_rise = $time;
    if (known && !test_mode && $time != last_core_rise) fail("clk_half edge not aligned to clk_core");
  end

  always @(posedge clk_qtr_root) begin
    last_qtr_rise = $time;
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

  task automatic core_reset(int length, int release_offset);
    rst_core_n = 1'b0;
    wait_edges(length);
    known = 1'b1;
    #release_offset;
    rst_core_n = 1'b1;
    wait_edges(40);
  endtask

  // Starts the pulse in core cycle `start` after a clk_qtr edge.
  task automatic domain_pulse(bit qtr, int length, int start, int offset);
    int low_edges;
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

  initial begin
    // power-up with every reset low and every flop unknown
    #(HALF_PERIOD + 100);
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    core_reset(4, 100);

    // core reset alone, minimum length, released at several points of the cycle
    for (int offset = 50; offset < 2 * HALF_PERIOD; offset += 200) begin
      for (int start = 0; start < 4; start++) begin
        wait_edges(start);
        #(start * 150 + 30);
        core_reset(4, offset);
      end
    end

    // clk_half and clk_qtr resets alone at minimum length in each core cycle of the period
    for (int start = 0; start < 4; start++) begin
      domain_pulse(1'b0, 4, start, 100 + start * 50);
    end
    for (int start = 0; start < 4; start++) begin
      domain_pulse(1'b1, 8, start, 100 + start * 50);
    end

    // test mode bypass
    test_mode = 1'b1;
    #10;
    if (clk_core_root !== scan_clk || clk_half_root !== scan_clk || clk_qtr_root !== scan_clk)
      fail("clock roots do not follow scan_clk in test mode");
    rst_half_n = 1'b0;
    #10;
    if (half_rst_n !== 1'b0 || core_rst_n !== 1'b1 || qtr_rst_n !== 1'b1) fail("resets not bypassed in test mode");
    rst_half_n = 1'b1;
    #10;
    if (half_rst_n !== 1'b1) fail("resets not bypassed in test mode");

    if (errors == 0) $display("PASS reset_sim: dividers leave reset in a fixed phase, phase outputs match, no unknown control output");
    else $display("FAIL reset_sim: %0d errors", errors);
    $finish;
  end

endmodule
