// Output stage and status word
module stoat_output
  import stoat_pkg::*;
(
  input  logic clk,
  // the assertions' disable condition also samples the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,
  input  logic clear_active,

  // pixel beats from the engine
  input  logic pix_valid,
  input  logic [WORD_BITS-1:0] pix_data,
  input  logic [INDEX_BITS-1:0] pix_index,
  output logic [FIFO_PTR_BITS-1:0] out_free,
  input  logic xform_done,

  // counts of the image from the ingest
  input  logic eoi_accept,
  input  logic [11:0] count_accepted,
  input  logic [7:0] count_malformed,
  input  logic [7:0] count_outside,
  output logic status_waiting,

  // FIFO write side
  output logic fifo_write,
  output logic [FIFO_ENTRY_BITS-1:0] fifo_entry,
  input  logic [FIFO_PTR_BITS-1:0] fifo_free,
  input  logic fifo_flushing,
  input  logic fifo_read_reset
);

  logic beat_valid_q;
  logic beat_last_q;
  logic [FIFO_ENTRY_BITS-1:0] beat_entry_q;
  logic status_waiting_q;
  logic status_armed_q;
  logic status_reset_q;
  logic [27:0] status_counts_q;
  logic loss_q;
  logic [FIFO_PTR_BITS-1:0] out_free_q;

  // beat written or dropped at the next edge
  logic beat_written;
  logic beat_dropped;
  logic status_written;

  assign beat_written = beat_valid_q && !fifo_flushing;
  assign beat_dropped = beat_valid_q && fifo_flushing;
  assign status_written = beat_written && beat_last_q;

  // The status beat follows the image's last pixel beat and waits for room,
  // for the end of the clear pass and for the end of any flush. A status beat
  // refused by a flush that starts under it is sent again afterwards.
  logic status_send;
  logic [31:0] status_word;

  assign status_send = status_waiting_q && status_armed_q && !clear_active && !fifo_flushing
                       && !pix_valid && !(beat_valid_q && beat_last_q) && fifo_free > 5'(beat_valid_q);
  assign status_word = {2'b00, status_reset_q, loss_q, status_counts_q};

  // beat register
  logic beat_load;
  logic [FIFO_ENTRY_BITS-1:0] beat_entry_next;

  assign beat_load = pix_valid || status_send;
  assign beat_entry_next = pix_valid ? {1'b0, pix_index, pix_data}
                                     : {1'b1, {INDEX_BITS{1'b0}}, 32'd0, status_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_load;
      beat_last_q <= status_send;
    end
  end

  logic beat_clk;

  stoat_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_entry_q <= '0;
    end else begin
      beat_entry_q <= beat_entry_next;
    end
  end

  // A reset leaves a status beat with the reset flag and zero counts to be
  // sent once the clear pass has ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_waiting_q <= 1'b1;
      status_armed_q <= 1'b1;
      status_reset_q <= 1'b1;
    end else begin
      if (eoi_accept) begin
        status_waiting_q <= 1'b1;
      end else if (status_written) begin
        status_waiting_q <= 1'b0;
      end
      if (xform_done) begin
        status_armed_q <= 1'b1;
      end else if (status_written) begin
        status_armed_q <= 1'b0;
      end
      if (status_written) begin
        status_reset_q <= 1'b0;
      end
    end
  end

  // capture the counts at the end-of-image beat
  logic status_clk;

  stoat_clock_gate u_status_gate (
    .clk(clk),
    .enable(eoi_accept),
    .test_enable(scan_en),
    .gclk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_counts_q <= '0;
    end else begin
      status_counts_q <= {count_outside, count_malformed, count_accepted};
    end
  end

  // Loss flag: a clk_fmt reset or a dropped beat. It is cleared by the write
  // of the status beat that carries it, and a loss in that cycle is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_q <= 1'b0;
    end else if (fifo_read_reset || beat_dropped) begin
      loss_q <= 1'b1;
    end else if (status_written) begin
      loss_q <= 1'b0;
    end
  end

  // free entries, less the beat in the register and the one arriving
  logic [FIFO_PTR_BITS-1:0] out_free_next;

  assign out_free_next = fifo_free - 5'(beat_written) - 5'(beat_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_free_q <= '0;
    end else begin
      out_free_q <= out_free_next;
    end
  end

  assign out_free = out_free_q;
  assign status_waiting = status_waiting_q;
  assign fifo_write = beat_valid_q;
  assign fifo_entry = beat_entry_q;

  // the engine sends no pixel beat between its last write and the status beat
  assert property (@(posedge clk) disable iff (!rst_n) !status_armed_q || !pix_valid);

  // never write a full FIFO
  assert property (@(posedge clk) disable iff (!rst_n) !beat_written || fifo_free != 5'd0);

  // no new image closes while a status beat waits
  assert property (@(posedge clk) disable iff (!rst_n) !eoi_accept || !status_waiting_q);

endmodule
