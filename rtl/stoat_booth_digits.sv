// Radix-4 Booth digits
module stoat_booth_digits (
  input  logic [15:0] value,
  output logic [7:0] one,
  output logic [7:0] two,
  output logic [7:0] negative
);

  logic [16:0] extended;

  assign extended = {value, 1'b0};

  // digit i is -2 b[2i+1] + b[2i] + b[2i-1]
  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic [2:0] code;

    assign code = extended[2*i+2:2*i];
    assign one[i] = code[1] ^ code[0];
    assign two[i] = (code == 3'b100) || (code == 3'b011);
    assign negative[i] = code[2];
  end

endmodule
