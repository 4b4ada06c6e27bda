// Four-input signed adder
module stoat_sum4 #(
  parameter logic [3:0] NEGATE = 4'b0000
) (
  input  logic [3:0][15:0] term,
  output logic [17:0] sum
);

  localparam int NEGATIONS = int'(NEGATE[0]) + int'(NEGATE[1]) + int'(NEGATE[2]) + int'(NEGATE[3]);

  // extend each term, complemented where it is subtracted
  logic [3:0][17:0] row;

  for (genvar k = 0; k < 4; k++) begin : g_term
    assign row[k] = {{2{term[k][15]}}, term[k]} ^ {18{NEGATE[k]}};
  end

  // Two carry-save levels and one carry-propagate adder. The +1 of each
  // complement goes into the free low bit of a carry row, so at most two
  // terms can be subtracted.
  logic [17:0] sum_first;
  logic [17:0] carry_first;
  logic [17:0] sum_second;
  logic [17:0] carry_second;

  assign sum_first = row[0] ^ row[1] ^ row[2];
  assign carry_first = {((row[0][16:0] & row[1][16:0]) | (row[0][16:0] & row[2][16:0]) | (row[1][16:0] & row[2][16:0])), NEGATIONS > 0};
  assign sum_second = sum_first ^ carry_first ^ row[3];
  assign carry_second = {((sum_first[16:0] & carry_first[16:0]) | (sum_first[16:0] & row[3][16:0]) | (carry_first[16:0] & row[3][16:0])), NEGATIONS > 1};
  assign sum = sum_second + carry_second;

endmodule
