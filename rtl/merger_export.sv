// Export: core-side holding and keep registers, and the clk_qtr export register.
// The export register loads the holding register at a clk_qtr edge when it is empty or
// export_ready is high. A loaded record moves to the keep register, which holds it until its
// handshake completes, so a reset of the clk_qtr side alone loses nothing. After such a reset
// the keep record swaps back into the holding register and is offered first.
module merger_export (
  input  logic         clk_core,
  input  logic         clk_qtr,
  input  logic         core_rst_n,
  input  logic         qtr_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         qtr_edge,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         qtr_capture,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  output logic [511:0] export_data,
  output logic         export_valid,
  input  logic         export_ready
);

  logic [511:0] data_q;
  logic         valid_q;
  logic         offered_q;
  logic         ready_seen_q;
  logic         load;

  logic [511:0] hold_q;
  logic         hold_valid_q;
  logic [511:0] keep_q;
  logic         keep_valid_q;
  logic         keep_sent_q;

  logic         done;
  logic         took;
  logic         done_q;
  logic         took_q;
  logic         qtr_on_q;
  logic         apply_q;
  logic         window_q;
  logic         swap;
  logic         advance;
  logic         retire;
  logic         accept;

  // Export register
  // export_ready drives the load enable directly. Registering it would cost an idle clk_qtr
  // cycle after every transfer.
  assign load = export_ready | ~valid_q;

  always_ff @(posedge clk_qtr) begin
    if (load) begin
      data_q <= hold_q;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (!qtr_rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= hold_valid_q;
    end
  end

  assign export_data  = data_q;
  assign export_valid = valid_q & qtr_rst_n;

  // Handshake record
  // These hold the port values of the last clk_qtr edge, so a completion at the edge where
  // qtr_rst_n falls still reaches the core.
  always_ff @(posedge clk_qtr) begin
    offered_q    <= export_valid;
    ready_seen_q <= export_ready;
  end

  // Result of the last clk_qtr edge
  // We only register it at the qtr_capture edge, to keep the crossing short, and move the
  // registers one core edge later, still two edges before the next clk_qtr edge.
  assign done = offered_q & ready_seen_q;
  assign took = valid_q & (ready_seen_q | ~offered_q);

  always_ff @(posedge clk_core) begin
    if (qtr_capture) begin
      done_q   <= done;
      took_q   <= took;
      qtr_on_q <= qtr_rst_n;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      apply_q  <= 1'b0;
      window_q <= 1'b0;
    end else begin
      apply_q  <= qtr_capture;
      window_q <= apply_q;
    end
  end

  // Keep and holding register moves
  // keep_sent_q is set while the export register holds the keep record.
  assign swap    = apply_q & (keep_sent_q ? (~done_q & ~qtr_on_q) : (took_q & qtr_on_q));
  assign advance = apply_q & keep_sent_q & done_q & took_q & qtr_on_q;
  assign retire  = apply_q & keep_sent_q & done_q & ~(took_q & qtr_on_q);

  // The holding register takes a record only in the two cycles before the qtr_edge cycle, so
  // it never changes at a clk_qtr edge and an RTL simulation sees what the hardware samples.
  assign in_ready = ~hold_valid_q & (window_q | (apply_q & ~swap)) & core_rst_n;
  assign accept   = in_valid & in_ready;

  always_ff @(posedge clk_core) begin
    if (swap) begin
      hold_q <= keep_q;
    end else if (accept) begin
      hold_q <= in_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (swap || advance) begin
      keep_q <= hold_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (swap) begin
      hold_valid_q <= keep_valid_q;
    end else if (accept) begin
      hold_valid_q <= 1'b1;
    end else if (advance) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      keep_valid_q <= 1'b0;
    end else if (swap || advance) begin
      keep_valid_q <= hold_valid_q;
    end else if (retire) begin
      keep_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      keep_sent_q <= 1'b0;
    end else if (apply_q) begin
      keep_sent_q <= qtr_on_q & (keep_sent_q ? (~done_q | took_q) : took_q);
    end
  end

endmodule
