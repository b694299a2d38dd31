// Merge of the four staging paths onto the export.
// Direct A, direct B, release and reply are FIFOs of DEPTH entries, each entry behind its own
// clock gate. Every cycle we register which path heads are eligible (no record of the same
// flow with an earlier decision order in another path or in the release queue) and how their
// timestamps compare; the next cycle picks the eligible head with the smallest timestamp, and
// the pick, held in a register, drives the output multiplexer. Space in each path is reserved
// by credit before the lookup or release step that may fill it is granted.
module merger_merge
  import merger_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              direct_a_push,
  input  logic [511:0]                      direct_a_data,
  input  logic [FLOW_BITS-1:0]              direct_a_flow,
  input  logic                              direct_b_push,
  input  logic [511:0]                      direct_b_data,
  input  logic [FLOW_BITS-1:0]              direct_b_flow,
  input  logic                              release_push,
  input  logic [511:0]                      release_data,
  input  logic [FLOW_BITS-1:0]              release_flow,
  input  logic [ORDER_BITS-1:0]             release_order,
  input  logic                              reply_push,
  input  logic [REPLY_BITS-1:0]             reply_entry,
  input  logic                              order_step,
  output logic [ORDER_BITS-1:0]             order_now,
  input  logic                              direct_a_reserve,
  input  logic                              direct_a_cancel,
  input  logic                              direct_b_reserve,
  input  logic                              direct_b_cancel,
  input  logic                              release_reserve,
  input  logic                              release_cancel,
  input  logic                              reply_reserve,
  output logic                              direct_a_credit,
  output logic                              direct_b_credit,
  output logic                              release_credit,
  output logic                              reply_credit,
  output logic                              order_stall,
  input  logic [DEPTH:0]                    queue_valid,
  input  logic [DEPTH:0][FLOW_BITS-1:0]     queue_flow,
  input  logic [DEPTH:0][ORDER_BITS-1:0]    queue_order,
  output logic                              out_valid,
  output logic [511:0]                      out_data,
  input  logic                              out_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Path state: 0 direct A, 1 direct B, 2 release, 3 reply
  logic [3:0][DEPTH-1:0]                  valid_q;
  logic [3:0][DEPTH-1:0]                  write_q;
  logic [3:0][DEPTH-1:0]                  read_q;
  logic [3:0][COUNT_BITS-1:0]             used_q;
  logic [3:0][COUNT_BITS-1:0]             used_next;
  logic [3:0]                             credit_q;
  logic [3:0]                             full_next;
  logic [3:0]                             head_ok_q;
  logic [3:0][3:0]                        beats_q;
  logic [3:0][DEPTH-1:0]                  select_q;
  logic [ORDER_BITS-1:0]                  order_now_q;
  logic                                   order_stall_q;

  // Entry contents, gathered from the gated entries
  logic [2:0][DEPTH-1:0][511:0]           entry_data;
  logic [2:0][DEPTH-1:0][FLOW_BITS-1:0]   entry_flow;
  logic [2:0][DEPTH-1:0][ORDER_BITS-1:0]  entry_order;
  logic [DEPTH-1:0][REPLY_BITS-1:0]       entry_reply;

  logic [3:0]                             push;
  logic [2:0][511:0]                      push_data;
  logic [2:0][FLOW_BITS-1:0]              push_flow;
  logic [2:0][ORDER_BITS-1:0]             push_order;
  logic [3:0]                             reserve;
  logic [3:0]                             cancel;
  logic [3:0]                             pop;
  logic                                   transfer;

  logic [2:0][FLOW_BITS-1:0]              head_flow;
  logic [2:0][ORDER_BITS-1:0]             head_order;
  logic [3:0][63:0]                       head_time;
  logic [3:0]                             head_valid;
  logic [2:0]                             blocked;
  logic [3:0]                             head_ok;
  logic [3:0][3:0]                        beats;
  logic [3:0]                             available;
  logic [3:0]                             winner;
  logic                                   stale;
  logic [REPLY_BITS-1:0]                  reply_out;

  // Writes
  assign push       = {reply_push, release_push, direct_b_push, direct_a_push};
  assign push_data  = {release_data, direct_b_data, direct_a_data};
  assign push_flow  = {release_flow, direct_b_flow, direct_a_flow};
  assign push_order = {release_order, order_now_q, order_now_q};

  for (genvar p = 0; p < 3; p++) begin : g_path
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic                  gclk;
      logic [511:0]          data_q;
      logic [FLOW_BITS-1:0]  flow_q;
      logic [ORDER_BITS-1:0] order_q;

      merger_clock_gate u_gate (
        .clk         (clk),
        .enable      (push[p] & write_q[p][i]),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        data_q  <= push_data[p];
        flow_q  <= push_flow[p];
        order_q <= push_order[p];
      end

      assign entry_data[p][i]  = data_q;
      assign entry_flow[p][i]  = flow_q;
      assign entry_order[p][i] = order_q;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_reply
    logic                  gclk;
    logic [REPLY_BITS-1:0] reply_q;

    merger_clock_gate u_gate (
      .clk         (clk),
      .enable      (push[3] & write_q[3][i]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      reply_q <= reply_entry;
    end

    assign entry_reply[i] = reply_q;
  end

  // FIFO pointers and credits
  // A credit is taken at the grant and either becomes an entry at the decision or returns.
  assign reserve  = {reply_reserve, release_reserve, direct_b_reserve, direct_a_reserve};
  assign cancel   = {1'b0, release_cancel, direct_b_cancel, direct_a_cancel};
  assign transfer = out_valid & out_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop[p] = transfer & (|select_q[p]);
    end
  end

  // The credits are registered with the count, so the arbiter gets them straight from flops.
  // Because the count never exceeds DEPTH, a path is full after this edge only when it is
  // full and its count holds, or one short and it only gains. The late reserve from the
  // arbiter then enters just the last gates.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      used_next[p] = used_q[p] + COUNT_BITS'(reserve[p]) - COUNT_BITS'(cancel[p]) - COUNT_BITS'(pop[p]);
      full_next[p] = ((used_q[p] == COUNT_BITS'(DEPTH)) & (reserve[p] ? (cancel[p] ^ pop[p]) : ~(cancel[p] | pop[p])))
                   | ((used_q[p] == COUNT_BITS'(DEPTH - 1)) & reserve[p] & ~cancel[p] & ~pop[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        valid_q[p]  <= '0;
        write_q[p]  <= DEPTH'(1);
        read_q[p]   <= DEPTH'(1);
        used_q[p]   <= '0;
        credit_q[p] <= 1'b1;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        valid_q[p] <= (valid_q[p] | (write_q[p] & {DEPTH{push[p]}})) & ~(read_q[p] & {DEPTH{pop[p]}});
        if (push[p]) begin
          write_q[p] <= {write_q[p][DEPTH-2:0], write_q[p][DEPTH-1]};
        end
        if (pop[p]) begin
          read_q[p] <= {read_q[p][DEPTH-2:0], read_q[p][DEPTH-1]};
        end
        used_q[p]   <= used_next[p];
        credit_q[p] <= ~full_next[p];
      end
    end
  end

  // The registered credit always matches the count.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_n) begin
        assert (credit_q[p] == (used_q[p] != COUNT_BITS'(DEPTH)));
      end
    end
  end

  assign direct_a_credit = credit_q[0];
  assign direct_b_credit = credit_q[1];
  assign release_credit  = credit_q[2];
  assign reply_credit    = credit_q[3];

  // Decision order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_now_q <= '0;
    end else if (order_step) begin
      order_now_q <= order_now_q + 1'b1;
    end
  end

  assign order_now = order_now_q;

  // Heads
  always_comb begin
    head_flow  = '0;
    head_order = '0;
    head_time  = '0;
    reply_out  = '0;
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (read_q[p][i]) begin
          head_flow[p]  = head_flow[p] | entry_flow[p][i];
          head_order[p] = head_order[p] | entry_order[p][i];
          head_time[p]  = head_time[p] | entry_data[p][i][127:64];
        end
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (read_q[3][i]) begin
        head_time[3] = head_time[3] | entry_reply[i][111:48];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (select_q[3][i]) begin
        reply_out = reply_out | entry_reply[i];
      end
    end
    for (int p = 0; p < 4; p++) begin
      head_valid[p] = |(valid_q[p] & read_q[p]);
    end
  end

  // Order check
  // Per flow, decision order is sequence order, and each path holds its records in decision
  // order. A head may leave only when no older record of its flow is staged elsewhere or is
  // still in the release queue. Release queue records are always younger than the release
  // path's own head.
  function automatic logic earlier(input logic [ORDER_BITS-1:0] other, input logic [ORDER_BITS-1:0] head);
    logic [ORDER_BITS-1:0] difference;
    difference = other - head;
    earlier    = difference[ORDER_BITS-1];
  endfunction

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      blocked[p] = 1'b0;
      for (int q = 0; q < 3; q++) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (q != p && valid_q[q][i] && entry_flow[q][i] == head_flow[p]
              && earlier(entry_order[q][i], head_order[p])) begin
            blocked[p] = 1'b1;
          end
        end
      end
      if (p < 2) begin
        for (int j = 0; j <= DEPTH; j++) begin
          if (queue_valid[j] && queue_flow[j] == head_flow[p] && earlier(queue_order[j], head_order[p])) begin
            blocked[p] = 1'b1;
          end
        end
      end
    end
  end

  // A path popped in this cycle shows a new head next cycle, which has not been checked yet.
  assign head_ok = head_valid & {1'b1, ~blocked} & ~pop;

  // Timestamp order, ties to the lower path number
  // Only the six pairs with p < q are compared, since head q beats head p exactly when head
  // p does not beat head q.
  always_comb begin
    beats = '0;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (p < q) begin
          beats[p][q] = (head_time[p] <= head_time[q]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ok_q <= '0;
    end else begin
      head_ok_q <= head_ok;
    end
  end

  always_ff @(posedge clk) begin
    beats_q <= beats;
  end

  // Pick
  assign available = head_ok_q & ~pop;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      winner[p] = available[p];
      for (int q = 0; q < 4; q++) begin
        if (p < q && available[q] && !beats_q[p][q]) begin
          winner[p] = 1'b0;
        end
        if (p > q && available[q] && beats_q[q][p]) begin
          winner[p] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        select_q[p] <= read_q[p] & {DEPTH{winner[p]}};
      end
    end
  end

  // Output multiplexer
  always_comb begin
    out_data = '0;
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (select_q[p][i]) begin
          out_data = out_data | entry_data[p][i];
        end
      end
    end
    if (|select_q[3]) begin
      out_data[15:0] = 16'hffff;
    end
    out_data[30:16]   = out_data[30:16] | reply_out[14:0];
    out_data[31]      = out_data[31] | reply_out[15];
    out_data[63:32]   = out_data[63:32] | reply_out[47:16];
    out_data[127:64]  = out_data[127:64] | reply_out[111:48];
    out_data[143:128] = out_data[143:128] | reply_out[127:112];
    out_data[191:160] = out_data[191:160] | reply_out[159:128];
    out_data[255:192] = out_data[255:192] | reply_out[223:160];
    out_data[287:256] = out_data[287:256] | reply_out[255:224];
  end

  assign out_valid = |select_q;

  // Order guard
  // Order numbers are compared modulo 2^ORDER_BITS, so no record may fall half the range
  // behind. New decisions wait while any staged or queued record is 64 or more behind.
  always_comb begin
    stale = 1'b0;
    for (int p = 0; p < 3; p++) begin
      if (head_valid[p] && (order_now_q - head_order[p]) >= ORDER_BITS'(64)) begin
        stale = 1'b1;
      end
    end
    for (int j = 0; j <= DEPTH; j++) begin
      if (queue_valid[j] && (order_now_q - queue_order[j]) >= ORDER_BITS'(64)) begin
        stale = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_stall_q <= 1'b0;
    end else begin
      order_stall_q <= stale;
    end
  end

  assign order_stall = order_stall_q;

endmodule
