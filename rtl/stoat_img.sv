// Stoat-IMG imager
module stoat_img
  import stoat_pkg::*;
(
  // clocks and resets
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fmt,
  input  logic rst_fmt_n,

  // correlator stream
  input  logic cor_valid,
  output logic cor_ready,
  input  logic [WORD_BITS-1:0] cor_data,
  input  logic [31:0] cor_side,

  // formatter stream
  output logic fmt_valid,
  input  logic fmt_ready,
  output logic [WORD_BITS-1:0] fmt_data,
  output logic [INDEX_BITS-1:0] fmt_index,
  output logic fmt_last,

  // scan
  input  logic scan_en,
  input  logic scan_mode,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic fmt_rst_n;

  stoat_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  stoat_reset_sync u_fmt_reset_sync (
    .clk(clk_fmt),
    .rst_pin_n(rst_fmt_n),
    .scan_mode(scan_mode),
    .rst_n(fmt_rst_n)
  );

  // ingest to mapper and apodizer
  logic [1:0] visibility_valid;
  logic [1:0][14:0] visibility_coord;
  logic [1:0][COMPLEX_BITS-1:0] visibility_sample;
  logic [3:0] radius;
  logic window_write;
  logic [7:0] window_addr;
  logic [SAMPLE_BITS-1:0] window_data;
  logic clear_active;
  logic [BANK_ADDR_BITS-1:0] clear_addr;

  // mapper to ingest and apodizer
  logic [1:0] map_accepted;
  logic [1:0] map_malformed;
  logic [1:0] map_outside;
  logic map_conflict;
  logic [1:0][WORD_ADDR_BITS-1:0] map_word;
  logic [1:0] map_high;
  logic [1:0][7:0] map_rho2;
  logic [1:0][COMPLEX_BITS-1:0] map_sample;

  // apodizer to crossbar
  logic [1:0] load_valid;
  logic [1:0][WORD_ADDR_BITS-1:0] load_word;
  logic [1:0] load_high;
  logic [1:0][COMPLEX_BITS-1:0] load_sample;
  logic load_ready;

  // engine and crossbar
  logic stage_read_valid;
  logic [1:0][WORD_ADDR_BITS-1:0] stage_read_word;
  logic [3:0][WORD_BITS-1:0] stage_read_data;
  logic stage_write_valid;
  logic [1:0][WORD_ADDR_BITS-1:0] stage_write_word;
  logic [1:0][WORD_BITS-1:0] stage_write_data;

  // transform control
  logic xform_start;
  logic [11:0] stage_shift;
  logic xform_done;

  // saturation events, read by the status word's saturation flags only in
  // the revision that adds them
  /* verilator lint_off UNUSEDSIGNAL */
  logic sat_row_event;
  logic sat_col_event;
  /* verilator lint_on UNUSEDSIGNAL */

  // engine to output stage
  logic pix_valid;
  logic [WORD_BITS-1:0] pix_data;
  logic [INDEX_BITS-1:0] pix_index;
  logic [FIFO_PTR_BITS-1:0] out_free;

  // status of an image
  logic eoi_accept;
  logic [11:0] count_accepted;
  logic [7:0] count_malformed;
  logic [7:0] count_outside;
  logic status_waiting;

  // output stage to FIFO
  logic fifo_write;
  logic [FIFO_ENTRY_BITS-1:0] fifo_entry;
  logic [FIFO_PTR_BITS-1:0] fifo_free;
  logic fifo_flushing;
  logic fifo_read_reset;
  logic [FIFO_ENTRY_BITS-1:0] read_entry;

  stoat_ingest u_ingest (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_side(cor_side),
    .visibility_valid(visibility_valid),
    .visibility_coord(visibility_coord),
    .visibility_sample(visibility_sample),
    .radius(radius),
    .map_accepted(map_accepted),
    .map_malformed(map_malformed),
    .map_outside(map_outside),
    .map_conflict(map_conflict),
    .window_write(window_write),
    .window_addr(window_addr),
    .window_data(window_data),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .xform_start(xform_start),
    .stage_shift(stage_shift),
    .xform_done(xform_done),
    .eoi_accept(eoi_accept),
    .count_accepted(count_accepted),
    .count_malformed(count_malformed),
    .count_outside(count_outside),
    .status_waiting(status_waiting)
  );

  stoat_mapper u_mapper (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .visibility_valid(visibility_valid),
    .visibility_coord(visibility_coord),
    .visibility_sample(visibility_sample),
    .radius(radius),
    .map_accepted(map_accepted),
    .map_malformed(map_malformed),
    .map_outside(map_outside),
    .map_conflict(map_conflict),
    .map_word(map_word),
    .map_high(map_high),
    .map_rho2(map_rho2),
    .map_sample(map_sample)
  );

  stoat_apodizer u_apodizer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .window_write(window_write),
    .window_addr(window_addr),
    .window_data(window_data),
    .map_accepted(map_accepted),
    .map_word(map_word),
    .map_high(map_high),
    .map_rho2(map_rho2),
    .map_sample(map_sample),
    .load_valid(load_valid),
    .load_word(load_word),
    .load_high(load_high),
    .load_sample(load_sample),
    .load_ready(load_ready)
  );

  stoat_crossbar u_crossbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .load_valid(load_valid),
    .load_word(load_word),
    .load_high(load_high),
    .load_sample(load_sample),
    .load_ready(load_ready),
    .stage_read_valid(stage_read_valid),
    .stage_read_word(stage_read_word),
    .stage_read_data(stage_read_data),
    .stage_write_valid(stage_write_valid),
    .stage_write_word(stage_write_word),
    .stage_write_data(stage_write_data)
  );

  stoat_engine u_engine (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .xform_start(xform_start),
    .stage_shift(stage_shift),
    .xform_done(xform_done),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_index(pix_index),
    .out_free(out_free),
    .sat_row_event(sat_row_event),
    .sat_col_event(sat_col_event),
    .stage_read_valid(stage_read_valid),
    .stage_read_word(stage_read_word),
    .stage_read_data(stage_read_data),
    .stage_write_valid(stage_write_valid),
    .stage_write_word(stage_write_word),
    .stage_write_data(stage_write_data)
  );

  stoat_output u_output (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear_active(clear_active),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_index(pix_index),
    .out_free(out_free),
    .xform_done(xform_done),
    .eoi_accept(eoi_accept),
    .count_accepted(count_accepted),
    .count_malformed(count_malformed),
    .count_outside(count_outside),
    .status_waiting(status_waiting),
    .fifo_write(fifo_write),
    .fifo_entry(fifo_entry),
    .fifo_free(fifo_free),
    .fifo_flushing(fifo_flushing),
    .fifo_read_reset(fifo_read_reset)
  );

  stoat_async_fifo u_fifo (
    .write_clk(clk_core),
    .write_rst_n(core_rst_n),
    .scan_en(scan_en),
    .fifo_write(fifo_write),
    .fifo_entry(fifo_entry),
    .fifo_free(fifo_free),
    .fifo_flushing(fifo_flushing),
    .fifo_read_reset(fifo_read_reset),
    .read_clk(clk_fmt),
    .read_rst_n(fmt_rst_n),
    .read_valid(fmt_valid),
    .read_ready(fmt_ready),
    .read_entry(read_entry)
  );

  // formatter beat
  assign fmt_last = read_entry[FIFO_ENTRY_BITS-1];
  assign fmt_index = read_entry[WORD_BITS +: INDEX_BITS];
  assign fmt_data = read_entry[WORD_BITS-1:0];

  // Chains are stitched after synthesis, so the RTL drives no scan output.
  assign scan_out = '0;

endmodule
