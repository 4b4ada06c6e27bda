// Words and slots of a butterfly pair
module stoat_pair_map (
  input  logic [2:0] stage,
  input  logic [8:0] pair,
  output logic [3:0][10:0] word,
  output logic [3:0][1:0] slot,
  output logic [3:0] high
);

  logic row_pass;
  logic [1:0] digit;

  // decode the pass and the digit of the stage
  always_comb begin
    case (stage)
      3'd0: begin
        row_pass = 1'b1;
        digit = 2'd2;
      end
      3'd1: begin
        row_pass = 1'b1;
        digit = 2'd1;
      end
      3'd2: begin
        row_pass = 1'b1;
        digit = 2'd0;
      end
      3'd3: begin
        row_pass = 1'b0;
        digit = 2'd2;
      end
      3'd4: begin
        row_pass = 1'b0;
        digit = 2'd1;
      end
      default: begin
        row_pass = 1'b0;
        digit = 2'd0;
      end
    endcase
  end

  // place the samples of butterfly A
  logic [3:0][10:0] sample_word;
  logic [3:0] sample_high;
  logic [3:0] sample_bank_top;

  for (genvar m = 0; m < 4; m++) begin : g_sample
    logic [5:0] along;
    logic [5:0] u;
    logic [5:0] v;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] bank;
    logic [7:0] address;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      case (digit)
        2'd2: along = {2'(m), pair[3:0]};
        2'd1: along = {pair[3:2], 2'(m), pair[1:0]};
        default: along = {pair[3:0], 2'(m)};
      endcase
    end

    assign u = row_pass ? along : {1'b0, pair[8:4]};
    assign v = row_pass ? {1'b0, pair[8:4]} : along;
    assign sample_word[m] = {v[4:0], u[5] ^ v[5], u[4:0]};
    assign sample_high[m] = v[5];

    stoat_bank_map u_bank_map (
      .word(sample_word[m]),
      .bank(bank),
      .address(address)
    );

    assign sample_bank_top[m] = bank[2];
  end

  // order the words by half, then by slot
  always_comb begin
    logic lower_next;
    logic upper_next;
    lower_next = 1'b0;
    upper_next = 1'b0;
    slot = '0;
    for (int m = 0; m < 4; m++) begin
      if (sample_bank_top[m]) begin
        slot[{1'b1, upper_next}] = 2'(m);
        upper_next = 1'b1;
      end else begin
        slot[{1'b0, lower_next}] = 2'(m);
        lower_next = 1'b1;
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_word
    assign word[q] = sample_word[slot[q]];
    assign high[q] = sample_high[slot[q]];
  end

endmodule
