// ----------------------------------------------------------------------
// acc_region_stats.sv
// Region table macros, class sums and statistics engine
// ----------------------------------------------------------------------

module acc_region_stats (
  input  logic         clk,
  input  logic         aclk,
  input  logic         core_rst,
  input  logic         port_reset,
  input  logic         scan_en,

  // AXI access over port 0, aclk
  input  logic         table_issue,
  input  logic         table_write,
  input  logic         table_b,
  input  logic [7:0]   table_addr,
  input  logic [31:0]  table_wdata,
  input  logic [3:0]   table_wstrb,
  output logic [31:0]  table_rdata,

  // datapath read over port 1
  input  logic         active_table,
  input  logic         table_rd_en,
  input  logic [7:0]   table_rd_addr,
  output logic [31:0]  table_rd_data,

  // compared pixels
  input  logic         st_ls,
  input  logic [7:0]   st_valid,
  input  logic [23:0]  st_class,
  input  logic [95:0]  st_mag,

  // engine settings and control
  input  logic [3:0]   alpha_current,
  input  logic [95:0]  offset_current,
  input  logic [63:0]  gain_current,
  input  logic [95:0]  offset_pending,
  input  logic [63:0]  gain_pending,
  input  logic         pending,
  input  logic         start_pass,
  input  logic         thresh_commit,
  input  logic         apply_taken,
  input  logic         thr_ls,
  output logic         engine_busy,
  output logic         start_done,
  output logic         ready_apply,
  output logic [159:0] mean,
  output logic [95:0]  thresh
);

  // ------------------------------------------------------------------
  // Port 0 registers, aclk
  // ------------------------------------------------------------------

  // These registers run on aclk while the macros run on clk, so a port 0
  // access is made twice within its aclk cycle. A repeated write stores
  // the same word and a repeated read returns it again. The response can
  // then follow the access decision directly, and a core reset can never
  // cut a write that was answered with OKAY.
  (* keep *) logic        port0_csb_a;
  (* keep *) logic        port0_web_a;
  (* keep *) logic [3:0]  port0_wmask_a;
  (* keep *) logic [7:0]  port0_addr_a;
  (* keep *) logic [31:0] port0_din_a;
  (* keep *) logic        port0_csb_b;
  (* keep *) logic        port0_web_b;
  (* keep *) logic [3:0]  port0_wmask_b;
  (* keep *) logic [7:0]  port0_addr_b;
  (* keep *) logic [31:0] port0_din_b;

  logic issue_a;
  logic issue_b;

  assign issue_a = table_issue && !table_b;
  assign issue_b = table_issue && table_b;

  always_ff @(posedge aclk) begin
    if (port_reset) begin
      port0_csb_a <= 1'b1;
      port0_web_a <= 1'b1;
      port0_csb_b <= 1'b1;
      port0_web_b <= 1'b1;
    end else begin
      port0_csb_a <= !issue_a;
      port0_web_a <= !(issue_a && table_write);
      port0_csb_b <= !issue_b;
      port0_web_b <= !(issue_b && table_write);
    end
  end

  always_ff @(posedge aclk) begin
    if (issue_a) begin
      port0_addr_a  <= table_addr;
      port0_din_a   <= table_wdata;
      port0_wmask_a <= table_wstrb;
    end
    if (issue_b) begin
      port0_addr_b  <= table_addr;
      port0_din_b   <= table_wdata;
      port0_wmask_b <= table_wstrb;
    end
  end

  // ------------------------------------------------------------------
  // Port 1 registers, clk
  // ------------------------------------------------------------------

  (* keep *) logic       port1_csb_a;
  (* keep *) logic [7:0] port1_addr_a;
  (* keep *) logic       port1_csb_b;
  (* keep *) logic [7:0] port1_addr_b;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port1_csb_a <= 1'b1;
      port1_csb_b <= 1'b1;
    end else begin
      port1_csb_a <= !(table_rd_en && !active_table);
      port1_csb_b <= !(table_rd_en && active_table);
    end
  end

  // Each address register loads only for its own macro. Besides saving
  // power this keeps synthesis from merging the two into one.
  always_ff @(posedge clk) begin
    if (table_rd_en && !active_table) begin
      port1_addr_a <= table_rd_addr;
    end
    if (table_rd_en && active_table) begin
      port1_addr_b <= table_rd_addr;
    end
  end

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------

  logic [31:0] dout0_a;
  logic [31:0] dout1_a;
  logic [31:0] dout0_b;
  logic [31:0] dout1_b;

  acc_sram u_table_a (
    .clk    (clk),
    .csb0   (port0_csb_a),
    .web0   (port0_web_a),
    .wmask0 (port0_wmask_a),
    .addr0  (port0_addr_a),
    .din0   (port0_din_a),
    .dout0  (dout0_a),
    .csb1   (port1_csb_a),
    .addr1  (port1_addr_a),
    .dout1  (dout1_a)
  );

  acc_sram u_table_b (
    .clk    (clk),
    .csb0   (port0_csb_b),
    .web0   (port0_web_b),
    .wmask0 (port0_wmask_b),
    .addr0  (port0_addr_b),
    .din0   (port0_din_b),
    .dout0  (dout0_b),
    .csb1   (port1_csb_b),
    .addr1  (port1_addr_b),
    .dout1  (dout1_b)
  );

  // ------------------------------------------------------------------
  // Capture registers at the read faces
  // ------------------------------------------------------------------

  // The port 0 read flags follow the port 0 select alone, which the
  // aclk-side reset holds inactive, so a read that the select has issued
  // is always captured, whichever side enters reset first.
  logic        read0_a;
  logic        read0_b;
  logic        read1_a;
  logic        read1_b;
  logic        read1_select_b;
  logic [31:0] capture0_a;
  logic [31:0] capture0_b;
  logic [31:0] capture1_a;
  logic [31:0] capture1_b;

  always_ff @(posedge clk) begin
    read0_a <= !port0_csb_a && port0_web_a;
    read0_b <= !port0_csb_b && port0_web_b;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read1_a        <= 1'b0;
      read1_b        <= 1'b0;
      read1_select_b <= 1'b0;
    end else begin
      read1_a <= !port1_csb_a;
      read1_b <= !port1_csb_b;
      if (read1_a || read1_b) begin
        read1_select_b <= read1_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read0_a) begin
      capture0_a <= dout0_a;
    end
    if (read0_b) begin
      capture0_b <= dout0_b;
    end
    if (read1_a) begin
      capture1_a <= dout1_a;
    end
    if (read1_b) begin
      capture1_b <= dout1_b;
    end
  end

  assign table_rdata   = table_b ? capture0_b : capture0_a;
  assign table_rd_data = read1_select_b ? capture1_b : capture1_a;

  // ------------------------------------------------------------------
  // Class sums and engine
  // ------------------------------------------------------------------

  logic         st_take;
  logic         snapshot_taken;
  logic [95:0]  snapshot_count;
  logic [183:0] snapshot_sum;

  acc_class_sums u_sums (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .st_ls          (st_ls),
    .st_take        (st_take),
    .st_valid       (st_valid),
    .st_class       (st_class),
    .st_mag         (st_mag),
    .snapshot_taken (snapshot_taken),
    .snapshot_count (snapshot_count),
    .snapshot_sum   (snapshot_sum)
  );

  acc_stats_engine u_engine (
    .clk            (clk),
    .core_rst       (core_rst),
    .st_ls          (st_ls),
    .st_take        (st_take),
    .snapshot_taken (snapshot_taken),
    .snapshot_count (snapshot_count),
    .snapshot_sum   (snapshot_sum),
    .alpha          (alpha_current),
    .offset_current (offset_current),
    .gain_current   (gain_current),
    .offset_pending (offset_pending),
    .gain_pending   (gain_pending),
    .pending        (pending),
    .start_pass     (start_pass),
    .thresh_commit  (thresh_commit),
    .apply_taken    (apply_taken),
    .thr_ls         (thr_ls),
    .busy           (engine_busy),
    .start_done     (start_done),
    .ready_apply    (ready_apply),
    .mean           (mean),
    .thresh         (thresh)
  );

endmodule
