// Ring storage and release read queue.
// All eight rings share four 256x128 data macros and one 256x64 descriptor macro at address
// {bank, slot}. Park writes from the record registers take the port first. A released record
// waits in a short queue, in decision order, until the port is free, and its read data goes
// straight into the release staging path of the merge in the cycle after the read. Every
// control input of the port is a register, and the slot free goes back to the banks from a
// register, because the banks sit 100 to 300 um away from the ring.
module merger_release
  import merger_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            park_request_a,
  input  logic [7:0]                      park_address_a,
  input  logic [7:0]                      park_index_a,
  input  logic [511:0]                    record_a,
  input  logic                            park_request_b,
  input  logic [7:0]                      park_address_b,
  input  logic [7:0]                      park_index_b,
  input  logic [511:0]                    record_b,
  input  logic                            push_valid,
  input  logic [7:0]                      push_address,
  input  logic [7:0]                      push_index,
  input  logic [ORDER_BITS-1:0]           push_order,
  output logic                            free_valid,
  output logic [7:0]                      free_address,
  output logic                            out_valid,
  output logic [511:0]                    out_data,
  output logic [FLOW_BITS-1:0]            out_flow,
  output logic [ORDER_BITS-1:0]           out_order,
  output logic [DEPTH:0]                  queue_valid,
  output logic [DEPTH:0][FLOW_BITS-1:0]   queue_flow,
  output logic [DEPTH:0][ORDER_BITS-1:0]  queue_order
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [DEPTH-1:0]      entry_valid_q;
  logic [7:0]            entry_address_q [DEPTH];
  logic [7:0]            entry_index_q   [DEPTH];
  logic [ORDER_BITS-1:0] entry_order_q   [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;

  logic                  read_valid_q;
  logic [ORDER_BITS-1:0] read_order_q;
  logic [7:0]            free_address_q;

  logic                  park;
  logic                  read;
  logic                  ram_ce;
  logic                  ram_we;
  logic [7:0]            ram_address;
  logic [7:0]            park_address;
  logic [511:0]          ram_wdata;
  logic [63:0]           descriptor_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]           descriptor_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // Ring port
  assign park         = park_request_a | park_request_b;
  assign read         = ~park & entry_valid_q[read_pointer_q];

  assign ram_ce      = park | read;
  assign ram_we      = park;
  assign park_address = park_request_a ? park_address_a : park_address_b;
  assign ram_address  = park ? park_address : entry_address_q[read_pointer_q];
  assign ram_wdata   = park_request_a ? record_a : record_b;

  // Descriptor: sequence, flow ID, bank and index of the parked record
  always_comb begin
    if (park_request_a) begin
      descriptor_wdata = {record_a[63:32], record_a[15:0], 5'd0, park_address_a[7:5], park_index_a};
    end else begin
      descriptor_wdata = {record_b[63:32], record_b[15:0], 5'd0, park_address_b[7:5], park_index_b};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_ring_data
    merger_sram_256x128 u_data_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_address),
      .wdata (ram_wdata[128*k +: 128]),
      .rdata (out_data[128*k +: 128])
    );
  end

  merger_sram_256x64 u_desc_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_address),
    .wdata (descriptor_wdata),
    .rdata (descriptor_rdata)
  );

  // Release queue
  // Release staging credits bound the queue, the read stage and the staging path together,
  // so a push always finds a free entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q   <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (push_valid) begin
        entry_valid_q[write_pointer_q] <= 1'b1;
        write_pointer_q                <= (write_pointer_q == LAST) ? '0 : write_pointer_q + 1'b1;
      end
      if (read) begin
        entry_valid_q[read_pointer_q] <= 1'b0;
        read_pointer_q                <= (read_pointer_q == LAST) ? '0 : read_pointer_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_address_q[write_pointer_q] <= push_address;
      entry_index_q[write_pointer_q]   <= push_index;
      entry_order_q[write_pointer_q]   <= push_order;
    end
  end

  // Read stage
  // The flow of the record being read comes back from the descriptor macro with its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_order_q   <= entry_order_q[read_pointer_q];
      free_address_q <= entry_address_q[read_pointer_q];
    end
  end

  // The slot is freed in the bank one cycle after its read.
  assign free_valid   = read_valid_q;
  assign free_address = free_address_q;

  assign out_valid = read_valid_q;
  assign out_flow  = descriptor_rdata[FLOW_BITS-1:0];
  assign out_order = read_order_q;

  // Records still on their way to the staging path, for the merge's order check
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_valid[i] = entry_valid_q[i];
      queue_flow[i]  = {entry_address_q[i][7:5], entry_index_q[i]};
      queue_order[i] = entry_order_q[i];
    end
    queue_valid[DEPTH] = read_valid_q;
    queue_flow[DEPTH]  = out_flow;
    queue_order[DEPTH] = read_order_q;
  end

endmodule
