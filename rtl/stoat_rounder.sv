// Stage scaling, rounding and saturation
module stoat_rounder (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,
  input  logic row_pass,
  input  logic [1:0] shift,
  input  logic [7:0][19:0] scaled,
  (* keep *) input logic [7:0] sticky,
  output logic [7:0][15:0] result,
  output logic sat_row_event,
  output logic sat_col_event
);

  logic [7:0] saturated;

  // Each scaled input is bits 32:13 of a product z. The output is
  // sat16((z + 2^(13+s)) >> (14+s)), with the shift value 3 acting as 2.
  for (genvar c = 0; c < 8; c++) begin : g_component
    logic signed [19:0] value;
    logic signed [19:0] shifted;
    logic signed [19:0] truncated;
    logic half;
    logic increment;
    logic [15:0] rounded;
    logic above;
    logic below;
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic below_half;
    /* verilator lint_on UNUSEDSIGNAL */

    assign value = scaled[c];
    assign below_half = sticky[c];

    // drop s more bits, keeping the half bit
    always_comb begin
      case (shift)
        2'd0: shifted = value;
        2'd1: shifted = value >>> 1;
        default: shifted = value >>> 2;
      endcase
    end

    // round half up
    assign truncated = shifted >>> 1;
    assign half = shifted[0];
    assign increment = half;
    assign rounded = truncated[15:0] + 16'(increment);

    // Find saturation from the truncated value, beside the increment rather
    // than behind it: 32,767 and -32,769 are the edge cases.
    assign above = !truncated[19] && ((|truncated[18:15]) || (increment && (&truncated[14:0])));
    assign below = truncated[19] && !(&truncated[18:15])
                   && !(increment && truncated[18:15] == 4'b1110 && (&truncated[14:0]));

    assign saturated[c] = above || below;
    assign result[c] = saturated[c] ? {below, {15{above}}} : rounded;
  end

  // Saturation events have their own gate, open while the rounding stage
  // works and for one cycle after, so that two status flops can join its
  // leaf. Nothing reads the events yet, so they are kept through synthesis.
  (* keep *) logic sat_row_q;
  (* keep *) logic sat_col_q;
  logic event_clk;

  stoat_clock_gate u_event_gate (
    .clk(clk),
    .enable(active | sat_row_q | sat_col_q),
    .test_enable(scan_en),
    .gclk(event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_row_q <= 1'b0;
      sat_col_q <= 1'b0;
    end else begin
      sat_row_q <= active & row_pass & (|saturated);
      sat_col_q <= active & ~row_pass & (|saturated);
    end
  end

  assign sat_row_event = sat_row_q;
  assign sat_col_event = sat_col_q;

endmodule
