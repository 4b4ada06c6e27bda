// Carry-save adder tree
module stoat_csa_tree #(
  parameter int ROWS = 18,
  parameter int WIDTH = 33
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS - 3 * GROUPS;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (ROWS == 2) begin : g_done
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // compress each group of three rows into a sum and a carry row
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // pass the rows left over
    for (genvar r = 0; r < LEFT; r++) begin : g_pass
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    stoat_csa_tree #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(next_rows),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
