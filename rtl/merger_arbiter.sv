// Bank arbiter, initialization sweep and expiry sweep.
// Each bank starts at most one operation every two cycles, so that its macro port alternates
// between the read of one operation and the write-back of the one before. A bank takes, in
// order: a sweep visit once its sweep is 8 visits behind, a release step, the record registers
// (alternating between the feeds), a sweep visit, a timeout closure. One release step is
// granted per cycle over all banks, and only with a free release staging credit. A bank takes
// no feed request while a run of its ring is under way.
module merger_arbiter
  import merger_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  output logic            init_active,
  output logic [7:0]      init_address,
  output logic            accept_enable,
  input  logic            pending_a,
  input  logic [1:0]      kind_a,
  input  logic [2:0]      bank_a,
  input  logic [7:0]      index_a,
  input  logic            pending_b,
  input  logic [2:0]      bank_b,
  input  logic [7:0]      index_b,
  input  logic            direct_a_credit,
  input  logic            direct_b_credit,
  input  logic            release_credit,
  input  logic            reply_credit,
  input  logic            order_stall,
  input  logic [7:0]      service_valid,
  input  logic [7:0]      service_release,
  input  logic [7:0][7:0] service_index,
  input  logic [7:0]      run_starting,
  output logic [7:0]      grant_valid,
  output logic [7:0][2:0] grant_kind,
  output logic [7:0][7:0] grant_index,
  output logic [7:0]      grant_feed,
  output logic            grant_a,
  output logic            grant_b,
  output logic            grant_release
);

  logic        init_active_q;
  logic [7:0]  init_address_q;
  logic [7:0]  busy_q;
  logic [7:0]  turn_b_q;
  logic [7:0]  release_after_q;
  logic [3:0]  sweep_timer_q;
  logic [7:0]  sweep_pending;
  logic [7:0][7:0] sweep_index;

  logic        lookup_ok;
  logic        request_a;
  logic        request_b;
  logic [7:0]  sweep_urgent;
  logic [7:0]  free;
  logic [7:0]  release_candidate;
  logic [7:0]  release_pick;
  logic [7:0]  release_later;
  logic [7:0]  release_next;
  logic [7:0]  run_active;
  logic [7:0]  feed_a_wants;
  logic [7:0]  feed_b_wants;
  logic [7:0]  feeds_held;
  logic [7:0]  feed_a_here;
  logic [7:0]  feed_b_here;
  logic [7:0]  take_a;
  logic [7:0]  take_b;
  logic [7:0]  take_sweep;

  // Initialization sweep
  // After a core reset every bank writes zero to one address per cycle, all banks together.
  // The record registers accept nothing until the last address is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active_q  <= 1'b1;
      init_address_q <= 8'd0;
    end else if (init_active_q) begin
      init_address_q <= init_address_q + 8'd1;
      if (init_address_q == 8'hff) begin
        init_active_q <= 1'b0;
      end
    end
  end

  assign init_active   = init_active_q;
  assign init_address  = init_address_q;
  assign accept_enable = ~init_active_q;

  // Expiry sweep
  // Each bank owes one visit per 16 cycles (bank b at window cycle b) and visits its entries
  // in turn. A visit waits for a cycle in which the bank has nothing else to do, so a burst
  // that keeps a bank busy only builds a debt. At a debt of 8 the next visit goes ahead of
  // every other request. Every entry is thus visited at least once per 4,096 + 130 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || init_active_q) begin
      sweep_timer_q <= 4'd0;
    end else begin
      sweep_timer_q <= sweep_timer_q + 4'd1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_sweep
    logic [3:0] debt_q;
    logic [7:0] index_q;
    logic       owe;

    assign owe = (sweep_timer_q == 4'(b));

    always_ff @(posedge clk) begin
      if (!rst_n || init_active_q) begin
        debt_q  <= 4'd0;
        index_q <= 8'd0;
      end else begin
        debt_q <= debt_q + 4'(owe) - 4'(take_sweep[b]);
        if (take_sweep[b]) begin
          index_q <= index_q + 8'd1;
        end
      end
    end

    assign sweep_pending[b] = (debt_q != 4'd0);
    assign sweep_urgent[b]  = debt_q[3];
    assign sweep_index[b]   = index_q;
  end

  // Feed requests
  // A lookup needs a direct staging credit and a flow read a reply credit. Records are held
  // back while the oldest staged record is far behind in decision order.
  assign lookup_ok = direct_a_credit & ~order_stall;
  assign request_a = pending_a & ((kind_a == KIND_FLOW_READ) ? reply_credit : lookup_ok);
  assign request_b = pending_b & direct_b_credit & ~order_stall;

  // Release pick, round robin over the banks
  assign free = ~busy_q & {8{~init_active_q}};

  // A run holds the feeds off its bank from the result cycle that sets its first ready flag
  // until its last released slot is freed, also while a step waits for a release credit.
  // A lookup granted between two steps would otherwise read an E that the run still moves.
  // A timeout closure must not pass a held record, which may be the filler of its gap.
  assign run_active = service_release | run_starting;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      release_candidate[b] = free[b] & service_valid[b] & service_release[b] & ~sweep_urgent[b];
      feed_a_wants[b]      = request_a & (bank_a == 3'(b));
      feed_b_wants[b]      = request_b & (bank_b == 3'(b));
      feeds_held[b]        = run_active[b] & (feed_a_wants[b] | feed_b_wants[b]);
      feed_a_here[b]       = feed_a_wants[b] & ~run_active[b];
      feed_b_here[b]       = feed_b_wants[b] & ~run_active[b];
    end
  end

  // The banks after the one served last are kept as a mask, so the pick is the lowest
  // candidate above it, or else the lowest candidate of all.
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] lower;
    lower = {bits[6:0], 1'b0};
    for (int shift = 1; shift < 8; shift = shift * 2) begin
      lower = lower | (lower << shift);
    end
    lowest = bits & ~lower;
  endfunction

  assign release_later = release_candidate & release_after_q;
  assign release_next  = (release_later != 8'd0) ? lowest(release_later) : lowest(release_candidate);
  assign release_pick  = release_next & {8{release_credit & ~order_stall}};

  // Per-bank choice
  // The release pick comes last out of the round robin, so the choice among the other
  // requests is made first and the release step then overrides it. A picked bank is free and
  // has no urgent sweep visit, so the priority order is unchanged. A picked bank offers a
  // release step, so its run holds the feeds (run_active) and neither record register is
  // taken there: the pick overrides only the sweep, and the record registers' grants do not
  // wait for the round robin.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      grant_valid[b] = 1'b0;
      grant_kind[b]  = OP_LOOKUP;
      grant_index[b] = service_index[b];
      grant_feed[b]  = 1'b0;
      take_a[b]      = 1'b0;
      take_b[b]      = 1'b0;
      take_sweep[b]  = 1'b0;
      if (free[b]) begin
        if (sweep_urgent[b]) begin
          grant_valid[b] = 1'b1;
          grant_kind[b]  = OP_SWEEP;
          grant_index[b] = sweep_index[b];
          take_sweep[b]  = 1'b1;
        end else if (feed_a_here[b] && (!feed_b_here[b] || !turn_b_q[b])) begin
          grant_valid[b] = 1'b1;
          grant_kind[b]  = (kind_a == KIND_FLOW_READ) ? OP_FLOW_READ : OP_LOOKUP;
          grant_index[b] = index_a;
          take_a[b]      = 1'b1;
        end else if (feed_b_here[b]) begin
          grant_valid[b] = 1'b1;
          grant_index[b] = index_b;
          grant_feed[b]  = 1'b1;
          take_b[b]      = 1'b1;
        end else if (sweep_pending[b]) begin
          grant_valid[b] = 1'b1;
          grant_kind[b]  = OP_SWEEP;
          grant_index[b] = sweep_index[b];
          take_sweep[b]  = 1'b1;
        end else if (service_valid[b] && !service_release[b] && !feeds_held[b]) begin
          grant_valid[b] = 1'b1;
          grant_kind[b]  = OP_TIMEOUT;
        end
      end
      if (release_pick[b]) begin
        grant_valid[b] = 1'b1;
        grant_kind[b]  = OP_RELEASE;
        grant_index[b] = service_index[b];
        take_sweep[b]  = 1'b0;
      end
    end
  end

  assign grant_a       = |take_a;
  assign grant_b       = |take_b;
  assign grant_release = |release_pick;

  // A release pick never meets a record register's grant on its bank.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((release_pick & (take_a | take_b | grant_feed)) == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q          <= 8'd0;
      turn_b_q        <= 8'd0;
      release_after_q <= 8'd0;
    end else begin
      busy_q <= grant_valid;
      for (int b = 0; b < 8; b++) begin
        if (take_a[b]) begin
          turn_b_q[b] <= 1'b1;
        end else if (take_b[b]) begin
          turn_b_q[b] <= 1'b0;
        end
      end
      if (release_pick != 8'd0) begin
        release_after_q <= ~((release_pick << 1) - 8'd1);
      end
    end
  end

endmodule
