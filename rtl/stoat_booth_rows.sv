// Radix-4 Booth partial products
module stoat_booth_rows (
  input  logic [17:0] multiplicand,
  input  logic [7:0] one,
  input  logic [7:0] two,
  input  logic [7:0] negative,
  output logic [8:0][32:0] rows
);

  // The sign of each 19-bit partial product is inverted and the missing
  // sign extension is added back as one constant, -2^18 (1 + 4 + ... + 4^7)
  // modulo 2^33, so every row stays 19 bits wide.
  localparam logic [32:0] SIGN_CONSTANT = 33'h0aaac0000;

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [18:0] magnitude;
    logic [18:0] product;

    // select 0, 1 or 2 times the multiplicand, then complement
    assign magnitude = ({19{two[i]}} & {multiplicand, 1'b0}) | ({19{one[i]}} & {multiplicand[17], multiplicand});
    assign product = magnitude ^ {19{negative[i]}};
    assign rows[i] = 33'({~product[18], product[17:0]}) << (2 * i);
  end

  // add the complement carries and the sign constant
  logic [32:0] correction;

  always_comb begin
    correction = SIGN_CONSTANT;
    for (int i = 0; i < 8; i++) begin
      correction[2*i] = negative[i];
    end
  end

  assign rows[8] = correction;

endmodule
