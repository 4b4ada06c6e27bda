// Stoat-IMG top-level testbench
`timescale 1ns / 1ps

module stoat_img_tb;

  // Case file limits
  localparam int INPUT_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int PIXEL_BEATS = 1024;
  localparam int IMAGE_BEATS = PIXEL_BEATS + 1;

  // Figures from the specification
  localparam int ENGINE_WIDTH = 4;
  localparam longint IMAGE_BUDGET = 8600;
  localparam int CLEAR_CYCLES = 256;
  localparam longint TRANSFORM_CYCLES = 6 * 1024;
  localparam int RESET_SYNC_EDGES = 2;
  localparam int REQUEST_SYNC_EDGES = 2;
  localparam int WRITE_HOLD_CYCLES = 5;

  // Earliest end-of-image beat after a flush that a status beat waits on
  // The read side's request can end at the fifth clk_fmt edge after rst_fmt_n
  // rises (reset synchronizer, acknowledge synchronizer, request flop). The
  // write side sees that two clk_core edges later and holds five cycles, the
  // status beat enters the FIFO at the next edge, and the end-of-image beat
  // can be taken one edge after that.
  localparam int REQUEST_END_FMT_EDGES = RESET_SYNC_EDGES + REQUEST_SYNC_EDGES + 1;
  localparam int HOLD_EARLIEST_EDGES = REQUEST_SYNC_EDGES + WRITE_HOLD_CYCLES + 2;
  localparam logic [79:0] RESET_STATUS_BEAT = {3'b000, 1'b1, 12'h000, 64'h0000_0000_2000_0000};
  localparam logic [79:0] LOSS_FLAG = 80'h1000_0000;

  // Scenario settings
  localparam int FLUSH_EDGES = 6;
  localparam int MID_OUTPUT_BEATS = 300;
  localparam int FIFO_FILL_EDGES = 150;
  localparam int SHORT_IMAGE_BEATS = 16;
  localparam int RACE_MARGIN = 64;
  localparam int RACE_SETTLE = 64;
  localparam int RACE_HOLD = 400;
  localparam int DRAIN_EDGES = 300;
  localparam int FLUSH_OVER_EOI = 400;
  localparam longint IDLE_LIMIT = 20000;
  localparam int ERROR_LIMIT = 10;

  // Clock timing in ns
  localparam real FMT_PERIOD = 10.006;
  localparam real FMT_PHASE = 3.3;
  localparam real DRIVE_DELAY = 1.0;
  localparam real CHANGE_WINDOW = 0.5;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic clk_fmt;
  logic rst_fmt_n;
  logic cor_valid;
  logic cor_ready;
  logic [63:0] cor_data;
  logic [31:0] cor_side;
  logic fmt_valid;
  logic fmt_ready;
  logic [63:0] fmt_data;
  logic [11:0] fmt_index;
  logic fmt_last;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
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

  // Case data
  logic [95:0] input_words [0:INPUT_DEPTH];
  logic [79:0] expect_words [0:EXPECT_DEPTH];
  int input_count;
  int expect_count;
  int image_count;
  int image_start [$];
  int image_eoi [$];
  int status_position [$];
  bit case_loaded = 0;

  // Run settings
  string test_name;
  real core_period;
  int unsigned random_state;
  int error_count = 0;
  bit stopped = 0;
  bit judge_core = 0;
  bit judge_fmt = 0;

  // Correlator side
  longint core_cycle;
  realtime core_edge_time = -1000.0;
  realtime core_reset_fall = -1000.0;
  int core_after_release;
  bit core_transfer;
  bit core_gaps;
  int gap_left;
  int in_ptr;
  bit restart_request;
  int restart_ptr;
  bit eoi_pending;
  longint eoi_cycle;
  int eoi_accepted;
  longint image_cycles_max;
  longint last_progress;

  // Status race
  bit race_armed;
  int race_next_start;
  bit race_guard;
  int race_checks;

  // Formatter side
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALL, READY_PULSE} ready_mode_t;
  typedef enum int {COMPARE_NORMAL, COMPARE_CORE_FLUSH, COMPARE_LOSS} compare_mode_t;
  longint fmt_cycle;
  realtime fmt_edge_time = -1000.0;
  realtime fmt_reset_fall = -1000.0;
  int fmt_after_release;
  ready_mode_t ready_mode;
  bit pulse_request;
  bit ready_phase_high;
  int ready_phase_left;
  compare_mode_t compare_mode;
  int exp_ptr;
  int received;
  int flush_edges;
  int restart_exp;
  int loss_head;
  int loss_status;
  bit loss_first;

  // Write-side hold after a clk_fmt reset
  bit hold_watch;
  bit request_end_known;
  realtime request_end_time;
  int request_end_edges;
  int hold_checks;

  // Stop on a fatal condition
  // The time step still completes after $finish, so later checks of the same
  // step are silenced through stopped.
  function automatic void stop_run(string message);
    if (stopped) begin
      return;
    end
    stopped = 1;
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  // Count and print one error
  function automatic void fail(string message);
    if (stopped) begin
      return;
    end
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      stop_run($sformatf("%0d errors, run stopped", error_count));
    end
  endfunction

  // Draw a pseudo-random number (xorshift32)
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Name an expected beat by its image
  function automatic string describe_position(int position);
    int image;
    int beat;
    if (position == 1) begin
      return "reset status beat";
    end
    image = (position - 2) / IMAGE_BEATS;
    beat = (position - 2) % IMAGE_BEATS;
    if (beat == PIXEL_BEATS) begin
      return $sformatf("status beat of image %0d", image);
    end
    return $sformatf("pixel beat %0d of image %0d", beat, image);
  endfunction

  // Compare one formatter beat field by field
  function automatic void compare_beat(string name, logic [79:0] got, logic [79:0] want);
    string fields;
    if (got === want) begin
      return;
    end
    fields = "";
    if (got[76] !== want[76]) begin
      fields = {fields, $sformatf(" fmt_last %0b/%0b", want[76], got[76])};
    end
    if (got[75:64] !== want[75:64]) begin
      fields = {fields, $sformatf(" fmt_index %03h/%03h", want[75:64], got[75:64])};
    end
    if (want[76]) begin
      if (got[63:32] !== want[63:32]) begin
        fields = {fields, $sformatf(" data[63:32] %08h/%08h", want[63:32], got[63:32])};
      end
      if (got[11:0] !== want[11:0]) begin
        fields = {fields, $sformatf(" accepted %0d/%0d", want[11:0], got[11:0])};
      end
      if (got[19:12] !== want[19:12]) begin
        fields = {fields, $sformatf(" malformed %0d/%0d", want[19:12], got[19:12])};
      end
      if (got[27:20] !== want[27:20]) begin
        fields = {fields, $sformatf(" outside %0d/%0d", want[27:20], got[27:20])};
      end
      if (got[31:28] !== want[31:28]) begin
        fields = {fields, $sformatf(" flags[31:28] %04b/%04b", want[31:28], got[31:28])};
      end
    end else begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (got[16 * pixel +: 16] !== want[16 * pixel +: 16]) begin
          fields = {fields, $sformatf(" pixel %0d %0d/%0d", pixel,
                                      $signed(want[16 * pixel +: 16]), $signed(got[16 * pixel +: 16]))};
        end
      end
    end
    fail($sformatf("%s mismatch (expected/got):%s", name, fields));
  endfunction

  // Print progress at each status beat
  function automatic void report_status(string name, logic [79:0] got);
    $display("%0.1f ns: %s, status %08h, core cycle %0d", $realtime, name, got[31:0], core_cycle);
  endfunction

  // Check the next beat of the expected stream
  function automatic void expect_next(logic [79:0] got);
    string name;
    if (exp_ptr > expect_count) begin
      fail($sformatf("extra formatter beat after the expected stream: last %0b index %03h data %016h",
                     got[76], got[75:64], got[63:0]));
      return;
    end
    name = $sformatf("beat %0d (%s)", exp_ptr, describe_position(exp_ptr));
    compare_beat(name, got, expect_words[exp_ptr]);
    if (got[76]) begin
      report_status(name, got);
    end
    exp_ptr++;
  endfunction

  // Match a beat sent after a formatter reset
  function automatic void expect_after_loss(logic [79:0] got);
    int found;
    string name;
    if (got[76]) begin
      name = $sformatf("beat %0d (%s, after rst_fmt_n, loss flag set)", loss_status, describe_position(loss_status));
      compare_beat(name, got, expect_words[loss_status] | LOSS_FLAG);
      report_status(name, got);
      exp_ptr = loss_status + 1;
      compare_mode = COMPARE_NORMAL;
      loss_first = 0;
      return;
    end
    found = 0;
    for (int position = exp_ptr; position < loss_status; position++) begin
      if (expect_words[position][75:64] == got[75:64]) begin
        found = position;
        break;
      end
    end
    if (found == 0) begin
      fail($sformatf("pixel beat with index %03h after rst_fmt_n is not among the unsent beats %0d to %0d (stale, repeated or out of order)",
                     got[75:64], exp_ptr, loss_status - 1));
    end else begin
      if (loss_first && found == loss_head) begin
        fail($sformatf("beat %0d was at the FIFO head when rst_fmt_n fell and was sent after the flush", found));
      end
      compare_beat($sformatf("beat %0d (%s, after rst_fmt_n)", found, describe_position(found)), got, expect_words[found]);
      exp_ptr = found + 1;
    end
    loss_first = 0;
  endfunction

  // Account one formatter transfer
  function automatic void receive_beat(logic [79:0] got);
    last_progress = core_cycle;
    received++;
    case (compare_mode)
      COMPARE_NORMAL: begin
        expect_next(got);
      end
      COMPARE_CORE_FLUSH: begin
        if (flush_edges <= FLUSH_EDGES) begin
          expect_next(got);
        end else begin
          compare_beat($sformatf("first beat %0d clk_fmt edges after rst_core_n fell (reset status beat)", flush_edges),
                       got, RESET_STATUS_BEAT);
          report_status("reset status beat after rst_core_n", got);
          exp_ptr = restart_exp;
          compare_mode = COMPARE_NORMAL;
        end
      end
      default: begin
        expect_after_loss(got);
      end
    endcase
  endfunction

  // Check an end-of-image beat taken after a flush
  function automatic void check_hold_end();
    hold_watch = 0;
    hold_checks++;
    if (!request_end_known) begin
      fail("end-of-image beat accepted while rst_fmt_n held the FIFO in a flush and a status beat waited");
      return;
    end
    if (request_end_edges < HOLD_EARLIEST_EDGES) begin
      fail($sformatf("end-of-image beat accepted %0d clk_core edges after the earliest end of the flush request, before the write side's hold of %0d cycles and the status beat (at least %0d edges)",
                     request_end_edges, WRITE_HOLD_CYCLES, HOLD_EARLIEST_EDGES));
      return;
    end
    $display("%0.1f ns: end-of-image beat accepted %0d clk_core edges after the earliest end of the flush request (at least %0d)",
             $realtime, request_end_edges, HOLD_EARLIEST_EDGES);
  endfunction

  // Account one correlator transfer
  function automatic void accept_beat();
    logic [1:0] kind;
    last_progress = core_cycle;
    if (in_ptr > input_count) begin
      fail("correlator beat accepted with no beat offered");
      return;
    end
    kind = input_words[in_ptr][95:94];
    if (eoi_pending && core_cycle - eoi_cycle <= TRANSFORM_CYCLES) begin
      fail($sformatf("input beat %0d accepted %0d cycles after an end-of-image beat, before six stages can have run",
                     in_ptr, core_cycle - eoi_cycle));
    end
    eoi_pending = 0;
    if (race_armed && in_ptr == race_next_start) begin
      race_armed = 0;
      race_guard = 1;
    end
    if (kind == 2'd3 && hold_watch) begin
      check_hold_end();
    end
    if (kind == 2'd3) begin
      if (race_guard) begin
        fail($sformatf("end-of-image beat %0d accepted while the previous image's status beat waits for a full FIFO", in_ptr));
      end
      if (eoi_accepted > 0 && core_cycle - eoi_cycle > image_cycles_max) begin
        image_cycles_max = core_cycle - eoi_cycle;
      end
      eoi_cycle = core_cycle;
      eoi_pending = 1;
      eoi_accepted++;
    end
    in_ptr++;
    if (core_gaps) begin
      if (random_range(0, 31) == 0) begin
        gap_left = random_range(16, 80);
      end else if (random_range(0, 3) == 0) begin
        gap_left = random_range(1, 8);
      end
    end
  endfunction

  // Sample the correlator port before each clk_core edge
  function automatic void core_edge();
    core_cycle++;
    core_edge_time = $realtime;
    core_transfer = 0;
    if (!rst_core_n) begin
      core_after_release = 0;
      eoi_pending = 0;
    end else begin
      core_after_release++;
    end
    if (hold_watch && request_end_known && core_edge_time > request_end_time) begin
      request_end_edges++;
    end
    if (!judge_core) begin
      return;
    end
    if ($isunknown(cor_ready)) begin
      fail("cor_ready is unknown");
    end
    if (cor_ready === 1'b1 && !rst_core_n) begin
      fail("cor_ready high while rst_core_n is low");
    end else if (cor_ready === 1'b1 && core_after_release <= CLEAR_CYCLES) begin
      fail($sformatf("cor_ready high at clk_core edge %0d after rst_core_n rose, inside the clear pass", core_after_release));
    end
    if (cor_valid && cor_ready === 1'b1) begin
      core_transfer = 1;
      accept_beat();
    end
    if (core_cycle - last_progress > IDLE_LIMIT) begin
      stop_run($sformatf("watchdog: no transfer on either port for %0d clk_core cycles (input beat %0d, expected beat %0d)",
                         IDLE_LIMIT, in_ptr, exp_ptr));
    end
  endfunction

  // Drive the correlator inputs after each clk_core edge
  function automatic void core_drive();
    if (restart_request) begin
      restart_request = 0;
      in_ptr = restart_ptr;
      gap_left = 0;
    end else if (cor_valid && !core_transfer) begin
      return;
    end
    if (!judge_core || in_ptr > input_count) begin
      cor_valid = 1'b0;
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      cor_valid = 1'b0;
      return;
    end
    cor_valid = 1'b1;
    cor_side = input_words[in_ptr][95:64];
    cor_data = input_words[in_ptr][63:0];
  endfunction

  // Sample the formatter port before each clk_fmt edge
  function automatic void fmt_edge();
    fmt_cycle++;
    fmt_edge_time = $realtime;
    if (!rst_fmt_n) begin
      fmt_after_release = 0;
    end else begin
      fmt_after_release++;
    end
    if (hold_watch && fmt_after_release == REQUEST_END_FMT_EDGES) begin
      request_end_known = 1;
      request_end_time = fmt_edge_time;
    end
    if (!judge_fmt) begin
      return;
    end
    if ($isunknown(fmt_valid)) begin
      fail("fmt_valid is unknown");
    end
    if (fmt_valid === 1'b1 && !rst_fmt_n) begin
      fail("fmt_valid high while rst_fmt_n is low");
    end else if (fmt_valid === 1'b1 && fmt_after_release <= RESET_SYNC_EDGES) begin
      fail($sformatf("fmt_valid high at clk_fmt edge %0d after rst_fmt_n rose, while the read side is still in reset",
                     fmt_after_release));
    end
    if (compare_mode == COMPARE_CORE_FLUSH) begin
      flush_edges++;
    end
    if (fmt_valid === 1'b1 && $isunknown({fmt_last, fmt_index, fmt_data})) begin
      fail("formatter beat has unknown bits");
    end
    if (fmt_valid === 1'b1 && fmt_ready) begin
      race_guard = 0;
      pulse_request = 0;
      receive_beat({3'b000, fmt_last, fmt_index, fmt_data});
    end
  endfunction

  // Drive fmt_ready after each clk_fmt edge
  function automatic void fmt_drive();
    case (ready_mode)
      READY_ALWAYS: begin
        fmt_ready = 1'b1;
      end
      READY_STALL: begin
        fmt_ready = 1'b0;
      end
      READY_PULSE: begin
        fmt_ready = pulse_request;
      end
      default: begin
        if (ready_phase_left == 0) begin
          ready_phase_high = !ready_phase_high;
          if (ready_phase_high) begin
            ready_phase_left = random_range(1, 100);
          end else if (random_range(0, 3) == 0) begin
            ready_phase_left = random_range(100, 500);
          end else begin
            ready_phase_left = random_range(1, 40);
          end
        end
        ready_phase_left--;
        fmt_ready = ready_phase_high && random_range(0, 3) != 0;
      end
    endcase
  endfunction

  // Generate clk_core
  // Handshakes are sampled just before the edge, in the same process, so the
  // bench sees exactly what the flops capture.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.5;
    end
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_edge();
      clk_core = 1'b1;
      #(DRIVE_DELAY);
      core_drive();
      #(core_period / 2.0 - DRIVE_DELAY);
      clk_core = 1'b0;
    end
  end

  // Generate clk_fmt
  // The period is 0.06% above 10 ns so that the phase against clk_core keeps
  // sliding; at exactly 10 ns it would repeat every 30 ns.
  initial begin
    clk_fmt = 1'b0;
    #(FMT_PHASE);
    forever begin
      fmt_edge();
      clk_fmt = 1'b1;
      #(DRIVE_DELAY);
      fmt_drive();
      #(FMT_PERIOD / 2.0 - DRIVE_DELAY);
      clk_fmt = 1'b0;
      #(FMT_PERIOD / 2.0);
    end
  end

  // Check that cor_ready moves only on clk_core edges
  always @(cor_ready) begin
    if (judge_core && $realtime - core_edge_time > CHANGE_WINDOW
        && !($realtime >= core_reset_fall && $realtime - core_reset_fall <= CHANGE_WINDOW)) begin
      fail($sformatf("cor_ready changed %0.3f ns after the last clk_core edge", $realtime - core_edge_time));
    end
  end

  // Check that the formatter outputs move only on clk_fmt edges
  function automatic void check_fmt_change(string name);
    if (judge_fmt && $realtime - fmt_edge_time > CHANGE_WINDOW
        && !($realtime >= fmt_reset_fall && $realtime - fmt_reset_fall <= CHANGE_WINDOW)) begin
      fail($sformatf("%s changed %0.3f ns after the last clk_fmt edge", name, $realtime - fmt_edge_time));
    end
  endfunction

  always @(fmt_valid) begin
    check_fmt_change("fmt_valid");
  end

  always @(fmt_last) begin
    check_fmt_change("fmt_last");
  end

  always @(fmt_index) begin
    check_fmt_change("fmt_index");
  end

  always @(fmt_data) begin
    check_fmt_change("fmt_data");
  end

  // Read and check the case files
  task automatic load_case();
    string input_file;
    string expect_file;
    input_file = {"tests/cases/", test_name, "/input.hex"};
    expect_file = {"tests/cases/", test_name, "/expect.hex"};
    for (int i = 0; i <= INPUT_DEPTH; i++) begin
      input_words[i] = '1;
    end
    for (int i = 0; i <= EXPECT_DEPTH; i++) begin
      expect_words[i] = '1;
    end
    $readmemh(input_file, input_words);
    $readmemh(expect_file, expect_words);

    // Check the counts
    if (input_words[0] === '1 || $isunknown(input_words[0])) begin
      stop_run({"cannot read ", input_file});
      return;
    end
    if (expect_words[0] === '1 || $isunknown(expect_words[0])) begin
      stop_run({"cannot read ", expect_file});
      return;
    end
    if (input_words[0] == 0 || input_words[0] >= 96'(INPUT_DEPTH)) begin
      stop_run($sformatf("%s: beat count %0d outside 1 to %0d", input_file, input_words[0], INPUT_DEPTH - 1));
      return;
    end
    if (expect_words[0] == 0 || expect_words[0] >= 80'(EXPECT_DEPTH)) begin
      stop_run($sformatf("%s: beat count %0d outside 1 to %0d", expect_file, expect_words[0], EXPECT_DEPTH - 1));
      return;
    end
    input_count = int'(input_words[0]);
    expect_count = int'(expect_words[0]);

    // Check that every counted line is present and nothing follows
    for (int i = 1; i <= input_count; i++) begin
      if (input_words[i] === '1 || $isunknown(input_words[i])) begin
        stop_run($sformatf("%s: line for beat %0d missing or unreadable", input_file, i));
        return;
      end
    end
    if (input_words[input_count + 1] !== '1) begin
      stop_run($sformatf("%s: more beats than the count %0d", input_file, input_count));
      return;
    end
    for (int i = 1; i <= expect_count; i++) begin
      if (expect_words[i][79:77] !== 3'b000 || $isunknown(expect_words[i])) begin
        stop_run($sformatf("%s: line for beat %0d missing or malformed", expect_file, i));
        return;
      end
    end
    if (expect_words[expect_count + 1] !== '1) begin
      stop_run($sformatf("%s: more beats than the count %0d", expect_file, expect_count));
      return;
    end

    // Find the images of the input stream
    image_start.push_back(1);
    for (int i = 1; i <= input_count; i++) begin
      if (input_words[i][95:94] == 2'd3) begin
        image_eoi.push_back(i);
        image_start.push_back(i + 1);
      end
    end
    image_count = image_eoi.size();

    // Check the framing of the expected stream
    if (expect_count != 1 + IMAGE_BEATS * image_count) begin
      stop_run($sformatf("%s has %0d beats, but %0d images need %0d", expect_file, expect_count, image_count,
                         1 + IMAGE_BEATS * image_count));
      return;
    end
    if (expect_words[1] !== RESET_STATUS_BEAT) begin
      stop_run($sformatf("%s does not start with the reset status beat", expect_file));
      return;
    end
    for (int i = 0; i <= image_count; i++) begin
      status_position.push_back(1 + IMAGE_BEATS * i);
    end
    for (int i = 1; i <= expect_count; i++) begin
      if (expect_words[i][76] != ((i - 1) % IMAGE_BEATS == 0)) begin
        stop_run($sformatf("%s: beat %0d has fmt_last %0b", expect_file, i, expect_words[i][76]));
        return;
      end
    end
    $display("case files: %0d input beats, %0d images, %0d formatter beats to check", input_count, image_count,
             expect_count);
    case_loaded = 1;
  endtask

  // Reset both domains, then clk_core alone
  // Both resets together set the loss flag of the first status beat, and the
  // case files start with the reset flag alone, so the reset that counts is
  // a second one of clk_core after the formatter side has settled.
  task automatic reset_sequence();
    fork
      begin
        repeat (2) @(posedge clk_core);
        judge_core = 1;
      end
      begin
        repeat (2) @(posedge clk_fmt);
        judge_fmt = 1;
      end
    join
    repeat (8) @(posedge clk_fmt);
    #(2.1);
    rst_fmt_n = 1'b1;
    repeat (16) @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
    repeat (64) @(posedge clk_core);
    #(0.3 * core_period);
    core_reset_fall = $realtime;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
    $display("%0.1f ns: resets released", $realtime);
  endtask

  // Wait until a number of image 0 pixel beats have been received
  task automatic wait_mid_output();
    while (exp_ptr < status_position[1] - PIXEL_BEATS + MID_OUTPUT_BEATS) begin
      @(posedge clk_fmt);
    end
  endtask

  // Reset clk_core alone in the middle of image 0's output
  // The pulse is 1.2 clk_core periods wide and starts just after a clk_fmt
  // edge, so at 7.5 ns it ends before the next clk_fmt edge.
  task automatic core_reset_scenario();
    if (image_count < 2) begin
      stop_run("core_reset needs two images");
      return;
    end
    wait_mid_output();
    @(posedge clk_fmt);
    #(0.4);
    restart_ptr = image_start[1];
    restart_exp = status_position[1] + 1;
    flush_edges = 0;
    compare_mode = COMPARE_CORE_FLUSH;
    restart_request = 1;
    core_reset_fall = $realtime;
    rst_core_n = 1'b0;
    $display("%0.1f ns: rst_core_n low after %0d pixel beats of image 0; input restarts at beat %0d", $realtime,
             exp_ptr - 2, restart_ptr);
    #(1.2 * core_period);
    rst_core_n = 1'b1;
    $display("%0.1f ns: rst_core_n released, input beat offered from the first cycle", $realtime);

    // Reset again halfway through the load of image 1, with cor_ready high
    while (compare_mode != COMPARE_NORMAL || in_ptr < (image_start[1] + image_eoi[1]) / 2) begin
      @(posedge clk_core);
    end
    if (in_ptr >= image_eoi[1]) begin
      fail("image 1 was loaded before the second clk_core reset");
      return;
    end
    #(0.55 * core_period);
    flush_edges = 0;
    compare_mode = COMPARE_CORE_FLUSH;
    restart_request = 1;
    core_reset_fall = $realtime;
    rst_core_n = 1'b0;
    $display("%0.1f ns: rst_core_n low at input beat %0d, while image 1 loads; input restarts at beat %0d", $realtime,
             in_ptr, restart_ptr);
    #(1.2 * core_period);
    rst_core_n = 1'b1;
    $display("%0.1f ns: rst_core_n released, input beat offered from the first cycle", $realtime);
  endtask

  // Reset clk_fmt alone in the middle of image 0's output with the FIFO full
  task automatic fmt_reset_scenario();
    if (image_count < 3) begin
      stop_run("fmt_reset needs three images");
      return;
    end
    wait_mid_output();
    ready_mode = READY_STALL;
    repeat (FIFO_FILL_EDGES) @(posedge clk_fmt);
    if (fmt_valid !== 1'b1) begin
      fail("fmt_valid low after a long formatter stall in mid-output, so the FIFO is not full");
    end
    #(3.7);
    loss_head = exp_ptr;
    loss_status = status_position[1];
    loss_first = 1;
    compare_mode = COMPARE_LOSS;
    ready_mode = READY_ALWAYS;
    fmt_reset_fall = $realtime;
    rst_fmt_n = 1'b0;
    fmt_ready = 1'b1;
    $display("%0.1f ns: rst_fmt_n low with the FIFO full, %0d pixel beats of image 0 received", $realtime,
             exp_ptr - 2);
    #(0.2);
    if (fmt_valid !== 1'b0) begin
      fail("fmt_valid did not fall at once when rst_fmt_n fell");
    end
    repeat (3) @(posedge clk_fmt);
    #(6.1);
    rst_fmt_n = 1'b1;
    $display("%0.1f ns: rst_fmt_n released with fmt_ready high", $realtime);

    // Reset clk_fmt again in the output of image 1 and hold it past stage 5
    while (compare_mode != COMPARE_NORMAL || exp_ptr < status_position[1] + 1 + MID_OUTPUT_BEATS) begin
      @(posedge clk_fmt);
    end
    #(3.7);
    loss_head = exp_ptr;
    loss_status = status_position[2];
    loss_first = 1;
    compare_mode = COMPARE_LOSS;
    request_end_known = 0;
    request_end_edges = 0;
    hold_watch = 1;
    fmt_reset_fall = $realtime;
    rst_fmt_n = 1'b0;
    $display("%0.1f ns: rst_fmt_n low after %0d pixel beats of image 1, held until image 2 waits on its end-of-image beat",
             $realtime, exp_ptr - status_position[1] - 1);

    // Offer image 2's end-of-image beat while image 1's status waits on the flush
    while (in_ptr < image_eoi[2]) begin
      @(posedge clk_core);
    end
    repeat (FLUSH_OVER_EOI) @(posedge clk_core);
    @(posedge clk_fmt);
    #(6.1);
    rst_fmt_n = 1'b1;
    $display("%0.1f ns: rst_fmt_n released with end-of-image beat %0d offered", $realtime, image_eoi[2]);
  endtask

  // Make one status beat wait on a full FIFO while a short image loads
  // Single beats are drained with a pause after each. Stage 5 starts a pair
  // as soon as two entries are free, so its last pair fills the FIFO and no
  // entry is left for the status beat. The next beat accepted then marks the
  // last write of stage 5.
  task automatic race_one(int image);
    int status_at;
    status_at = status_position[image + 1];
    while (exp_ptr < status_at - RACE_MARGIN) begin
      @(posedge clk_fmt);
    end
    ready_mode = READY_STALL;
    if (in_ptr != image_start[image + 1]) begin
      fail($sformatf("image %0d started loading during the output of image %0d", image + 1, image));
      ready_mode = READY_ALWAYS;
      return;
    end
    race_next_start = image_start[image + 1];
    race_armed = 1;
    $display("%0.1f ns: formatter stalled %0d beats before the status beat of image %0d", $realtime,
             status_at - exp_ptr, image);

    // Drain one beat at a time until stage 5 ends
    while (race_armed) begin
      repeat (RACE_SETTLE) @(posedge clk_core);
      if (race_armed) begin
        pulse_request = 1;
        ready_mode = READY_PULSE;
        while (pulse_request) begin
          @(posedge clk_fmt);
        end
      end
    end
    $display("%0.1f ns: stage 5 of image %0d ended with %0d beats unread, status beat waits", $realtime, image,
             status_at - exp_ptr);

    // Offer the short image's end-of-image beat while the status waits
    while (in_ptr < image_eoi[image + 1] && race_guard) begin
      @(posedge clk_core);
    end
    repeat (RACE_HOLD) @(posedge clk_core);
    if (race_guard) begin
      race_checks++;
    end
    ready_mode = READY_ALWAYS;
    $display("%0.1f ns: formatter released after holding end-of-image beat %0d", $realtime, image_eoi[image + 1]);
  endtask

  task automatic status_race_scenario();
    int next_beats;
    for (int image = 0; image + 1 < image_count; image++) begin
      next_beats = image_eoi[image + 1] - image_start[image + 1] + 1;
      if (next_beats >= 2 && next_beats <= SHORT_IMAGE_BEATS) begin
        race_one(image);
      end
    end
    if (race_checks == 0) begin
      fail("status_race: no end-of-image beat was held while a status beat waited");
    end
  endtask

  // Stop a hung run
  initial begin
    wait (case_loaded);
    #(200000.0 + 400000.0 * image_count);
    stop_run($sformatf("watchdog: run time limit reached (input beat %0d of %0d, expected beat %0d of %0d)", in_ptr,
                       input_count, exp_ptr, expect_count));
  end

  // Run one scenario
  task automatic run_test();
    // Select the scenario
    if (!$value$plusargs("test=%s", test_name)) begin
      stop_run("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    case (test_name)
      "workload", "config", "errors", "saturation", "quadrants", "core_reset", "fmt_reset", "status_race": begin
      end
      "backpressure": begin
        core_gaps = 1;
        ready_mode = READY_RANDOM;
      end
      default: begin
        stop_run({"unknown test ", test_name});
        return;
      end
    endcase
    load_case();
    if (stopped) begin
      return;
    end
    $display("clk_core %0.3f ns, clk_fmt %0.3f ns", core_period, FMT_PERIOD);

    reset_sequence();
    case (test_name)
      "core_reset": core_reset_scenario();
      "fmt_reset": fmt_reset_scenario();
      "status_race": status_race_scenario();
      default: begin
      end
    endcase

    // Wait for the whole stream, then for any extra beat
    while (exp_ptr <= expect_count || in_ptr <= input_count || compare_mode != COMPARE_NORMAL) begin
      @(posedge clk_fmt);
    end
    ready_mode = READY_ALWAYS;
    repeat (DRAIN_EDGES) @(posedge clk_fmt);
    $display("%0.1f ns: %0d input beats accepted, %0d formatter beats checked, %0d clk_core cycles", $realtime,
             in_ptr - 1, received, core_cycle);

    // Report
    if (test_name == "fmt_reset" && hold_checks == 0) begin
      fail("fmt_reset: no end-of-image beat was taken after the long clk_fmt reset, so the write side's hold went unchecked");
    end
    if (test_name == "workload") begin
      if (eoi_accepted < 2) begin
        fail("workload: fewer than two end-of-image beats, no image interval measured");
      end else if (image_cycles_max > IMAGE_BUDGET) begin
        fail($sformatf("workload: %0d clk_core cycles between end-of-image beats, over the budget of %0d",
                       image_cycles_max, IMAGE_BUDGET));
      end
      $display("FIGURE image_cycles %0d", image_cycles_max);
      $display("FIGURE engine_width %0d", ENGINE_WIDTH);
    end
    if (error_count > 0) begin
      stop_run($sformatf("%0d errors", error_count));
    end else if (!stopped) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Start the run
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    cor_valid = 1'b0;
    cor_data = 64'h0;
    cor_side = 32'h0;
    fmt_ready = 1'b0;
    rst_core_n = 1'b0;
    rst_fmt_n = 1'b0;
    core_cycle = 0;
    fmt_cycle = 0;
    core_after_release = 0;
    fmt_after_release = 0;
    core_transfer = 0;
    core_gaps = 0;
    gap_left = 0;
    in_ptr = 1;
    restart_request = 0;
    restart_ptr = 1;
    eoi_pending = 0;
    eoi_cycle = 0;
    eoi_accepted = 0;
    image_cycles_max = 0;
    last_progress = 0;
    race_armed = 0;
    race_next_start = 0;
    race_guard = 0;
    race_checks = 0;
    ready_mode = READY_ALWAYS;
    pulse_request = 0;
    ready_phase_high = 0;
    ready_phase_left = 0;
    compare_mode = COMPARE_NORMAL;
    exp_ptr = 1;
    received = 0;
    flush_edges = 0;
    restart_exp = 1;
    loss_head = 0;
    loss_status = 0;
    loss_first = 0;
    hold_watch = 0;
    request_end_known = 0;
    request_end_time = 0.0;
    request_end_edges = 0;
    hold_checks = 0;

    run_test();
  end

endmodule
