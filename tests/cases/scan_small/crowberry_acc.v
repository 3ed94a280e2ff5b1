// ----------------------------------------------------------------------
// crowberry_acc.v
// Small scan netlist with the block's ports
// ----------------------------------------------------------------------

// Nine short chains in sky130hd cells: chains 0 to 7 on clk behind a clock
// gate, chain 8 on aclk. Chain 2 holds a delay cell and chain 6 a scan
// flop with data enable, as hold repair and enable mapping leave them.

module crowberry_acc (
  input          clk,
  input          rst_n,
  input          pix_valid,
  input          pix_line_start,
  input  [95:0]  pix_data,
  output         flag_valid,
  output         flag_line_start,
  output [103:0] flag_data,
  input          aclk,
  input          aresetn,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [12:0]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [12:0]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,
  input          scan_en,
  input          scan_mode,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  wire gclk, gclk_buf, aclk_buf, low, d2_delayed;
  wire c0_q0, c0_q1, c0_q2;
  wire c1_q0, c1_q1, c1_q2;
  wire c2_q0, c2_q1, c2_q2, c2_q3;
  wire c3_q0, c3_q1, c3_q2, c3_q3;
  wire c4_q0, c4_q1, c4_q2, c4_q3, c4_q4;
  wire c5_q0, c5_q1, c5_q2, c5_q3, c5_q4;
  wire c6_q0, c6_q1;
  wire c7_q0, c7_q1, c7_q2;
  wire c8_q0, c8_q1, c8_q2, c8_q3;

  assign flag_valid      = 1'b0;
  assign flag_line_start = 1'b0;
  assign flag_data       = 104'd0;
  assign s_axi_awready   = 1'b0;
  assign s_axi_wready    = 1'b0;
  assign s_axi_bvalid    = 1'b0;
  assign s_axi_bresp     = 2'd0;
  assign s_axi_arready   = 1'b0;
  assign s_axi_rvalid    = 1'b0;
  assign s_axi_rdata     = 32'd0;
  assign s_axi_rresp     = 2'd0;

  // clocks
  sky130_fd_sc_hd__conb_1     tie       (.HI(), .LO(low));
  sky130_fd_sc_hd__sdlclkp_4  gate      (.CLK(clk), .GATE(low), .SCE(scan_en), .GCLK(gclk));
  sky130_fd_sc_hd__clkbuf_4   gclk_tree (.A(gclk), .X(gclk_buf));
  sky130_fd_sc_hd__clkbuf_4   aclk_tree (.A(aclk), .X(aclk_buf));

  // chain 0
  sky130_fd_sc_hd__sdfxtp_1 c0_f0 (.CLK(gclk_buf), .D(pix_data[0]), .SCD(scan_in[0]), .SCE(scan_en), .Q(c0_q0));
  sky130_fd_sc_hd__sdfxtp_1 c0_f1 (.CLK(gclk_buf), .D(pix_data[1]), .SCD(c0_q0),       .SCE(scan_en), .Q(c0_q1));
  sky130_fd_sc_hd__sdfxtp_1 c0_f2 (.CLK(gclk_buf), .D(pix_data[2]), .SCD(c0_q1),       .SCE(scan_en), .Q(c0_q2));
  sky130_fd_sc_hd__buf_2    c0_out (.A(c0_q2), .X(scan_out[0]));

  // chain 1
  sky130_fd_sc_hd__sdfxtp_1 c1_f0 (.CLK(gclk_buf), .D(pix_data[3]), .SCD(scan_in[1]), .SCE(scan_en), .Q(c1_q0));
  sky130_fd_sc_hd__sdfxtp_1 c1_f1 (.CLK(gclk_buf), .D(pix_data[4]), .SCD(c1_q0),       .SCE(scan_en), .Q(c1_q1));
  sky130_fd_sc_hd__sdfxtp_1 c1_f2 (.CLK(gclk_buf), .D(pix_data[5]), .SCD(c1_q1),       .SCE(scan_en), .Q(c1_q2));
  sky130_fd_sc_hd__buf_2    c1_out (.A(c1_q2), .X(scan_out[1]));

  // chain 2
  sky130_fd_sc_hd__sdfxtp_1     c2_f0 (.CLK(gclk_buf), .D(pix_data[6]), .SCD(scan_in[2]), .SCE(scan_en), .Q(c2_q0));
  sky130_fd_sc_hd__sdfxtp_1     c2_f1 (.CLK(gclk_buf), .D(pix_data[7]), .SCD(c2_q0),       .SCE(scan_en), .Q(c2_q1));
  sky130_fd_sc_hd__dlygate4sd3_1 c2_hold (.A(c2_q1), .X(d2_delayed));
  sky130_fd_sc_hd__sdfxtp_1     c2_f2 (.CLK(gclk_buf), .D(pix_data[8]), .SCD(d2_delayed),  .SCE(scan_en), .Q(c2_q2));
  sky130_fd_sc_hd__sdfxtp_1     c2_f3 (.CLK(gclk_buf), .D(pix_data[9]), .SCD(c2_q2),       .SCE(scan_en), .Q(c2_q3));
  sky130_fd_sc_hd__buf_2        c2_out (.A(c2_q3), .X(scan_out[2]));

  // chain 3
  sky130_fd_sc_hd__sdfxtp_1 c3_f0 (.CLK(gclk_buf), .D(pix_data[10]), .SCD(scan_in[3]), .SCE(scan_en), .Q(c3_q0));
  sky130_fd_sc_hd__sdfxtp_1 c3_f1 (.CLK(gclk_buf), .D(pix_data[11]), .SCD(c3_q0),       .SCE(scan_en), .Q(c3_q1));
  sky130_fd_sc_hd__sdfxtp_1 c3_f2 (.CLK(gclk_buf), .D(pix_data[12]), .SCD(c3_q1),       .SCE(scan_en), .Q(c3_q2));
  sky130_fd_sc_hd__sdfxtp_1 c3_f3 (.CLK(gclk_buf), .D(pix_data[13]), .SCD(c3_q2),       .SCE(scan_en), .Q(c3_q3));
  sky130_fd_sc_hd__buf_2    c3_out (.A(c3_q3), .X(scan_out[3]));

  // chain 4
  sky130_fd_sc_hd__sdfxtp_1 c4_f0 (.CLK(gclk_buf), .D(pix_data[14]), .SCD(scan_in[4]), .SCE(scan_en), .Q(c4_q0));
  sky130_fd_sc_hd__sdfxtp_1 c4_f1 (.CLK(gclk_buf), .D(pix_data[15]), .SCD(c4_q0),       .SCE(scan_en), .Q(c4_q1));
  sky130_fd_sc_hd__sdfxtp_1 c4_f2 (.CLK(gclk_buf), .D(pix_data[16]), .SCD(c4_q1),       .SCE(scan_en), .Q(c4_q2));
  sky130_fd_sc_hd__sdfxtp_1 c4_f3 (.CLK(gclk_buf), .D(pix_data[17]), .SCD(c4_q2),       .SCE(scan_en), .Q(c4_q3));
  sky130_fd_sc_hd__sdfxtp_1 c4_f4 (.CLK(gclk_buf), .D(pix_data[18]), .SCD(c4_q3),       .SCE(scan_en), .Q(c4_q4));
  sky130_fd_sc_hd__buf_2    c4_out (.A(c4_q4), .X(scan_out[4]));

  // chain 5
  sky130_fd_sc_hd__sdfxtp_1 c5_f0 (.CLK(gclk_buf), .D(pix_data[19]), .SCD(scan_in[5]), .SCE(scan_en), .Q(c5_q0));
  sky130_fd_sc_hd__sdfxtp_1 c5_f1 (.CLK(gclk_buf), .D(pix_data[20]), .SCD(c5_q0),       .SCE(scan_en), .Q(c5_q1));
  sky130_fd_sc_hd__sdfxtp_1 c5_f2 (.CLK(gclk_buf), .D(pix_data[21]), .SCD(c5_q1),       .SCE(scan_en), .Q(c5_q2));
  sky130_fd_sc_hd__sdfxtp_1 c5_f3 (.CLK(gclk_buf), .D(pix_data[22]), .SCD(c5_q2),       .SCE(scan_en), .Q(c5_q3));
  sky130_fd_sc_hd__sdfxtp_1 c5_f4 (.CLK(gclk_buf), .D(pix_data[23]), .SCD(c5_q3),       .SCE(scan_en), .Q(c5_q4));
  sky130_fd_sc_hd__buf_2    c5_out (.A(c5_q4), .X(scan_out[5]));

  // chain 6
  sky130_fd_sc_hd__sedfxtp_1 c6_f0 (.CLK(gclk_buf), .D(pix_data[24]), .DE(pix_valid), .SCD(scan_in[6]), .SCE(scan_en), .Q(c6_q0));
  sky130_fd_sc_hd__sdfxtp_1  c6_f1 (.CLK(gclk_buf), .D(pix_data[25]), .SCD(c6_q0),       .SCE(scan_en), .Q(c6_q1));
  sky130_fd_sc_hd__buf_2     c6_out (.A(c6_q1), .X(scan_out[6]));

  // chain 7
  sky130_fd_sc_hd__sdfxtp_1 c7_f0 (.CLK(gclk_buf), .D(pix_data[26]), .SCD(scan_in[7]), .SCE(scan_en), .Q(c7_q0));
  sky130_fd_sc_hd__sdfxtp_1 c7_f1 (.CLK(gclk_buf), .D(pix_data[27]), .SCD(c7_q0),       .SCE(scan_en), .Q(c7_q1));
  sky130_fd_sc_hd__sdfxtp_1 c7_f2 (.CLK(gclk_buf), .D(pix_data[28]), .SCD(c7_q1),       .SCE(scan_en), .Q(c7_q2));
  sky130_fd_sc_hd__buf_2    c7_out (.A(c7_q2), .X(scan_out[7]));

  // chain 8
  sky130_fd_sc_hd__sdfxtp_1 c8_f0 (.CLK(aclk_buf), .D(s_axi_wdata[0]), .SCD(scan_in[8]), .SCE(scan_en), .Q(c8_q0));
  sky130_fd_sc_hd__sdfxtp_1 c8_f1 (.CLK(aclk_buf), .D(s_axi_wdata[1]), .SCD(c8_q0),       .SCE(scan_en), .Q(c8_q1));
  sky130_fd_sc_hd__sdfxtp_1 c8_f2 (.CLK(aclk_buf), .D(s_axi_wdata[2]), .SCD(c8_q1),       .SCE(scan_en), .Q(c8_q2));
  sky130_fd_sc_hd__sdfxtp_1 c8_f3 (.CLK(aclk_buf), .D(s_axi_wdata[3]), .SCD(c8_q2),       .SCE(scan_en), .Q(c8_q3));
  sky130_fd_sc_hd__buf_2    c8_out (.A(c8_q3), .X(scan_out[8]));

endmodule
