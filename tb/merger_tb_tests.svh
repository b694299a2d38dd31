// Test procedures of merger_tb, included in the module

  // both feeds at full rate with the same records, B lagging A
  task automatic test_workload();
    int records;
    int flows;
    int warm;
    longint start_edges;
    longint start_beats [2];
    longint window_edges;
    realtime start_time;
    longint permille [2];
    longint figure;
    int entry_count [2048];

    records = 6000;
    flows = 128;
    void'($value$plusargs("records=%d", records));
    void'($value$plusargs("flows=%d", flows));
    cycle_limit = longint'(records) * 12 + 80000;
    power_up(6);

    traffic_setup(flows, 1'b0);
    traffic_lose_permille = 0;
    traffic_burst_permille = 0;
    traffic_swap_permille = 0;
    traffic_repeat_permille = 0;
    traffic_lag = 1 + random_below(64);
    $display("workload: %0d records over %0d flows, B lags A by %0d records", records, flows, traffic_lag);
    ready_mode = 1;
    traffic_start(records);

    warm = traffic_lag + 300;
    while (records_accepted[1] < warm) @(edge_event);
    start_edges = half_edges;
    start_time = $realtime;
    for (int f = 0; f < 2; f++) start_beats[f] = beats_accepted[f];
    while (records_accepted[0] < records - 64) @(edge_event);
    window_edges = half_edges - start_edges;
    $display("FIGURE window_start_ns %0d", longint'(start_time));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    figure = 1000;
    for (int f = 0; f < 2; f++) begin
      permille[f] = (beats_accepted[f] - start_beats[f]) * 1000 / window_edges;
      if (permille[f] < figure) figure = permille[f];
    end
    $display("workload window: %0d clk_half cycles, beats A %0d B %0d", window_edges,
             beats_accepted[0] - start_beats[0], beats_accepted[1] - start_beats[1]);
    $display("FIGURE feed_rate_permille %0d", figure);
    if (figure < 1000) fail($sformatf("feed rate %0d permille, below 1000", figure));

    wait_traffic_done(200000);
    reconcile(1'b1, 1'b1, 8);

    // Flows alone on their entry must arrive whole; others may lose records as conflicts.
    for (int i = 0; i < 2048; i++) entry_count[i] = 0;
    foreach (traffic_flow_id[i]) entry_count[entry_of(traffic_flow_id[i])]++;
    foreach (traffic_flow_id[i]) begin
      logic [15:0] flow;
      flow = traffic_flow_id[i];
      if (entry_count[entry_of(flow)] == 1 && flow_exported[flow] != flow_sent[flow])
        fail($sformatf("flow %h: %0d of %0d records exported", flow, flow_exported[flow], flow_sent[flow]));
    end
  endtask

  // one record at a time, no contention, at varying phases
  task automatic test_latency();
    logic [15:0] flows [$];
    logic [31:0] next [$];
    logic [511:0] record;
    logic [47:0] key;
    longint latency;
    longint worst;
    longint start;
    int pick;
    logic used [2048];
    int histogram [64];

    for (int i = 0; i < 64; i++) histogram[i] = 0;
    power_up(6);
    ready_mode = 1;
    for (int i = 0; i < 2048; i++) used[i] = 1'b0;
    while (flows.size() < 16) begin
      logic [15:0] flow;
      flow = 16'(next_random());
      if (flow == CONFIG_FLOW || used[entry_of(flow)]) continue;
      used[entry_of(flow)] = 1'b1;
      flows.push_back(flow);
      next.push_back(next_random());
    end
    traffic_flow_id = flows;

    worst = 0;
    for (int i = 0; i < 96; i++) begin
      pick = i < 16 ? i : random_below(16);
      record = new_record(flows[pick], next[pick]);
      next[pick]++;
      key = key_of(record);
      push_record(i % 2, record);
      start = cycle;
      while (!first_show.exists(key)) begin
        @(edge_event);
        if (cycle - start > 400) begin
          fail($sformatf("record %h not exported within 400 cycles", key));
          finish_run();
        end
      end
      latency = first_show[key] - beat0_cycle[key];
      if (latency > worst) worst = latency;
      if (latency >= 0 && latency < 64) histogram[latency]++;
      if (trace_exports) $display("latency %0d: feed %0d record %0d key %h", latency, i % 2, i, key);
      wait_cycles(4 + random_below(9));
    end
    for (int i = 0; i < 64; i++) if (histogram[i] != 0) $display("latency %0d cycles: %0d records", i, histogram[i]);
    $display("FIGURE inorder_latency_cycles %0d", worst);
    if (worst > 20) fail($sformatf("in-order latency %0d cycles, above 20", worst));
    reconcile(1'b1, 1'b1, 16);
  endtask

  // random traffic with losses, reordering, repeats and export backpressure
  task automatic traffic_profile(input int lose, input int burst, input int gap, input int ready);
    traffic_lose_permille = lose;
    traffic_burst_permille = burst;
    traffic_swap_permille = 60;
    traffic_repeat_permille = 15;
    traffic_lag = random_below(24);
    feed_gap_permille[0] = gap;
    feed_gap_permille[1] = gap;
    ready_mode = 2;
    ready_permille = ready;
  endtask

  task automatic stall_export_now_and_then(input longint until_cycle);
    while (traffic_running() && cycle < until_cycle) begin
      wait_cycles(300 + random_below(900));
      ready_mode = 0;
      wait_cycles(40 + random_below(200));
      ready_mode = 2;
    end
  endtask

  task automatic test_random();
    int records;
    logic [31:0] value;
    records = 5000;
    void'($value$plusargs("records=%d", records));
    cycle_limit = longint'(records) * 30 + 100000;
    power_up(6);
    set_time_base(1024, 2);
    traffic_setup(48, 1'b1);
    traffic_profile(120, 3, 150, 750);
    traffic_start(records);
    fork
      stall_export_now_and_then(cycle + longint'(records) * 20);
      begin
        while (traffic_running()) begin
          wait_cycles(1500);
          read_register(REG_ID, value);
          if (value != ID_VALUE) fail($sformatf("ID reads %h during traffic", value));
        end
      end
    join
    wait_traffic_done(100000);
    reconcile(1'b1, 1'b0, 24);
  endtask

  // flows in pairs on shared entries that hand the entry over while traffic runs
  task automatic test_takeover();
    int records;
    int pairs;
    logic [15:0] partner;
    records = 9000;
    pairs = 10;
    void'($value$plusargs("records=%d", records));
    cycle_limit = longint'(records) * 30 + 100000;
    power_up(6);
    set_time_base(1024, 2);
    traffic_setup(2 * pairs + 16, 1'b1);
    for (int p = 0; p < pairs; p++) begin
      do partner = colliding_flow(traffic_flow_id[2 * p], traffic_flow_id[2 * p][15:11] + 5'(1 + random_below(31)));
      while (partner == CONFIG_FLOW);
      traffic_flow_id[2 * p + 1] = partner;
      pair_holder[p] = random_below(2);
      pair_silent_until[p] = 0;
      pair_sent[p] = 0;
    end
    takeover_pairs = pairs;
    traffic_profile(60, 2, 100, 800);
    traffic_start(records);
    stall_export_now_and_then(cycle + longint'(records) * 20);
    wait_traffic_done(100000);
    reconcile(1'b1, 1'b0, 24);
  endtask

  // offsets before a clk_qtr edge that cover every core cycle of a transfer, once just
  // after an edge and once 300 ps before the next
  function automatic int reset_offset(input int step);
    int cycle_part;
    cycle_part = step % 4;
    if (step / 4 % 2 == 0) return cycle_part * int'(period_ns * 1000.0) + 300;
    return cycle_part * int'(period_ns * 1000.0) + int'(period_ns * 1000.0) - 100;
  endfunction

  task automatic test_reset_half();
    logic [31:0] framing_a;
    logic [31:0] framing_b;
    cycle_limit = 300000;
    power_up(6);
    set_time_base(1024, 2);
    traffic_setup(40, 1'b1);
    traffic_profile(80, 2, 100, 800);
    abandon_on_reset = 1'b1;
    traffic_start(100000);
    for (int step = 0; step < 20; step++) begin
      wait_cycles(150 + random_below(250));
      pulse_resets(2, reset_offset(step), 0, step < 16 ? 4 : 4 + random_below(20), 0);
    end
    traffic_left = 400;
    wait_traffic_done(100000);
    reconcile(1'b0, 1'b0, 16);
    read_register(REG_FRAMING_A, framing_a);
    read_register(REG_FRAMING_B, framing_b);
    if (framing_a != 0 || framing_b != 0)
      fail($sformatf("framing errors %0d/%0d after half resets that cleared partial records", framing_a, framing_b));
    check_partial_record_cleared();
  endtask

  // a flow on an entry that no traffic flow uses
  function automatic logic [15:0] fresh_flow();
    logic [15:0] flow;
    logic taken;
    forever begin
      flow = 16'(next_random());
      taken = flow == CONFIG_FLOW;
      foreach (traffic_flow_id[i]) if (entry_of(traffic_flow_id[i]) == entry_of(flow)) taken = 1'b1;
      if (!taken) return flow;
    end
  endfunction

  // beat 0 alone, a minimum half reset, then a whole record: no framing error may follow
  task automatic check_partial_record_cleared();
    logic [511:0] record;
    logic [31:0] value;
    logic [15:0] flow;
    logic [31:0] next;
    flow = fresh_flow();
    next = next_random();
    abandon_on_reset = 1'b0;
    write_register(REG_FRAMING_A, 0, value);
    for (int step = 0; step < 8; step++) begin
      record = new_record(flow, next);
      push_beat(0, record[255:0], 1'b0, 1'b0, 1'b0, key_of(record));
      wait_feeds_idle(1000);
      wait_cycles(step);
      pulse_resets(2, reset_offset(step), 0, 4, 0);
      record = new_record(flow, next);
      next++;
      push_record(0, record);
      wait_feeds_idle(1000);
      wait_cycles(40);
      if (!exported_keys.exists(key_of(record))) fail("record after a half reset that cut a record was not exported");
    end
    read_register(REG_FRAMING_A, value);
    if (value != 0) fail($sformatf("FRAMING_A %0d: a minimum half reset left beat 0 held", value));
  endtask

  // In test mode the synchronizers are bypassed, so with scan_clk held a low rst_qtr_n or
  // rst_half_n must gate export_valid or feed ready at once. Leaving test mode under
  // rst_core_n is an ordinary core reset. No run toggles scan_clk, so it stays low, and
  // test_mode changes while clk_core is low (and the divider is at 0 on the way out), which
  // gives no clock root an edge.
  task automatic check_test_mode_resets();
    logic [511:0] record;
    longint start;
    ready_mode = 0;
    record = new_record(fresh_flow(), next_random());
    push_record(0, record);
    start = cycle;
    while (!(s_export_valid && s_export_data === record)) begin
      @(edge_event);
      if (cycle - start > 400) begin
        fail("test mode case: record not offered on the export");
        finish_run();
      end
    end
    wait_cycles(8);
    #(high_time);
    test_mode = 1'b1;
    #(0.05);
    if (export_valid !== 1'b1 || feed_a_ready !== 1'b1 || feed_b_ready !== 1'b1)
      fail("test mode case: no record offered or a feed not ready on entry");
    rst_qtr_n = 1'b0;
    #(0.05);
    if (export_valid !== 1'b0) fail("export_valid high in test mode while rst_qtr_n is low");
    rst_qtr_n = 1'b1;
    #(0.05);
    if (export_valid !== 1'b1) fail("export_valid low in test mode after rst_qtr_n rose, with no clock");
    rst_half_n = 1'b0;
    #(0.05);
    if (feed_a_ready !== 1'b0 || feed_b_ready !== 1'b0) fail("feed ready high in test mode while rst_half_n is low");
    rst_half_n = 1'b1;
    #(0.05);
    if (feed_a_ready !== 1'b1 || feed_b_ready !== 1'b1) fail("feed ready low in test mode after rst_half_n rose, with no clock");

    mark_requests_droppable();
    rst_core_n = 1'b0;
    wait_cycles(2);
    #(high_time);
    test_mode = 1'b0;
    wait_cycles(6);
    #(0.3);
    rst_core_n = 1'b1;
    forget_flows();
    wait_feeds_ready(2000);
    if (cycle - core_release_cycle < 258)
      fail($sformatf("feeds ready %0d cycles after leaving test mode", cycle - core_release_cycle));
    ready_mode = 1;
  endtask

  task automatic test_reset_qtr();
    cycle_limit = 300000;
    power_up(6);
    check_test_mode_resets();
    set_time_base(1024, 2);
    traffic_setup(40, 1'b1);
    traffic_profile(80, 2, 50, 650);
    traffic_start(100000);
    for (int step = 0; step < 24; step++) begin
      wait_cycles(150 + random_below(250));
      if (step % 3 == 2) ready_mode = 1;
      pulse_resets(4, reset_offset(step), 0, 0, step < 16 ? 8 : 8 + random_below(30));
      ready_mode = 2;
    end
    traffic_left = 400;
    wait_traffic_done(100000);
    reconcile(1'b1, 1'b0, 16);
  endtask

  // after a core reset: register values, and the first record must be exported
  task automatic check_after_core_reset();
    logic [31:0] value;
    longint start;
    wait_feeds_ready(3000);
    if (cycle - core_release_cycle < 258)
      fail($sformatf("feeds ready %0d cycles after the core reset", cycle - core_release_cycle));
    start = cycle;
    while (watch_served != watch_requests) begin
      @(edge_event);
      if (cycle - start > 2000) begin
        fail("no record accepted after the core reset");
        return;
      end
    end
    feed_hold[1] = 1'b0;
    start = cycle;
    while (!exported_keys.exists(first_record_key)) begin
      @(edge_event);
      if (cycle - start > 400) begin
        fail($sformatf("first record %h after the core reset was not exported", first_record_key));
        break;
      end
    end
    read_register(REG_TICK_CYCLES, value);
    if (value != 4096) fail($sformatf("TICK_CYCLES %0d after the core reset", value));
    read_register(REG_TIMEOUT, value);
    if (value != 4) fail($sformatf("TIMEOUT %0d after the core reset", value));
    read_register(REG_CONFLICTS, value);
    if (value != 0) fail($sformatf("CONFLICTS %0d after the core reset", value));
    set_time_base(1024, 2);
  endtask

  task automatic core_reset_run(input int mask, input int steps);
    logic [31:0] framing_a;
    logic [31:0] framing_b;
    cycle_limit = 400000;
    traffic_setup(40, 1'b1);
    traffic_profile(60, 2, 100, 850);
    abandon_on_reset = 1'b1;
    set_time_base(1024, 2);
    traffic_start(100000);
    for (int step = 0; step < steps; step++) begin
      wait_cycles(200 + random_below(300));
      ready_mode = 1;
      feed_hold[1] = 1'b1;
      pulse_resets(mask, reset_offset(step), 4, 4, 8);
      watch_requests++;
      check_after_core_reset();
      ready_mode = 2;
    end
    traffic_left = 400;
    wait_traffic_done(100000);
    reconcile(1'b0, 1'b0, 16);
    read_register(REG_FRAMING_A, framing_a);
    read_register(REG_FRAMING_B, framing_b);
    if (framing_a != 0 || framing_b != 0)
      fail($sformatf("framing errors %0d/%0d after resets that cleared partial records", framing_a, framing_b));
  endtask

  function automatic logic [15:0] flow_in_bank(input int bank);
    logic [15:0] flow;
    do flow = 16'(next_random());
    while (flow == CONFIG_FLOW || int'(entry_of(flow) >> 8) != bank);
    return flow;
  endfunction

  // Duplicates of a flow with a parked record keep its bank busy with that entry, so a core
  // reset in their midst most likely leaves the bank's last operation on it (a sweep visit
  // can come last, hence two tries per bank). After the reset the flow read must show the
  // entry empty, as the initialization sweep wrote it.
  task automatic check_entries_cleared();
    logic [15:0] flow;
    logic [31:0] first;
    logic [63:0] state;
    logic [31:0] window;
    abandon_on_reset = 1'b1;
    for (int step = 0; step < 16; step++) begin
      int bank;
      bank = step % 8;
      flow = flow_in_bank(bank);
      first = next_random();
      push_record(0, new_record(flow, first));
      push_record(0, new_record(flow, first + 2));
      wait_feeds_idle(1000);
      wait_cycles(40);
      read_flow(flow, state, window);
      if (window != 32'd2) fail($sformatf("flow %h: window %h with one record parked", flow, window));
      for (int i = 0; i < 16; i++) begin
        push_record(0, new_record(flow, first + 2));
        push_record(1, new_record(flow, first));
      end
      wait_cycles(24 + random_below(16));
      pulse_resets(1, reset_offset(step), 4, 4, 8);
      drop_feed_queues();
      wait_feeds_ready(3000);
      read_flow(flow, state, window);
      if (state != 64'd0 || window != 32'd0)
        fail($sformatf("flow %h: state %h window %h after a core reset", flow, state, window));
    end
  endtask

  task automatic test_reset_core();
    power_up(0);
    check_entries_cleared();
    core_reset_run(1, 16);
  endtask

  task automatic test_reset_all();
    power_up(6);
    core_reset_run(7, 16);
  endtask

  // directed cases

  localparam int CASE_WORDS = 16384;
  logic [31:0] pending_numbers [$];
  logic [255:0] pending_words [$];
  logic [255:0] case_words [CASE_WORDS];

  task automatic compare_case(input int number);
    int mismatches;
    export_mismatches(number, 1'b1, mismatches);
    case_exports.delete();
    case_expect.delete();
  endtask

  task automatic export_mismatches(input int number, input logic report, output int mismatches);
    logic [15:0] flows [$];
    logic seen_flow [logic [15:0]];
    logic [31:0] got [$];
    logic [31:0] want [$];
    foreach (case_exports[i]) if (!seen_flow.exists(case_exports[i][47:32])) begin
      seen_flow[case_exports[i][47:32]] = 1'b1;
      flows.push_back(case_exports[i][47:32]);
    end
    foreach (case_expect[i]) if (!seen_flow.exists(case_expect[i][47:32])) begin
      seen_flow[case_expect[i][47:32]] = 1'b1;
      flows.push_back(case_expect[i][47:32]);
    end
    mismatches = 0;
    foreach (flows[n]) begin
      got.delete();
      want.delete();
      foreach (case_exports[i]) if (case_exports[i][47:32] == flows[n]) got.push_back(case_exports[i][31:0]);
      foreach (case_expect[i]) if (case_expect[i][47:32] == flows[n]) want.push_back(case_expect[i][31:0]);
      if (got.size() != want.size()) begin
        mismatches++;
        if (!report) continue;
        fail($sformatf("case %0d flow %h: %0d records exported, %0d expected", number, flows[n],
                       got.size(), want.size()));
        foreach (got[i]) if (i < 40) $display("  exported %h", got[i]);
        foreach (want[i]) if (i < 40) $display("  expected %h", want[i]);
        continue;
      end
      foreach (got[i]) if (got[i] != want[i]) begin
        mismatches++;
        if (report) fail($sformatf("case %0d flow %h: record %0d is %h, expected %h", number, flows[n], i, got[i], want[i]));
        break;
      end
    end
  endtask

  // Requests marked to go without waiting are checked when the case next drains.
  task automatic case_config(input logic [255:0] word);
    logic [511:0] reply;
    logic [31:0] number;
    config_send(word[223:208], word[207:192], word[31:0], number);
    if (word[67]) begin
      pending_numbers.push_back(number);
      pending_words.push_back(word);
      return;
    end
    config_wait(number, reply);
    check_config_reply(word, reply);
  endtask

  task automatic collect_config_replies();
    logic [511:0] reply;
    while (pending_numbers.size() > 0) begin
      config_wait(pending_numbers[0], reply);
      check_config_reply(pending_words[0], reply);
      void'(pending_numbers.pop_front());
      void'(pending_words.pop_front());
    end
  endtask

  task automatic check_config_reply(input logic [255:0] word, input logic [511:0] reply);
    int mismatches;
    reply_mismatches(word, reply, 1'b1, mismatches);
  endtask

  task automatic reply_mismatches(input logic [255:0] word, input logic [511:0] reply,
                                  input logic report, output int mismatches);
    logic [15:0] opcode;
    logic [15:0] address;
    logic [191:0] body;
    body = word[191:0];
    opcode = word[223:208];
    address = word[207:192];
    mismatches = 0;
    if (reply[31] !== body[64]) begin
      mismatches++;
      if (report) fail($sformatf("request %h at %h: error bit %b, expected %b", opcode, address, reply[31], body[64]));
    end
    if (body[65] && reply[191:160] !== body[63:32]) begin
      mismatches++;
      if (report) fail($sformatf("request %h at %h: value %h, expected %h", opcode, address, reply[191:160], body[63:32]));
    end
    if (body[66]) begin
      logic [63:0] state;
      state = reply[255:192];
      if (state[63] !== body[149] || (body[149] && (state[31:0] !== body[127:96] || state[47:32] !== body[143:128]
          || state[56:52] !== body[148:144] || state[62:57] !== body[155:150] || reply[287:256] !== body[191:160]))) begin
        mismatches++;
        if (report) fail($sformatf("flow %h: valid %b E %h loss %h tag %h span %0d window %h; expected %b %h %h %h %0d %h", address,
                       state[63], state[31:0], state[47:32], state[56:52], state[62:57], reply[287:256],
                       body[149], body[127:96], body[143:128], body[148:144], body[155:150], body[191:160]));
      end
    end
    if (opcode == OP_WRITE && address == REG_TICK_CYCLES && !reply[31]) tick_cycles_now = int'(reply[175:160]);
    if (opcode == OP_WRITE && address == REG_TIMEOUT && !reply[31]) timeout_now = int'(reply[162:160]);
  endtask

  task automatic case_reset(input logic [255:0] word);
    int mask;
    int offset;
    int length;
    logic [1:0] condition;
    realtime delay;
    mask = int'(word[247:240]);
    offset = int'(word[239:208]);
    length = int'(word[207:192]);
    condition = word[1:0];
    if (condition != 0) begin
      wait_until_before_qtr_edge();
      wait_cycles(1);
      delay = 4.0 * period_ns - DRIVE_DELAY - real'(offset) / 1000.0;
      #(delay);
      // the record on the export at this moment decides whether the case is meaningful
      if (condition == 1 && !(export_valid && ready_drive))
        fail("qtr reset case: no transfer at the edge after the reset falls");
      if (condition == 2 && !(export_valid && !ready_drive))
        fail("qtr reset case: no record offered and held at the reset");
      rst_qtr_n = 1'b0;
      #(real'(length) * period_ns);
      rst_qtr_n = 1'b1;
      @(edge_event);
    end else begin
      pulse_resets(mask, offset, length, length, length);
    end
  endtask

  // The record goes alone on its feed, and rst_half_n is pulled low in the core cycle before
  // the clk_half edge R - 4 for length core cycles, so that R, the third clk_half edge that
  // samples it low, comes the given number of clk_half edges after the record's beat 1.
  task automatic case_half_reset(input logic [255:0] word, input int number);
    int f;
    int edges;
    int length;
    logic [511:0] record;
    logic [47:0] key;
    longint beat1_due;

    f = int'(word[247:240]);
    edges = int'(word[239:208]);
    length = int'(word[207:192]);
    record = make_record(word[15:0], word[63:32], word[127:64]);
    key = key_of(record);
    sent_keys[key] = 1'b1;
    wait_feeds_idle(200000);
    feed_hold[f] = 1'b1;
    push_record(f, record);

    // Beat 0 is offered after the next clk_half edge and transfers at the one after it.
    wait_until_before_half_edge();
    feed_hold[f] = 1'b0;
    beat1_due = cycle + 5;
    wait_cycles(2 * edges);
    #(period_ns / 2.0);
    mark_requests_droppable();
    reset_window_requests++;
    reset_window_end = cycle + 64;
    rst_half_n = 1'b0;
    #(real'(length) * period_ns);
    rst_half_n = 1'b1;
    reset_window_end = cycle + 16;
    while (cycle <= beat1_due) @(edge_event);

    if (!beat1_cycle.exists(key) || beat1_cycle[key] != beat1_due)
      fail($sformatf("case %0d: beat 1 of flow %h sequence %h did not transfer %0d clk_half edges before R",
                     number, key[47:32], key[31:0], edges));
    else
      $display("case %0d: flow %h sequence %h on feed %s, beat 1 at R-%0d", number, key[47:32],
               key[31:0], f == 0 ? "A" : "B", 2 * edges);
  endtask

  // Where the order of two decisions is free, the file lists one block of expectations per
  // allowed order. Their requests are sent once, from the first block, and the case passes
  // when every expectation of exactly one block holds.
  task automatic case_outcomes(inout int pc, input int number);
    logic [255:0] blocks [$][$];
    logic [511:0] replies [$];
    logic [511:0] reply;
    logic [255:0] sent [$];
    logic [31:0] request;
    logic [255:0] word;
    int count;
    int mismatches;
    int total;
    int matched [$];
    int requests;

    count = int'(case_words[pc][239:208]);
    for (int k = 0; k < count; k++) begin
      logic [255:0] block [$];
      if (case_words[pc][255:248] != 8'h0D || int'(case_words[pc][247:240]) != k + 1) begin
        fail($sformatf("case file word %0d: outcome %0d of %0d expected", pc, k + 1, count));
        finish_run();
      end
      pc++;
      while (case_words[pc][255:248] != 8'h0D && case_words[pc][255:248] != 8'h0E) begin
        if (!(case_words[pc][255:248] inside {8'h07, 8'h08, 8'h09})) begin
          fail($sformatf("case file word %0d: operation %h inside an outcome", pc, case_words[pc][255:248]));
          finish_run();
        end
        block.push_back(case_words[pc]);
        pc++;
      end
      blocks.push_back(block);
    end
    if (case_words[pc][255:248] != 8'h0E) begin
      fail($sformatf("case file word %0d: end of outcomes expected", pc));
      finish_run();
    end

    foreach (blocks[0][i]) if (blocks[0][i][255:248] == 8'h07) begin
      config_send(blocks[0][i][223:208], blocks[0][i][207:192], blocks[0][i][31:0], request);
      config_wait(request, reply);
      replies.push_back(reply);
      sent.push_back(blocks[0][i]);
    end

    for (int pass = 0; pass < 2; pass++) begin
      matched.delete();
      for (int k = 0; k < count; k++) begin
        total = 0;
        requests = 0;
        case_expect.delete();
        foreach (blocks[k][i]) begin
          word = blocks[k][i];
          case (word[255:248])
            8'h07: begin
              if (requests >= replies.size() || word[223:192] != sent[requests][223:192]) begin
                fail($sformatf("case %0d: outcome %0d reads other registers than outcome 1", number, k + 1));
                finish_run();
              end
              reply_mismatches(word, replies[requests], pass == 1, mismatches);
              requests++;
            end
            8'h08: begin
              case_expect.push_back({word[15:0], word[63:32]});
              mismatches = 0;
            end
            default: export_mismatches(number, pass == 1, mismatches);
          endcase
          total += mismatches;
        end
        if (pass == 1) $display("case %0d: outcome %0d of %0d has %0d mismatches", number, k + 1, count, total);
        if (total == 0) matched.push_back(k + 1);
      end
      if (pass == 0 && matched.size() == 1) begin
        $display("case %0d: outcome %0d of %0d", number, matched[0], count);
        break;
      end
      if (pass == 0) fail($sformatf("case %0d: %0d of %0d allowed outcomes match", number, matched.size(), count));
    end
    case_exports.delete();
    case_expect.delete();
  endtask

  task automatic case_drain(input int quiet);
    longint start;
    wait_feeds_idle(200000);
    collect_config_replies();
    start = cycle;
    while (cycle - (last_export_cycle > start ? last_export_cycle : start) < quiet
           || config_outstanding.size() != 0) begin
      @(edge_event);
      if (cycle - start > 200000) begin
        fail("export does not go quiet");
        finish_run();
      end
    end
  endtask

  // Closure time
  // The earlier record left its bank's last ready slot, so the later one, which a timeout
  // closure releases, may leave the export at most limit cycles after it.
  task automatic check_closure_time(input logic [255:0] word, input int number);
    logic [47:0] earlier;
    logic [47:0] later;
    longint limit;
    longint delay;
    earlier = {word[15:0], word[63:32]};
    later = {word[143:128], word[191:160]};
    limit = longint'(word[239:208]);
    if (!export_cycle.exists(earlier) || !export_cycle.exists(later)) begin
      fail($sformatf("case %0d: closure time of flow %h not measured, flow %h sequence %h or flow %h sequence %h not exported",
                     number, later[47:32], earlier[47:32], earlier[31:0], later[47:32], later[31:0]));
      return;
    end
    delay = export_cycle[later] - export_cycle[earlier];
    $display("case %0d: flow %h sequence %h exported %0d cycles after flow %h sequence %h (bound %0d)",
             number, later[47:32], later[31:0], delay, earlier[47:32], earlier[31:0], limit);
    if (delay > limit)
      fail($sformatf("case %0d: timeout closure of flow %h late, its record exported %0d cycles after flow %h sequence %h, bound %0d",
                     number, later[47:32], delay, earlier[47:32], earlier[31:0], limit));
  endtask

  task automatic test_cases();
    logic [255:0] word;
    logic [7:0] op;
    logic [511:0] record;
    int number;
    int feed;
    if (case_file == "") begin
      fail("+cases=FILE missing");
      return;
    end
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = {8'hEE, 248'h0};
    $readmemh(case_file, case_words);
    cycle_limit = 2000000;
    power_up(6);
    number = 0;
    for (int pc = 0; pc < CASE_WORDS; pc++) begin
      word = case_words[pc];
      op = word[255:248];
      feed = int'(word[247:240]);
      case (op)
        8'h01: begin
          if (word[15:0] == CONFIG_FLOW) begin
            for (int i = 0; i < 16; i++) record[32*i +: 32] = next_random();
            record[191:0] = word[191:0];
            sent_keys[key_of(record)] = 1'b1;
          end else begin
            record = make_record(word[15:0], word[63:32], word[127:64]);
            sent_keys[key_of(record)] = 1'b1;
          end
          push_record(feed, record);
        end
        8'h02: begin
          record = make_record(word[15:0], word[63:32], word[127:64]);
          sent_keys[key_of(record)] = 1'b1;
          push_beat(feed, word[208] ? record[511:256] : record[255:0], word[192],
                    !word[208] && !word[192], word[208] && word[192], key_of(record));
        end
        8'h03: wait_cycles(longint'(word[239:208]));
        8'h04: wait_cycles(longint'(word[239:208]) * longint'(tick_cycles_now));
        8'h05: case_drain(int'(word[239:208]));
        8'h06: begin
          ready_mode = feed;
          ready_permille = int'(word[239:208]);
        end
        8'h07: case_config(word);
        8'h08: case_expect.push_back({word[15:0], word[63:32]});
        8'h09: compare_case(number);
        8'h0A: begin
          number = int'(word[239:208]);
          $display("case %0d at cycle %0d", number, cycle);
          case_exports.delete();
          case_expect.delete();
        end
        8'h0B: case_reset(word);
        8'h0C: begin
          if (feed == 1) begin
            rate_check_active = 1'b1;
          end else begin
            rate_check_active = 1'b0;
            wait_cycles(1);
            $display("case %0d: %0d of %0d clk_qtr edges carried a record", number,
                     rate_check_edges - rate_check_misses, rate_check_edges);
            if (rate_check_misses != 0 || rate_check_edges == 0)
              fail($sformatf("case %0d: export idle at %0d of %0d clk_qtr edges with ready high and records waiting",
                             number, rate_check_misses, rate_check_edges));
          end
        end
        8'h0D: case_outcomes(pc, number);
        8'h10: begin
          @(edge_event);
          while ((cycle - core_release_cycle) % longint'(word[239:208]) != longint'(word[207:192])) @(edge_event);
        end
        8'h11: check_closure_time(word, number);
        8'h12: case_half_reset(word, number);
        8'hFF: break;
        default: begin
          fail($sformatf("case file word %0d has unknown operation %h", pc, op));
          break;
        end
      endcase
    end
  endtask
