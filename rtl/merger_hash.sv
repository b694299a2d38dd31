// Record registers, one per feed, with the flow hash on their input.
// A record leaves its ingress buffer as soon as the register is free, and its data then stays
// here until the decision sends it to a direct staging path or the ring, or drops it. Only the
// hash, the kind and the lookup state travel with the request. Configuration records on feed A
// become flow reads or register requests; on feed B they are dropped and counted.
module merger_hash
  import merger_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         half_rst_n,
  input  logic         scan_en,
  input  logic         rec_valid_a,
  output logic         rec_ready_a,
  input  logic [511:0] rec_data_a,
  input  logic         rec_valid_b,
  output logic         rec_ready_b,
  input  logic [511:0] rec_data_b,
  output logic         pending_a,
  output logic [1:0]   kind_a,
  output logic [2:0]   bank_a,
  output logic [7:0]   index_a,
  output logic [4:0]   tag_a,
  output logic         retry_a,
  output logic [511:0] record_a,
  input  logic         grant_a,
  input  logic         done_a,
  input  logic         park_a,
  input  logic         wait_a,
  input  logic [4:0]   park_slot_a,
  output logic         ring_request_a,
  output logic [7:0]   ring_address_a,
  output logic         pending_b,
  output logic [2:0]   bank_b,
  output logic [7:0]   index_b,
  output logic [4:0]   tag_b,
  output logic         retry_b,
  output logic [511:0] record_b,
  input  logic         grant_b,
  input  logic         done_b,
  input  logic         park_b,
  input  logic         wait_b,
  input  logic [4:0]   park_slot_b,
  output logic         ring_request_b,
  output logic [7:0]   ring_address_b,
  output logic         register_request,
  input  logic         register_done,
  output logic         config_b_drop
);

  localparam logic [2:0] EMPTY    = 3'd0;
  localparam logic [2:0] PENDING  = 3'd1;
  localparam logic [2:0] FLIGHT   = 3'd2;
  localparam logic [2:0] PARKING  = 3'd3;
  localparam logic [2:0] REGISTER = 3'd4;

  logic [2:0]   state_a_q;
  logic [2:0]   state_b_q;
  logic [511:0] data_a_q;
  logic [511:0] data_b_q;
  logic [1:0]   kind_a_q;
  logic [2:0]   bank_a_q;
  logic [7:0]   index_a_q;
  logic [4:0]   tag_a_q;
  logic [2:0]   bank_b_q;
  logic [7:0]   index_b_q;
  logic [4:0]   tag_b_q;
  logic         retry_a_q;
  logic         retry_b_q;
  logic [7:0]   ring_address_a_q;
  logic [7:0]   ring_address_b_q;

  logic         leave_a;
  logic         leave_b;
  logic         accept_a;
  logic         accept_b;
  logic         load_a;
  logic         load_b;
  logic         config_a;
  logic         config_b;
  logic         flow_read_a;
  logic [15:0]  flow_a;
  logic         gclk_a;
  logic         gclk_b;

  // Flow hash, giving {bank, index}
  // For a fixed tag the bank and index map id[10:0] one to one.
  function automatic logic [10:0] hash(input logic [15:0] id);
    hash = {id[2:0] ^ id[13:11], id[10:3] ^ {id[15:11], id[15:13]}};
  endfunction

  // Record kinds
  assign config_a    = (rec_data_a[15:0] == 16'hffff);
  assign config_b    = (rec_data_b[15:0] == 16'hffff);
  assign flow_read_a = config_a & (rec_data_a[31:16] == 16'h0003);
  assign flow_a      = flow_read_a ? rec_data_a[143:128] : rec_data_a[15:0];

  // Register release
  // A granted record finishes its lookup even when rst_half_n arrives, because its decision
  // has already moved E. Records that wait for a grant are cleared by that reset, and their
  // requests are masked in the same cycle, so that no unit acts on a record as it is cleared.
  always_comb begin
    leave_a = 1'b0;
    case (state_a_q)
      PENDING:  leave_a = ~half_rst_n;
      FLIGHT:   leave_a = done_a | (wait_a & ~half_rst_n);
      PARKING:  leave_a = 1'b1;
      REGISTER: leave_a = register_done | ~half_rst_n;
      default:  leave_a = 1'b0;
    endcase
  end

  always_comb begin
    leave_b = 1'b0;
    case (state_b_q)
      PENDING:  leave_b = ~half_rst_n;
      FLIGHT:   leave_b = done_b | (wait_b & ~half_rst_n);
      PARKING:  leave_b = (state_a_q != PARKING);
      default:  leave_b = 1'b0;
    endcase
  end

  assign rec_ready_a = half_rst_n & ((state_a_q == EMPTY) | leave_a);
  assign rec_ready_b = half_rst_n & ((state_b_q == EMPTY) | leave_b);
  assign accept_a    = rec_valid_a & rec_ready_a;
  assign accept_b    = rec_valid_b & rec_ready_b;
  assign load_a      = accept_a;
  assign load_b      = accept_b & ~config_b;

  assign config_b_drop = accept_b & config_b;

  // Feed A register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_a_q <= EMPTY;
    end else if (accept_a) begin
      state_a_q <= (config_a && !flow_read_a) ? REGISTER : PENDING;
    end else if (leave_a) begin
      state_a_q <= EMPTY;
    end else if (state_a_q == PENDING && grant_a) begin
      state_a_q <= FLIGHT;
    end else if (state_a_q == FLIGHT && park_a) begin
      state_a_q <= PARKING;
    end else if (state_a_q == FLIGHT && wait_a) begin
      state_a_q <= PENDING;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_a_q <= 1'b0;
    end else if (accept_a) begin
      retry_a_q <= 1'b0;
    end else if (state_a_q == FLIGHT && wait_a) begin
      retry_a_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_a_q == FLIGHT && park_a) begin
      ring_address_a_q <= {bank_a_q, park_slot_a};
    end
  end

  merger_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gclk        (gclk_a)
  );

  always_ff @(posedge gclk_a) begin
    data_a_q  <= rec_data_a;
    kind_a_q  <= flow_read_a ? KIND_FLOW_READ : (config_a ? KIND_REGISTER : KIND_LOOKUP);
    {bank_a_q, index_a_q} <= hash(flow_a);
    tag_a_q   <= flow_a[15:11];
  end

  // Feed B register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_b_q <= EMPTY;
    end else if (load_b) begin
      state_b_q <= PENDING;
    end else if (leave_b) begin
      state_b_q <= EMPTY;
    end else if (state_b_q == PENDING && grant_b) begin
      state_b_q <= FLIGHT;
    end else if (state_b_q == FLIGHT && park_b) begin
      state_b_q <= PARKING;
    end else if (state_b_q == FLIGHT && wait_b) begin
      state_b_q <= PENDING;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_b_q <= 1'b0;
    end else if (accept_b) begin
      retry_b_q <= 1'b0;
    end else if (state_b_q == FLIGHT && wait_b) begin
      retry_b_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_b_q == FLIGHT && park_b) begin
      ring_address_b_q <= {bank_b_q, park_slot_b};
    end
  end

  merger_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gclk        (gclk_b)
  );

  always_ff @(posedge gclk_b) begin
    data_b_q  <= rec_data_b;
    {bank_b_q, index_b_q} <= hash(rec_data_b[15:0]);
    tag_b_q   <= rec_data_b[15:11];
  end

  // Requests
  assign pending_a        = (state_a_q == PENDING) & half_rst_n;
  assign kind_a           = kind_a_q;
  assign bank_a           = bank_a_q;
  assign index_a          = index_a_q;
  assign tag_a            = tag_a_q;
  assign retry_a          = retry_a_q;
  assign record_a         = data_a_q;
  assign register_request = (state_a_q == REGISTER) & half_rst_n;

  assign pending_b = (state_b_q == PENDING) & half_rst_n;
  assign bank_b    = bank_b_q;
  assign index_b   = index_b_q;
  assign tag_b     = tag_b_q;
  assign retry_b   = retry_b_q;
  assign record_b  = data_b_q;

  // Park writes
  // A park decision is registered here before it crosses the die to the ring, so the ring
  // port sees only registered requests. The port takes one write per cycle, feed A first,
  // and a park of feed B can wait a cycle for feed A.
  assign ring_request_a = (state_a_q == PARKING);
  assign ring_address_a = ring_address_a_q;
  assign ring_request_b = (state_b_q == PARKING);
  assign ring_address_b = ring_address_b_q;

endmodule
