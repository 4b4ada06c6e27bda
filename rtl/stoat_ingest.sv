// Correlator ingest and configuration
module stoat_ingest
  import stoat_pkg::*;
(
  input  logic clk,
  // the assertions' disable condition also samples the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,

  // correlator stream
  input  logic cor_valid,
  output logic cor_ready,
  input  logic [WORD_BITS-1:0] cor_data,
  input  logic [31:0] cor_side,

  // visibilities to the mapper
  output logic [1:0] visibility_valid,
  output logic [1:0][14:0] visibility_coord,
  output logic [1:0][COMPLEX_BITS-1:0] visibility_sample,
  output logic [3:0] radius,

  // mapper results of the slot it holds
  input  logic [1:0] map_accepted,
  input  logic [1:0] map_malformed,
  input  logic [1:0] map_outside,
  input  logic map_conflict,

  // window table writes, aligned with the mapper slot
  output logic window_write,
  output logic [7:0] window_addr,
  output logic [SAMPLE_BITS-1:0] window_data,

  // clear pass
  output logic clear_active,
  output logic [7:0] clear_addr,

  // engine
  output logic xform_start,
  output logic [11:0] stage_shift,
  input  logic xform_done,

  // status of the image
  output logic eoi_accept,
  output logic [11:0] count_accepted,
  output logic [7:0] count_malformed,
  output logic [7:0] count_outside,
  input  logic status_waiting
);

  // Cycles from eoi_accept to xform_start. The last lane leaves the
  // apodizer three cycles after eoi_accept and reaches its bank two edges
  // later, or three after a lane conflict.
  localparam int LOAD_DRAIN = 6;

  localparam logic [1:0] BEAT_CONFIG = 2'd2;
  localparam logic [1:0] BEAT_END = 2'd3;
  localparam logic [7:0] ADDRESS_RADIUS = 8'h40;
  localparam logic [7:0] ADDRESS_SHIFTS = 8'h41;

  logic cor_ready_q;
  logic head_valid_q;
  logic [WORD_BITS-1:0] head_data_q;
  logic [31:0] head_side_q;
  logic skid_valid_q;
  logic [WORD_BITS-1:0] skid_data_q;
  logic [31:0] skid_side_q;
  logic end_taken_q;
  logic [1:0] window_step_q;
  logic window_write_q;
  logic [7:0] window_addr_q;
  logic [SAMPLE_BITS-1:0] window_data_q;
  logic [3:0] radius_q;
  logic [11:0] shift_q;
  logic clear_active_q;
  logic [7:0] clear_addr_q;
  logic eoi_accept_q;
  logic [3:0] drain_q;
  logic xform_start_q;
  logic [11:0] accepted_q;
  logic [7:0] malformed_q;
  logic [7:0] outside_q;

  // decode the head beat
  logic [1:0] head_type;
  logic head_visibility;
  logic head_config;
  logic head_end;
  logic head_window;
  logic head_radius;
  logic head_shift;
  logic head_pop;

  assign head_type = head_side_q[31:30];
  assign head_visibility = head_valid_q && !head_type[1];
  assign head_config = head_valid_q && head_type == BEAT_CONFIG;
  assign head_end = head_valid_q && head_type == BEAT_END;
  assign head_window = head_config && head_side_q[7:6] == 2'b00;
  assign head_radius = head_config && head_side_q[7:0] == ADDRESS_RADIUS;
  assign head_shift = head_config && head_side_q[7:0] == ADDRESS_SHIFTS;

  // A two-lane beat in one bank is followed by an empty slot, which meets
  // the crossbar's load_ready low in the cycle after the conflict.
  always_comb begin
    head_pop = 1'b0;
    if (head_visibility) begin
      head_pop = !map_conflict;
    end else if (head_window) begin
      head_pop = window_step_q == 2'd3;
    end else if (head_config) begin
      head_pop = 1'b1;
    end else if (head_end) begin
      head_pop = !status_waiting;
    end
  end

  // send visibilities to the mapper
  always_comb begin
    visibility_valid[0] = head_visibility && !map_conflict;
    visibility_valid[1] = head_visibility && !map_conflict && !head_type[0];
    for (int lane = 0; lane < 2; lane++) begin
      visibility_coord[lane] = head_side_q[15*lane +: 15];
      visibility_sample[lane] = head_data_q[COMPLEX_BITS*lane +: COMPLEX_BITS];
    end
  end

  // two-entry input buffer
  logic push;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;
  logic [WORD_BITS-1:0] head_data_next;
  logic [31:0] head_side_next;

  assign push = cor_valid && cor_ready_q;
  assign head_free = !head_valid_q || head_pop;
  assign head_load = head_free && (skid_valid_q || push);
  assign skid_load = push && (skid_valid_q || !head_free);
  assign head_valid_next = !head_free || skid_valid_q || push;
  assign skid_valid_next = head_free ? (skid_valid_q && push) : (skid_valid_q || push);
  assign head_data_next = skid_valid_q ? skid_data_q : cor_data;
  assign head_side_next = skid_valid_q ? skid_side_q : cor_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  logic head_clk;
  logic skid_clk;

  stoat_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  stoat_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data_q <= '0;
      head_side_q <= '0;
    end else begin
      head_data_q <= head_data_next;
      head_side_q <= head_side_next;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
      skid_side_q <= '0;
    end else begin
      skid_data_q <= cor_data;
      skid_side_q <= cor_side;
    end
  end

  // close the input from the end-of-image beat to the last write
  logic push_end;
  logic end_taken_next;

  assign push_end = push && cor_side[31:30] == BEAT_END;
  assign end_taken_next = (end_taken_q && !xform_done) || push_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_taken_q <= 1'b0;
    end else begin
      end_taken_q <= end_taken_next;
    end
  end

  // Registered ready. While a status beat waits, an end-of-image beat must
  // not be taken, so the input opens only for a beat already held on the
  // port, which is looked at in a cycle with ready low.
  logic clear_next;
  logic held_beat_allowed;
  logic cor_ready_next;

  assign clear_next = clear_active_q && clear_addr_q != 8'hff;
  assign held_beat_allowed = cor_valid && !push && cor_side[31:30] != BEAT_END;
  assign cor_ready_next = !skid_valid_next && !end_taken_next && !clear_next
                          && (!status_waiting || held_beat_allowed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_ready_q <= 1'b0;
    end else begin
      cor_ready_q <= cor_ready_next;
    end
  end

  // step through the four entries of a window beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_step_q <= 2'd0;
      window_write_q <= 1'b0;
    end else begin
      window_write_q <= head_window;
      if (head_window) begin
        window_step_q <= window_step_q + 2'd1;
      end
    end
  end

  logic window_clk;

  stoat_clock_gate u_window_gate (
    .clk(clk),
    .enable(head_window),
    .test_enable(scan_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_addr_q <= '0;
      window_data_q <= '0;
    end else begin
      window_addr_q <= {head_side_q[5:0], window_step_q};
      window_data_q <= head_data_q[SAMPLE_BITS*window_step_q +: SAMPLE_BITS];
    end
  end

  // configuration registers
  logic config_clk;

  stoat_clock_gate u_config_gate (
    .clk(clk),
    .enable(head_radius || head_shift),
    .test_enable(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_q <= RADIUS_RESET;
      shift_q <= SHIFT_RESET;
    end else begin
      if (head_radius) begin
        radius_q <= head_data_q[3:0];
      end
      if (head_shift) begin
        shift_q <= head_data_q[11:0];
      end
    end
  end

  // clear pass after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_addr_q <= 8'd0;
    end else if (clear_active_q) begin
      clear_active_q <= clear_next;
      clear_addr_q <= clear_addr_q + 8'd1;
    end
  end

  // mark the end of image in the mapper slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eoi_accept_q <= 1'b0;
    end else begin
      eoi_accept_q <= head_end && head_pop;
    end
  end

  // start the transform once the load writes have drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= 4'd0;
      xform_start_q <= 1'b0;
    end else begin
      xform_start_q <= drain_q == 4'd1;
      if (eoi_accept_q) begin
        drain_q <= 4'(LOAD_DRAIN);
      end else if (drain_q != 4'd0) begin
        drain_q <= drain_q - 4'd1;
      end
    end
  end

  // live counters, restarted after the end-of-image slot
  logic [1:0] accepted_step;
  logic [1:0] malformed_step;
  logic [1:0] outside_step;
  logic [12:0] accepted_sum;
  logic [8:0] malformed_sum;
  logic [8:0] outside_sum;

  assign accepted_step = {1'b0, map_accepted[0]} + {1'b0, map_accepted[1]};
  assign malformed_step = {1'b0, map_malformed[0]} + {1'b0, map_malformed[1]};
  assign outside_step = {1'b0, map_outside[0]} + {1'b0, map_outside[1]};
  assign accepted_sum = {1'b0, accepted_q} + {11'd0, accepted_step};
  assign malformed_sum = {1'b0, malformed_q} + {7'd0, malformed_step};
  assign outside_sum = {1'b0, outside_q} + {7'd0, outside_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= '0;
      malformed_q <= '0;
      outside_q <= '0;
    end else if (eoi_accept_q) begin
      accepted_q <= '0;
      malformed_q <= '0;
      outside_q <= '0;
    end else begin
      accepted_q <= accepted_sum[12] ? '1 : accepted_sum[11:0];
      malformed_q <= malformed_sum[8] ? '1 : malformed_sum[7:0];
      outside_q <= outside_sum[8] ? '1 : outside_sum[7:0];
    end
  end

  // outputs
  assign cor_ready = cor_ready_q;
  assign radius = radius_q;
  assign window_write = window_write_q;
  assign window_addr = window_addr_q;
  assign window_data = window_data_q;
  assign clear_active = clear_active_q;
  assign clear_addr = clear_addr_q;
  assign xform_start = xform_start_q;
  assign stage_shift = shift_q;
  assign eoi_accept = eoi_accept_q;
  assign count_accepted = accepted_q;
  assign count_malformed = malformed_q;
  assign count_outside = outside_q;

  // never overrun the input buffer
  assert property (@(posedge clk) disable iff (!rst_n) !push || !skid_valid_q || head_pop);

endmodule
