// Word to bank and bank address
module stoat_bank_map (
  input  logic [10:0] word,
  output logic [2:0] bank,
  output logic [7:0] address
);

  logic [1:0] field_sum;

  // add the six address fields modulo 4
  assign field_sum = {1'b0, word[10]} + word[9:8] + word[7:6] + word[5:4] + word[3:2] + word[1:0];

  assign bank = {field_sum[1] ^ word[0], field_sum};
  assign address = {word[8:6], word[5:1]};

endmodule
