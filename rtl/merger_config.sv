// Configuration registers, event counters, time base and reply assembly.
// A register request on feed A is served in the cycle it finds a reply credit, and its reply
// goes straight into the reply path. A flow read comes back through its bank's pipeline and
// is answered in the cycle after its decision. Counter events from the banks are summed over
// two pipeline stages before they reach the counters.
module merger_config
  import merger_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  register_request,
  input  logic [15:0]           request_opcode,
  input  logic [15:0]           request_address,
  input  logic [15:0]           request_data,
  input  logic [31:0]           request_sequence,
  input  logic [63:0]           request_time,
  input  logic                  reply_credit,
  output logic                  register_done,
  input  logic                  flow_reply,
  input  logic [63:0]           flow_state,
  input  logic [31:0]           flow_window,
  output logic                  reply_push,
  output logic [REPLY_BITS-1:0] reply_entry,
  input  logic [7:0]            duplicate_events,
  input  logic [7:0]            parked_events,
  input  logic [7:0]            released_events,
  input  logic [7:0]            timeout_events,
  input  logic [7:0]            conflict_events,
  input  logic [7:0][31:0]      lost_increments,
  input  logic                  framing_a,
  input  logic                  framing_b,
  input  logic                  config_b_drop,
  output logic                  tick,
  output logic [3:0]            now,
  output logic [2:0]            timeout
);

  localparam logic [31:0] BLOCK_ID = 32'h4d524731;

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_TICK       = 16'h0001;
  localparam logic [15:0] ADDRESS_TIMEOUT    = 16'h0002;
  localparam logic [15:0] ADDRESS_DUPLICATES = 16'h0010;
  localparam logic [15:0] ADDRESS_CONFIG_B   = 16'h0018;

  localparam int COUNTERS = 9;

  // Counter numbers, from address 0x0010 up
  localparam int DUPLICATES = 0;
  localparam int PARKED     = 1;
  localparam int RELEASED   = 2;
  localparam int TIMEOUTS   = 3;
  localparam int LOST       = 4;
  localparam int CONFLICTS  = 5;
  localparam int FRAMING_A  = 6;
  localparam int FRAMING_B  = 7;
  localparam int CONFIG_B   = 8;

  logic [15:0]               tick_cycles_q;
  logic [2:0]                timeout_q;
  logic [15:0]               tick_count_q;
  logic                      tick_q;
  logic [3:0]                now_q;
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [COUNTERS-1:0][3:0]  event_q;
  logic [3:0][32:0]          lost_pair_q;
  logic [34:0]               lost_sum_q;
  logic [34:0]               lost_half_a;
  logic [34:0]               lost_half_b;

  logic                      read_op;
  logic                      write_op;
  logic                      counter_address;
  logic [3:0]                counter_number;
  logic                      known_address;
  logic                      error;
  logic [31:0]               value;
  logic [15:0]               tick_write;
  logic [2:0]                timeout_write;
  logic [COUNTERS-1:0]       clear;

  // Request decode
  assign read_op         = (request_opcode == 16'h0001);
  assign write_op        = (request_opcode == 16'h0002);
  assign counter_address = (request_address >= ADDRESS_DUPLICATES) & (request_address <= ADDRESS_CONFIG_B);
  assign counter_number  = request_address[3:0];
  assign known_address   = (request_address <= ADDRESS_TIMEOUT) | counter_address;
  assign error           = ~(read_op | write_op) | ~known_address;
  assign register_done   = register_request & reply_credit;

  assign tick_write    = (request_data[15:0] < 16'd1024) ? 16'd1024 : request_data[15:0];
  assign timeout_write = (request_data[2:0] == 3'd0) ? 3'd1 : request_data[2:0];

  // Register value, after the write for a write request
  always_comb begin
    value = 32'd0;
    if (!error) begin
      if (request_address == ADDRESS_ID) begin
        value = BLOCK_ID;
      end else if (request_address == ADDRESS_TICK) begin
        value = {16'd0, write_op ? tick_write : tick_cycles_q};
      end else if (request_address == ADDRESS_TIMEOUT) begin
        value = {29'd0, write_op ? timeout_write : timeout_q};
      end else if (!write_op) begin
        value = counter_q[counter_number];
      end
    end
  end

  // Reply
  // A flow read carries the state and window words, a register request the register value.
  assign reply_push = register_done | flow_reply;

  always_comb begin
    reply_entry          = '0;
    reply_entry[14:0]    = request_opcode[14:0];
    reply_entry[15]      = register_done & error;
    reply_entry[47:16]   = request_sequence;
    reply_entry[111:48]  = request_time;
    reply_entry[127:112] = request_address;
    if (flow_reply) begin
      reply_entry[223:160] = flow_state;
      reply_entry[255:224] = flow_window;
    end else begin
      reply_entry[159:128] = value;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_cycles_q <= 16'd4096;
      timeout_q     <= 3'd4;
    end else if (register_done && write_op && !error) begin
      if (request_address == ADDRESS_TICK) begin
        tick_cycles_q <= tick_write;
      end
      if (request_address == ADDRESS_TIMEOUT) begin
        timeout_q <= timeout_write;
      end
    end
  end

  // Time base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count_q <= 16'd0;
      tick_q       <= 1'b0;
      now_q        <= 4'd0;
    end else begin
      tick_q <= (tick_count_q >= tick_cycles_q - 16'd1);
      if (tick_count_q >= tick_cycles_q - 16'd1) begin
        tick_count_q <= 16'd0;
      end else begin
        tick_count_q <= tick_count_q + 16'd1;
      end
      if (tick_q) begin
        now_q <= (now_q == 4'd14) ? 4'd0 : now_q + 4'd1;
      end
    end
  end

  assign tick    = tick_q;
  assign now     = now_q;
  assign timeout = timeout_q;

  // Event sums
  assign lost_half_a = {2'd0, lost_pair_q[0]} + {2'd0, lost_pair_q[1]};
  assign lost_half_b = {2'd0, lost_pair_q[2]} + {2'd0, lost_pair_q[3]};

  function automatic logic [3:0] population(input logic [7:0] events);
    population = 4'd0;
    for (int b = 0; b < 8; b++) begin
      population = population + 4'(events[b]);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q     <= '0;
      lost_pair_q <= '0;
      lost_sum_q  <= '0;
    end else begin
      event_q[DUPLICATES] <= population(duplicate_events);
      event_q[PARKED]     <= population(parked_events);
      event_q[RELEASED]   <= population(released_events);
      event_q[TIMEOUTS]   <= population(timeout_events);
      event_q[LOST]       <= 4'd0;
      event_q[CONFLICTS]  <= population(conflict_events);
      event_q[FRAMING_A]  <= {3'd0, framing_a};
      event_q[FRAMING_B]  <= {3'd0, framing_b};
      event_q[CONFIG_B]   <= {3'd0, config_b_drop};
      for (int k = 0; k < 4; k++) begin
        lost_pair_q[k] <= {1'b0, lost_increments[2*k]} + {1'b0, lost_increments[2*k+1]};
      end
      lost_sum_q <= lost_half_a + lost_half_b;
    end
  end

  // Counters
  // A write clears its counter and discards the events that reach it in the same cycle.
  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      clear[k] = register_done & write_op & counter_address & (counter_number == 4'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        logic [35:0] sum;
        if (k == LOST) begin
          sum = {4'd0, counter_q[k]} + {1'b0, lost_sum_q};
        end else begin
          sum = {4'd0, counter_q[k]} + {32'd0, event_q[k]};
        end
        if (clear[k]) begin
          counter_q[k] <= 32'd0;
        end else if (sum[35:32] != 4'd0) begin
          counter_q[k] <= 32'hffffffff;
        end else begin
          counter_q[k] <= sum[31:0];
        end
      end
    end
  end

endmodule
