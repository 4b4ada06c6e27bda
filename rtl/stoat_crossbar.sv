// Bank crossbar
module stoat_crossbar
  import stoat_pkg::*;
(
  input  logic clk,
  // the assertions' disable condition also samples the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,

  // clear pass after reset
  input  logic clear_active,
  input  logic [BANK_ADDR_BITS-1:0] clear_addr,

  // load lanes from the apodizer
  input  logic [1:0] load_valid,
  input  logic [1:0][WORD_ADDR_BITS-1:0] load_word,
  input  logic [1:0] load_high,
  input  logic [1:0][COMPLEX_BITS-1:0] load_sample,
  output logic load_ready,

  // stage reads and writes of the engine
  input  logic stage_read_valid,
  input  logic [1:0][WORD_ADDR_BITS-1:0] stage_read_word,
  output logic [3:0][WORD_BITS-1:0] stage_read_data,
  input  logic stage_write_valid,
  input  logic [1:0][WORD_ADDR_BITS-1:0] stage_write_word,
  input  logic [1:0][WORD_BITS-1:0] stage_write_data
);

  // map every request to its bank
  logic [1:0][2:0] read_bank;
  logic [1:0][BANK_ADDR_BITS-1:0] read_address;
  logic [1:0][2:0] write_bank;
  logic [1:0][BANK_ADDR_BITS-1:0] write_address;
  logic [1:0][2:0] lane_bank;
  logic [1:0][BANK_ADDR_BITS-1:0] lane_address;

  for (genvar j = 0; j < 2; j++) begin : g_port
    stoat_bank_map u_read_map (
      .word(stage_read_word[j]),
      .bank(read_bank[j]),
      .address(read_address[j])
    );

    stoat_bank_map u_write_map (
      .word(stage_write_word[j]),
      .bank(write_bank[j]),
      .address(write_address[j])
    );

    stoat_bank_map u_lane_map (
      .word(load_word[j]),
      .bank(lane_bank[j]),
      .address(lane_address[j])
    );
  end

  // Take both lanes when ready. If they meet on one bank, lane 1 is held
  // for the next cycle, and load_ready is low in that cycle.
  logic load_ready_q;
  logic pending_q;
  logic [2:0] pending_bank_q;
  logic [BANK_ADDR_BITS-1:0] pending_address_q;
  logic pending_high_q;
  logic [1:0] lane_take;
  logic lane_conflict;

  assign lane_take = load_valid & {2{load_ready_q}};
  assign lane_conflict = lane_take[0] && lane_take[1] && lane_bank[0] == lane_bank[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ready_q <= 1'b0;
      pending_q <= 1'b0;
      pending_bank_q <= 3'd0;
      pending_address_q <= '0;
      pending_high_q <= 1'b0;
    end else begin
      load_ready_q <= !lane_conflict && !clear_active;
      pending_q <= lane_conflict;
      if (lane_conflict) begin
        pending_bank_q <= lane_bank[1];
        pending_address_q <= lane_address[1];
        pending_high_q <= load_high[1];
      end
    end
  end

  assign load_ready = load_ready_q;

  // lane data, zero during the clear pass
  logic lane_data_clk;
  logic [1:0][COMPLEX_BITS-1:0] lane_data_q;

  stoat_clock_gate u_lane_data_gate (
    .clk(clk),
    .enable(clear_active || (|lane_take)),
    .test_enable(scan_en),
    .gclk(lane_data_clk)
  );

  always_ff @(posedge lane_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data_q <= '0;
    end else if (clear_active) begin
      lane_data_q <= '0;
    end else begin
      lane_data_q <= load_sample;
    end
  end

  // Select the request of each bank: clear, stage write, stage read, held
  // lane 1, lane 0, lane 1. A stage read that meets a stage write on one
  // bank loses; the schedule never lets that happen.
  logic [BANK_COUNT-1:0] read_hit;
  logic [BANK_COUNT-1:0] write_hit;
  logic [BANK_COUNT-1:0] bank_enable_next;
  logic [BANK_COUNT-1:0] bank_write_next;
  logic [BANK_COUNT-1:0][BANK_ADDR_BITS-1:0] bank_address_next;
  logic [BANK_COUNT-1:0][1:0] bank_mask_next;
  logic [BANK_COUNT-1:0] bank_port_next;

  logic [BANK_COUNT-1:0] bank_enable_q;
  logic [BANK_COUNT-1:0] bank_write_q;
  logic [BANK_COUNT-1:0][BANK_ADDR_BITS-1:0] bank_address_q;
  logic [BANK_COUNT-1:0][1:0] bank_mask_q;
  logic [BANK_COUNT-1:0] bank_port_q;

  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      logic [1:0] read_port_hit;
      logic [1:0] write_port_hit;
      logic [1:0] lane_hit;
      logic pending_hit;

      for (int j = 0; j < 2; j++) begin
        read_port_hit[j] = stage_read_valid && read_bank[j] == 3'(b);
        write_port_hit[j] = stage_write_valid && write_bank[j] == 3'(b);
        lane_hit[j] = lane_take[j] && lane_bank[j] == 3'(b);
      end
      pending_hit = pending_q && pending_bank_q == 3'(b);
      read_hit[b] = |read_port_hit;
      write_hit[b] = |write_port_hit;

      bank_enable_next[b] = 1'b1;
      bank_write_next[b] = 1'b1;
      bank_address_next[b] = bank_address_q[b];
      bank_mask_next[b] = 2'b11;
      bank_port_next[b] = 1'b0;
      if (clear_active) begin
        bank_address_next[b] = clear_addr;
      end else if (write_hit[b]) begin
        bank_address_next[b] = write_port_hit[1] ? write_address[1] : write_address[0];
        bank_port_next[b] = write_port_hit[1];
      end else if (read_hit[b]) begin
        bank_write_next[b] = 1'b0;
        bank_address_next[b] = read_port_hit[1] ? read_address[1] : read_address[0];
      end else if (pending_hit) begin
        bank_address_next[b] = pending_address_q;
        bank_mask_next[b] = {pending_high_q, !pending_high_q};
        bank_port_next[b] = 1'b1;
      end else if (lane_hit[0]) begin
        bank_address_next[b] = lane_address[0];
        bank_mask_next[b] = {load_high[0], !load_high[0]};
      end else if (lane_hit[1] && !lane_conflict) begin
        bank_address_next[b] = lane_address[1];
        bank_mask_next[b] = {load_high[1], !load_high[1]};
        bank_port_next[b] = 1'b1;
      end else begin
        bank_enable_next[b] = 1'b0;
        bank_write_next[b] = 1'b0;
      end
    end
  end

  // Bank registers, launched one cycle before the SRAM edge
  logic write_from_stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q <= '0;
      bank_address_q <= '0;
      bank_mask_q <= '0;
      bank_port_q <= '0;
      write_from_stage_q <= 1'b0;
    end else begin
      bank_enable_q <= bank_enable_next;
      bank_write_q <= bank_write_next;
      bank_address_q <= bank_address_next;
      bank_mask_q <= bank_mask_next;
      bank_port_q <= bank_port_next;
      write_from_stage_q <= stage_write_valid;
    end
  end

  // Write ports: the engine's write registers during a stage, otherwise the
  // lane data repeated in both halves for the bit mask to choose from.
  logic [1:0][WORD_BITS-1:0] port_data;

  for (genvar j = 0; j < 2; j++) begin : g_port_data
    assign port_data[j] = write_from_stage_q ? stage_write_data[j] : {lane_data_q[j], lane_data_q[j]};
  end

  // banks that were read at the last edge
  logic [BANK_COUNT-1:0] bank_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_q <= '0;
    end else begin
      bank_read_q <= bank_enable_q & ~bank_write_q;
    end
  end

  // banks, write muxes and DOUT capture registers
  logic [BANK_COUNT-1:0][WORD_BITS-1:0] capture_word;

  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_bank
    logic [WORD_BITS-1:0] bank_write_data;
    logic [WORD_BITS-1:0] bank_write_mask;
    logic [WORD_BITS-1:0] bank_read_data;
    logic capture_clk;
    logic [WORD_BITS-1:0] capture_q;

    assign bank_write_data = bank_port_q[b] ? port_data[1] : port_data[0];
    assign bank_write_mask = {{COMPLEX_BITS{bank_mask_q[b][1]}}, {COMPLEX_BITS{bank_mask_q[b][0]}}};

    stoat_bank_ram u_bank (
      .clk(clk),
      .enable(bank_enable_q[b]),
      .write(bank_write_q[b]),
      .addr(bank_address_q[b]),
      .write_data(bank_write_data),
      .write_mask(bank_write_mask),
      .read_data(bank_read_data)
    );

    // Nothing but the capture flop may follow DOUT in the read cycle.
    stoat_clock_gate u_capture_gate (
      .clk(clk),
      .enable(bank_read_q[b]),
      .test_enable(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q <= '0;
      end else begin
        capture_q <= bank_read_data;
      end
    end

    assign capture_word[b] = capture_q;

    // every stage write follows the read of its address by exactly 9 cycles
    assert property (@(posedge clk) disable iff (!rst_n)
      !(write_from_stage_q && bank_write_q[b])
      || ($past(bank_enable_q[b] && !bank_write_q[b], 9) && $past(bank_address_q[b], 9) == bank_address_q[b]));
  end

  // Follow each stage read to its capture: valid, half and the bank of each
  // port within the half, one step per edge.
  logic [2:0] read_step_valid_q;
  logic [2:0] read_step_half_q;
  logic [2:0][1:0][1:0] read_step_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step_valid_q <= '0;
      read_step_half_q <= '0;
      read_step_bank_q <= '0;
    end else begin
      read_step_valid_q <= {read_step_valid_q[1:0], stage_read_valid};
      read_step_half_q <= {read_step_half_q[1:0], read_bank[0][2]};
      read_step_bank_q <= {read_step_bank_q[1:0], read_bank[1][1:0], read_bank[0][1:0]};
    end
  end

  // read crossbar, bank within the half and then the half
  logic capture_half;
  logic [1:0][WORD_BITS-1:0] port_word;

  assign capture_half = read_step_half_q[2];

  for (genvar j = 0; j < 2; j++) begin : g_read_mux
    assign port_word[j] = capture_word[{capture_half, read_step_bank_q[2][j]}];
  end

  // hold the half-0 words for the gather
  logic half0_clk;
  logic [1:0][WORD_BITS-1:0] half0_q;

  stoat_clock_gate u_half0_gate (
    .clk(clk),
    .enable(read_step_valid_q[2] && !capture_half),
    .test_enable(scan_en),
    .gclk(half0_clk)
  );

  always_ff @(posedge half0_clk or negedge rst_n) begin
    if (!rst_n) begin
      half0_q <= '0;
    end else begin
      half0_q <= port_word;
    end
  end

  // the half-1 words complete the gather
  logic gather_clk;
  logic [3:0][WORD_BITS-1:0] gather_q;

  stoat_clock_gate u_gather_gate (
    .clk(clk),
    .enable(read_step_valid_q[2] && capture_half),
    .test_enable(scan_en),
    .gclk(gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_q <= '0;
    end else begin
      gather_q <= {port_word, half0_q};
    end
  end

  assign stage_read_data = gather_q;

  // no bank is read and written in one cycle of a stage
  assert property (@(posedge clk) disable iff (!rst_n)
    (read_hit & write_hit) == '0);

  // the reads and the writes of one cycle lie in opposite halves
  assert property (@(posedge clk) disable iff (!rst_n)
    !(stage_read_valid && stage_write_valid) || read_bank[0][2] != write_bank[0][2]);

  // both words of a request lie in one half, in different banks
  assert property (@(posedge clk) disable iff (!rst_n)
    !stage_read_valid || (read_bank[0][2] == read_bank[1][2] && read_bank[0] != read_bank[1]));

  assert property (@(posedge clk) disable iff (!rst_n)
    !stage_write_valid || (write_bank[0][2] == write_bank[1][2] && write_bank[0] != write_bank[1]));

endmodule
