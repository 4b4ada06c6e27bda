// Scan shift through every chain
`timescale 1ns / 1ps

module stoat_img_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 20000;
  localparam int EXTRA_CYCLES = 64;
  localparam int PROGRESS_CYCLES = 500;
  localparam int ERROR_LIMIT = 20;
  localparam real SHIFT_PERIOD = 40.0;

  logic clk_core = 1'b0;
  logic clk_fmt = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fmt_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // The functional ports stay open, since every flop takes its scan input
  stoat_img dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fmt(clk_fmt),
    .rst_fmt_n(rst_fmt_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int inverted;
  int cycles;
  int unsigned state [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int error_count = 0;

  // Draw the next pattern bit of a chain (xorshift32)
  function automatic logic next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  initial begin
    int longest;
    int value;
    string name;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL no chain length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h9e37_79b9 + 32'(chain) * 32'h0101_0101;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    if (!$value$plusargs("inverted=%d", inverted)) begin
      inverted = 0;
    end

    // Shift each chain's contents out twice over
    cycles = 2 * longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles needed, more than %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan shift: %0d cycles at %0.1f ns, scan_mode and scan_en high", cycles, SHIFT_PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the scan inputs with the clocks low
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #(SHIFT_PERIOD / 2.0);

      // Compare each output with its input one chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
            error_count++;
            if (error_count <= ERROR_LIMIT) begin
              $display("scan shift: ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]] ^ inverted[chain]);
            end
          end
        end
      end

      clk_core = 1'b1;
      clk_fmt = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b0;
      clk_fmt = 1'b0;
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan shift: cycle %0d of %0d, %0d mismatches", cycle + 1, cycles, error_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
    end
    if (error_count > 0) begin
      $display("SCAN FAIL %0d mismatches", error_count);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
