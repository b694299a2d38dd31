// Feed ingress: clk_half input registers, record assembly and a three-entry record buffer.
// Each beat is registered at a clk_half edge and written at the next core edge straight into
// the buffer entry that is being assembled, where the framing check on last decides whether
// the entry is committed. Ready is granted a clk_half cycle ahead from core-side credit, which
// counts stored beats and beats already granted, so a granted beat always finds room.
module merger_ingress (
  input  logic         clk_half,
  input  logic         clk_core,
  input  logic         half_rst_n,
  input  logic         core_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         half_edge,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         half_capture,
  input  logic         accept_enable,
  input  logic [255:0] feed_data,
  input  logic         feed_valid,
  input  logic         feed_last,
  output logic         feed_ready,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [511:0] rec_data,
  output logic         framing_error
);

  logic [255:0] beat_data_q;
  logic         beat_valid_q;
  logic         beat_last_q;
  logic         taken_q;
  logic         ready_q;

  logic         clear;
  logic         beat;
  logic         full;
  logic         commit;
  logic         error;
  logic         pop;

  logic [511:0] entry_q [3];
  logic [1:0]   write_index_q;
  logic [1:0]   read_index_q;
  logic [1:0]   count_q;
  logic         have_first_q;
  logic         relocate_q;
  logic         framing_error_q;

  logic [3:0]   reserved;
  logic         grant_q;
  logic         grant_prev_q;

  // Feed registers
  always_ff @(posedge clk_half) begin
    beat_data_q  <= feed_data;
    beat_valid_q <= feed_valid;
    beat_last_q  <= feed_last;
    taken_q      <= feed_ready;
  end

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= grant_q;
    end
  end

  // The gate after the register drops ready at once when half_rst_n asserts, also when
  // rst_core_n clears it while clk_half is stopped.
  assign feed_ready = ready_q & half_rst_n;

  // Beat decode in the half_capture cycle
  assign clear  = ~core_rst_n | ~half_rst_n;
  assign beat   = beat_valid_q & taken_q;
  assign full   = (count_q == 2'd3);
  assign commit = half_capture & beat & have_first_q & beat_last_q;
  assign error  = half_capture & beat & (have_first_q ^ beat_last_q);
  assign pop    = rec_valid & rec_ready;

  // Entry assembly
  // An entry counts only once beat 1 has passed, so we write its halves in every capture cycle
  // without looking at the beat, which keeps the crossing down to the data multiplexers. A
  // beat 0 that comes in place of beat 1 lands in the high half, and relocate_q moves it to
  // the low half at the next capture edge. The low half is not written while the buffer is
  // full, because write_index_q then points at the oldest record.
  for (genvar i = 0; i < 3; i++) begin : g_entry
    always_ff @(posedge clk_core) begin
      if (half_capture && write_index_q == 2'(i) && ((!have_first_q && !full) || relocate_q)) begin
        entry_q[i][255:0] <= relocate_q ? entry_q[i][511:256] : beat_data_q;
      end
      if (half_capture && write_index_q == 2'(i) && have_first_q) begin
        entry_q[i][511:256] <= beat_data_q;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      have_first_q <= 1'b0;
      relocate_q   <= 1'b0;
    end else if (half_capture) begin
      relocate_q <= beat & have_first_q & ~beat_last_q;
      if (beat) begin
        have_first_q <= ~beat_last_q;
      end
    end
  end

  // Record buffer
  always_ff @(posedge clk_core) begin
    if (clear) begin
      write_index_q <= 2'd0;
    end else if (commit) begin
      write_index_q <= (write_index_q == 2'd2) ? 2'd0 : write_index_q + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      read_index_q <= 2'd0;
    end else if (pop) begin
      read_index_q <= (read_index_q == 2'd2) ? 2'd0 : read_index_q + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      count_q <= 2'd0;
    end else if (commit && !pop) begin
      count_q <= count_q + 2'd1;
    end else if (pop && !commit) begin
      count_q <= count_q - 2'd1;
    end
  end

  // The consumer takes nothing while half_rst_n is low, so rec_valid needs no reset gate.
  assign rec_valid = (count_q != 2'd0);

  always_comb begin
    case (read_index_q)
      2'd1:    rec_data = entry_q[1];
      2'd2:    rec_data = entry_q[2];
      default: rec_data = entry_q[0];
    endcase
  end

  // Framing error pulse
  always_ff @(posedge clk_core) begin
    if (clear) begin
      framing_error_q <= 1'b0;
    end else begin
      framing_error_q <= error;
    end
  end

  assign framing_error = framing_error_q;

  // Ready credit
  // The buffer holds six beats. A grant at a half_capture edge opens ready for the next
  // clk_half cycle and its beat is written four core edges later, so the two grants before it
  // count as reserved. Records leaving in the same cycle are not counted, to keep rec_ready
  // off this path. Five reserved beats is exactly the full-rate case with rec_ready high one
  // cycle in four.
  assign reserved = {1'b0, count_q, have_first_q} + {3'd0, grant_q} + {3'd0, grant_prev_q};

  always_ff @(posedge clk_core) begin
    if (clear) begin
      grant_q      <= 1'b0;
      grant_prev_q <= 1'b0;
    end else if (half_capture) begin
      grant_q      <= accept_enable & (reserved < 4'd6);
      grant_prev_q <= grant_q;
    end
  end

endmodule
