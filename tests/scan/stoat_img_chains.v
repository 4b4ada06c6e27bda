// Small stitched netlist for the scan shift script's own test
module stoat_img (clk_core, rst_core_n, clk_fmt, rst_fmt_n, scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input clk_fmt;
  input rst_fmt_n;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire core_one;
  wire fmt_one;
  wire gate_off;
  wire core_root;
  wire core_leaf_0;
  wire core_leaf_1;
  wire fmt_leaf;
  wire config_clk;
  wire core_rst_n;
  wire fmt_rst_n;
  wire \u_core_reset_sync.stage_q[0] ;
  wire \u_core_reset_sync.stage_q[1] ;
  wire \u_fmt_reset_sync.stage_q[0] ;
  wire \u_fmt_reset_sync.stage_q[1] ;
  wire \u_fifo.write_request_q ;
  wire \u_fifo.u_write_request_sync.stage_q[0] ;
  wire \u_fifo.u_write_request_sync.stage_q[1] ;
  wire \u_fifo.read_valid_q ;
  wire [7:0] scan_in_buffered;
  wire [7:0] scan_out_early;
  wire [3:0] count_q;
  wire [1:0] config_q;
  wire [1:0] shift_q;
  wire [1:0] shift_q_n;
  wire [3:0] stage_q;
  wire [1:0] event_q;
  wire [6:0] link;
  wire logic_0;

  // constants
  sg13g2_tiehi tie_core (.L_HI(core_one));
  sg13g2_tiehi tie_fmt (.L_HI(fmt_one));
  sg13g2_tielo tie_gate (.L_LO(gate_off));

  // clock trees, one leaf behind a clock gate
  sg13g2_buf_8 clkbuf_root (.A(clk_core), .X(core_root));
  sg13g2_buf_4 clkbuf_leaf_0 (.A(core_root), .X(core_leaf_0));
  sg13g2_buf_4 clkbuf_leaf_1 (.A(core_root), .X(core_leaf_1));
  sg13g2_slgcp_1 \u_ingest.u_config_gate.u_cell  (.CLK(core_leaf_1), .GATE(gate_off), .SCE(scan_en), .GCLK(config_clk));
  sg13g2_buf_4 clkbuf_fmt (.A(clk_fmt), .X(fmt_leaf));

  // scan port buffers
  sg13g2_buf_1 input0 (.A(scan_in[0]), .X(scan_in_buffered[0]));
  sg13g2_buf_1 input3 (.A(scan_in[3]), .X(scan_in_buffered[3]));
  sg13g2_buf_1 input7 (.A(scan_in[7]), .X(scan_in_buffered[7]));
  sg13g2_buf_1 output0 (.A(scan_out_early[0]), .X(scan_out[0]));
  sg13g2_buf_1 output7 (.A(scan_out_early[7]), .X(scan_out[7]));

  // reset synchronizers, bypassed in scan mode
  sg13g2_sdfrbp_1 \u_core_reset_sync.stage_q[0]_reg  (.CLK(core_leaf_0), .D(core_one), .SCD(scan_in_buffered[0]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(\u_core_reset_sync.stage_q[0] ), .Q_N());
  sg13g2_sdfrbp_1 \u_core_reset_sync.stage_q[1]_reg  (.CLK(core_leaf_0), .D(\u_core_reset_sync.stage_q[0] ), .SCD(\u_core_reset_sync.stage_q[0] ), .SCE(scan_en), .RESET_B(rst_core_n), .Q(\u_core_reset_sync.stage_q[1] ), .Q_N());
  sg13g2_mux2_1 core_reset_mux (.A0(\u_core_reset_sync.stage_q[1] ), .A1(rst_core_n), .S(scan_mode), .X(core_rst_n));
  sg13g2_sdfrbp_1 \u_fmt_reset_sync.stage_q[0]_reg  (.CLK(fmt_leaf), .D(fmt_one), .SCD(scan_in_buffered[7]), .SCE(scan_en), .RESET_B(rst_fmt_n), .Q(\u_fmt_reset_sync.stage_q[0] ), .Q_N());
  sg13g2_sdfrbp_1 \u_fmt_reset_sync.stage_q[1]_reg  (.CLK(fmt_leaf), .D(\u_fmt_reset_sync.stage_q[0] ), .SCD(\u_fmt_reset_sync.stage_q[0] ), .SCE(scan_en), .RESET_B(rst_fmt_n), .Q(\u_fmt_reset_sync.stage_q[1] ), .Q_N());
  sg13g2_mux2_1 fmt_reset_mux (.A0(\u_fmt_reset_sync.stage_q[1] ), .A1(rst_fmt_n), .S(scan_mode), .X(fmt_rst_n));

  // chain 0: reset synchronizer, then a counter bit
  sg13g2_sdfrbp_1 \u_ingest.count_q[0]_reg  (.CLK(core_leaf_0), .D(count_q[1]), .SCD(\u_core_reset_sync.stage_q[1] ), .SCE(scan_en), .RESET_B(core_rst_n), .Q(count_q[0]), .Q_N());
  assign scan_out_early[0] = count_q[0];

  // chain 1: gated configuration flops, an inverter pair between them
  sg13g2_sdfrbp_1 \u_ingest.config_q[0]_reg  (.CLK(config_clk), .D(count_q[0]), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(config_q[0]), .Q_N());
  sg13g2_inv_1 link_1a (.A(config_q[0]), .Y(link[0]));
  sg13g2_inv_1 link_1b (.A(link[0]), .Y(link[1]));
  sg13g2_sdfrbp_1 \u_ingest.config_q[1]_reg  (.CLK(config_clk), .D(config_q[0]), .SCD(link[1]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(config_q[1]), .Q_N(scan_out[1]));

  // chain 2: one inverter, so the chain inverts
  sg13g2_sdfrbp_1 \u_engine.stage_q[0]_reg  (.CLK(core_leaf_1), .D(config_q[1]), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(stage_q[0]), .Q_N());
  sg13g2_inv_1 link_2 (.A(stage_q[0]), .Y(link[2]));
  sg13g2_sdfrbp_1 \u_engine.stage_q[1]_reg  (.CLK(core_leaf_1), .D(stage_q[0]), .SCD(link[2]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(scan_out[2]), .Q_N());

  // chain 3: linked through Q_N, while Q drives logic only
  sg13g2_sdfrbp_1 \u_engine.shift_q[0]_reg  (.CLK(core_leaf_1), .D(stage_q[1]), .SCD(scan_in_buffered[3]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(shift_q[0]), .Q_N(shift_q_n[0]));
  sg13g2_nand2_1 logic_gate (.A(shift_q[0]), .B(stage_q[0]), .Y(logic_0));
  sg13g2_buf_2 link_3 (.A(shift_q_n[0]), .X(link[3]));
  sg13g2_sdfrbp_1 \u_engine.shift_q[1]_reg  (.CLK(core_leaf_1), .D(logic_0), .SCD(link[3]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(scan_out[3]), .Q_N(shift_q_n[1]));

  // chain 4: four flops, a delay cell on one link
  sg13g2_sdfrbp_1 \u_engine.u_rounder.event_q[0]_reg  (.CLK(core_leaf_0), .D(logic_0), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(event_q[0]), .Q_N());
  sg13g2_dlygate4sd3_1 link_4 (.A(event_q[0]), .X(link[4]));
  sg13g2_sdfrbp_1 \u_engine.u_rounder.event_q[1]_reg  (.CLK(core_leaf_0), .D(event_q[0]), .SCD(link[4]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(event_q[1]), .Q_N());
  sg13g2_sdfrbp_1 \u_engine.stage_q[2]_reg  (.CLK(core_leaf_1), .D(event_q[1]), .SCD(event_q[1]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(stage_q[2]), .Q_N());
  sg13g2_sdfrbp_1 \u_engine.stage_q[3]_reg  (.CLK(core_leaf_1), .D(stage_q[2]), .SCD(stage_q[2]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(stage_q[3]), .Q_N());
  sg13g2_buf_1 output4 (.A(stage_q[3]), .X(scan_out[4]));

  // chain 5: a single flop
  sg13g2_sdfrbp_1 \u_ingest.count_q[1]_reg  (.CLK(core_leaf_0), .D(count_q[0]), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(count_q[1]), .Q_N());
  sg13g2_buf_1 output5 (.A(count_q[1]), .X(scan_out[5]));

  // chain 6: the FIFO's flush request on the write side
  sg13g2_sdfrbp_1 \u_fifo.write_request_q_reg  (.CLK(core_leaf_0), .D(count_q[1]), .SCD(scan_in[6]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(\u_fifo.write_request_q ), .Q_N());
  sg13g2_sdfrbp_1 \u_ingest.count_q[2]_reg  (.CLK(core_leaf_0), .D(\u_fifo.write_request_q ), .SCD(\u_fifo.write_request_q ), .SCE(scan_en), .RESET_B(core_rst_n), .Q(count_q[2]), .Q_N());
  sg13g2_buf_1 output6 (.A(count_q[2]), .X(scan_out[6]));

  // chain 7 on clk_fmt: reset synchronizer, request synchronizer, valid
  sg13g2_buf_1 link_7 (.A(\u_fmt_reset_sync.stage_q[1] ), .X(link[5]));
  sg13g2_sdfrbp_1 \u_fifo.u_write_request_sync.stage_q[0]_reg  (.CLK(fmt_leaf), .D(\u_fifo.write_request_q ), .SCD(link[5]), .SCE(scan_en), .RESET_B(fmt_rst_n), .Q(\u_fifo.u_write_request_sync.stage_q[0] ), .Q_N());
  sg13g2_sdfrbp_1 \u_fifo.u_write_request_sync.stage_q[1]_reg  (.CLK(fmt_leaf), .D(\u_fifo.u_write_request_sync.stage_q[0] ), .SCD(\u_fifo.u_write_request_sync.stage_q[0] ), .SCE(scan_en), .RESET_B(fmt_rst_n), .Q(\u_fifo.u_write_request_sync.stage_q[1] ), .Q_N());
  sg13g2_sdfrbp_1 \u_fifo.read_valid_q_reg  (.CLK(fmt_leaf), .D(\u_fifo.u_write_request_sync.stage_q[1] ), .SCD(\u_fifo.u_write_request_sync.stage_q[1] ), .SCE(scan_en), .RESET_B(fmt_rst_n), .Q(\u_fifo.read_valid_q ), .Q_N());
  assign scan_out_early[7] = \u_fifo.read_valid_q ;
endmodule
