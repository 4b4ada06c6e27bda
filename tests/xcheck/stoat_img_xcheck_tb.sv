// Unknown-value check of the control outputs
`timescale 1ns / 1ps

module stoat_img_xcheck_tb;

  localparam int INPUT_DEPTH = 16384;
  localparam int BEAT_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int DRAIN_CYCLES = 50;

  // Clock timing in ns
  localparam real CORE_PERIOD = 7.5;
  localparam real FMT_PERIOD = 10.0;
  localparam real FMT_PHASE = 1.3;
  localparam real DRIVE_DELAY = 1.0;

  // Ports, every input unknown at the start
  logic clk_core = 1'bx;
  logic rst_core_n = 1'bx;
  logic clk_fmt = 1'bx;
  logic rst_fmt_n = 1'bx;
  logic cor_valid = 1'bx;
  logic cor_ready;
  logic [63:0] cor_data = 'x;
  logic [31:0] cor_side = 'x;
  logic fmt_valid;
  logic fmt_ready = 1'bx;
  logic [63:0] fmt_data;
  logic [11:0] fmt_index;
  logic fmt_last;
  logic scan_en = 1'bx;
  logic scan_mode = 1'bx;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  stoat_img dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fmt(clk_fmt),
    .rst_fmt_n(rst_fmt_n),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_side(cor_side),
    .fmt_valid(fmt_valid),
    .fmt_ready(fmt_ready),
    .fmt_data(fmt_data),
    .fmt_index(fmt_index),
    .fmt_last(fmt_last),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string input_file;
  int visibility_beats;
  int cycle_limit;

  // Beats to offer
  logic [95:0] input_words [0:INPUT_DEPTH];
  logic [95:0] beats [BEAT_DEPTH];
  int beat_count = 0;
  int beat_next = 0;

  // Progress and results
  int error_count = 0;
  longint core_cycle = 0;
  longint fmt_cycle = 0;
  int core_checks = 0;
  int fmt_checks = 0;
  int core_reset_edges = 0;
  int fmt_reset_edges = 0;
  int pixel_beats = 0;
  int status_beats = 0;
  longint finish_cycle = -1;
  bit core_accept;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("xcheck: ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Reduce by XOR, since Icarus misjudges $isunknown of a concatenation
  function automatic bit unknown(logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void add_beat(logic [95:0] beat);
    beats[beat_count] = beat;
    beat_count++;
  endfunction

  // Build the beat list
  task automatic load_beats();
    int count;
    int eoi_line;
    for (int i = 0; i <= INPUT_DEPTH; i++) begin
      input_words[i] = 'x;
    end
    $readmemh(input_file, input_words);
    if (unknown(input_words[0]) || input_words[0] == 0 || input_words[0] >= 96'(INPUT_DEPTH)) begin
      $display("XCHECK FAIL cannot read a beat count from %s", input_file);
      $finish;
    end
    count = int'(input_words[0]);
    if (visibility_beats < 1 || visibility_beats > BEAT_DEPTH - 4) begin
      $display("XCHECK FAIL visibility_beats %0d outside 1 to %0d", visibility_beats, BEAT_DEPTH - 4);
      $finish;
    end

    // Restate the reset configuration: window entries 0 to 3 at unity, radius 15, shifts of 2
    add_beat({2'd2, 22'd0, 8'h00, {4{16'd32768}}});
    add_beat({2'd2, 22'd0, 8'h40, 64'd15});
    add_beat({2'd2, 22'd0, 8'h41, 64'haaa});

    // Take the first visibility beats and the first end-of-image beat
    eoi_line = 0;
    for (int i = 1; i <= count; i++) begin
      if (unknown(input_words[i])) begin
        $display("XCHECK FAIL %s: beat %0d unreadable", input_file, i);
        $finish;
      end
      if (input_words[i][95:94] == 2'd3 && eoi_line == 0) begin
        eoi_line = i;
      end else if (input_words[i][95:94] <= 2'd1 && beat_count < 3 + visibility_beats) begin
        add_beat(input_words[i]);
      end
    end
    if (eoi_line == 0 || beat_count < 3 + visibility_beats) begin
      $display("XCHECK FAIL %s holds fewer than %0d visibility beats and an end-of-image beat", input_file,
               visibility_beats);
      $finish;
    end
    add_beat(input_words[eoi_line]);
    $display("xcheck: %0d beats to offer (3 configuration, %0d visibility, end of image at line %0d of %s)",
             beat_count, visibility_beats, eoi_line, input_file);
  endtask

  // Check the clk_core outputs before each edge
  function automatic void core_edge();
    core_cycle++;
    core_accept = 0;
    if (rst_core_n === 1'b0) begin
      core_reset_edges++;
    end
    if (core_reset_edges < 2) begin
      return;
    end
    core_checks++;
    if (unknown(cor_ready)) begin
      fail($sformatf("cor_ready is %b at clk_core edge %0d", cor_ready, core_cycle));
    end
    if (unknown(scan_out[6:0])) begin
      fail($sformatf("scan_out[6:0] is %b at clk_core edge %0d", scan_out[6:0], core_cycle));
    end
    if (cor_valid === 1'b1 && cor_ready === 1'b1) begin
      core_accept = 1;
      if (beats[beat_next][95:94] == 2'd3) begin
        $display("xcheck: end-of-image beat accepted at clk_core edge %0d", core_cycle);
      end
      beat_next++;
    end
    if (core_cycle % PROGRESS_CYCLES == 0) begin
      $display("xcheck: clk_core edge %0d, %0d beats accepted, %0d pixel and %0d status beats out, %0d errors",
               core_cycle, beat_next, pixel_beats, status_beats, error_count);
    end
  endfunction

  // Offer the next beat after each clk_core edge, and unknown data between beats
  function automatic void core_drive();
    if (rst_core_n !== 1'b1) begin
      return;
    end
    if (cor_valid === 1'b1 && !core_accept) begin
      return;
    end
    if (beat_next < beat_count && core_cycle % 5 != 0) begin
      cor_valid = 1'b1;
      cor_side = beats[beat_next][95:64];
      cor_data = beats[beat_next][63:0];
    end else begin
      cor_valid = 1'b0;
      cor_side = 'x;
      cor_data = 'x;
    end
  endfunction

  // Check the clk_fmt outputs before each edge
  function automatic void fmt_edge();
    fmt_cycle++;
    if (rst_fmt_n === 1'b0) begin
      fmt_reset_edges++;
    end
    if (fmt_reset_edges < 2) begin
      return;
    end
    fmt_checks++;
    if (unknown({fmt_valid, fmt_last, scan_out[7]})) begin
      fail($sformatf("fmt_valid %b, fmt_last %b, scan_out[7] %b at clk_fmt edge %0d", fmt_valid, fmt_last,
                     scan_out[7], fmt_cycle));
    end
    if (fmt_valid === 1'b1 && unknown({fmt_data, fmt_index})) begin
      fail($sformatf("fmt_data %h, fmt_index %h with fmt_valid at clk_fmt edge %0d", fmt_data, fmt_index,
                     fmt_cycle));
    end
    if (fmt_valid === 1'b1 && fmt_ready === 1'b1) begin
      if (fmt_last === 1'b1) begin
        status_beats++;
        $display("xcheck: status beat %0d, status word %h, at clk_fmt edge %0d", status_beats, fmt_data[31:0],
                 fmt_cycle);
      end else begin
        pixel_beats++;
      end
    end
  endfunction

  // Clocks start from unknown
  initial begin
    #(0.5);
    forever begin
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
      core_edge();
      clk_core = 1'b1;
      #(DRIVE_DELAY);
      core_drive();
      #(CORE_PERIOD / 2.0 - DRIVE_DELAY);
    end
  end

  initial begin
    #(FMT_PHASE);
    forever begin
      clk_fmt = 1'b0;
      #(FMT_PERIOD / 2.0);
      fmt_edge();
      clk_fmt = 1'b1;
      #(FMT_PERIOD / 2.0);
    end
  end

  // Reset and run
  initial begin
    if (!$value$plusargs("input=%s", input_file)) begin
      input_file = "tests/cases/workload/input.hex";
    end
    if (!$value$plusargs("visibility_beats=%d", visibility_beats)) begin
      visibility_beats = 12;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 12000;
    end
    load_beats();

    // Assert both resets after a few edges with every input unknown
    #(30.0);
    $display("xcheck: both resets asserted at %0.1f ns, test pins low", $realtime);
    rst_core_n = 1'b0;
    rst_fmt_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;

    // Release the formatter side first, each away from its clock edges
    #(8 * FMT_PERIOD);
    @(negedge clk_fmt);
    rst_fmt_n = 1'b1;
    fmt_ready = 1'b1;
    $display("xcheck: rst_fmt_n released at %0.1f ns", $realtime);
    #(4 * CORE_PERIOD);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    cor_valid = 1'b0;
    $display("xcheck: rst_core_n released at %0.1f ns", $realtime);

    // Run until the image's status beat is out and a little after, or until
    // the error limit
    while (core_cycle < cycle_limit && error_count < ERROR_LIMIT && !(finish_cycle >= 0 && core_cycle >= finish_cycle)) begin
      @(posedge clk_core);
      if (finish_cycle < 0 && status_beats >= 2) begin
        finish_cycle = core_cycle + DRAIN_CYCLES;
      end
    end

    $display("xcheck: %0d clk_core and %0d clk_fmt edges checked, %0d of %0d beats accepted", core_checks,
             fmt_checks, beat_next, beat_count);
    $display("xcheck: %0d pixel beats and %0d status beats received", pixel_beats, status_beats);
    if (error_count > 0) begin
      $display("XCHECK FAIL %0d unknown samples on the control outputs", error_count);
    end else if (beat_next != beat_count || status_beats != 2 || pixel_beats != 1024) begin
      $display("XCHECK FAIL traffic incomplete after %0d clk_core edges", core_cycle);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
