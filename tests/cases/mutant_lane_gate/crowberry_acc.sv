// ----------------------------------------------------------------------
// crowberry_acc.sv
// Block top with the lane clock gate always open
// ----------------------------------------------------------------------

module crowberry_acc #(
  parameter int TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // pixel stream, west edge
  input  logic         pix_valid,
  input  logic         pix_line_start,
  input  logic [95:0]  pix_data,

  // results, east edge
  output logic         flag_valid,
  output logic         flag_line_start,
  output logic [103:0] flag_data,

  // AXI4-Lite, north edge
  input  logic         aclk,
  input  logic         aresetn,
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

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int WINDOW = TAPS + 3;

  // control
  logic                   core_rst;
  logic                   running;
  logic [6:0]             pitch_d;
  logic                   busy;
  logic [159:0]           theta_r0;
  logic [159:0]           theta_l0;
  logic [191:0]           step_r0;
  logic [191:0]           step_l0;
  logic [127:0]           curv;
  logic [31:0]            table_rd_data;
  logic [95:0]            thresh;
  logic [15:0]            line_errors;

  // stream
  logic [95:0]            pix_word;
  logic [96*WINDOW-1:0]   right_window;
  logic [96*WINDOW-1:0]   left_window;
  logic [95:0]            centre;
  logic                   word_passed;
  logic                   word_line_start;

  // sequencing
  logic                   ctr_ls;
  logic                   apply_passed;
  logic [3:0]             right_fit;
  logic [3:0]             left_fit;
  logic                   table_rd_en;
  logic [7:0]             table_rd_addr;
  logic                   thr_ls;
  logic                   compare_passed;
  logic                   st_ls;
  logic                   result_passed;
  logic                   result_line_start;

  // lanes
  logic                   lane_clk;
  logic [103:0]           result_data;
  logic [7:0]             st_valid;
  logic [23:0]            st_class;
  logic [95:0]            st_mag;
  logic [7:0]             clamp_event;

  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Control unit
  // ----------------------------------------------------------------------

  acc_control #(
    .TAPS (TAPS)
  ) u_control (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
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
    .core_rst      (core_rst),
    .running       (running),
    .pitch_d       (pitch_d),
    .busy          (busy),
    .ctr_ls        (ctr_ls),
    .theta_r0      (theta_r0),
    .theta_l0      (theta_l0),
    .step_r0       (step_r0),
    .step_l0       (step_l0),
    .curv          (curv),
    .table_rd_en   (table_rd_en),
    .table_rd_addr (table_rd_addr),
    .table_rd_data (table_rd_data),
    .thr_ls        (thr_ls),
    .thresh        (thresh),
    .st_ls         (st_ls),
    .st_valid      (st_valid),
    .st_class      (st_class),
    .st_mag        (st_mag),
    .clamp_event   (clamp_event),
    .line_errors   (line_errors)
  );

  // ----------------------------------------------------------------------
  // Input stage and delay ring
  // ----------------------------------------------------------------------

  acc_input_stage #(
    .TAPS (TAPS)
  ) u_input (
    .clk             (clk),
    .rst             (core_rst),
    .running         (running),
    .pitch_d         (pitch_d),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_data        (pix_data),
    .pix_word        (pix_word),
    .right_window    (right_window),
    .word_passed     (word_passed),
    .word_line_start (word_line_start),
    .busy            (busy),
    .line_errors     (line_errors)
  );

  acc_delay_ring #(
    .TAPS (TAPS)
  ) u_ring (
    .clk              (clk),
    .rst              (core_rst),
    .running          (running),
    .busy             (busy),
    .pitch_d          (pitch_d),
    .pix_word         (pix_word),
    .word_passed      (word_passed),
    .word_line_start  (word_line_start),
    .centre           (centre),
    .left_window      (left_window),
    .apply_passed     (apply_passed),
    .apply_line_start (ctr_ls)
  );

  acc_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clk               (clk),
    .rst               (core_rst),
    .pitch_d           (pitch_d),
    .apply_passed      (apply_passed),
    .apply_line_start  (ctr_ls),
    .right_fit         (right_fit),
    .left_fit          (left_fit),
    .table_rd_en       (table_rd_en),
    .table_rd_addr     (table_rd_addr),
    .thr_ls            (thr_ls),
    .compare_passed    (compare_passed),
    .st_ls             (st_ls),
    .result_passed     (result_passed),
    .result_line_start (result_line_start)
  );

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  // The gate also opens in a core reset so that the lane result
  // registers see their synchronous reset.
  acc_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (1'b1 || core_rst),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  for (genvar t = 0; t < 8; t++) begin : g_lane
    logic [12*WINDOW-1:0] lane_right;
    logic [12*WINDOW-1:0] lane_left;

    for (genvar e = 0; e < WINDOW; e++) begin : g_word
      assign lane_right[12*e +: 12] = right_window[96*e + 12*t +: 12];
      assign lane_left[12*e +: 12]  = left_window[96*e + 12*t +: 12];
    end

    acc_lane #(
      .TAPS (TAPS)
    ) u_lane (
      .clk          (lane_clk),
      .rst          (core_rst),
      .apply        (ctr_ls),
      .theta_r0     (theta_r0[20*t +: 20]),
      .theta_l0     (theta_l0[20*t +: 20]),
      .step_r0      (step_r0[24*t +: 24]),
      .step_l0      (step_l0[24*t +: 24]),
      .curv         (curv[16*t +: 16]),
      .right_window (lane_right),
      .left_window  (lane_left),
      .centre       (centre[12*t +: 12]),
      .right_fit    (right_fit),
      .left_fit     (left_fit),
      .passed       (compare_passed),
      .code         (table_rd_data[4*t +: 4]),
      .thresh       (thresh),
      .result       (result_data[13*t +: 13]),
      .compared     (st_valid[t]),
      .class_id     (st_class[3*t +: 3]),
      .magnitude    (st_mag[12*t +: 12]),
      .clamp        (clamp_event[t])
    );
  end

  // ----------------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------------

  acc_output_stage u_output (
    .clk               (clk),
    .rst               (core_rst),
    .result_passed     (result_passed),
    .result_line_start (result_line_start),
    .result_data       (result_data),
    .flag_valid        (flag_valid),
    .flag_line_start   (flag_line_start),
    .flag_data         (flag_data)
  );

endmodule
