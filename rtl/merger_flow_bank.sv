// Flow bank: the state and window macros of one bank, its decide pipeline and its ring control.
// An operation granted in cycle G reads both macros at the end of G. In the decide cycle the
// read words, or the write-back register when the previous operation touched the same entry,
// go through the window rules, and only the outcome is registered. The write-back register
// takes the old words at that edge and the updates one cycle later, from registered values,
// and then goes to the macros in the first cycle without a read. Slot tags, ages and ready
// flags of the bank's 32 ring slots live in flops.
module merger_flow_bank
  import merger_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [7:0]  init_address,
  input  logic        grant_valid,
  input  logic [2:0]  grant_kind,
  input  logic [7:0]  grant_index,
  input  logic        grant_feed,
  input  logic [31:0] sequence_a,
  input  logic [31:0] sequence_b,
  input  logic [4:0]  tag_a,
  input  logic [4:0]  tag_b,
  input  logic        retry_a,
  input  logic        retry_b,
  input  logic [3:0]  now,
  input  logic [2:0]  timeout,
  input  logic        tick,
  output logic        service_valid,
  output logic        service_release,
  output logic [7:0]  service_index,
  output logic        run_starting,
  input  logic        free_valid,
  input  logic [4:0]  free_slot,
  output logic        result_valid,
  output logic        result_feed,
  output logic [7:0]  result_kind,
  output logic [4:0]  result_slot,
  output logic [7:0]  result_index,
  output logic [63:0] result_state,
  output logic [31:0] result_window,
  output logic        count_duplicate,
  output logic        count_conflict,
  output logic        count_parked,
  output logic        count_released,
  output logic        count_timeout,
  output logic [31:0] lost_increment
);

  // Window updates applied in the result cycle
  localparam logic [2:0] KEEP           = 3'd0;
  localparam logic [2:0] CLEAR          = 3'd1;
  localparam logic [2:0] SHIFT_DISTANCE = 3'd2;
  localparam logic [2:0] SET_BIT        = 3'd3;
  localparam logic [2:0] SHIFT_TRAILING = 3'd4;
  localparam logic [2:0] SHIFT_ONE      = 3'd5;

  // Operation register, loaded at the grant
  logic        op_valid_q;
  logic [2:0]  op_kind_q;
  logic [7:0]  op_index_q;
  logic        op_feed_q;
  logic [4:0]  op_slot_q;
  logic [31:0] op_sequence_q;
  logic [4:0]  op_tag_q;
  logic        op_retry_q;
  logic        bypass_q;
  logic        window_macro_q;

  // Write-back register
  logic [15:0] wb_upper_q;
  logic [31:0] wb_expected_q;
  logic [15:0] wb_loss_q;
  logic [63:0] wb_word;
  logic [31:0] wb_window_q;
  logic [7:0]  wb_index_q;
  logic        wb_valid_q;
  logic        wb_pending_q;

  // Result register
  logic        res_valid_q;
  logic [7:0]  res_kind_q;
  logic        res_feed_q;
  logic [4:0]  res_slot_q;
  logic [4:0]  res_sequence_q;
  logic        res_flag_q;
  logic [31:0] res_match_q;
  logic        res_duplicate_q;
  logic        res_below_q;
  logic        res_conflict_q;
  logic        res_parked_q;
  logic        res_released_q;
  logic        res_timeout_q;
  logic [31:0] res_distance_q;
  logic [4:0]  res_trailing_q;
  logic        res_jump_q;
  logic [31:0] res_lost;
  logic [31:0] gap_lost;
  logic [5:0]  below_lost;
  logic [5:0]  below_lost_q;
  logic        below_duplicate_q;
  logic        res_changed_q;
  logic        res_owner_q;
  logic        res_step_q;
  logic [4:0]  res_step_size_q;
  logic        res_add_loss_q;
  logic [2:0]  res_update_q;
  logic [4:0]  res_distance_low_q;

  // Ring slots
  logic [31:0] slot_valid_q;
  logic [31:0][7:0] slot_index_q;
  logic [31:0][4:0] slot_sequence_q;
  logic [2:0]  slot_age_q      [32];
  logic [31:0] slot_ready_q;
  logic [31:0] slot_leaving_q;
  logic        leaving_any_q;

  logic        op_clk;
  logic        window_clk;
  logic        count_clk;
  logic        count_enable;
  logic        finish;
  logic [31:0] expected_finished;
  logic [15:0] loss_finished;
  logic [15:0] upper_finished;
  logic        res_take_q;
  logic        res_touch_q;
  logic        res_expire_q;
  logic        res_set_next_q;
  logic [4:0]  expected_low;
  logic [16:0] loss_sum;
  logic [5:0]  span;
  logic [5:0]  below_distance;
  logic        below_near;
  logic        below_start;
  logic        loss_added;
  logic [5:0]  span_step;
  logic        span_far;
  logic [6:0]  span_sum;
  logic [5:0]  span_finished;
  logic        ring_clk;
  logic        ring_enable;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_address;
  logic [63:0] state_rdata;
  logic [31:0] window_rdata;
  logic [63:0] state_wdata;
  logic [31:0] window_wdata;

  logic        release_grant;
  logic [4:0]  service_slot;
  logic [31:0] ready_pick;
  logic [7:0]  ready_index;
  logic [4:0]  ready_slot;
  logic [4:0]  scan_q;
  logic        scan_aged;
  logic        scan_free;
  logic        pick_release;
  logic        pick_valid;
  logic [7:0]  pick_index;
  logic [4:0]  pick_slot;
  logic [4:0]  express_slot;
  logic        express_valid_q;
  logic [7:0]  express_index_q;
  logic [4:0]  express_slot_q;
  logic        pick_valid_q;
  logic        pick_release_q;
  logic [7:0]  pick_index_q;
  logic [4:0]  pick_slot_q;

  logic [31:0] index_match;
  logic        occupied;
  logic        ring_full;
  logic [4:0]  free_pick;

  logic [63:0] state;
  logic [31:0] window;
  logic [31:0] sequence_value;
  logic [31:0] expected;
  logic [3:0]  seen;
  logic [4:0]  entry_tag;
  logic        entry_valid;

  logic [31:0] sequence_next;
  logic [31:0] distance;
  logic        below;
  logic        in_window;
  logic        at_expected;
  logic        window_bit;
  logic        empty;
  logic [4:0]  trailing;
  logic [31:0] shifted_trailing;
  logic [31:0] shifted_one;
  logic [4:0]  step_size;
  logic [26:0] sequence_high;
  logic [31:0] sequence_flip;
  logic [4:0]  distance_low;
  logic        same_high;
  logic        next_high;
  logic        ahead;
  logic        within_half;
  logic        same_macro;
  logic        same_written;
  logic        next_macro;
  logic        next_written;
  logic        low_covered;
  logic [31:0] expected_stepped;
  logic [31:0] shifted_distance;
  logic [31:0] parked_window;
  logic        below_inside;
  logic        full_inside;
  logic        outcome;
  logic        retry_move;
  logic [4:0]  idle_raw;
  logic [3:0]  idle;
  logic        expired;
  logic        stale;
  logic [15:0] stale_by_seen;

  logic [2:0]  next_update;
  logic [31:0] window_finished;
  logic [7:0]  next_kind;
  logic        changed;
  logic        expected_moved;
  logic        lookup;
  logic        take_entry;
  logic        conflict;
  logic        matched;
  logic        duplicate;
  logic        fresh;
  logic        direct;
  logic        park;
  logic        hold;
  logic        close;
  logic        jump;
  logic        advance;
  logic        closure;
  logic        expire;
  logic        step;
  logic        add_loss;

  logic        park_write;
  logic        flag_write;
  logic [31:0] flag_set;

  // Clock gates
  // The operation register loads only at a grant, the result register only at a decision and
  // the write-back register at a decision and at its update. Each slot tag loads only when a
  // record parks in its slot, and the slot states only when a slot changes or a tick ages them.
  merger_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gclk        (op_clk)
  );

  merger_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (op_valid_q),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  assign finish       = res_valid_q & res_changed_q;
  assign count_enable = op_valid_q | finish;

  merger_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  assign release_grant = grant_valid & (grant_kind == OP_RELEASE);
  assign park_write    = res_valid_q & res_kind_q[RES_PARK];
  assign flag_write    = res_valid_q & res_flag_q & window_finished[0];
  assign ring_enable   = park_write | flag_write | release_grant | free_valid | tick | ~rst_n;

  merger_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  // Macro port
  // A grant reads, the pending write-back uses any cycle without a read, and the
  // initialization sweep writes zero to every address after a core reset. The arbiter grants
  // nothing during the sweep, so the late grant can select last.
  always_comb begin
    ram_ce      = init_active | grant_valid | wb_pending_q;
    ram_we      = ~grant_valid;
    ram_address = init_active ? init_address : wb_index_q;
    if (grant_valid) begin
      ram_address = grant_index;
    end
  end

  assign wb_word      = {wb_upper_q, wb_loss_q, wb_expected_q};
  assign state_wdata  = wb_word & {64{~init_active}};
  assign window_wdata = wb_window_q & {32{~init_active}};

  merger_sram_256x64 u_state_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_address),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  merger_sram_256x32 u_window_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_address),
    .wdata (window_wdata),
    .rdata (window_rdata)
  );

  // Grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= grant_valid;
    end
  end

  // The record's sequence, tag and retry flag are copied at the grant, so that neither the
  // decide cycle nor the result cycle waits for a wire from the record registers.
  always_ff @(posedge op_clk) begin
    op_kind_q      <= grant_kind;
    op_index_q     <= grant_index;
    op_feed_q      <= grant_feed;
    op_slot_q      <= service_slot;
    op_sequence_q  <= grant_feed ? sequence_b : sequence_a;
    op_tag_q       <= grant_feed ? tag_b : tag_a;
    op_retry_q     <= grant_feed ? retry_b : retry_a;
    bypass_q       <= wb_valid_q & (wb_index_q == grant_index);
    window_macro_q <= ~wb_valid_q | (wb_index_q != grant_index);
  end

  // Ring state seen by the decision
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      index_match[k] = slot_valid_q[k] & (slot_index_q[k] == op_index_q);
    end
  end

  assign occupied  = |index_match;
  assign ring_full = &slot_valid_q;

  always_comb begin
    free_pick = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (!slot_valid_q[k]) begin
        free_pick = 5'(k);
      end
    end
  end

  // Decide inputs
  // The window word has its own, inverted copy of the bypass select, so that neither select
  // drives all 96 bits of the multiplexer in the decide cycle.
  assign state  = bypass_q ? wb_word : state_rdata;
  assign window = window_macro_q ? window_rdata : wb_window_q;

  assign sequence_value = op_sequence_q;

  assign expected    = state[31:0];
  assign seen        = state[51:48];
  assign entry_tag   = state[56:52];
  assign entry_valid = state[63];

  // Sequence compare
  // The record's sequence is known a cycle before the macro data, so the window test compares
  // the high bits of E with those of s and s - 32 rather than waiting for the subtraction. The
  // compare is made on both the macro word and the write-back register, and the bypass select
  // picks the result.
  assign sequence_high = sequence_value[31:5] - 27'd1;
  assign sequence_flip = {~sequence_value[31], sequence_value[30:0]};
  assign distance      = sequence_value - expected;
  assign distance_low  = sequence_value[4:0] - expected[4:0];
  assign ahead         = (expected > sequence_value);
  assign within_half   = (expected <= sequence_flip);
  assign below         = sequence_value[31] ? (ahead | within_half) : (ahead & within_half);
  assign same_macro    = (state_rdata[31:5] == sequence_value[31:5]);
  assign same_written  = (wb_expected_q[31:5] == sequence_value[31:5]);
  assign next_macro    = (state_rdata[31:5] == sequence_high);
  assign next_written  = (wb_expected_q[31:5] == sequence_high);
  assign same_high     = bypass_q ? same_written : same_macro;
  assign next_high     = bypass_q ? next_written : next_macro;
  assign low_covered   = (expected[4:0] <= sequence_value[4:0]);
  assign in_window     = (same_high & low_covered) | (next_high & ~low_covered);
  assign at_expected   = same_high & (expected[4:0] == sequence_value[4:0]);
  assign window_bit    = window[distance_low];

  // Window forms taken from the old word in parallel with the compare
  assign empty = (window == 32'd0);

  always_comb begin
    trailing = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (window[k]) begin
        trailing = 5'(k);
      end
    end
  end

  assign below_inside     = (trailing < distance_low);
  assign step_size        = (op_kind_q == OP_RELEASE) ? 5'd1 : trailing;

  // Idle time in ticks, modulo 15
  // Idle test for every time code, ready before the macro data arrives
  always_comb begin
    for (int code = 0; code < 16; code++) begin
      idle_raw     = {1'b0, now} - 5'(code);
      idle         = idle_raw[4] ? idle_raw[3:0] + 4'd15 : idle_raw[3:0];
      stale_by_seen[code] = (code == 15) | (idle > {1'b0, timeout});
    end
  end
  assign expired  = (seen == 4'd15);
  assign stale    = stale_by_seen[seen];

  // Window rules
  // A retry parks as a first lookup does. Only a retry that cannot park closes the gap below
  // its lowest parked record or, with none below it, jumps E to itself.
  assign lookup     = (op_kind_q == OP_LOOKUP);
  assign take_entry = lookup & (~entry_valid | ((entry_tag != op_tag_q) & stale & empty & ~occupied));
  assign conflict   = lookup & entry_valid & (entry_tag != op_tag_q) & ~take_entry;
  assign matched    = lookup & entry_valid & (entry_tag == op_tag_q);
  assign duplicate  = matched & (below | (in_window & window_bit));
  assign fresh      = matched & ~duplicate;
  assign direct     = fresh & at_expected;
  assign outcome    = fresh & ~at_expected;
  assign park       = outcome & in_window & ~ring_full;
  assign hold       = outcome & ~park & ~op_retry_q;

  // The decide cycle has no room for the park test in front of the gap test, so a retry's
  // close and jump are written out for the two cases in which it cannot park: outside the
  // window, or inside it with the ring full.
  assign full_inside = ring_full & in_window;
  assign close      = outcome & op_retry_q & ~empty & (~in_window | (full_inside & below_inside));
  assign jump       = outcome & op_retry_q & ((~in_window & empty) | (full_inside & (empty | ~below_inside)));
  assign advance    = (op_kind_q == OP_RELEASE) & window[0];
  assign closure    = (op_kind_q == OP_TIMEOUT) & ~window[0] & ~empty;
  assign expire     = (op_kind_q == OP_SWEEP) & entry_valid & ~expired & stale & empty & ~occupied;

  always_comb begin
    next_update = KEEP;
    if (take_entry) begin
      next_update = CLEAR;
    end else if (direct | jump) begin
      next_update = in_window ? SHIFT_DISTANCE : CLEAR;
    end else if (park) begin
      next_update = SET_BIT;
    end else if (close | closure) begin
      next_update = SHIFT_TRAILING;
    end else if (advance) begin
      next_update = SHIFT_ONE;
    end
  end

  // The result kind is registered one-hot, so the units that act on it need no decoder
  // behind the long wires from the bank.
  always_comb begin
    next_kind = 8'd0;
    if (take_entry | direct | jump) begin
      next_kind[RES_DIRECT] = 1'b1;
    end else if (conflict | duplicate) begin
      next_kind[RES_DROP] = 1'b1;
    end else if (park) begin
      next_kind[RES_PARK] = 1'b1;
    end else if (hold | close) begin
      next_kind[RES_WAIT] = 1'b1;
    end else if (op_kind_q == OP_FLOW_READ) begin
      next_kind[RES_REPLY] = 1'b1;
    end else if (advance) begin
      next_kind[RES_RELEASE] = 1'b1;
    end else if (op_kind_q == OP_RELEASE) begin
      next_kind[RES_RELEASE_NOP] = 1'b1;
    end
  end

  assign changed        = take_entry | matched | advance | closure | expire;
  // A retry moves E when it closes a gap of nonzero length or jumps. The flag leaves out the
  // park test and is also set for a retry that parks. E does not move then, and since no
  // lookup finds bit 0 of the window set, no ready flag follows.
  assign retry_move     = outcome & op_retry_q & (empty | (trailing != 5'd0) | (in_window & ~below_inside));
  assign expected_moved = direct | advance | closure | retry_move;
  assign step           = close | advance | closure;
  assign add_loss       = close | closure | jump;

  // Decision registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q  <= 1'b0;
      wb_valid_q   <= 1'b0;
      wb_pending_q <= 1'b0;
    end else begin
      res_valid_q <= op_valid_q;
      if (op_valid_q) begin
        wb_valid_q <= 1'b1;
      end
      if (res_valid_q) begin
        wb_pending_q <= res_changed_q;
      end else if (!grant_valid && !init_active) begin
        wb_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    res_take_q      <= take_entry;
    res_touch_q     <= matched;
    res_expire_q    <= expire;
    res_set_next_q  <= take_entry | direct | jump;
    res_changed_q   <= changed;
    res_step_q      <= step;
    res_step_size_q <= step_size;
    res_add_loss_q  <= add_loss;
    res_update_q    <= next_update;
    res_distance_low_q <= distance_low;
    wb_index_q      <= op_index_q;
    res_kind_q      <= next_kind;
    res_feed_q      <= op_feed_q;
    res_slot_q      <= (op_kind_q == OP_RELEASE) ? op_slot_q : free_pick;
    res_sequence_q  <= sequence_value[4:0];
    res_flag_q      <= expected_moved;
    res_match_q     <= index_match & ~slot_leaving_q;
    res_owner_q     <= |(index_match & ~slot_leaving_q);
    res_duplicate_q <= duplicate;
    res_below_q     <= matched & below;
    res_conflict_q  <= conflict;
    res_parked_q    <= park;
    res_released_q  <= advance;
    res_timeout_q   <= closure;
    res_distance_q  <= distance;
    res_trailing_q  <= trailing;
    res_jump_q      <= jump;
  end

  // Updates, applied in the result cycle
  // The operation register is loaded again at the earliest at the end of the result cycle,
  // so s + 1 and the tag are still taken from it here.
  assign sequence_next     = op_sequence_q + 32'd1;

  // Records below the flow's start
  // Span counts the sequences decided since the entry was initialized, up to 63. A record
  // below E by more than the span and by at most 63 was never decided. It moves the start
  // down to itself, and the sequences from it to the old start are counted lost. The test
  // waits for the result cycle, because the decide cycle has no room for it, and it changes
  // only the counts of a record that the decision drops anyway. Its counter events leave a
  // cycle later, from registers, to keep the test off the long wires to the counters. The
  // bank has no result in that cycle, since its operations are two cycles apart.
  assign span           = wb_upper_q[14:9];
  assign below_distance = 6'd0 - res_distance_q[5:0];
  assign below_near     = (&res_distance_q[31:6]) & (res_distance_q[5:0] != 6'd0);
  assign below_start    = res_below_q & below_near & (below_distance > span);
  assign loss_added     = res_add_loss_q | below_start;

  assign below_lost        = below_distance - span;
  assign gap_lost          = res_jump_q ? res_distance_q : {27'd0, res_trailing_q};
  assign res_lost          = below_start ? {26'd0, below_lost} : gap_lost;
  assign expected_stepped  = wb_expected_q + {27'd0, res_step_size_q};
  assign expected_finished = res_set_next_q ? sequence_next : (res_step_q ? expected_stepped : wb_expected_q);
  assign expected_low      = expected_finished[4:0];
  assign loss_sum          = {1'b0, wb_loss_q} + res_lost[16:0];

  assign shifted_trailing = wb_window_q >> res_trailing_q;
  assign shifted_distance = (wb_window_q >> 1) >> res_distance_low_q;
  assign parked_window    = wb_window_q | (32'd1 << res_distance_low_q);
  assign shifted_one      = wb_window_q >> 1;

  always_comb begin
    case (res_update_q)
      CLEAR:          window_finished = 32'd0;
      SHIFT_DISTANCE: window_finished = shifted_distance;
      SET_BIT:        window_finished = parked_window;
      SHIFT_TRAILING: window_finished = shifted_trailing;
      SHIFT_ONE:      window_finished = shifted_one;
      default:        window_finished = wb_window_q;
    endcase
  end

  // E moves by d + 1 for a direct record or a jump, else by the step size. Only the low bits
  // of the move count, because the span saturates at 63.
  assign span_step = res_set_next_q ? res_distance_q[5:0] : (res_step_q ? {1'b0, res_step_size_q} : 6'd0);
  assign span_far  = res_set_next_q & (res_distance_q[31:6] != 26'd0);
  assign span_sum  = {1'b0, span} + {1'b0, span_step} + {6'd0, res_set_next_q};

  always_comb begin
    if (below_start) begin
      span_finished = below_distance;
    end else if (span_far || span_sum > 7'd63) begin
      span_finished = 6'd63;
    end else begin
      span_finished = span_sum[5:0];
    end
  end

  always_comb begin
    upper_finished       = wb_upper_q;
    upper_finished[14:9] = span_finished;
    if (res_take_q) begin
      upper_finished = {1'b1, 6'd1, op_tag_q, now};
    end else if (res_touch_q) begin
      upper_finished[3:0] = now;
    end else if (res_expire_q) begin
      upper_finished[3:0] = 4'd15;
    end
  end

  always_comb begin
    loss_finished = wb_loss_q;
    if (res_take_q) begin
      loss_finished = 16'd0;
    end else if (loss_added) begin
      loss_finished = ((res_lost[31:16] != 16'd0) | loss_sum[16]) ? 16'hffff : loss_sum[15:0];
    end
  end

  always_ff @(posedge count_clk) begin
    if (op_valid_q) begin
      wb_expected_q <= expected;
      wb_loss_q     <= state[47:32];
      wb_upper_q    <= state[63:48];
      wb_window_q   <= window;
    end else begin
      wb_expected_q <= expected_finished;
      wb_loss_q     <= loss_finished;
      wb_upper_q    <= upper_finished;
      wb_window_q   <= window_finished;
    end
  end

  assign result_valid    = res_valid_q;
  assign result_feed     = res_feed_q;
  assign result_kind     = res_kind_q;
  assign result_slot     = res_slot_q;
  assign result_index    = wb_index_q;
  assign result_state    = wb_word;
  assign result_window   = wb_window_q;
  always_ff @(posedge clk) begin
    below_lost_q      <= below_lost & {6{res_valid_q & below_start}};
    below_duplicate_q <= res_valid_q & res_below_q & ~below_start;
  end

  assign count_duplicate = (res_valid_q & res_duplicate_q & ~res_below_q) | below_duplicate_q;
  assign count_conflict  = res_valid_q & res_conflict_q;
  assign count_parked    = res_valid_q & res_parked_q;
  assign count_released  = res_valid_q & res_released_q;
  assign count_timeout   = res_valid_q & res_timeout_q;
  assign lost_increment  = (gap_lost & {32{res_valid_q & res_add_loss_q}}) | {26'd0, below_lost_q};

  // Service request
  // Ready slots come first: they hold the record at E of a flow whose bit 0 is set. Timeouts
  // are found by a pointer that looks at one slot per cycle and stops on a slot that is
  // occupied, not ready, not on its way out and at least T ticks old, until its closure is
  // granted. A released slot stays occupied until its ring read but asks for nothing.
  function automatic logic [31:0] lowest(input logic [31:0] bits);
    logic [31:0] lower;
    lower = {bits[30:0], 1'b0};
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      lower = lower | (lower << shift);
    end
    lowest = bits & ~lower;
  endfunction

  assign ready_pick = lowest(slot_ready_q);
  assign scan_free  = ~slot_ready_q[scan_q] & ~slot_leaving_q[scan_q];
  assign scan_aged  = slot_valid_q[scan_q] & scan_free & (slot_age_q[scan_q] >= timeout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_q <= 5'd0;
    end else if (!scan_aged || (grant_valid && grant_kind == OP_TIMEOUT)) begin
      scan_q <= scan_q + 5'd1;
    end
  end

  assign pick_release = |slot_ready_q;
  assign pick_valid   = pick_release | scan_aged;

  always_comb begin
    ready_index  = 8'd0;
    ready_slot   = 5'd0;
    express_slot = 5'd0;
    for (int k = 0; k < 32; k++) begin
      ready_index  = ready_index | (slot_index_q[k] & {8{ready_pick[k]}});
      ready_slot   = ready_slot | (5'(k) & {5{ready_pick[k]}});
      express_slot = express_slot | (5'(k) & {5{flag_set[k]}});
    end
  end

  assign pick_index = pick_release ? ready_index : slot_index_q[scan_q];
  assign pick_slot  = pick_release ? ready_slot : scan_q;

  // The request is registered to keep the slot search off the grant path. A flow whose
  // decision has just set its ready flag is offered at once from the result cycle (express),
  // so that its next release step goes ahead of a later lookup of the flow. Otherwise the
  // search result of the cycle before is offered. It cannot name a slot granted in the cycle
  // before, because a bank takes no grant right after one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      express_valid_q <= 1'b0;
      pick_valid_q    <= 1'b0;
      pick_release_q  <= 1'b0;
    end else begin
      express_valid_q <= |flag_set;
      pick_valid_q    <= pick_valid & ~grant_valid;
      pick_release_q  <= pick_release & ~grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    express_index_q <= wb_index_q;
    express_slot_q  <= express_slot;
    pick_index_q    <= pick_index;
    pick_slot_q     <= pick_slot;
  end

  // A result cycle that moves E of a flow with a record in the ring may set a ready flag,
  // which the express request shows only one cycle later. A released slot counts until its
  // ring read frees it, so that a retry after the run finds the slots that the run gave back.
  // leaving_any_q is the OR of slot_leaving_q, formed from its next value so that the OR of
  // 32 flags stays off the grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaving_any_q <= 1'b0;
    end else begin
      leaving_any_q <= release_grant
                     | (|(slot_leaving_q & ~({31'd0, free_valid} << free_slot)));
    end
  end

  assign run_starting    = (res_valid_q & res_flag_q & res_owner_q) | leaving_any_q;

  assign service_valid   = express_valid_q | pick_valid_q;
  assign service_release = express_valid_q | pick_release_q;
  assign service_index   = express_valid_q ? express_index_q : pick_index_q;
  assign service_slot    = express_valid_q ? express_slot_q : pick_slot_q;

  // Ring slots
  // A park takes its slot one cycle after the decision, before the next decision of the bank.
  // The ready flag goes to the slot of the new E when a decision moved E and left bit 0 set.
  // A release grant moves its slot from ready to leaving until the ring read frees it.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      flag_set[k] = flag_write & res_match_q[k] & (slot_sequence_q[k] == expected_low);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      slot_valid_q   <= 32'd0;
      slot_ready_q   <= 32'd0;
      slot_leaving_q <= 32'd0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (park_write && res_slot_q == 5'(k)) begin
          slot_valid_q[k] <= 1'b1;
        end else if (free_valid && free_slot == 5'(k)) begin
          slot_valid_q[k] <= 1'b0;
        end
        if (flag_set[k]) begin
          slot_ready_q[k] <= 1'b1;
        end else if (release_grant && service_slot == 5'(k)) begin
          slot_ready_q[k] <= 1'b0;
        end
        if (release_grant && service_slot == 5'(k)) begin
          slot_leaving_q[k] <= 1'b1;
        end else if (free_valid && free_slot == 5'(k)) begin
          slot_leaving_q[k] <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_slot
    logic       tag_clk;
    logic [7:0] index_q;
    logic [4:0] sequence_q;

    merger_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (park_write & (res_slot_q == 5'(k))),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      index_q    <= wb_index_q;
      sequence_q <= res_sequence_q;
    end

    assign slot_index_q[k]    = index_q;
    assign slot_sequence_q[k] = sequence_q;
  end

  always_ff @(posedge ring_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (park_write && res_slot_q == 5'(k)) begin
        slot_age_q[k] <= 3'd0;
      end else if (tick && slot_age_q[k] != 3'd7) begin
        slot_age_q[k] <= slot_age_q[k] + 3'd1;
      end
    end
  end

  // A release step always finds its record at E, and a park never finds the ring full.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (leaving_any_q == (|slot_leaving_q));
    end
    if (rst_n && op_valid_q && op_kind_q == OP_RELEASE) begin
      assert (window[0] && expected[4:0] == slot_sequence_q[op_slot_q]);
    end
    if (rst_n && park_write) begin
      assert (!slot_valid_q[res_slot_q]);
    end
  end

endmodule
