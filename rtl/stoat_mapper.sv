// Lattice mapper
module stoat_mapper
  import stoat_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // visibilities from the ingest
  input  logic [1:0] visibility_valid,
  input  logic [1:0][14:0] visibility_coord,
  input  logic [1:0][COMPLEX_BITS-1:0] visibility_sample,
  input  logic [3:0] radius,

  // mapped slot
  output logic [1:0] map_accepted,
  output logic [1:0] map_malformed,
  output logic [1:0] map_outside,
  output logic map_conflict,
  output logic [1:0][WORD_ADDR_BITS-1:0] map_word,
  output logic [1:0] map_high,
  output logic [1:0][7:0] map_rho2,
  output logic [1:0][COMPLEX_BITS-1:0] map_sample
);

  logic [1:0] malformed;
  logic [1:0] outside;
  logic [1:0] accepted;
  logic [1:0][WORD_ADDR_BITS-1:0] word;
  logic [1:0] high;
  logic [1:0][7:0] rho2;
  logic [1:0][2:0] bank;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [4:0] q;
    logic signed [4:0] r;
    logic signed [4:0] s;
    logic signed [6:0] coord_sum;
    logic [4:0] q_magnitude;
    logic [4:0] r_magnitude;
    logic [4:0] s_magnitude;
    logic [5:0] u;
    logic [5:0] v;
    logic [7:0] q_square;
    logic [7:0] q_times_r;
    logic [7:0] r_square;
    logic [1:0] bank_low;

    assign q = visibility_coord[lane][4:0];
    assign r = visibility_coord[lane][9:5];
    assign s = visibility_coord[lane][14:10];

    // sum-zero test
    assign coord_sum = 7'(q) + 7'(r) + 7'(s);
    assign malformed[lane] = visibility_valid[lane] && coord_sum != 7'sd0;

    // hexagon test; -16 has magnitude 16 and is always outside
    assign q_magnitude = q[4] ? 5'(-q) : 5'(q);
    assign r_magnitude = r[4] ? 5'(-r) : 5'(r);
    assign s_magnitude = s[4] ? 5'(-s) : 5'(s);
    assign outside[lane] = visibility_valid[lane] && !malformed[lane]
                           && (q_magnitude > {1'b0, radius} || r_magnitude > {1'b0, radius}
                               || s_magnitude > {1'b0, radius});
    assign accepted[lane] = visibility_valid[lane] && !malformed[lane] && !outside[lane];

    // fold onto the lattice
    assign u = {q[4], q};
    assign v = {r[4], r};
    assign word[lane] = {v[4:0], u[5] ^ v[5], u[4:0]};
    assign high[lane] = v[5];

    // squared hexagonal radius modulo 256, exact when accepted (at most 225)
    assign q_square = 8'(q) * 8'(q);
    assign q_times_r = 8'(q) * 8'(r);
    assign r_square = 8'(r) * 8'(r);
    assign rho2[lane] = q_square + q_times_r + r_square;

    // bank of the word, for the lane conflict
    assign bank_low = 2'(word[lane][10]) + word[lane][9:8] + word[lane][7:6]
                      + word[lane][5:4] + word[lane][3:2] + word[lane][1:0];
    assign bank[lane] = {bank_low[1] ^ word[lane][0], bank_low};
  end

  // register the flags every cycle
  logic [1:0] accepted_q;
  logic [1:0] malformed_q;
  logic [1:0] outside_q;
  logic conflict_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= '0;
      malformed_q <= '0;
      outside_q <= '0;
      conflict_q <= 1'b0;
    end else begin
      accepted_q <= accepted;
      malformed_q <= malformed;
      outside_q <= outside;
      conflict_q <= accepted[0] && accepted[1] && bank[0] == bank[1];
    end
  end

  // register the lane data when a visibility arrives
  logic [1:0][WORD_ADDR_BITS-1:0] word_q;
  logic [1:0] high_q;
  logic [1:0][7:0] rho2_q;
  logic [1:0][COMPLEX_BITS-1:0] sample_q;
  logic data_clk;

  stoat_clock_gate u_data_gate (
    .clk(clk),
    .enable(visibility_valid[0]),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      high_q <= '0;
      rho2_q <= '0;
      sample_q <= '0;
    end else begin
      word_q <= word;
      high_q <= high;
      rho2_q <= rho2;
      sample_q <= visibility_sample;
    end
  end

  assign map_accepted = accepted_q;
  assign map_malformed = malformed_q;
  assign map_outside = outside_q;
  assign map_conflict = conflict_q;
  assign map_word = word_q;
  assign map_high = high_q;
  assign map_rho2 = rho2_q;
  assign map_sample = sample_q;

endmodule
