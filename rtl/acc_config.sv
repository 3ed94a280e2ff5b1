// ----------------------------------------------------------------------
// acc_config.sv
// AXI slave, registers, core control and reset synchronizers
// ----------------------------------------------------------------------

module acc_config #(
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

  // datapath
  output logic         core_rst,
  output logic         running,
  output logic [6:0]   pitch_d,
  input  logic         busy,
  input  logic         ctr_ls,
  output logic [159:0] theta_r0,
  output logic [159:0] theta_l0,
  output logic [191:0] step_r0,
  output logic [191:0] step_l0,
  output logic [127:0] curv,
  input  logic [7:0]   clamp_event,
  input  logic [15:0]  line_errors,

  // region table port 0
  output logic         port_reset,
  output logic         table_issue,
  output logic         table_write,
  output logic         table_b,
  output logic [7:0]   table_addr,
  output logic [31:0]  table_wdata,
  output logic [3:0]   table_wstrb,
  input  logic [31:0]  table_rdata,

  // statistics engine
  output logic         active_table,
  output logic         pending,
  output logic [3:0]   alpha_current,
  output logic [95:0]  offset_current,
  output logic [63:0]  gain_current,
  output logic [95:0]  offset_pending,
  output logic [63:0]  gain_pending,
  output logic         start_pass,
  output logic         thresh_commit,
  output logic         apply_taken,
  input  logic         engine_busy,
  input  logic         start_done,
  input  logic         ready_apply,
  input  logic [159:0] mean,
  input  logic [95:0]  thresh
);

  // ------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------

  logic core_reset_aclk;
  logic axi_reset;

  acc_reset_sync u_sync_core_clk (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_rst)
  );

  acc_reset_sync u_sync_core_aclk (
    .clk       (aclk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_aclk)
  );

  acc_reset_sync u_sync_axi (
    .clk       (aclk),
    .reset_n   (aresetn),
    .scan_mode (scan_mode),
    .reset     (axi_reset)
  );

  assign port_reset = core_reset_aclk || axi_reset;

  // ------------------------------------------------------------------
  // AXI slave
  // ------------------------------------------------------------------

  logic        access;
  logic        access_write;
  logic [10:0] access_word;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_error;
  logic        access_table;
  logic [31:0] access_rdata;

  acc_axi_slave u_axi (
    .aclk          (aclk),
    .axi_reset     (axi_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .access        (access),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .access_error  (access_error),
    .access_table  (access_table),
    .access_rdata  (access_rdata),
    .table_rdata   (table_rdata)
  );

  assign table_wdata = access_wdata;
  assign table_wstrb = access_wstrb;

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  logic         enable;
  logic         clamp_clear;
  logic [7:0]   clamp_clear_mask;
  logic [10:0]  pitch;
  logic [3:0]   alpha;
  logic         table_sel;
  logic [159:0] lane_theta_r0;
  logic [159:0] lane_theta_l0;
  logic [191:0] lane_step_r0;
  logic [191:0] lane_step_l0;
  logic [127:0] lane_curv;
  logic [7:0]   clamp;
  logic         taken_toggle;

  acc_regfile #(
    .TAPS (TAPS)
  ) u_regs (
    .aclk             (aclk),
    .axi_reset        (axi_reset),
    .core_reset       (core_reset_aclk),
    .scan_en          (scan_en),
    .access           (access),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_wstrb     (access_wstrb),
    .access_error     (access_error),
    .access_table     (access_table),
    .access_rdata     (access_rdata),
    .table_issue      (table_issue),
    .table_write      (table_write),
    .table_b          (table_b),
    .table_addr       (table_addr),
    .running          (running),
    .busy             (busy),
    .active_table     (active_table),
    .pitch_d          (pitch_d),
    .line_errors      (line_errors),
    .clamp            (clamp),
    .mean             (mean),
    .thresh           (thresh),
    .taken_toggle     (taken_toggle),
    .enable           (enable),
    .pending          (pending),
    .clamp_clear      (clamp_clear),
    .clamp_clear_mask (clamp_clear_mask),
    .pitch            (pitch),
    .alpha            (alpha),
    .table_sel        (table_sel),
    .class_offset     (offset_pending),
    .class_gain       (gain_pending),
    .lane_theta_r0    (lane_theta_r0),
    .lane_theta_l0    (lane_theta_l0),
    .lane_step_r0     (lane_step_r0),
    .lane_step_l0     (lane_step_l0),
    .lane_curv        (lane_curv)
  );

  // ------------------------------------------------------------------
  // Core control
  // ------------------------------------------------------------------

  acc_core_ctrl u_core (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .enable           (enable),
    .pending          (pending),
    .clamp_clear      (clamp_clear),
    .clamp_clear_mask (clamp_clear_mask),
    .pitch            (pitch),
    .alpha            (alpha),
    .table_sel        (table_sel),
    .class_offset     (offset_pending),
    .class_gain       (gain_pending),
    .lane_theta_r0    (lane_theta_r0),
    .lane_theta_l0    (lane_theta_l0),
    .lane_step_r0     (lane_step_r0),
    .lane_step_l0     (lane_step_l0),
    .lane_curv        (lane_curv),
    .busy             (busy),
    .ctr_ls           (ctr_ls),
    .clamp_event      (clamp_event),
    .running          (running),
    .pitch_d          (pitch_d),
    .theta_r0         (theta_r0),
    .theta_l0         (theta_l0),
    .step_r0          (step_r0),
    .step_l0          (step_l0),
    .curv             (curv),
    .clamp            (clamp),
    .engine_busy      (engine_busy),
    .start_done       (start_done),
    .ready_apply      (ready_apply),
    .start_pass       (start_pass),
    .thresh_commit    (thresh_commit),
    .apply_taken      (apply_taken),
    .taken_toggle     (taken_toggle),
    .active_table     (active_table),
    .alpha_current    (alpha_current),
    .offset_current   (offset_current),
    .gain_current     (gain_current)
  );

endmodule
