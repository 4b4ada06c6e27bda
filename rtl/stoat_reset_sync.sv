// Reset synchronizer
module stoat_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stage_q;

  // assert asynchronously, release on two clock edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // follow the pin directly in scan mode
  assign rst_n = scan_mode ? rst_pin_n : stage_q[1];

endmodule
