// ----------------------------------------------------------------------
// acc_control.sv
// Control unit of the comparator
// ----------------------------------------------------------------------

module acc_control #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_mode,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [12:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [12:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // core reset and run control
  output logic         core_rst,
  output logic         running,
  output logic [6:0]   pitch_d,
  input  logic         busy,

  // lane settings
  input  logic         ctr_ls,
  output logic [159:0] theta_r0,
  output logic [159:0] theta_l0,
  output logic [191:0] step_r0,
  output logic [191:0] step_l0,
  output logic [127:0] curv,

  // region table read
  input  logic         table_rd_en,
  input  logic [7:0]   table_rd_addr,
  output logic [31:0]  table_rd_data,

  // thresholds
  input  logic         thr_ls,
  output logic [95:0]  thresh,

  // statistics of compared pixels
  input  logic         st_ls,
  input  logic [7:0]   st_valid,
  input  logic [23:0]  st_class,
  input  logic [95:0]  st_mag,

  // status
  input  logic [7:0]   clamp_event,
  input  logic [15:0]  line_errors
);

  logic         port_reset;
  logic         table_issue;
  logic         table_write;
  logic         table_b;
  logic [7:0]   table_addr;
  logic [31:0]  table_wdata;
  logic [3:0]   table_wstrb;
  logic [31:0]  table_rdata;
  logic         active_table;
  logic         pending;
  logic [3:0]   alpha_current;
  logic [95:0]  offset_current;
  logic [63:0]  gain_current;
  logic [95:0]  offset_pending;
  logic [63:0]  gain_pending;
  logic         start_pass;
  logic         thresh_commit;
  logic         apply_taken;
  logic         engine_busy;
  logic         start_done;
  logic         ready_apply;
  logic [159:0] mean;

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  acc_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .core_rst       (core_rst),
    .running        (running),
    .pitch_d        (pitch_d),
    .busy           (busy),
    .ctr_ls         (ctr_ls),
    .theta_r0       (theta_r0),
    .theta_l0       (theta_l0),
    .step_r0        (step_r0),
    .step_l0        (step_l0),
    .curv           (curv),
    .clamp_event    (clamp_event),
    .line_errors    (line_errors),
    .port_reset     (port_reset),
    .table_issue    (table_issue),
    .table_write    (table_write),
    .table_b        (table_b),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_wstrb    (table_wstrb),
    .table_rdata    (table_rdata),
    .active_table   (active_table),
    .pending        (pending),
    .alpha_current  (alpha_current),
    .offset_current (offset_current),
    .gain_current   (gain_current),
    .offset_pending (offset_pending),
    .gain_pending   (gain_pending),
    .start_pass     (start_pass),
    .thresh_commit  (thresh_commit),
    .apply_taken    (apply_taken),
    .engine_busy    (engine_busy),
    .start_done     (start_done),
    .ready_apply    (ready_apply),
    .mean           (mean),
    .thresh         (thresh)
  );

  // ------------------------------------------------------------------
  // Region statistics
  // ------------------------------------------------------------------

  acc_region_stats u_stats (
    .clk            (clk),
    .aclk           (aclk),
    .core_rst       (core_rst),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .table_issue    (table_issue),
    .table_write    (table_write),
    .table_b        (table_b),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_wstrb    (table_wstrb),
    .table_rdata    (table_rdata),
    .active_table   (active_table),
    .table_rd_en    (table_rd_en),
    .table_rd_addr  (table_rd_addr),
    .table_rd_data  (table_rd_data),
    .st_ls          (st_ls),
    .st_valid       (st_valid),
    .st_class       (st_class),
    .st_mag         (st_mag),
    .alpha_current  (alpha_current),
    .offset_current (offset_current),
    .gain_current   (gain_current),
    .offset_pending (offset_pending),
    .gain_pending   (gain_pending),
    .pending        (pending),
    .start_pass     (start_pass),
    .thresh_commit  (thresh_commit),
    .apply_taken    (apply_taken),
    .thr_ls         (thr_ls),
    .engine_busy    (engine_busy),
    .start_done     (start_done),
    .ready_apply    (ready_apply),
    .mean           (mean),
    .thresh         (thresh)
  );

endmodule
