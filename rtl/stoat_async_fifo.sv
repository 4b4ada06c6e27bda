// Output FIFO, clk_core to clk_fmt
module stoat_async_fifo
  import stoat_pkg::*;
(
  // write side
  input  logic write_clk,
  // the assertion's disable condition also samples the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic write_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,
  input  logic fifo_write,
  input  logic [FIFO_ENTRY_BITS-1:0] fifo_entry,
  output logic [FIFO_PTR_BITS-1:0] fifo_free,
  output logic fifo_flushing,
  output logic fifo_read_reset,

  // read side
  input  logic read_clk,
  input  logic read_rst_n,
  output logic read_valid,
  input  logic read_ready,
  output logic [FIFO_ENTRY_BITS-1:0] read_entry
);

  localparam int ADDR_BITS = FIFO_PTR_BITS - 1;
  localparam int REQUEST_STAGES = 2;
  localparam int WRITE_POINTER_STAGES = 4;
  localparam int READ_POINTER_STAGES = 2;
  localparam logic [2:0] HOLD_CYCLES = 3'd5;

  logic write_request_q;
  logic write_ack_q;
  logic [2:0] write_hold_count_q;
  logic [FIFO_PTR_BITS-1:0] write_pointer_q;
  logic [FIFO_PTR_BITS-1:0] write_gray_q;
  logic read_request_seen;
  logic read_ack_seen;
  logic [FIFO_PTR_BITS-1:0] read_gray_seen;
  logic write_hold;
  logic read_request_q;
  logic read_ack_q;
  logic [2:0] read_hold_count_q;
  logic [FIFO_PTR_BITS-1:0] read_pointer_q;
  logic [FIFO_PTR_BITS-1:0] read_gray_q;
  logic read_valid_q;
  logic [FIFO_ENTRY_BITS-1:0] read_entry_q;
  logic write_request_seen;
  logic write_ack_seen;
  logic [FIFO_PTR_BITS-1:0] write_gray_seen;
  logic read_hold;

  // Flush handshake. Each side raises its request from its own reset and
  // drops it when the other side's acknowledge comes back. A side is held
  // (pointer at zero, no writes or no valid) while either request is seen
  // and for five of its cycles after both have ended. No flop of one side is
  // reset by the other side's reset.

  // read side seen from clk_core
  stoat_sync #(
    .WIDTH(1),
    .STAGES(REQUEST_STAGES)
  ) u_read_request_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_request_q),
    .q(read_request_seen)
  );

  stoat_sync #(
    .WIDTH(1),
    .STAGES(REQUEST_STAGES)
  ) u_read_ack_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_ack_q),
    .q(read_ack_seen)
  );

  stoat_sync #(
    .WIDTH(FIFO_PTR_BITS),
    .STAGES(READ_POINTER_STAGES)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray_q),
    .q(read_gray_seen)
  );

  assign write_hold = write_request_q || read_request_seen || write_hold_count_q != 3'd0;

  // request from a clk_core reset, and acknowledge of a clk_fmt one
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_request_q <= 1'b1;
      write_ack_q <= 1'b0;
      write_hold_count_q <= HOLD_CYCLES;
    end else begin
      if (read_ack_seen) begin
        write_request_q <= 1'b0;
      end
      write_ack_q <= read_request_seen;
      if (write_request_q || read_request_seen) begin
        write_hold_count_q <= HOLD_CYCLES;
      end else if (write_hold_count_q != 3'd0) begin
        write_hold_count_q <= write_hold_count_q - 3'd1;
      end
    end
  end

  // write pointer, binary and Gray
  logic fifo_push;
  logic [FIFO_PTR_BITS-1:0] write_pointer_next;

  assign fifo_push = fifo_write && !write_hold;
  assign write_pointer_next = write_hold ? '0 : write_pointer_q + 5'(fifo_push);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // free entries as the write side sees them
  logic [FIFO_PTR_BITS-1:0] read_pointer_seen;
  logic [FIFO_PTR_BITS-1:0] write_count;

  always_comb begin
    read_pointer_seen[FIFO_PTR_BITS-1] = read_gray_seen[FIFO_PTR_BITS-1];
    for (int bit_index = FIFO_PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      read_pointer_seen[bit_index] = read_pointer_seen[bit_index+1] ^ read_gray_seen[bit_index];
    end
  end

  assign write_count = write_pointer_q - read_pointer_seen;
  assign fifo_free = write_hold ? 5'(FIFO_DEPTH) : 5'(FIFO_DEPTH) - write_count;
  assign fifo_flushing = write_hold;
  assign fifo_read_reset = read_request_seen;

  // storage, one gated clock per entry and no reset
  logic [FIFO_ENTRY_BITS-1:0] storage [FIFO_DEPTH];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    stoat_clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(fifo_push && write_pointer_q[ADDR_BITS-1:0] == ADDR_BITS'(entry)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    logic [FIFO_ENTRY_BITS-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= fifo_entry;
    end

    assign storage[entry] = entry_q;
  end

  // write side seen from clk_fmt
  stoat_sync #(
    .WIDTH(1),
    .STAGES(REQUEST_STAGES)
  ) u_write_request_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_request_q),
    .q(write_request_seen)
  );

  stoat_sync #(
    .WIDTH(1),
    .STAGES(REQUEST_STAGES)
  ) u_write_ack_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_ack_q),
    .q(write_ack_seen)
  );

  // two stages more than the request, so no pointer from before a flush
  // reaches the read side after its hold
  stoat_sync #(
    .WIDTH(FIFO_PTR_BITS),
    .STAGES(WRITE_POINTER_STAGES)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray_q),
    .q(write_gray_seen)
  );

  assign read_hold = read_request_q || write_request_seen || read_hold_count_q != 3'd0;

  // request from a clk_fmt reset, and acknowledge of a clk_core one
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_request_q <= 1'b1;
      read_ack_q <= 1'b0;
      read_hold_count_q <= HOLD_CYCLES;
    end else begin
      if (write_ack_seen) begin
        read_request_q <= 1'b0;
      end
      read_ack_q <= write_request_seen;
      if (read_request_q || write_request_seen) begin
        read_hold_count_q <= HOLD_CYCLES;
      end else if (read_hold_count_q != 3'd0) begin
        read_hold_count_q <= read_hold_count_q - 3'd1;
      end
    end
  end

  // read pointer and output register
  logic fifo_empty;
  logic fifo_pop;
  logic [FIFO_PTR_BITS-1:0] read_pointer_next;

  assign fifo_empty = read_gray_q == write_gray_seen;
  assign fifo_pop = !read_hold && !fifo_empty && (!read_valid_q || read_ready);
  assign read_pointer_next = read_hold ? '0 : read_pointer_q + 5'(fifo_pop);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
      if (read_hold) begin
        read_valid_q <= 1'b0;
      end else if (fifo_pop) begin
        read_valid_q <= 1'b1;
      end else if (read_ready) begin
        read_valid_q <= 1'b0;
      end
    end
  end

  logic entry_read_clk;

  stoat_clock_gate u_read_gate (
    .clk(read_clk),
    .enable(fifo_pop),
    .test_enable(scan_en),
    .gclk(entry_read_clk)
  );

  always_ff @(posedge entry_read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_entry_q <= '0;
    end else begin
      read_entry_q <= storage[read_pointer_q[ADDR_BITS-1:0]];
    end
  end

  assign read_valid = read_valid_q;
  assign read_entry = read_entry_q;

  // never write a full FIFO
  assert property (@(posedge write_clk) disable iff (!write_rst_n) !fifo_push || write_count < 5'(FIFO_DEPTH));

endmodule
