// Sequence-gap merger: two redundant record feeds in, one deduplicated record stream out.
// Records are hashed by flow to one of eight flow banks, where the window rules release them
// directly, park them in the bank's ring or drop them. Direct, released and reply records
// merge by timestamp, in decision order per flow, onto the export on clk_qtr.
module merger
  import merger_pkg::*;
#(
  parameter int MERGE_DEPTH = 3
) (
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,
  input  logic [255:0] feed_a_data,
  input  logic         feed_a_valid,
  input  logic         feed_a_last,
  output logic         feed_a_ready,
  input  logic [255:0] feed_b_data,
  input  logic         feed_b_valid,
  input  logic         feed_b_last,
  output logic         feed_b_ready,
  output logic [511:0] export_data,
  output logic         export_valid,
  input  logic         export_ready,
  output logic         half_phase,
  output logic         qtr_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Clocks and resets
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

  // Ingress
  logic         accept_enable;
  logic         rec_valid_a;
  logic         rec_ready_a;
  logic [511:0] rec_data_a;
  logic         framing_a;
  logic         rec_valid_b;
  logic         rec_ready_b;
  logic [511:0] rec_data_b;
  logic         framing_b;

  // Record registers
  logic         pending_a;
  logic [1:0]   kind_a;
  logic [2:0]   bank_a;
  logic [7:0]   index_a;
  logic [4:0]   tag_a;
  logic         retry_a;
  logic [511:0] record_a;
  logic         pending_b;
  logic [2:0]   bank_b;
  logic [7:0]   index_b;
  logic [4:0]   tag_b;
  logic         retry_b;
  logic [511:0] record_b;
  logic         ring_request_a;
  logic [7:0]   ring_address_a;
  logic         ring_request_b;
  logic [7:0]   ring_address_b;
  logic         register_request;
  logic         register_done;
  logic         config_b_drop;

  // Arbiter
  logic            init_active;
  logic [7:0]      init_address;
  logic [7:0]      grant_valid;
  logic [7:0][2:0] grant_kind;
  logic [7:0][7:0] grant_index;
  logic [7:0]      grant_feed;
  logic            grant_a;
  logic            grant_b;
  logic            grant_release;

  // Banks
  logic [7:0]       service_valid;
  logic [7:0]       service_release;
  logic [7:0]       run_starting;
  logic [7:0][7:0]  service_index;
  logic [7:0]       bank_free;
  logic [7:0]       result_valid;
  logic [7:0]       result_feed;
  logic [7:0][7:0]  result_kind;
  logic [7:0][4:0]  result_slot;
  logic [7:0][7:0]  result_index;
  logic [7:0][63:0] result_state;
  logic [7:0][31:0] result_window;
  logic [7:0]       duplicate_events;
  logic [7:0]       conflict_events;
  logic [7:0]       parked_events;
  logic [7:0]       released_events;
  logic [7:0]       timeout_events;
  logic [7:0][31:0] lost_increments;

  // Time
  logic       tick;
  logic [3:0] now;
  logic [2:0] timeout;

  // Bank results by destination
  logic        done_a;
  logic        drop_a;
  logic        park_a;
  logic        wait_a;
  logic        direct_a;
  logic [4:0]  park_slot_a;
  logic        done_b;
  logic        drop_b;
  logic        park_b;
  logic        wait_b;
  logic        direct_b;
  logic [4:0]  park_slot_b;
  logic        flow_reply;
  logic [63:0] flow_state;
  logic [31:0] flow_window;
  logic        release_push;
  logic [7:0]  release_address;
  logic [7:0]  release_index;
  logic        release_cancel;
  logic        order_step;

  // Release and merge
  logic                                  free_valid;
  logic [7:0]                            free_address;
  logic                                  released_valid;
  logic [511:0]                          released_data;
  logic [FLOW_BITS-1:0]                  released_flow;
  logic [ORDER_BITS-1:0]                 released_order;
  logic [MERGE_DEPTH:0]                  queue_valid;
  logic [MERGE_DEPTH:0][FLOW_BITS-1:0]   queue_flow;
  logic [MERGE_DEPTH:0][ORDER_BITS-1:0]  queue_order;
  logic [ORDER_BITS-1:0]                 order_now;
  logic                                  order_stall;
  logic                                  direct_a_credit;
  logic                                  direct_b_credit;
  logic                                  release_credit;
  logic                                  reply_credit;
  logic                                  reply_push;
  logic [REPLY_BITS-1:0]                 reply_entry;
  logic                                  merge_valid;
  logic                                  merge_ready;
  logic [511:0]                          merge_data;

  // Scan chains are stitched in the flow.
  assign scan_out = 16'd0;

  merger_clock_reset u_clock_reset (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .clk_core_root (clk_core_root),
    .clk_half_root (clk_half_root),
    .clk_qtr_root  (clk_qtr_root),
    .core_rst_n    (core_rst_n),
    .half_rst_n    (half_rst_n),
    .qtr_rst_n     (qtr_rst_n),
    .half_edge     (half_edge),
    .half_capture  (half_capture),
    .qtr_edge      (qtr_edge),
    .qtr_capture   (qtr_capture),
    .half_phase    (half_phase),
    .qtr_phase     (qtr_phase)
  );

  merger_ingress u_ingress_a (
    .clk_half      (clk_half_root),
    .clk_core      (clk_core_root),
    .half_rst_n    (half_rst_n),
    .core_rst_n    (core_rst_n),
    .half_edge     (half_edge),
    .half_capture  (half_capture),
    .accept_enable (accept_enable),
    .feed_data     (feed_a_data),
    .feed_valid    (feed_a_valid),
    .feed_last     (feed_a_last),
    .feed_ready    (feed_a_ready),
    .rec_valid     (rec_valid_a),
    .rec_ready     (rec_ready_a),
    .rec_data      (rec_data_a),
    .framing_error (framing_a)
  );

  merger_ingress u_ingress_b (
    .clk_half      (clk_half_root),
    .clk_core      (clk_core_root),
    .half_rst_n    (half_rst_n),
    .core_rst_n    (core_rst_n),
    .half_edge     (half_edge),
    .half_capture  (half_capture),
    .accept_enable (accept_enable),
    .feed_data     (feed_b_data),
    .feed_valid    (feed_b_valid),
    .feed_last     (feed_b_last),
    .feed_ready    (feed_b_ready),
    .rec_valid     (rec_valid_b),
    .rec_ready     (rec_ready_b),
    .rec_data      (rec_data_b),
    .framing_error (framing_b)
  );

  merger_hash u_hash (
    .clk              (clk_core_root),
    .rst_n            (core_rst_n),
    .half_rst_n       (half_rst_n),
    .scan_en          (scan_en),
    .rec_valid_a      (rec_valid_a),
    .rec_ready_a      (rec_ready_a),
    .rec_data_a       (rec_data_a),
    .rec_valid_b      (rec_valid_b),
    .rec_ready_b      (rec_ready_b),
    .rec_data_b       (rec_data_b),
    .pending_a        (pending_a),
    .kind_a           (kind_a),
    .bank_a           (bank_a),
    .index_a          (index_a),
    .tag_a            (tag_a),
    .retry_a          (retry_a),
    .record_a         (record_a),
    .grant_a          (grant_a),
    .done_a           (done_a),
    .park_a           (park_a),
    .wait_a           (wait_a),
    .park_slot_a      (park_slot_a),
    .ring_request_a   (ring_request_a),
    .ring_address_a   (ring_address_a),
    .pending_b        (pending_b),
    .bank_b           (bank_b),
    .index_b          (index_b),
    .tag_b            (tag_b),
    .retry_b          (retry_b),
    .record_b         (record_b),
    .grant_b          (grant_b),
    .done_b           (done_b),
    .park_b           (park_b),
    .wait_b           (wait_b),
    .park_slot_b      (park_slot_b),
    .ring_request_b   (ring_request_b),
    .ring_address_b   (ring_address_b),
    .register_request (register_request),
    .register_done    (register_done),
    .config_b_drop    (config_b_drop)
  );

  merger_arbiter u_arbiter (
    .clk             (clk_core_root),
    .rst_n           (core_rst_n),
    .init_active     (init_active),
    .init_address    (init_address),
    .accept_enable   (accept_enable),
    .pending_a       (pending_a),
    .kind_a          (kind_a),
    .bank_a          (bank_a),
    .index_a         (index_a),
    .pending_b       (pending_b),
    .bank_b          (bank_b),
    .index_b         (index_b),
    .direct_a_credit (direct_a_credit),
    .direct_b_credit (direct_b_credit),
    .release_credit  (release_credit),
    .reply_credit    (reply_credit),
    .order_stall     (order_stall),
    .service_valid   (service_valid),
    .service_release (service_release),
    .service_index   (service_index),
    .run_starting    (run_starting),
    .grant_valid     (grant_valid),
    .grant_kind      (grant_kind),
    .grant_index     (grant_index),
    .grant_feed      (grant_feed),
    .grant_a         (grant_a),
    .grant_b         (grant_b),
    .grant_release   (grant_release)
  );

  // Flow banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_free[b] = free_valid & (free_address[7:5] == 3'(b));

    merger_flow_bank u_bank (
      .clk             (clk_core_root),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .init_active     (init_active),
      .init_address    (init_address),
      .grant_valid     (grant_valid[b]),
      .grant_kind      (grant_kind[b]),
      .grant_index     (grant_index[b]),
      .grant_feed      (grant_feed[b]),
      .sequence_a      (record_a[63:32]),
      .sequence_b      (record_b[63:32]),
      .tag_a           (tag_a),
      .tag_b           (tag_b),
      .retry_a         (retry_a),
      .retry_b         (retry_b),
      .now             (now),
      .timeout         (timeout),
      .tick            (tick),
      .service_valid   (service_valid[b]),
      .service_release (service_release[b]),
      .service_index   (service_index[b]),
      .run_starting    (run_starting[b]),
      .free_valid      (bank_free[b]),
      .free_slot       (free_address[4:0]),
      .result_valid    (result_valid[b]),
      .result_feed     (result_feed[b]),
      .result_kind     (result_kind[b]),
      .result_slot     (result_slot[b]),
      .result_index    (result_index[b]),
      .result_state    (result_state[b]),
      .result_window   (result_window[b]),
      .count_duplicate (duplicate_events[b]),
      .count_conflict  (conflict_events[b]),
      .count_parked    (parked_events[b]),
      .count_released  (released_events[b]),
      .count_timeout   (timeout_events[b]),
      .lost_increment  (lost_increments[b])
    );
  end

  // Bank results by destination
  // A feed has one lookup in flight and one release step is granted per cycle, so at most
  // one bank reports for each of them in a cycle.
  always_comb begin
    done_a          = 1'b0;
    drop_a          = 1'b0;
    park_a          = 1'b0;
    wait_a          = 1'b0;
    direct_a        = 1'b0;
    park_slot_a     = 5'd0;
    done_b          = 1'b0;
    drop_b          = 1'b0;
    park_b          = 1'b0;
    wait_b          = 1'b0;
    direct_b        = 1'b0;
    park_slot_b     = 5'd0;
    flow_reply      = 1'b0;
    flow_state      = 64'd0;
    flow_window     = 32'd0;
    release_push    = 1'b0;
    release_address = 8'd0;
    release_index   = 8'd0;
    release_cancel  = 1'b0;
    order_step      = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (result_valid[b]) begin
        if (result_kind[b][RES_DIRECT]) begin
          order_step = 1'b1;
          if (result_feed[b]) begin
            direct_b = 1'b1;
            done_b   = 1'b1;
          end else begin
            direct_a = 1'b1;
            done_a   = 1'b1;
          end
        end
        if (result_kind[b][RES_PARK]) begin
          if (result_feed[b]) begin
            park_b      = 1'b1;
            park_slot_b = park_slot_b | result_slot[b];
          end else begin
            park_a      = 1'b1;
            park_slot_a = park_slot_a | result_slot[b];
          end
        end
        if (result_kind[b][RES_DROP]) begin
          if (result_feed[b]) begin
            drop_b = 1'b1;
            done_b = 1'b1;
          end else begin
            drop_a = 1'b1;
            done_a = 1'b1;
          end
        end
        if (result_kind[b][RES_WAIT]) begin
          if (result_feed[b]) begin
            wait_b = 1'b1;
          end else begin
            wait_a = 1'b1;
          end
        end
        if (result_kind[b][RES_REPLY]) begin
          done_a      = 1'b1;
          flow_reply  = 1'b1;
          flow_state  = flow_state | result_state[b];
          flow_window = flow_window | result_window[b];
        end
        if (result_kind[b][RES_RELEASE]) begin
          order_step      = 1'b1;
          release_push    = 1'b1;
          release_address = release_address | {3'(b), result_slot[b]};
          release_index   = release_index | result_index[b];
        end
        if (result_kind[b][RES_RELEASE_NOP]) begin
          release_cancel = 1'b1;
        end
      end
    end
  end

  merger_release #(
    .DEPTH (MERGE_DEPTH)
  ) u_release (
    .clk            (clk_core_root),
    .rst_n          (core_rst_n),
    .park_request_a (ring_request_a),
    .park_address_a (ring_address_a),
    .park_index_a   (index_a),
    .record_a       (record_a),
    .park_request_b (ring_request_b),
    .park_address_b (ring_address_b),
    .park_index_b   (index_b),
    .record_b       (record_b),
    .push_valid     (release_push),
    .push_address   (release_address),
    .push_index     (release_index),
    .push_order     (order_now),
    .free_valid     (free_valid),
    .free_address   (free_address),
    .out_valid      (released_valid),
    .out_data       (released_data),
    .out_flow       (released_flow),
    .out_order      (released_order),
    .queue_valid    (queue_valid),
    .queue_flow     (queue_flow),
    .queue_order    (queue_order)
  );

  merger_merge #(
    .DEPTH (MERGE_DEPTH)
  ) u_merge (
    .clk              (clk_core_root),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .direct_a_push    (direct_a),
    .direct_a_data    (record_a),
    .direct_a_flow    ({bank_a, index_a}),
    .direct_b_push    (direct_b),
    .direct_b_data    (record_b),
    .direct_b_flow    ({bank_b, index_b}),
    .release_push     (released_valid),
    .release_data     (released_data),
    .release_flow     (released_flow),
    .release_order    (released_order),
    .reply_push       (reply_push),
    .reply_entry      (reply_entry),
    .order_step       (order_step),
    .order_now        (order_now),
    .direct_a_reserve (grant_a & (kind_a == KIND_LOOKUP)),
    .direct_a_cancel  (park_a | wait_a | drop_a),
    .direct_b_reserve (grant_b),
    .direct_b_cancel  (park_b | wait_b | drop_b),
    .release_reserve  (grant_release),
    .release_cancel   (release_cancel),
    .reply_reserve    ((grant_a & (kind_a == KIND_FLOW_READ)) | register_done),
    .direct_a_credit  (direct_a_credit),
    .direct_b_credit  (direct_b_credit),
    .release_credit   (release_credit),
    .reply_credit     (reply_credit),
    .order_stall      (order_stall),
    .queue_valid      (queue_valid),
    .queue_flow       (queue_flow),
    .queue_order      (queue_order),
    .out_valid        (merge_valid),
    .out_data         (merge_data),
    .out_ready        (merge_ready)
  );

  merger_export u_export (
    .clk_core     (clk_core_root),
    .clk_qtr      (clk_qtr_root),
    .core_rst_n   (core_rst_n),
    .qtr_rst_n    (qtr_rst_n),
    .qtr_edge     (qtr_edge),
    .qtr_capture  (qtr_capture),
    .in_valid     (merge_valid),
    .in_ready     (merge_ready),
    .in_data      (merge_data),
    .export_data  (export_data),
    .export_valid (export_valid),
    .export_ready (export_ready)
  );

  merger_config u_config (
    .clk              (clk_core_root),
    .rst_n            (core_rst_n),
    .register_request (register_request),
    .request_opcode   (record_a[31:16]),
    .request_address  (record_a[143:128]),
    .request_data     (record_a[175:160]),
    .request_sequence (record_a[63:32]),
    .request_time     (record_a[127:64]),
    .reply_credit     (reply_credit),
    .register_done    (register_done),
    .flow_reply       (flow_reply),
    .flow_state       (flow_state),
    .flow_window      (flow_window),
    .reply_push       (reply_push),
    .reply_entry      (reply_entry),
    .duplicate_events (duplicate_events),
    .parked_events    (parked_events),
    .released_events  (released_events),
    .timeout_events   (timeout_events),
    .conflict_events  (conflict_events),
    .lost_increments  (lost_increments),
    .framing_a        (framing_a),
    .framing_b        (framing_b),
    .config_b_drop    (config_b_drop),
    .tick             (tick),
    .now              (now),
    .timeout          (timeout)
  );

endmodule
