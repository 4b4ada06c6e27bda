// Visibility apodizer
module stoat_apodizer
  import stoat_pkg::*;
(
  input  logic clk,
  // the assertions' disable condition also samples the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,

  // clear pass
  input  logic clear_active,
  input  logic [7:0] clear_addr,

  // window table writes
  input  logic window_write,
  input  logic [7:0] window_addr,
  input  logic [SAMPLE_BITS-1:0] window_data,

  // mapped slot
  input  logic [1:0] map_accepted,
  input  logic [1:0][WORD_ADDR_BITS-1:0] map_word,
  input  logic [1:0] map_high,
  input  logic [1:0][7:0] map_rho2,
  input  logic [1:0][COMPLEX_BITS-1:0] map_sample,

  // weighted samples to the crossbar
  output logic [1:0] load_valid,
  output logic [1:0][WORD_ADDR_BITS-1:0] load_word,
  output logic [1:0] load_high,
  output logic [1:0][COMPLEX_BITS-1:0] load_sample,
  input  logic load_ready
);

  // add the carry-save product, round half up at bit 15 and saturate
  function automatic logic [SAMPLE_BITS-1:0] round_product(
    input logic [32:0] product_sum,
    input logic [32:0] product_carry
  );
    logic [17:0] scaled;
    scaled = 18'((product_sum + product_carry + 33'd16384) >> 15);
    if (scaled[17:15] == 3'b000 || scaled[17:15] == 3'b111) begin
      return scaled[15:0];
    end
    return {scaled[17], {15{!scaled[17]}}};
  endfunction

  // The pipeline never stalls: a slot read from the table at one edge is
  // captured at the next, and the mapper leaves an empty slot behind a lane
  // conflict, so nothing is offered while load_ready is low.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic ram_enable;
    logic ram_write;
    logic [7:0] ram_addr;
    logic [SAMPLE_BITS-1:0] ram_write_data;
    logic [SAMPLE_BITS-1:0] ram_read_data;

    // share the table port between clear, configuration and lookup
    assign ram_write = clear_active || window_write;
    assign ram_enable = ram_write || map_accepted[lane];
    assign ram_addr = clear_active ? clear_addr : (window_write ? window_addr : map_rho2[lane]);
    assign ram_write_data = clear_active ? WINDOW_UNITY : window_data;

    stoat_window_ram u_window (
      .clk(clk),
      .enable(ram_enable),
      .write(ram_write),
      .addr(ram_addr),
      .write_data(ram_write_data),
      .read_data(ram_read_data)
    );

    // lane valid through the stages
    logic read_valid_q;
    logic weight_valid_q;
    logic product_valid_q;
    logic load_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid_q <= 1'b0;
        weight_valid_q <= 1'b0;
        product_valid_q <= 1'b0;
        load_valid_q <= 1'b0;
      end else begin
        read_valid_q <= map_accepted[lane];
        weight_valid_q <= read_valid_q;
        product_valid_q <= weight_valid_q;
        load_valid_q <= product_valid_q;
      end
    end

    // recode the samples as the multipliers of the weight
    logic [7:0] one_i;
    logic [7:0] two_i;
    logic [7:0] negative_i;
    logic [7:0] one_q;
    logic [7:0] two_q;
    logic [7:0] negative_q;

    stoat_booth_digits u_digits_i (
      .value(map_sample[lane][15:0]),
      .one(one_i),
      .two(two_i),
      .negative(negative_i)
    );

    stoat_booth_digits u_digits_q (
      .value(map_sample[lane][31:16]),
      .one(one_q),
      .two(two_q),
      .negative(negative_q)
    );

    // hold the slot while the table is read
    logic read_clk;
    logic [WORD_ADDR_BITS-1:0] read_word_q;
    logic read_high_q;
    logic [23:0] read_digits_i_q;
    logic [23:0] read_digits_q_q;

    stoat_clock_gate u_read_gate (
      .clk(clk),
      .enable(map_accepted[lane]),
      .test_enable(scan_en),
      .gclk(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word_q <= '0;
        read_high_q <= 1'b0;
        read_digits_i_q <= '0;
        read_digits_q_q <= '0;
      end else begin
        read_word_q <= map_word[lane];
        read_high_q <= map_high[lane];
        read_digits_i_q <= {negative_i, two_i, one_i};
        read_digits_q_q <= {negative_q, two_q, one_q};
      end
    end

    // capture the weight straight from the table output
    logic weight_clk;
    logic [SAMPLE_BITS-1:0] weight_q;
    logic [WORD_ADDR_BITS-1:0] weight_word_q;
    logic weight_high_q;
    logic [23:0] weight_digits_i_q;
    logic [23:0] weight_digits_q_q;

    stoat_clock_gate u_weight_gate (
      .clk(clk),
      .enable(read_valid_q),
      .test_enable(scan_en),
      .gclk(weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_q <= '0;
        weight_word_q <= '0;
        weight_high_q <= 1'b0;
        weight_digits_i_q <= '0;
        weight_digits_q_q <= '0;
      end else begin
        weight_q <= ram_read_data;
        weight_word_q <= read_word_q;
        weight_high_q <= read_high_q;
        weight_digits_i_q <= read_digits_i_q;
        weight_digits_q_q <= read_digits_q_q;
      end
    end

    // multiply, first cycle: partial products reduced to carry-save form
    logic [8:0][32:0] rows_i;
    logic [8:0][32:0] rows_q;
    logic [32:0] tree_sum_i;
    logic [32:0] tree_carry_i;
    logic [32:0] tree_sum_q;
    logic [32:0] tree_carry_q;

    stoat_booth_rows u_rows_i (
      .multiplicand({2'b00, weight_q}),
      .one(weight_digits_i_q[7:0]),
      .two(weight_digits_i_q[15:8]),
      .negative(weight_digits_i_q[23:16]),
      .rows(rows_i)
    );

    stoat_booth_rows u_rows_q (
      .multiplicand({2'b00, weight_q}),
      .one(weight_digits_q_q[7:0]),
      .two(weight_digits_q_q[15:8]),
      .negative(weight_digits_q_q[23:16]),
      .rows(rows_q)
    );

    stoat_csa_tree #(
      .ROWS(9),
      .WIDTH(33)
    ) u_tree_i (
      .rows(rows_i),
      .sum(tree_sum_i),
      .carry(tree_carry_i)
    );

    stoat_csa_tree #(
      .ROWS(9),
      .WIDTH(33)
    ) u_tree_q (
      .rows(rows_q),
      .sum(tree_sum_q),
      .carry(tree_carry_q)
    );

    logic product_clk;
    logic [WORD_ADDR_BITS-1:0] product_word_q;
    logic product_high_q;
    logic [32:0] sum_i_q;
    logic [32:0] carry_i_q;
    logic [32:0] sum_q_q;
    logic [32:0] carry_q_q;

    stoat_clock_gate u_product_gate (
      .clk(clk),
      .enable(weight_valid_q),
      .test_enable(scan_en),
      .gclk(product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_word_q <= '0;
        product_high_q <= 1'b0;
        sum_i_q <= '0;
        carry_i_q <= '0;
        sum_q_q <= '0;
        carry_q_q <= '0;
      end else begin
        product_word_q <= weight_word_q;
        product_high_q <= weight_high_q;
        sum_i_q <= tree_sum_i;
        carry_i_q <= tree_carry_i;
        sum_q_q <= tree_sum_q;
        carry_q_q <= tree_carry_q;
      end
    end

    // multiply, second cycle: add, round half up and saturate
    logic [SAMPLE_BITS-1:0] weighted_i;
    logic [SAMPLE_BITS-1:0] weighted_q;

    assign weighted_i = round_product(sum_i_q, carry_i_q);
    assign weighted_q = round_product(sum_q_q, carry_q_q);

    logic load_clk;
    logic [WORD_ADDR_BITS-1:0] load_word_q;
    logic load_high_q;
    logic [COMPLEX_BITS-1:0] load_sample_q;

    stoat_clock_gate u_load_gate (
      .clk(clk),
      .enable(product_valid_q),
      .test_enable(scan_en),
      .gclk(load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        load_word_q <= '0;
        load_high_q <= 1'b0;
        load_sample_q <= '0;
      end else begin
        load_word_q <= product_word_q;
        load_high_q <= product_high_q;
        load_sample_q <= {weighted_q, weighted_i};
      end
    end

    assign load_valid[lane] = load_valid_q;
    assign load_word[lane] = load_word_q;
    assign load_high[lane] = load_high_q;
    assign load_sample[lane] = load_sample_q;
  end

  // one use of the table port at a time
  assert property (@(posedge clk) disable iff (!rst_n) !window_write || (map_accepted == 2'b00 && !clear_active));

  // nothing offered while the crossbar holds its load port
  assert property (@(posedge clk) disable iff (!rst_n) load_ready || load_valid == 2'b00);

endmodule
