// Twiddle multiplier
module stoat_complex_multiplier (
  input  logic product_clk,
  input  logic rst_n,
  input  logic [1:0] shift,
  input  logic [17:0] value_re,
  input  logic [17:0] value_im,
  input  logic [7:0] cos_one,
  input  logic [7:0] cos_two,
  input  logic [7:0] cos_negative,
  input  logic [7:0] sin_one,
  input  logic [7:0] sin_two,
  input  logic [7:0] sin_negative,
  output logic [19:0] scaled_re,
  output logic [19:0] scaled_im,
  output logic sticky_re,
  output logic sticky_im
);

  // form the partial products; -S has the digits of S negated
  logic [8:0][32:0] rows_re_cos;
  logic [8:0][32:0] rows_im_sin;
  logic [8:0][32:0] rows_re_sin;
  logic [8:0][32:0] rows_im_cos;

  stoat_booth_rows u_rows_re_cos (
    .multiplicand(value_re),
    .one(cos_one),
    .two(cos_two),
    .negative(cos_negative),
    .rows(rows_re_cos)
  );

  stoat_booth_rows u_rows_im_sin (
    .multiplicand(value_im),
    .one(sin_one),
    .two(sin_two),
    .negative(~sin_negative),
    .rows(rows_im_sin)
  );

  stoat_booth_rows u_rows_re_sin (
    .multiplicand(value_re),
    .one(sin_one),
    .two(sin_two),
    .negative(sin_negative),
    .rows(rows_re_sin)
  );

  stoat_booth_rows u_rows_im_cos (
    .multiplicand(value_im),
    .one(cos_one),
    .two(cos_two),
    .negative(cos_negative),
    .rows(rows_im_cos)
  );

  // reduce each component to carry-save form
  logic [32:0] tree_sum_re;
  logic [32:0] tree_carry_re;
  logic [32:0] tree_sum_im;
  logic [32:0] tree_carry_im;

  stoat_csa_tree #(
    .ROWS(18),
    .WIDTH(33)
  ) u_tree_re (
    .rows({rows_im_sin, rows_re_cos}),
    .sum(tree_sum_re),
    .carry(tree_carry_re)
  );

  stoat_csa_tree #(
    .ROWS(18),
    .WIDTH(33)
  ) u_tree_im (
    .rows({rows_im_cos, rows_re_sin}),
    .sum(tree_sum_im),
    .carry(tree_carry_im)
  );

  // first multiply cycle ends in carry-save registers
  logic [32:0] sum_re_q;
  logic [32:0] carry_re_q;
  logic [32:0] sum_im_q;
  logic [32:0] carry_im_q;

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re_q <= '0;
      carry_re_q <= '0;
      sum_im_q <= '0;
      carry_im_q <= '0;
    end else begin
      sum_re_q <= tree_sum_re;
      carry_re_q <= tree_carry_re;
      sum_im_q <= tree_sum_im;
      carry_im_q <= tree_carry_im;
    end
  end

  // second cycle adds the pair; the product fits 33 bits
  logic [32:0] product_re;
  logic [32:0] product_im;

  assign product_re = sum_re_q + carry_re_q;
  assign product_im = sum_im_q + carry_im_q;

  // below-half sticky bits, product bits 12+s down to 0
  logic [14:0] sticky_mask;

  assign sticky_mask = {shift[1], shift[1] | shift[0], 13'h1fff};

  assign scaled_re = product_re[32:13];
  assign scaled_im = product_im[32:13];
  assign sticky_re = |(product_re[14:0] & sticky_mask);
  assign sticky_im = |(product_im[14:0] & sticky_mask);

endmodule
