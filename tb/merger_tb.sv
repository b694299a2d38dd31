// Self-checking top-level testbench of the seq_number-gap merger
`timescale 1ns/1ps

module merger_tb;

  localparam logic [15:0] CONFIG_FLOW = 16'hFFFF;
  localparam logic [15:0] OP_READ = 16'h0001;
  localparam logic [15:0] OP_WRITE = 16'h0002;
  localparam logic [15:0] OP_FLOW_READ = 16'h0003;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_TICK_CYCLES = 16'h0001;
  localparam logic [15:0] REG_TIMEOUT = 16'h0002;
  localparam logic [15:0] REG_DUPLICATES = 16'h0010;
  localparam logic [15:0] REG_PARKED = 16'h0011;
  localparam logic [15:0] REG_RELEASED = 16'h0012;
  localparam logic [15:0] REG_TIMEOUTS = 16'h0013;
  localparam logic [15:0] REG_LOST = 16'h0014;
  localparam logic [15:0] REG_CONFLICTS = 16'h0015;
  localparam logic [15:0] REG_FRAMING_A = 16'h0016;
  localparam logic [15:0] REG_FRAMING_B = 16'h0017;
  localparam logic [15:0] REG_CONFIG_B = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h4D524731;
  localparam realtime SAMPLE_LEAD = 0.020;
  localparam realtime DRIVE_DELAY = 0.050;
  localparam int MAX_FLOWS = 65536;

  // ports
  logic         clk_core;
  logic         scan_clk;
  logic         rst_core_n;
  logic         rst_half_n;
  logic         rst_qtr_n;
  logic [255:0] feed_a_data;
  logic         feed_a_valid;
  logic         feed_a_last;
  logic         feed_a_ready;
  logic [255:0] feed_b_data;
  logic         feed_b_valid;
  logic         feed_b_last;
  logic         feed_b_ready;
  logic [511:0] export_data;
  logic         export_valid;
  logic         export_ready;
  logic         half_phase;
  logic         qtr_phase;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  merger dut (
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_half_n   (rst_half_n),
    .rst_qtr_n    (rst_qtr_n),
    .feed_a_data  (feed_a_data),
    .feed_a_valid (feed_a_valid),
    .feed_a_last  (feed_a_last),
    .feed_a_ready (feed_a_ready),
    .feed_b_data  (feed_b_data),
    .feed_b_valid (feed_b_valid),
    .feed_b_last  (feed_b_last),
    .feed_b_ready (feed_b_ready),
    .export_data  (export_data),
    .export_valid (export_valid),
    .export_ready (export_ready),
    .half_phase   (half_phase),
    .qtr_phase    (qtr_phase),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run control
  string  test_name;
  string  case_file;
  int     seed;
  int     error_count = 0;
  int     errors_shown = 30;
  logic   trace_exports;
  longint cycle = 0;
  longint cycle_limit;
  real    period_ns;
  realtime high_time;
  realtime low_time;
  event   edge_event;
  logic [63:0] random_state;

  // port samples taken just before each clk_core edge
  logic         s_half_phase;
  logic         s_qtr_phase;
  logic [1:0]   s_feed_ready;
  logic         s_export_valid;
  logic [511:0] s_export_data;
  logic         s_rst_core_n;
  logic         s_rst_half_n;
  logic         s_rst_qtr_n;

  // reset history seen at the ports
  longint edges_after_release = 0;
  // From a random start the clk_half and clk_qtr flops see no reset until their clocks run
  // after the first release, so their ports are judged from edge 8 after it.
  logic   ports_judged = 1'b0;
  int     core_low_edges;
  logic [1:0] previous_ready;
  logic   previous_valid;
  logic   previous_half_edge;
  logic   previous_qtr_edge;
  logic [3:0] half_history;
  logic [3:0] qtr_history;
  logic   half_port_high;
  logic   half_allowed_previous;
  logic   qtr_allowed_previous;
  logic   held_over;
  int     held_over_checks = 0;
  int     ready_rise_checks = 0;
  logic [511:0] held_over_data;
  int     qtr_reset_quiet;
  longint core_release_cycle = 0;

  // feed drivers
  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         begins_record;
    logic         ends_record;
    logic [47:0]  key;
  } beat_t;

  beat_t  feed_queue [2][$];
  beat_t  offered [2];
  logic   offering [2] = '{1'b0, 1'b0};
  logic   beat0_taken [2];
  logic   feed_hold [2];
  int     feed_gap_permille [2];
  logic [255:0] drive_data [2];
  logic   drive_valid [2];
  logic   drive_last [2];
  longint beats_accepted [2] = '{0, 0};
  longint half_edges = 0;
  longint records_accepted [2] = '{0, 0};
  longint data_accepted [2] = '{0, 0};
  longint config_accepted [2] = '{0, 0};
  longint uncertain_records = 0;
  longint reset_window_end;
  longint completion_cycles [2][$];
  longint beat0_cycle [logic [47:0]];
  longint beat1_cycle [logic [47:0]];

  // export driver
  int     ready_mode;
  int     ready_permille;
  logic   ready_drive = 1'b1;
  logic   last_offer_pending = 1'b0;
  logic [511:0] last_offer_data;
  longint data_exported = 0;
  longint replies_taken = 0;
  longint first_show [logic [47:0]];
  longint last_export_cycle = 0;
  logic   rate_check_active = 1'b0;
  longint rate_check_edges = 0;
  longint rate_check_misses = 0;

  // scoreboard per flow
  logic   flow_active [MAX_FLOWS];
  logic [31:0] flow_last [MAX_FLOWS];
  logic [31:0] flow_first [MAX_FLOWS];
  longint flow_missing [MAX_FLOWS];
  longint flow_exported [MAX_FLOWS];
  longint flow_sent [MAX_FLOWS];
  logic   sent_keys [logic [47:0]];
  logic   exported_keys [logic [47:0]];
  longint export_cycle [logic [47:0]];
  int     watch_requests = 0;
  int     watch_served = 0;
  logic [47:0] first_record_key;
  int     forget_requests = 0;
  int     forget_served = 0;
  int     reset_window_requests = 0;
  int     reset_window_served = 0;
  int     drop_requests = 0;
  int     drop_served = 0;
  int     traffic_requests = 0;
  int     traffic_served = 0;
  int     traffic_request_records = 0;
  logic   rate_check_running = 1'b0;
  logic [47:0] case_exports [$];
  logic [47:0] case_expect [$];

  // configuration requests
  logic [31:0]  config_sequence;
  logic [511:0] config_outstanding [logic [31:0]];
  logic         config_may_drop [logic [31:0]];
  logic [511:0] config_replies [logic [31:0]];
  int     tick_cycles_now;
  int     timeout_now;

  // random traffic generator
  logic   traffic_on = 1'b0;
  int     traffic_flows;
  logic [15:0] traffic_flow_id [$];
  logic [31:0] traffic_next_seq [$];
  int     traffic_left;
  int     traffic_lose_permille;
  int     traffic_burst_permille;
  int     traffic_swap_permille;
  int     traffic_repeat_permille;
  int     traffic_distinct_feeds;
  logic [511:0] traffic_delayed [2];
  logic   traffic_has_delayed [2];
  logic [511:0] traffic_previous [2];
  logic   traffic_has_previous [2];
  logic [511:0] traffic_lagged [$];
  int     traffic_lag;
  int     takeover_pairs;
  int     pair_holder [64];
  longint pair_silent_until [64];
  int     pair_sent [64];
  logic   must_conflict [logic [47:0]];
  longint intruders_accepted = 0;
  longint retired_missing = 0;
  longint retired_below = 0;
  longint retired_below_records = 0;
  logic   accepted_keys [logic [47:0]];
  logic   abandon_on_reset;

  assign feed_a_data = drive_data[0];
  assign feed_a_valid = drive_valid[0];
  assign feed_a_last = drive_last[0];
  assign feed_b_data = drive_data[1];
  assign feed_b_valid = drive_valid[1];
  assign feed_b_last = drive_last[1];
  assign export_ready = ready_drive;

  // helpers

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic chance(input int permille);
    return random_below(1000) < permille;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = next_random();
    return value;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Payload bits follow from the header, so an exported record checks itself.
  function automatic logic [511:0] make_record(input logic [15:0] flow, input logic [31:0] seq_number,
                                               input logic [63:0] timestamp);
    logic [511:0] record;
    logic [31:0] key;
    logic [31:0] word;
    key = mix32({16'h0, flow} ^ mix32(seq_number ^ mix32(timestamp[31:0] ^ mix32(timestamp[63:32]))));
    record = '0;
    for (int i = 4; i < 16; i++) record[32*i +: 32] = mix32(key + 32'(i));
    word = mix32(key ^ 32'h5A5A_0001);
    record[15:0] = flow;
    record[31:16] = word[15:0];
    record[63:32] = seq_number;
    record[127:64] = timestamp;
    return record;
  endfunction

  function automatic logic [47:0] key_of(input logic [511:0] record);
    return {record[15:0], record[63:32]};
  endfunction

  function automatic logic [10:0] entry_of(input logic [15:0] flow);
    logic [2:0] bank;
    logic [7:0] index;
    bank = flow[2:0] ^ flow[13:11];
    index = flow[10:3] ^ {flow[15:11], flow[15:13]};
    return {bank, index};
  endfunction

  // flow ID with the given tag that shares (bank, index) with another flow
  function automatic logic [15:0] colliding_flow(input logic [15:0] flow, input logic [4:0] tag);
    logic [2:0] bank;
    logic [7:0] index;
    logic [15:0] result;
    bank = flow[2:0] ^ flow[13:11];
    index = flow[10:3] ^ {flow[15:11], flow[15:13]};
    result[15:11] = tag;
    result[2:0] = bank ^ tag[2:0];
    result[10:3] = index ^ {tag, tag[4:2]};
    return result;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= errors_shown) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // clock engine

  task automatic sample_ports();
    s_half_phase = half_phase;
    s_qtr_phase = qtr_phase;
    s_feed_ready[0] = feed_a_ready;
    s_feed_ready[1] = feed_b_ready;
    s_export_valid = export_valid;
    s_export_data = export_data;
    s_rst_core_n = rst_core_n;
    s_rst_half_n = rst_half_n;
    s_rst_qtr_n = rst_qtr_n;
  endtask

  initial begin : clock_engine
    clk_core = 1'b0;
    wait (high_time > 0.0);
    #(1.0);
    forever begin
      #(low_time - SAMPLE_LEAD);
      sample_ports();
      #(SAMPLE_LEAD);
      clk_core = 1'b1;
      #(DRIVE_DELAY);
      on_edge();
      ->edge_event;
      #(high_time - DRIVE_DELAY);
      clk_core = 1'b0;
    end
  end

  task automatic wait_cycles(input longint count);
    repeat (count) @(edge_event);
  endtask

  // per-edge work

  task automatic on_edge();
    logic half_edge;
    logic qtr_edge;
    cycle++;
    if (forget_served != forget_requests) begin
      clear_scoreboard();
      forget_served = forget_requests;
    end
    if (reset_window_served != reset_window_requests) begin
      open_reset_window();
      reset_window_served = reset_window_requests;
    end
    if (drop_served != drop_requests) begin
      for (int f = 0; f < 2; f++) begin
        feed_queue[f].delete();
        offering[f] = 1'b0;
        beat0_taken[f] = 1'b0;
        drive_valid[f] = 1'b0;
      end
      drop_served = drop_requests;
    end
    if (rate_check_active && !rate_check_running) begin
      rate_check_edges = 0;
      rate_check_misses = 0;
    end
    rate_check_running = rate_check_active;
    if (traffic_served != traffic_requests) begin
      traffic_left = traffic_request_records;
      traffic_on = 1'b1;
      traffic_served = traffic_requests;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s exceeded %0d cycles", test_name, cycle_limit));
      finish_run();
    end

    // The block's clocks stop in test mode while scan_clk is held, so nothing is judged here.
    if (test_mode) return;

    check_phases();
    half_edge = s_half_phase;
    qtr_edge = s_qtr_phase;

    if (half_edge && ports_judged && s_rst_core_n) begin
      logic allowed;
      allowed = half_history[3] && half_history[2];
      if (allowed && !half_allowed_previous && edges_after_release > 266) begin
        ready_rise_checks++;
        if (s_feed_ready != 2'b11) fail("feed ready not high at the second clk_half edge after rst_half_n is released");
      end
      half_allowed_previous = allowed;
    end
    if (half_edge) begin
      half_edges++;
      for (int f = 0; f < 2; f++) feed_edge(f);
    end else begin
      for (int f = 0; f < 2; f++) if (!drive_valid[f]) drive_data[f] = random_beat();
    end

    // The clk_half rise at edge 4 after the core reset is not announced, but the half
    // synchronizer samples there.
    if (s_rst_core_n && (half_edge || edges_after_release == 4))
      half_history = {half_history[2:0], s_rst_half_n};
    if (abandon_on_reset && (!rst_half_n || !rst_core_n))
      for (int f = 0; f < 2; f++) abandon_record(f);
    if (traffic_on) traffic_top_up();

    if (qtr_edge) export_edge();
    if (qtr_edge && s_rst_core_n) qtr_history = {qtr_history[2:0], s_rst_qtr_n};
    if (qtr_edge) note_first_show();
  endtask

  task automatic check_phases();
    if (!s_rst_core_n) begin
      if (ports_judged && s_feed_ready != 2'b00) fail("feed ready high while rst_core_n is low");
      if (ports_judged && s_export_valid) fail("export_valid high while rst_core_n is low");
      if (core_low_edges > 0 && (s_half_phase || s_qtr_phase))
        fail("phase output high one edge into the core reset");
      core_low_edges++;
      previous_ready = s_feed_ready;
      previous_valid = s_export_valid;
      previous_half_edge = 1'b0;
      previous_qtr_edge = 1'b0;
      edges_after_release = 0;
      half_history = 4'b0000;
      qtr_history = 4'b0000;
      half_allowed_previous = 1'b0;
      qtr_allowed_previous = 1'b0;
      held_over = 1'b0;
      half_port_high = 1'b1;
      return;
    end
    core_low_edges = 0;
    edges_after_release++;
    if (edges_after_release == 8) ports_judged = 1'b1;
    if (edges_after_release == 1) core_release_cycle = cycle;
    begin
      logic want_half;
      logic want_qtr;
      want_half = edges_after_release >= 6 && edges_after_release % 2 == 0;
      want_qtr = edges_after_release >= 5 && edges_after_release % 4 == 1;
      if (s_half_phase !== want_half || s_qtr_phase !== want_qtr)
        fail($sformatf("phase outputs half %b qtr %b in the cycle ending at edge %0d after release",
                       s_half_phase, s_qtr_phase, edges_after_release));
    end

    // ready and valid come from divided-clock registers and change only after their edges
    if (ports_judged && s_feed_ready != previous_ready && !previous_half_edge)
      fail("feed ready changed after a clk_core edge that is not a clk_half edge");
    if (ports_judged && s_export_valid != previous_valid && !previous_qtr_edge)
      fail("export_valid changed after a clk_core edge that is not a clk_qtr edge");
    previous_ready = s_feed_ready;
    previous_valid = s_export_valid;
    previous_half_edge = s_half_phase || edges_after_release == 4;
    previous_qtr_edge = s_qtr_phase;
    if (!s_rst_half_n) half_port_high = 1'b0;
    if (ports_judged && edges_after_release <= 262 && s_feed_ready != 2'b00)
      fail($sformatf("feed ready at edge %0d after the core reset, before edge 264", edges_after_release));
    if (edges_after_release == 264 && half_port_high && s_feed_ready != 2'b11)
      fail("feed ready low at edge 264 after the core reset");
  endtask

  task automatic feed_edge(input int f);
    logic reset_low;

    if (ports_judged && s_rst_core_n && !(half_history[2] && half_history[3]) && s_feed_ready[f])
      fail($sformatf("feed %s ready while its synchronized reset is low", f == 0 ? "A" : "B"));

    if (offering[f] && s_feed_ready[f]) begin
      beats_accepted[f]++;
      if (offered[f].begins_record) begin
        beat0_taken[f] = 1'b1;
        if (!beat0_cycle.exists(offered[f].key)) beat0_cycle[offered[f].key] = cycle;
      end
      if (offered[f].ends_record && beat0_taken[f]) begin
        records_accepted[f]++;
        beat1_cycle[offered[f].key] = cycle;
        if (offered[f].key[47:32] == CONFIG_FLOW) config_accepted[f]++;
        else begin
          data_accepted[f]++;
          accepted_keys[offered[f].key] = 1'b1;
        end
        if (must_conflict.exists(offered[f].key)) intruders_accepted++;
        if (trace_exports) $display("feed %0d record %h complete at cycle %0d", f, offered[f].key, cycle);
        completion_cycles[f].push_back(cycle);
        if (completion_cycles[f].size() > 8) void'(completion_cycles[f].pop_front());
        if (watch_served != watch_requests && offered[f].key[47:32] != CONFIG_FLOW) begin
          first_record_key = offered[f].key;
          watch_served = watch_requests;
        end
        if (cycle <= reset_window_end) uncertain_records++;
        beat0_taken[f] = 1'b0;
      end
      if (!offered[f].begins_record && !offered[f].ends_record) beat0_taken[f] = 1'b0;
      offering[f] = 1'b0;
    end

    reset_low = abandon_on_reset && (!rst_half_n || !rst_core_n);
    if (reset_low) begin
      abandon_record(f);
    end else if (!offering[f] && !feed_hold[f] && feed_queue[f].size() > 0) begin
      if (!chance(feed_gap_permille[f])) begin
        offered[f] = feed_queue[f].pop_front();
        offering[f] = 1'b1;
      end
    end

    if (offering[f]) begin
      drive_valid[f] = 1'b1;
      drive_data[f] = offered[f].data;
      drive_last[f] = offered[f].last;
    end else begin
      drive_valid[f] = 1'b0;
      drive_data[f] = random_beat();
      drive_last[f] = next_random() % 2 == 1;
    end
  endtask

  // The source is reset with the block: a record half sent is given up. This runs in
  // every cycle, because the divided clocks stop during a core reset.
  task automatic abandon_record(input int f);
    if (offering[f]) begin
      if (!offered[f].ends_record || !beat0_taken[f]) feed_queue[f].push_front(offered[f]);
      offering[f] = 1'b0;
    end
    if (beat0_taken[f] && feed_queue[f].size() > 0 && feed_queue[f][0].ends_record)
      void'(feed_queue[f].pop_front());
    beat0_taken[f] = 1'b0;
    drive_valid[f] = 1'b0;
  endtask

  task automatic export_edge();
    logic taken;
    if (ports_judged && s_rst_core_n && !(qtr_history[2] && qtr_history[3]) && s_export_valid)
      fail("export_valid high while the synchronized rst_qtr_n is low");
    // A record offered and not taken at the last edge before the reset acts is offered
    // first after it.
    if (ports_judged && s_rst_core_n) begin
      logic allowed;
      allowed = qtr_history[3] && qtr_history[2];
      if (!allowed && qtr_allowed_previous) begin
        held_over = last_offer_pending;
        held_over_data = last_offer_data;
      end
      if (allowed && !qtr_allowed_previous && held_over) begin
        held_over_checks++;
        if (!s_export_valid || s_export_data !== held_over_data)
          fail("the record offered and not taken before rst_qtr_n is not offered first after it");
        held_over = 1'b0;
      end
      qtr_allowed_previous = allowed;
    end
    if (!s_rst_core_n || !s_rst_qtr_n || qtr_history != 4'b1111) qtr_reset_quiet = 0;
    else if (qtr_reset_quiet < 8) qtr_reset_quiet++;

    if (last_offer_pending && qtr_reset_quiet >= 4) begin
      if (!s_export_valid) fail("export_valid fell while the record was not taken");
      else if (s_export_data !== last_offer_data) fail("export_data changed while not taken");
    end

    taken = s_export_valid && ready_drive;
    if (rate_check_running) begin
      rate_check_edges++;
      if (!taken) rate_check_misses++;
    end
    if (taken) take_record(s_export_data);
    last_offer_pending = s_export_valid && !ready_drive;
    last_offer_data = s_export_data;

    case (ready_mode)
      0: ready_drive = 1'b0;
      1: ready_drive = 1'b1;
      default: ready_drive = chance(ready_permille);
    endcase
  endtask

  task automatic note_first_show();
    logic [47:0] key;
    if (export_valid && export_data[15:0] != CONFIG_FLOW) begin
      key = key_of(export_data);
      if (!first_show.exists(key)) first_show[key] = cycle;
    end
  endtask

  // export scoreboard

  task automatic take_record(input logic [511:0] record);
    logic [15:0] flow;
    logic [31:0] seq_number;
    logic [31:0] distance;
    last_export_cycle = cycle;
    flow = record[15:0];
    if ($isunknown(record)) begin
      fail("exported record holds X or Z");
      return;
    end
    if (flow == CONFIG_FLOW) begin
      take_reply(record);
      return;
    end
    seq_number = record[63:32];
    data_exported++;
    if (trace_exports) $display("export flow %h sequence %h at cycle %0d", flow, seq_number, cycle);
    if (record !== make_record(flow, seq_number, record[127:64])) begin
      fail($sformatf("exported record of flow %h seq_number %h is corrupted", flow, seq_number));
      return;
    end
    if (!sent_keys.exists(key_of(record))) begin
      fail($sformatf("exported flow %h seq_number %h was never sent", flow, seq_number));
      return;
    end
    if (must_conflict.exists(key_of(record)))
      fail($sformatf("flow %h sequence %h was sent while another flow held the entry, yet exported", flow, seq_number));
    case_exports.push_back(key_of(record));
    exported_keys[key_of(record)] = 1'b1;
    if (!export_cycle.exists(key_of(record))) export_cycle[key_of(record)] = cycle;
    if (!flow_active[flow]) begin
      flow_active[flow] = 1'b1;
      flow_first[flow] = seq_number;
      flow_last[flow] = seq_number;
      flow_exported[flow] = 1;
      return;
    end
    distance = seq_number - flow_last[flow] - 1;
    if (distance[31]) begin
      fail($sformatf("flow %h: seq_number %h exported after %h", flow, seq_number, flow_last[flow]));
      return;
    end
    flow_missing[flow] += longint'(distance);
    flow_last[flow] = seq_number;
    flow_exported[flow]++;
  endtask

  task automatic take_reply(input logic [511:0] reply);
    logic [31:0] number;
    logic [511:0] request;
    logic [511:0] others;
    replies_taken++;
    number = reply[63:32];
    if (!config_outstanding.exists(number)) begin
      fail($sformatf("reply %h without an outstanding request", number));
      return;
    end
    request = config_outstanding[number];
    config_outstanding.delete(number);
    if (config_may_drop.exists(number)) config_may_drop.delete(number);
    if (reply[30:16] != request[30:16]) fail($sformatf("reply %h: opcode field %h", number, reply[30:16]));
    if (reply[127:64] != request[127:64]) fail($sformatf("reply %h: timestamp not echoed", number));
    if (reply[143:128] != request[143:128]) fail($sformatf("reply %h: address not echoed", number));
    others = reply;
    others[31:0] = '0;
    others[63:32] = '0;
    others[127:64] = '0;
    others[143:128] = '0;
    others[191:160] = '0;
    if (request[31:16] == OP_FLOW_READ) others[287:192] = '0;
    if (others != '0) fail($sformatf("reply %h: bits outside the reply fields are not zero", number));
    if ((reply[31] || request[31:16] == OP_FLOW_READ) && reply[191:160] != '0)
      fail($sformatf("reply %h: register value %h in an error or flow read reply", number, reply[191:160]));
    config_replies[number] = reply;
  endtask

  // stimulus

  task automatic push_beat(input int f, input logic [255:0] data, input logic last,
                           input logic begins, input logic ends, input logic [47:0] key);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.begins_record = begins;
    beat.ends_record = ends;
    beat.key = key;
    feed_queue[f].push_back(beat);
  endtask

  task automatic push_record(input int f, input logic [511:0] record);
    push_beat(f, record[255:0], 1'b0, 1'b1, 1'b0, key_of(record));
    push_beat(f, record[511:256], 1'b1, 1'b0, 1'b1, key_of(record));
  endtask

  function automatic logic [511:0] new_record(input logic [15:0] flow, input logic [31:0] seq_number);
    logic [511:0] record;
    record = make_record(flow, seq_number, 64'(cycle) + 64'h0001_0000_0000);
    if (!sent_keys.exists(key_of(record))) flow_sent[flow]++;
    sent_keys[key_of(record)] = 1'b1;
    return record;
  endfunction

  function automatic logic feeds_idle();
    return feed_queue[0].size() == 0 && feed_queue[1].size() == 0 && !offering[0] && !offering[1];
  endfunction

  task automatic wait_feeds_idle(input longint limit);
    longint start;
    start = cycle;
    while (!feeds_idle()) begin
      @(edge_event);
      if (cycle - start > limit) begin
        fail("feeds did not take their records in time");
        finish_run();
      end
    end
  endtask

  // configuration

  task automatic config_send(input logic [15:0] opcode, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] number);
    logic [511:0] request;
    for (int i = 0; i < 16; i++) request[32*i +: 32] = next_random();
    config_sequence++;
    number = config_sequence;
    request[15:0] = CONFIG_FLOW;
    request[31:16] = opcode;
    request[63:32] = number;
    request[127:64] = 64'(cycle) + 64'h0001_0000_0000;
    request[143:128] = address;
    request[191:160] = data;
    config_outstanding[number] = request;
    sent_keys[key_of(request)] = 1'b1;
    push_record(0, request);
  endtask

  task automatic config_wait(input logic [31:0] number, output logic [511:0] reply);
    longint start;
    start = cycle;
    while (!config_replies.exists(number)) begin
      @(edge_event);
      if (cycle - start > 40000) begin
        fail($sformatf("no reply to configuration request %h", number));
        finish_run();
      end
    end
    reply = config_replies[number];
    config_replies.delete(number);
  endtask

  task automatic config_request(input logic [15:0] opcode, input logic [15:0] address,
                                input logic [31:0] data, output logic [511:0] reply);
    logic [31:0] number;
    config_send(opcode, address, data, number);
    config_wait(number, reply);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [511:0] reply;
    config_request(OP_READ, address, next_random(), reply);
    if (reply[31]) fail($sformatf("read of register %h answered with error", address));
    value = reply[191:160];
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] value);
    logic [511:0] reply;
    config_request(OP_WRITE, address, data, reply);
    if (reply[31]) fail($sformatf("write of register %h answered with error", address));
    value = reply[191:160];
    if (address == REG_TICK_CYCLES) tick_cycles_now = int'(value[15:0]);
    if (address == REG_TIMEOUT) timeout_now = int'(value[2:0]);
  endtask

  task automatic read_flow(input logic [15:0] flow, output logic [63:0] state,
                           output logic [31:0] window);
    logic [511:0] reply;
    config_request(OP_FLOW_READ, flow, next_random(), reply);
    if (reply[31]) fail($sformatf("flow read of %h answered with error", flow));
    state = reply[255:192];
    window = reply[287:256];
  endtask

  task automatic set_time_base(input int tick, input int timeout);
    logic [31:0] value;
    write_register(REG_TICK_CYCLES, tick, value);
    if (value != tick) fail($sformatf("TICK_CYCLES reads %0d after writing %0d", value, tick));
    write_register(REG_TIMEOUT, timeout, value);
    if (value != timeout) fail($sformatf("TIMEOUT reads %0d after writing %0d", value, timeout));
  endtask

  // resets

  // A simulator may carry a value that a process assigned across that process's own waits
  // (seen with Verilator 5), so state that the clock process updates is never assigned by
  // the main process. Main asks for a reset of the scoreboard and the clock process does
  // it at its next edge.
  task automatic forget_flows();
    forget_requests++;
    tick_cycles_now = 4096;
    timeout_now = 4;
  endtask

  task automatic clear_scoreboard();
    for (int i = 0; i < MAX_FLOWS; i++) begin
      flow_active[i] = 1'b0;
      flow_missing[i] = 0;
      flow_exported[i] = 0;
      flow_sent[i] = 0;
    end
    exported_keys.delete();
    export_cycle.delete();
    data_exported = 0;
    for (int f = 0; f < 2; f++) begin
      records_accepted[f] = 0;
      data_accepted[f] = 0;
      config_accepted[f] = 0;
    end
    uncertain_records = 0;
    intruders_accepted = 0;
    retired_missing = 0;
    retired_below = 0;
    retired_below_records = 0;
    accepted_keys.delete();
  endtask

  // Records still queued at a core reset are given up by the source.
  task automatic drop_feed_queues();
    drop_requests++;
    @(edge_event);
  endtask

  task automatic mark_requests_droppable();
    foreach (config_outstanding[number]) config_may_drop[number] = 1'b1;
  endtask

  // The last records completed on each feed before a reset may still wait for a lookup,
  // so whether they reach a decision is open.
  task automatic open_reset_window();
    for (int f = 0; f < 2; f++) begin
      while (completion_cycles[f].size() > 6) void'(completion_cycles[f].pop_front());
      foreach (completion_cycles[f][i]) if (completion_cycles[f][i] + 400 >= cycle) uncertain_records++;
      completion_cycles[f].delete();
    end
  endtask

  task automatic wait_until_before_half_edge();
    // after this the next clk_core edge is a clk_half edge
    @(edge_event);
    while (!half_phase) @(edge_event);
  endtask

  task automatic wait_until_before_qtr_edge();
    // after this the next clk_core edge is a clk_qtr edge
    @(edge_event);
    while (!qtr_phase) @(edge_event);
  endtask

  // Assert the resets in mask (1 core, 2 half, 4 qtr) offset_ps before a clk_qtr edge,
  // each for its length in clk_core periods.
  task automatic pulse_resets(input int mask, input int offset_ps, input int core_len,
                              input int half_len, input int qtr_len);
    realtime delay;
    int longest;
    wait_until_before_qtr_edge();
    wait_cycles(1);
    delay = 4.0 * period_ns - DRIVE_DELAY - real'(offset_ps) / 1000.0;
    while (delay < 0.005) delay += 4.0 * period_ns;
    #(delay);
    if (mask & 1) begin
      mark_requests_droppable();
      reset_window_requests++;
      reset_window_end = cycle + 64;
      rst_core_n = 1'b0;
    end
    if (mask & 2) begin
      mark_requests_droppable();
      reset_window_requests++;
      reset_window_end = cycle + 64;
      rst_half_n = 1'b0;
    end
    if (mask & 4) rst_qtr_n = 1'b0;
    longest = 0;
    if ((mask & 1) && core_len > longest) longest = core_len;
    if ((mask & 2) && half_len > longest) longest = half_len;
    if ((mask & 4) && qtr_len > longest) longest = qtr_len;
    for (int step = 1; step <= longest; step++) begin
      #(period_ns);
      if ((mask & 1) && step == core_len) begin
        rst_core_n = 1'b1;
        forget_flows();
      end
      if ((mask & 2) && step == half_len) rst_half_n = 1'b1;
      if ((mask & 4) && step == qtr_len) rst_qtr_n = 1'b1;
    end
    if (mask & 3) reset_window_end = cycle + 16;
    @(edge_event);
  endtask

  task automatic wait_feeds_ready(input longint limit);
    longint start;
    start = cycle;
    while (!(feed_a_ready && feed_b_ready)) begin
      @(edge_event);
      if (cycle - start > limit) begin
        fail("feeds not ready after reset");
        finish_run();
      end
    end
  endtask

  // Reset at power-up: the core reset with the domain resets in mask (2 half, 4 qtr).
  task automatic power_up(input int mask);
    // A falling edge is needed for the asynchronous clears, also from a random start.
    #(0.1);
    rst_core_n = 1'b0;
    rst_half_n = (mask & 2) == 0;
    rst_qtr_n = (mask & 4) == 0;
    wait_cycles(8);
    #(0.3);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    forget_flows();
    while (!ports_judged) @(edge_event);
    wait_feeds_ready(2000);
    if (cycle - core_release_cycle < 258)
      fail($sformatf("feeds ready %0d cycles after the core reset", cycle - core_release_cycle));
  endtask

  // random traffic

  task automatic traffic_setup(input int flows, input logic distinct_entries);
    logic used [2048];
    logic [15:0] flow;
    for (int i = 0; i < 2048; i++) used[i] = 1'b0;
    traffic_flow_id.delete();
    traffic_next_seq.delete();
    while (traffic_flow_id.size() < flows) begin
      flow = 16'(next_random());
      if (flow == CONFIG_FLOW) continue;
      if (distinct_entries && used[entry_of(flow)]) continue;
      if (!distinct_entries) begin
        logic repeated;
        repeated = 1'b0;
        foreach (traffic_flow_id[i]) if (traffic_flow_id[i] == flow) repeated = 1'b1;
        if (repeated) continue;
      end
      used[entry_of(flow)] = 1'b1;
      traffic_flow_id.push_back(flow);
      traffic_next_seq.push_back(next_random());
    end
    traffic_flows = flows;
    for (int f = 0; f < 2; f++) begin
      traffic_has_delayed[f] = 1'b0;
      traffic_has_previous[f] = 1'b0;
    end
    traffic_lagged.delete();
  endtask

  task automatic traffic_emit(input int f, input logic [511:0] record);
    if (traffic_has_delayed[f]) begin
      push_record(f, record);
      push_record(f, traffic_delayed[f]);
      traffic_has_delayed[f] = 1'b0;
    end else if (chance(traffic_swap_permille)) begin
      traffic_delayed[f] = record;
      traffic_has_delayed[f] = 1'b1;
    end else begin
      push_record(f, record);
    end
    if (traffic_has_previous[f] && chance(traffic_repeat_permille)) push_record(f, traffic_previous[f]);
    traffic_previous[f] = record;
    traffic_has_previous[f] = 1'b1;
  endtask

  // Keep a few records queued on each feed. B gets the same stream as A, traffic_lag
  // records later, unless the feeds carry distinct flows.
  task automatic traffic_top_up();
    int pick;
    logic [511:0] record;
    logic on_a;
    logic on_b;
    while (traffic_left > 0 && (feed_queue[0].size() < 8 || feed_queue[1].size() < 8)
           && feed_queue[0].size() < 64 && feed_queue[1].size() < 64) begin
      pick = random_below(traffic_flows);
      if (takeover_pairs > 0) begin
        logic send;
        takeover_pick(pick, send);
        if (!send) begin
          traffic_left--;
          continue;
        end
      end
      if (traffic_distinct_feeds != 0) begin
        record = new_record(traffic_flow_id[pick], traffic_next_seq[pick]);
        traffic_next_seq[pick]++;
        push_record(pick % 2, record);
        traffic_left--;
        continue;
      end
      if (chance(traffic_burst_permille)) traffic_next_seq[pick] += 33 + random_below(40);
      else if (chance(traffic_burst_permille * 4)) traffic_next_seq[pick] += 1 + random_below(3);
      record = new_record(traffic_flow_id[pick], traffic_next_seq[pick]);
      traffic_next_seq[pick]++;
      traffic_left--;
      on_a = !chance(traffic_lose_permille);
      on_b = !chance(traffic_lose_permille);
      if (on_a) traffic_emit(0, record);
      if (on_b) traffic_lagged.push_back(record);
      while (traffic_lagged.size() > traffic_lag) traffic_emit(1, traffic_lagged.pop_front());
    end
    if (traffic_left == 0) begin
      while (traffic_lagged.size() > 0) traffic_emit(1, traffic_lagged.pop_front());
      for (int f = 0; f < 2; f++) if (traffic_has_delayed[f]) begin
        push_record(f, traffic_delayed[f]);
        traffic_has_delayed[f] = 1'b0;
      end
      traffic_on = 1'b0;
    end
  endtask

  // Flows 2p and 2p+1 share an entry. One of them holds it and sends. At random times the
  // holder falls silent long enough to lose the entry, and the other one takes over. Now and
  // then the other one sends a record while the holder is busy, which must be a conflict.
  task automatic takeover_pick(inout int pick, output logic send);
    int pair;
    int holder;
    int other;
    logic [511:0] record;
    send = 1'b1;
    if (pick >= 2 * takeover_pairs) return;
    pair = pick / 2;
    holder = 2 * pair + pair_holder[pair];
    other = 2 * pair + 1 - pair_holder[pair];

    if (pair_silent_until[pair] != 0) begin
      send = cycle >= pair_silent_until[pair];
      if (!send) return;
      retire_flow(traffic_flow_id[holder]);
      retire_flow(traffic_flow_id[other]);
      pair_holder[pair] = 1 - pair_holder[pair];
      pair_silent_until[pair] = 0;
      pair_sent[pair] = 0;
      pick = other;
      return;
    end

    if (pair_sent[pair] > 8 && chance(30)) begin
      record = new_record(traffic_flow_id[other], traffic_next_seq[other]);
      traffic_next_seq[other]++;
      must_conflict[key_of(record)] = 1'b1;
      traffic_emit(0, record);
      traffic_lagged.push_back(record);
      send = 1'b0;
      return;
    end

    if (pair_sent[pair] > 8 && chance(3)) begin
      pair_silent_until[pair] = cycle + 5000 + longint'(random_below(2000));
      send = 1'b0;
      return;
    end

    pair_sent[pair]++;
    pick = holder;
  endtask

  function automatic void retire_flow(input logic [15:0] flow);
    longint sequences;
    longint records;
    if (flow_active[flow]) begin
      retired_missing += flow_missing[flow];
      below_start_bound(flow, sequences, records);
      retired_below += sequences;
      retired_below_records += records;
    end
    flow_active[flow] = 1'b0;
    flow_missing[flow] = 0;
  endfunction

  task automatic traffic_start(input int records);
    traffic_request_records = records;
    traffic_requests++;
    @(edge_event);
  endtask

  function automatic logic traffic_running();
    return traffic_on || traffic_served != traffic_requests;
  endfunction

  task automatic wait_traffic_done(input longint limit);
    longint start;
    start = cycle;
    while (traffic_running()) begin
      @(edge_event);
      if (cycle - start > limit) begin
        fail("traffic did not finish in time");
        finish_run();
      end
    end
    wait_feeds_idle(limit);
  endtask

  // end of run checks

  // A late record at most 62 below its flow's first export may lie below the flow's start,
  // and is then dropped and counts itself and every sequence up to that export as lost.
  // Whether it does depends on E at its decision, which the ports do not show, so only the
  // most sequences and records that rule 3 can have counted this way are known.
  function automatic void below_start_bound(input logic [15:0] flow, output longint sequences,
                                            output longint records);
    sequences = 0;
    records = 0;
    if (!flow_active[flow]) return;
    for (int under = 1; under <= 62; under++)
      if (accepted_keys.exists({flow, flow_first[flow] - 32'(under)})) begin
        sequences = under;
        records++;
      end
  endfunction

  // Wait until every parked record has left its ring, then compare the counters with the
  // export stream seen since the last core reset.
  task automatic reconcile(input logic exact, input logic expect_no_loss, input int flow_reads);
    logic [31:0] parked;
    logic [31:0] released;
    logic [31:0] duplicates;
    logic [31:0] lost;
    logic [31:0] conflicts;
    logic [31:0] framing_a;
    logic [31:0] framing_b;
    logic [31:0] config_b;
    logic [31:0] timeouts;
    logic [31:0] id;
    longint missing;
    longint missing_alone;
    longint below;
    longint below_records;
    longint flow_below;
    longint flow_below_records;
    longint drops_min;
    longint drops_max;
    longint loss_low;
    longint loss_high;
    logic [31:0] start_gap;
    int entry_users [2048];
    longint limit;
    longint start;
    longint accepted;
    longint accounted;
    int checked;
    logic [63:0] state;
    logic [31:0] window;

    wait_feeds_idle(200000);
    ready_mode = 1;
    wait_cycles(200);
    limit = longint'(timeout_now + 3) * longint'(tick_cycles_now) + 9000;
    start = cycle;
    forever begin
      read_register(REG_PARKED, parked);
      read_register(REG_RELEASED, released);
      if (parked == released) break;
      if (cycle - start > limit) begin
        fail($sformatf("records stay parked: PARKED %0d RELEASED %0d", parked, released));
        break;
      end
      wait_cycles(500);
    end
    wait_cycles(300);

    read_register(REG_ID, id);
    read_register(REG_DUPLICATES, duplicates);
    read_register(REG_LOST, lost);
    read_register(REG_CONFLICTS, conflicts);
    read_register(REG_TIMEOUTS, timeouts);
    read_register(REG_FRAMING_A, framing_a);
    read_register(REG_FRAMING_B, framing_b);
    read_register(REG_CONFIG_B, config_b);
    if (id != ID_VALUE) fail($sformatf("ID reads %h", id));

    // Flows that share an entry with another traffic flow may lose it and win it back, and
    // the gap between two such holds is not counted. The takeover run tracks holds itself.
    for (int i = 0; i < 2048; i++) entry_users[i] = 0;
    foreach (traffic_flow_id[i]) entry_users[entry_of(traffic_flow_id[i])]++;
    missing = retired_missing;
    missing_alone = retired_missing;
    below = retired_below;
    below_records = retired_below_records;
    for (int flow = 0; flow < MAX_FLOWS; flow++) if (flow_active[flow]) begin
      missing += flow_missing[flow];
      if (takeover_pairs > 0 || entry_users[entry_of(16'(flow))] <= 1) missing_alone += flow_missing[flow];
      below_start_bound(16'(flow), flow_below, flow_below_records);
      below += flow_below;
      below_records += flow_below_records;
    end
    accepted = data_accepted[0] + data_accepted[1];
    accounted = data_exported + longint'(duplicates) + longint'(conflicts);
    $display("counters: exported %0d duplicates %0d conflicts %0d lost %0d parked %0d released %0d timeouts %0d framing %0d/%0d config_b %0d",
             data_exported, duplicates, conflicts, lost, parked, released, timeouts, framing_a, framing_b, config_b);
    $display("accepted records: %0d data (%0d uncertain), missing in export %0d, below first exports at most %0d sequences in %0d records",
             accepted, uncertain_records, missing, below, below_records);
    if (longint'(lost) < missing_alone || longint'(lost) > missing + below)
      fail($sformatf("LOST %0d but %0d sequences are missing between exported records (%0d of flows alone on their entry) and at most %0d below first exports",
                     lost, missing, missing_alone, below));
    if (expect_no_loss && (missing_alone != 0 || lost != 0))
      fail($sformatf("%0d sequences lost without any loss on the feeds", lost));

    // Every record dropped below its flow's start counts at least one sequence in LOST, and
    // LOST above the gaps between exports needs at least one such record.
    drops_min = longint'(lost) > missing ? 1 : 0;
    drops_max = longint'(lost) - missing_alone;
    if (drops_max > below_records) drops_max = below_records;
    if (drops_max < 0) drops_max = 0;
    if (exact) begin
      if (accepted - accounted < drops_min || accepted - accounted > drops_max)
        fail($sformatf("exported + duplicates + conflicts = %0d, records accepted = %0d, of which %0d to %0d may lie below their flow's start",
                       accounted, accepted, drops_min, drops_max));
    end else begin
      if (accounted > accepted - drops_min || accounted < accepted - uncertain_records - drops_max)
        fail($sformatf("exported + duplicates + conflicts = %0d, accepted %0d with %0d uncertain and %0d to %0d below their flow's start",
                       accounted, accepted, uncertain_records, drops_min, drops_max));
    end
    if (takeover_pairs > 0 && longint'(conflicts) != intruders_accepted)
      fail($sformatf("CONFLICTS %0d, records sent while the partner flow held the entry %0d",
                     conflicts, intruders_accepted));
    if (config_b != config_accepted[1])
      fail($sformatf("CONFIG_B %0d, sent %0d", config_b, config_accepted[1]));

    checked = 0;
    for (int i = 0; i < traffic_flow_id.size() && checked < flow_reads; i++) begin
      logic [15:0] flow;
      flow = traffic_flow_id[i];
      if (!flow_active[flow] || (takeover_pairs == 0 && entry_users[entry_of(flow)] > 1)) continue;
      checked++;
      read_flow(flow, state, window);
      if (!state[63] || state[56:52] != flow[15:11])
        fail($sformatf("flow %h: entry valid %b tag %h", flow, state[63], state[56:52]));
      else if (state[31:0] != flow_last[flow] + 1 || window != 0)
        fail($sformatf("flow %h: E %h window %h, last exported %h", flow, state[31:0], window, flow_last[flow]));
      else begin
        // Below 63 the span gives the flow's start, and so the loss below its first export.
        below_start_bound(flow, flow_below, flow_below_records);
        loss_low = flow_missing[flow];
        loss_high = flow_missing[flow] + flow_below;
        start_gap = flow_first[flow] - (state[31:0] - 32'(state[62:57]));
        if (state[62:57] < 6'd63) begin
          if (longint'(start_gap) > flow_below)
            fail($sformatf("flow %h: span %0d gives start %h, first exported %h", flow, state[62:57],
                           state[31:0] - 32'(state[62:57]), flow_first[flow]));
          loss_low += longint'(start_gap);
          loss_high = loss_low;
        end
        if (loss_low > 65535) loss_low = 65535;
        if (loss_high > 65535) loss_high = 65535;
        if (longint'(state[47:32]) < loss_low || longint'(state[47:32]) > loss_high)
          fail($sformatf("flow %h: loss %0d, missing %0d, below the first export %0d to %0d", flow, state[47:32],
                         flow_missing[flow], loss_low - flow_missing[flow], loss_high - flow_missing[flow]));
      end
    end

    foreach (config_outstanding[number])
      if (!config_may_drop.exists(number)) fail($sformatf("request %h got no reply", number));
  endtask

  task automatic finish_run();
    $display("checked: %0d data records and %0d replies exported, %0d offers held over rst_qtr_n, %0d feed ready rises after rst_half_n",
             data_exported, replies_taken, held_over_checks, ready_rise_checks);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // tests

  `include "merger_tb_tests.svh"

  initial begin : main
    seed = 1;
    period_ns = 0.941176;
    test_name = "workload";
    case_file = "";
    cycle_limit = 400000;
    trace_exports = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_file));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0) random_state = 1;
    high_time = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_time = period_ns - high_time;

    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    core_low_edges = 0;
    edges_after_release = 0;
    half_history = '0;
    qtr_history = '0;
    half_port_high = 1'b1;
    half_allowed_previous = 1'b0;
    qtr_allowed_previous = 1'b0;
    held_over = 1'b0;
    qtr_reset_quiet = 0;
    for (int f = 0; f < 2; f++) begin
      beat0_taken[f] = 1'b0;
      feed_hold[f] = 1'b0;
      feed_gap_permille[f] = 0;
      drive_valid[f] = 1'b0;
      drive_last[f] = 1'b0;
      drive_data[f] = '0;
    end
    ready_mode = 1;
    ready_permille = 1000;
    config_sequence = 0;
    traffic_lag = 0;
    traffic_distinct_feeds = 0;
    takeover_pairs = 0;
    abandon_on_reset = 1'b0;
    reset_window_end = -1;
    forget_flows();
    $display("test %s seed %0d period %0.6f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "cases": test_cases();
      "random": test_random();
      "reset_half": test_reset_half();
      "reset_qtr": test_reset_qtr();
      "reset_core": test_reset_core();
      "reset_all": test_reset_all();
      "takeover": test_takeover();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
