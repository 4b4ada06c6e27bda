// Butterfly engine
module stoat_engine
  import stoat_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // transform control
  input  logic xform_start,
  input  logic [11:0] stage_shift,
  output logic xform_done,

  // pixel beats of the last stage
  output logic pix_valid,
  output logic [WORD_BITS-1:0] pix_data,
  output logic [INDEX_BITS-1:0] pix_index,
  input  logic [FIFO_PTR_BITS-1:0] out_free,

  // saturation events
  output logic sat_row_event,
  output logic sat_col_event,

  // bank accesses through the crossbar
  output logic stage_read_valid,
  output logic [1:0][WORD_ADDR_BITS-1:0] stage_read_word,
  input  logic [3:0][WORD_BITS-1:0] stage_read_data,
  output logic stage_write_valid,
  output logic [1:0][WORD_ADDR_BITS-1:0] stage_write_word,
  output logic [1:0][WORD_BITS-1:0] stage_write_data
);

  localparam logic [8:0] LAST_PAIR = 9'd511;
  localparam logic [2:0] LAST_STAGE = 3'd5;

  // A pair is issued at edge I, when its half-0 read request is registered,
  // so the SRAM read edge R is I+2. token_q[x] is high in the cycle after
  // edge I+x, and the pair and its word order sit in chain_pair_q[x/2],
  // chain_slot_q[x/2] and chain_high_q[x/2]. Word q of a pair goes through
  // port q%2 in half q/2. Registers load at these edges after I:
  //   0, 1     read requests, half 0 and half 1
  //   4, 5     crossbar half-0 words, then the full gather
  //   6, 7     butterfly A, then B
  //   7, 8     carry-save products
  //   8, 9     products in word order
  //   9, 10    rounded results, A then B, and the write requests
  //   10, 11   write data, half 0 and half 1, and the pixel beats
  //   12       SRAM write of the pair's half-1 words
  logic running_q;
  logic issuing_q;
  logic odd_q;
  logic [2:0] stage_q;
  logic [1:0] shift_q;
  logic row_pass_q;
  logic digit2_q;
  logic last_stage_q;
  logic [8:0] pair_q;
  logic [10:0] token_q;
  logic stage_end_q;
  logic done_q;
  logic [4:0] in_flight_q;

  // Map of the next pair, registered a cycle ahead of its issue: words in
  // port order, A's slot in each word, and A's half in each word.
  logic [3:0][WORD_ADDR_BITS-1:0] next_word_q;
  logic [3:0][1:0] next_slot_q;
  logic [3:0] next_high_q;

  // start a pair on even cycles, in the last stage only with FIFO credit
  logic credit_ok;
  logic issue;

  assign credit_ok = {1'b0, out_free} >= {1'b0, in_flight_q} + 6'd2;
  assign issue = running_q && issuing_q && !odd_q && (!last_stage_q || credit_ok);

  // Start the next stage once the previous stage's last write is done. The
  // first issue waits one more cycle for the map of pair 0.
  logic transform_start;
  logic stage_advance;
  logic stage_load;
  logic [2:0] stage_next;

  assign transform_start = xform_start && !running_q;
  assign stage_advance = stage_end_q && !last_stage_q;
  assign stage_load = transform_start || stage_advance;
  assign stage_next = transform_start ? 3'd0 : stage_q + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      issuing_q <= 1'b0;
      odd_q <= 1'b0;
    end else begin
      if (transform_start) begin
        running_q <= 1'b1;
      end else if (stage_end_q && last_stage_q) begin
        running_q <= 1'b0;
      end

      if (stage_load) begin
        issuing_q <= 1'b1;
      end else if (issue && pair_q == LAST_PAIR) begin
        issuing_q <= 1'b0;
      end

      odd_q <= stage_load || (running_q && !odd_q);
    end
  end

  // stage registers
  logic stage_clk;

  stoat_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 3'd0;
      shift_q <= 2'd0;
      row_pass_q <= 1'b0;
      digit2_q <= 1'b0;
      last_stage_q <= 1'b0;
    end else begin
      stage_q <= stage_next;
      shift_q <= stage_shift[2*stage_next +: 2];
      row_pass_q <= stage_next < 3'd3;
      digit2_q <= stage_next == 3'd0 || stage_next == 3'd3;
      last_stage_q <= stage_next == LAST_STAGE;
    end
  end

  // pair counter, stepped at each issue
  logic pair_clk;

  stoat_clock_gate u_pair_gate (
    .clk(clk),
    .enable(stage_load || issue),
    .test_enable(scan_en),
    .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= 9'd0;
    end else if (stage_load) begin
      pair_q <= 9'd0;
    end else begin
      pair_q <= pair_q + 9'd1;
    end
  end

  // map the next pair
  logic [3:0][WORD_ADDR_BITS-1:0] next_word;
  logic [3:0][1:0] next_slot;
  logic [3:0] next_high;

  stoat_pair_map u_next_map (
    .stage(stage_q),
    .pair(pair_q),
    .word(next_word),
    .slot(next_slot),
    .high(next_high)
  );

  logic next_clk;

  stoat_clock_gate u_next_gate (
    .clk(clk),
    .enable(running_q),
    .test_enable(scan_en),
    .gclk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word_q <= '0;
      next_slot_q <= '0;
      next_high_q <= '0;
    end else begin
      next_word_q <= next_word;
      next_slot_q <= next_slot;
      next_high_q <= next_high;
    end
  end

  // pair tokens, one per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_q <= '0;
    end else begin
      token_q <= {token_q[9:0], issue};
    end
  end

  // pairs in flight with their word order, stepped on even edges
  logic chain_clk;
  logic [5:0][8:0] chain_pair_q;
  logic [4:0][3:0][1:0] chain_slot_q;
  logic [4:0][3:0] chain_high_q;

  stoat_clock_gate u_chain_gate (
    .clk(clk),
    .enable(running_q && !odd_q),
    .test_enable(scan_en),
    .gclk(chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_pair_q <= '0;
      chain_slot_q <= '0;
      chain_high_q <= '0;
    end else begin
      chain_pair_q <= {chain_pair_q[4:0], pair_q};
      chain_slot_q <= {chain_slot_q[3:0], next_slot_q};
      chain_high_q <= {chain_high_q[3:0], next_high_q};
    end
  end

  // B's sample of word q is in slot q's partner slot, two away in stages 0
  // and 3, where the exchange of u[5] or v[5] falls inside the digit
  logic [4:2][3:0][1:0] chain_partner;

  for (genvar j = 2; j < 5; j++) begin : g_chain_partner
    for (genvar q = 0; q < 4; q++) begin : g_word
      assign chain_partner[j][q] = chain_slot_q[j][q] ^ {digit2_q, 1'b0};
    end
  end

  // stage end and transform done, in the cycle of the last write
  logic last_pair_out;

  assign last_pair_out = token_q[10] && chain_pair_q[5] == LAST_PAIR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_end_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      stage_end_q <= last_pair_out;
      done_q <= last_pair_out && last_stage_q;
    end
  end

  assign xform_done = done_q;

  // Beats in flight: a beat counts from its pair's issue until its
  // pix_valid cycle, after which out_free already includes it.
  logic [4:0] in_flight_add;

  assign in_flight_add = (issue && last_stage_q) ? 5'd2 : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight_q <= 5'd0;
    end else begin
      in_flight_q <= in_flight_q + in_flight_add - 5'(pix_valid);
    end
  end

  // read requests, half 0 then half 1
  logic read_clk;
  logic read_valid_q;
  logic [1:0][WORD_ADDR_BITS-1:0] read_word_q;

  stoat_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue || token_q[0]),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word_q <= '0;
    end else if (issue) begin
      read_word_q <= next_word_q[1:0];
    end else begin
      read_word_q <= next_word_q[3:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue || token_q[0];
    end
  end

  assign stage_read_valid = read_valid_q;
  assign stage_read_word = read_word_q;

  // Pick the butterfly inputs from the gathered words. Bit 2q+h of a slot's
  // pick selects half h of word q. B's sample sits in the half that A's
  // sample leaves free.
  logic [3:0][7:0] pick_a;
  logic [3:0][7:0] pick_b;

  for (genvar m = 0; m < 4; m++) begin : g_pick
    for (genvar q = 0; q < 4; q++) begin : g_word
      assign pick_a[m][2*q] = chain_slot_q[2][q] == 2'(m) && !chain_high_q[2][q];
      assign pick_a[m][2*q+1] = chain_slot_q[2][q] == 2'(m) && chain_high_q[2][q];
      assign pick_b[m][2*q] = chain_partner[2][q] == 2'(m) && chain_high_q[2][q];
      assign pick_b[m][2*q+1] = chain_partner[2][q] == 2'(m) && !chain_high_q[2][q];
    end
  end

  logic pick_clk;
  logic [3:0][7:0] pick_q;

  stoat_clock_gate u_pick_gate (
    .clk(clk),
    .enable(token_q[4] || token_q[5]),
    .test_enable(scan_en),
    .gclk(pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q <= '0;
    end else if (token_q[4]) begin
      pick_q <= pick_a;
    end else begin
      pick_q <= pick_b;
    end
  end

  // select the four samples of the butterfly
  logic [3:0][15:0] x_re;
  logic [3:0][15:0] x_im;

  for (genvar m = 0; m < 4; m++) begin : g_sample
    logic [7:0][COMPLEX_BITS-1:0] masked;
    logic [COMPLEX_BITS-1:0] sample;

    for (genvar k = 0; k < 8; k++) begin : g_half
      assign masked[k] = stage_read_data[k/2][COMPLEX_BITS*(k%2) +: COMPLEX_BITS] & {COMPLEX_BITS{pick_q[m][k]}};
    end

    assign sample = masked[0] | masked[1] | masked[2] | masked[3] | masked[4] | masked[5] | masked[6] | masked[7];
    assign x_re[m] = sample[15:0];
    assign x_im[m] = sample[31:16];
  end

  // Radix-4 butterfly, y_m = sum of x_k j^(mk). Each component adds four
  // real or imaginary parts in carry-save form before one carry-propagate
  // adder.
  logic [3:0][17:0] y_re;
  logic [3:0][17:0] y_im;

  for (genvar m = 0; m < 4; m++) begin : g_butterfly
    localparam int E1 = m % 4;
    localparam int E2 = (2 * m) % 4;
    localparam int E3 = (3 * m) % 4;

    // the real part of x j^e is x_re, -x_im, -x_re or x_im for e = 0 to 3
    stoat_sum4 #(
      .NEGATE({E3 == 1 || E3 == 2, E2 == 1 || E2 == 2, E1 == 1 || E1 == 2, 1'b0})
    ) u_sum_re (
      .term({E3 % 2 == 1 ? x_im[3] : x_re[3],
             E2 % 2 == 1 ? x_im[2] : x_re[2],
             E1 % 2 == 1 ? x_im[1] : x_re[1],
             x_re[0]}),
      .sum(y_re[m])
    );

    // the imaginary part of x j^e is x_im, x_re, -x_im or -x_re
    stoat_sum4 #(
      .NEGATE({E3 >= 2, E2 >= 2, E1 >= 2, 1'b0})
    ) u_sum_im (
      .term({E3 % 2 == 1 ? x_re[3] : x_im[3],
             E2 % 2 == 1 ? x_re[2] : x_im[2],
             E1 % 2 == 1 ? x_re[1] : x_im[1],
             x_im[0]}),
      .sum(y_im[m])
    );
  end

  logic butterfly_clk;
  logic [3:0][17:0] y_re_q;
  logic [3:0][17:0] y_im_q;

  stoat_clock_gate u_butterfly_gate (
    .clk(clk),
    .enable(token_q[5] || token_q[6]),
    .test_enable(scan_en),
    .gclk(butterfly_clk)
  );

  always_ff @(posedge butterfly_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re_q <= '0;
      y_im_q <= '0;
    end else begin
      y_re_q <= y_re;
      y_im_q <= y_im;
    end
  end

  // twiddle exponents m e1, with e1 = n 4^(2-d)
  logic [5:0] exponent_one;

  always_comb begin
    case (stage_q)
      3'd0,
      3'd3: exponent_one = {2'b00, chain_pair_q[2][3:0]};
      3'd1,
      3'd4: exponent_one = {2'b00, chain_pair_q[2][1:0], 2'b00};
      default: exponent_one = 6'd0;
    endcase
  end

  logic [3:1][5:0] exponent;

  assign exponent[1] = exponent_one;
  assign exponent[2] = exponent_one << 1;
  assign exponent[3] = exponent_one + (exponent_one << 1);

  // look up the twiddles and register their Booth digits
  logic [3:1][7:0] cos_one;
  logic [3:1][7:0] cos_two;
  logic [3:1][7:0] cos_negative;
  logic [3:1][7:0] sin_one;
  logic [3:1][7:0] sin_two;
  logic [3:1][7:0] sin_negative;

  for (genvar m = 1; m < 4; m++) begin : g_twiddle
    logic [15:0] cosine;
    logic [15:0] sine;

    stoat_twiddle u_twiddle (
      .exponent(exponent[m]),
      .cosine(cosine),
      .sine(sine)
    );

    stoat_booth_digits u_cos_digits (
      .value(cosine),
      .one(cos_one[m]),
      .two(cos_two[m]),
      .negative(cos_negative[m])
    );

    stoat_booth_digits u_sin_digits (
      .value(sine),
      .one(sin_one[m]),
      .two(sin_two[m]),
      .negative(sin_negative[m])
    );
  end

  logic twiddle_clk;
  logic [3:1][7:0] cos_one_q;
  logic [3:1][7:0] cos_two_q;
  logic [3:1][7:0] cos_negative_q;
  logic [3:1][7:0] sin_one_q;
  logic [3:1][7:0] sin_two_q;
  logic [3:1][7:0] sin_negative_q;

  stoat_clock_gate u_twiddle_gate (
    .clk(clk),
    .enable(token_q[5]),
    .test_enable(scan_en),
    .gclk(twiddle_clk)
  );

  always_ff @(posedge twiddle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_one_q <= '0;
      cos_two_q <= '0;
      cos_negative_q <= '0;
      sin_one_q <= '0;
      sin_two_q <= '0;
      sin_negative_q <= '0;
    end else begin
      cos_one_q <= cos_one;
      cos_two_q <= cos_two;
      cos_negative_q <= cos_negative;
      sin_one_q <= sin_one;
      sin_two_q <= sin_two;
      sin_negative_q <= sin_negative;
    end
  end

  // twiddle multiply, carry-save cycle then carry-propagate cycle
  logic product_clk;

  stoat_clock_gate u_product_gate (
    .clk(clk),
    .enable(token_q[6] || token_q[7]),
    .test_enable(scan_en),
    .gclk(product_clk)
  );

  logic [3:0][1:0][19:0] slot_scaled;
  logic [3:0][1:0] slot_sticky;

  for (genvar m = 1; m < 4; m++) begin : g_multiplier
    stoat_complex_multiplier u_multiplier (
      .product_clk(product_clk),
      .rst_n(rst_n),
      .shift(shift_q),
      .value_re(y_re_q[m]),
      .value_im(y_im_q[m]),
      .cos_one(cos_one_q[m]),
      .cos_two(cos_two_q[m]),
      .cos_negative(cos_negative_q[m]),
      .sin_one(sin_one_q[m]),
      .sin_two(sin_two_q[m]),
      .sin_negative(sin_negative_q[m]),
      .scaled_re(slot_scaled[m][0]),
      .scaled_im(slot_scaled[m][1]),
      .sticky_re(slot_sticky[m][0]),
      .sticky_im(slot_sticky[m][1])
    );
  end

  // Output 0 is multiplied by W(0) = 2^14, so its product bits 32:13 are
  // {y, 0}, and its sticky bit is y[0] when s is 2.
  logic [17:0] direct_re_q;
  logic [17:0] direct_im_q;

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_re_q <= '0;
      direct_im_q <= '0;
    end else begin
      direct_re_q <= y_re_q[0];
      direct_im_q <= y_im_q[0];
    end
  end

  assign slot_scaled[0][0] = {direct_re_q[17], direct_re_q, 1'b0};
  assign slot_scaled[0][1] = {direct_im_q[17], direct_im_q, 1'b0};
  assign slot_sticky[0][0] = shift_q[1] & direct_re_q[0];
  assign slot_sticky[0][1] = shift_q[1] & direct_im_q[0];

  // Put the products in word order: word q takes A's slot, then B's. The
  // one-hot order is registered in the cycle before.
  logic [3:0][3:0] order_a;
  logic [3:0][3:0] order_b;

  for (genvar q = 0; q < 4; q++) begin : g_order
    for (genvar m = 0; m < 4; m++) begin : g_slot
      assign order_a[q][m] = chain_slot_q[3][q] == 2'(m);
      assign order_b[q][m] = chain_partner[3][q] == 2'(m);
    end
  end

  logic order_clk;
  logic [3:0][3:0] order_q;

  stoat_clock_gate u_order_gate (
    .clk(clk),
    .enable(token_q[6] || token_q[7]),
    .test_enable(scan_en),
    .gclk(order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q <= '0;
    end else if (token_q[6]) begin
      order_q <= order_a;
    end else begin
      order_q <= order_b;
    end
  end

  logic [7:0][19:0] word_scaled;
  logic [7:0] word_sticky;

  for (genvar q = 0; q < 4; q++) begin : g_word_order
    for (genvar p = 0; p < 2; p++) begin : g_part
      assign word_scaled[2*q+p] = ({20{order_q[q][0]}} & slot_scaled[0][p])
                                | ({20{order_q[q][1]}} & slot_scaled[1][p])
                                | ({20{order_q[q][2]}} & slot_scaled[2][p])
                                | ({20{order_q[q][3]}} & slot_scaled[3][p]);
      assign word_sticky[2*q+p] = (order_q[q][0] & slot_sticky[0][p])
                                | (order_q[q][1] & slot_sticky[1][p])
                                | (order_q[q][2] & slot_sticky[2][p])
                                | (order_q[q][3] & slot_sticky[3][p]);
    end
  end

  // product registers, with the sticky bits kept for a change of rounding
  logic sum_clk;
  logic [7:0][19:0] scaled_q;
  (* keep *) logic [7:0] sticky_q;

  stoat_clock_gate u_sum_gate (
    .clk(clk),
    .enable(token_q[7] || token_q[8]),
    .test_enable(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q <= '0;
      sticky_q <= '0;
    end else begin
      scaled_q <= word_scaled;
      sticky_q <= word_sticky;
    end
  end

  // scale, round and saturate, in word order
  logic [7:0][15:0] rounded;

  stoat_rounder u_rounder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(token_q[8] || token_q[9]),
    .row_pass(row_pass_q),
    .shift(shift_q),
    .scaled(scaled_q),
    .sticky(sticky_q),
    .result(rounded),
    .sat_row_event(sat_row_event),
    .sat_col_event(sat_col_event)
  );

  logic [3:0][COMPLEX_BITS-1:0] result;

  for (genvar q = 0; q < 4; q++) begin : g_result
    assign result[q] = {rounded[2*q+1], rounded[2*q]};
  end

  // hold A's and B's results
  logic result_a_clk;
  logic result_b_clk;
  logic [3:0][COMPLEX_BITS-1:0] result_a_q;
  logic [3:0][COMPLEX_BITS-1:0] result_b_q;

  stoat_clock_gate u_result_a_gate (
    .clk(clk),
    .enable(token_q[8]),
    .test_enable(scan_en),
    .gclk(result_a_clk)
  );

  stoat_clock_gate u_result_b_gate (
    .clk(clk),
    .enable(token_q[9]),
    .test_enable(scan_en),
    .gclk(result_b_clk)
  );

  always_ff @(posedge result_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_a_q <= '0;
    end else begin
      result_a_q <= result;
    end
  end

  always_ff @(posedge result_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_b_q <= '0;
    end else begin
      result_b_q <= result;
    end
  end

  // Write word sources, one-hot for each half of each port: A held, B
  // fresh from the rounder for half 0, and A and B held for half 1. All
  // zero in the last stage.
  logic [1:0][1:0][3:0] source_next;

  for (genvar j = 0; j < 2; j++) begin : g_write_source
    logic high_a;
    logic [3:0] source_a;
    logic [3:0] source_b;

    assign high_a = token_q[8] ? chain_high_q[4][j] : chain_high_q[4][2+j];
    assign source_a = last_stage_q ? 4'b0000 : (token_q[8] ? 4'b0001 : 4'b0100);
    assign source_b = last_stage_q ? 4'b0000 : (token_q[8] ? 4'b0010 : 4'b1000);
    assign source_next[j][0] = high_a ? source_b : source_a;
    assign source_next[j][1] = high_a ? source_a : source_b;
  end

  logic source_clk;
  logic [1:0][1:0][3:0] source_q;

  stoat_clock_gate u_source_gate (
    .clk(clk),
    .enable(token_q[8] || token_q[9]),
    .test_enable(scan_en),
    .gclk(source_clk)
  );

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_q <= '0;
    end else begin
      source_q <= source_next;
    end
  end

  logic [1:0][WORD_BITS-1:0] write_data_next;

  for (genvar j = 0; j < 2; j++) begin : g_write_port
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [COMPLEX_BITS-1:0] held;

      // combine the held results first; the fresh result joins last
      assign held = ({COMPLEX_BITS{source_q[j][h][0]}} & result_a_q[j])
                  | ({COMPLEX_BITS{source_q[j][h][2]}} & result_a_q[2+j])
                  | ({COMPLEX_BITS{source_q[j][h][3]}} & result_b_q[2+j]);
      assign write_data_next[j][COMPLEX_BITS*h +: COMPLEX_BITS] = held | ({COMPLEX_BITS{source_q[j][h][1]}} & result[j]);
    end
  end

  logic write_data_clk;
  logic [1:0][WORD_BITS-1:0] write_data_q;

  stoat_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(token_q[9] || token_q[10]),
    .test_enable(scan_en),
    .gclk(write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= write_data_next;
    end
  end

  assign stage_write_data = write_data_q;

  // write requests, 9 cycles after the reads
  logic [3:0][WORD_ADDR_BITS-1:0] write_map_word;

  /* verilator lint_off PINCONNECTEMPTY */
  stoat_pair_map u_write_map (
    .stage(stage_q),
    .pair(chain_pair_q[3]),
    .word(write_map_word),
    .slot(),
    .high()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic write_map_clk;
  logic [3:0][WORD_ADDR_BITS-1:0] write_map_q;

  stoat_clock_gate u_write_map_gate (
    .clk(clk),
    .enable(token_q[7]),
    .test_enable(scan_en),
    .gclk(write_map_clk)
  );

  always_ff @(posedge write_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_map_q <= '0;
    end else begin
      write_map_q <= write_map_word;
    end
  end

  logic write_word_clk;
  logic write_valid_q;
  logic [1:0][WORD_ADDR_BITS-1:0] write_word_q;

  stoat_clock_gate u_write_word_gate (
    .clk(clk),
    .enable(token_q[8] || token_q[9]),
    .test_enable(scan_en),
    .gclk(write_word_clk)
  );

  always_ff @(posedge write_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word_q <= '0;
    end else if (token_q[8]) begin
      write_word_q <= write_map_q[1:0];
    end else begin
      write_word_q <= write_map_q[3:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= token_q[8] || token_q[9];
    end
  end

  assign stage_write_valid = write_valid_q;
  assign stage_write_word = write_word_q;

  // Pixel beats of the last stage, A's then B's, with pixel i taken from
  // the word whose slot is i. A's column u and base row v come from the
  // pair; B lies at (u xor 32, v xor 32), which flips bit 1 of both
  // reversed coordinates.
  logic [3:0][3:0] pixel_pick;

  for (genvar i = 0; i < 4; i++) begin : g_pixel_pick
    for (genvar q = 0; q < 4; q++) begin : g_word
      assign pixel_pick[i][q] = token_q[8] ? chain_slot_q[4][q] == 2'(i) : chain_partner[4][q] == 2'(i);
    end
  end

  logic pixel_pick_clk;
  logic [3:0][3:0] pixel_pick_q;

  stoat_clock_gate u_pixel_pick_gate (
    .clk(clk),
    .enable(last_stage_q && (token_q[8] || token_q[9])),
    .test_enable(scan_en),
    .gclk(pixel_pick_clk)
  );

  always_ff @(posedge pixel_pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_pick_q <= '0;
    end else begin
      pixel_pick_q <= pixel_pick;
    end
  end

  logic [3:0][COMPLEX_BITS-1:0] pixel_source;
  logic [3:0][15:0] pixel_next;

  assign pixel_source = token_q[9] ? result_a_q : result_b_q;

  for (genvar i = 0; i < 4; i++) begin : g_pixel
    assign pixel_next[i] = ({16{pixel_pick_q[i][0]}} & pixel_source[0][15:0])
                         | ({16{pixel_pick_q[i][1]}} & pixel_source[1][15:0])
                         | ({16{pixel_pick_q[i][2]}} & pixel_source[2][15:0])
                         | ({16{pixel_pick_q[i][3]}} & pixel_source[3][15:0]);
  end

  logic [INDEX_BITS-1:0] index_next;

  always_comb begin
    logic [8:0] pair;
    logic [5:0] column_u;
    logic [5:0] row_v;
    pair = token_q[9] ? chain_pair_q[4] : chain_pair_q[5];
    column_u = {1'b0, pair[8:4]};
    row_v = {pair[3:0], 2'b00};
    index_next = {row_v[1:0], row_v[3:2], row_v[5:4], column_u[1:0], column_u[3:2], column_u[5:4]};
    if (!token_q[9]) begin
      index_next = index_next ^ 12'h082;
    end
  end

  logic pixel_clk;
  logic pix_valid_q;
  logic [WORD_BITS-1:0] pix_data_q;
  logic [INDEX_BITS-1:0] pix_index_q;

  stoat_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(last_stage_q && (token_q[9] || token_q[10])),
    .test_enable(scan_en),
    .gclk(pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data_q <= '0;
      pix_index_q <= '0;
    end else begin
      pix_data_q <= pixel_next;
      pix_index_q <= index_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q <= 1'b0;
    end else begin
      pix_valid_q <= last_stage_q && (token_q[9] || token_q[10]);
    end
  end

  assign pix_valid = pix_valid_q;
  assign pix_data = pix_data_q;
  assign pix_index = pix_index_q;

endmodule
