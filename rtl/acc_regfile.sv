// ----------------------------------------------------------------------
// acc_regfile.sv
// Configuration registers, write rules and read mux
// ----------------------------------------------------------------------

module acc_regfile #(
  parameter int TAPS = 4
) (
  input  logic         aclk,
  input  logic         axi_reset,
  input  logic         core_reset,
  input  logic         scan_en,

  // access from the slave
  input  logic         access,
  input  logic         access_write,
  input  logic [10:0]  access_word,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_wstrb,
  output logic         access_error,
  output logic         access_table,
  output logic [31:0]  access_rdata,

  // region table port 0
  output logic         table_issue,
  output logic         table_write,
  output logic         table_b,
  output logic [7:0]   table_addr,

  // core state, read across from clk
  input  logic         running,
  input  logic         busy,
  input  logic         active_table,
  input  logic [6:0]   pitch_d,
  input  logic [15:0]  line_errors,
  input  logic [7:0]   clamp,
  input  logic [159:0] mean,
  input  logic [95:0]  thresh,
  input  logic         taken_toggle,

  // control and settings
  output logic         enable,
  output logic         pending,
  output logic         clamp_clear,
  output logic [7:0]   clamp_clear_mask,
  output logic [10:0]  pitch,
  output logic [3:0]   alpha,
  output logic         table_sel,
  output logic [95:0]  class_offset,
  output logic [63:0]  class_gain,
  output logic [159:0] lane_theta_r0,
  output logic [159:0] lane_theta_l0,
  output logic [191:0] lane_step_r0,
  output logic [191:0] lane_step_l0,
  output logic [127:0] lane_curv
);

  localparam logic [31:0] ID_VALUE = 32'hACC0_0100 + 32'(TAPS);

  localparam logic [10:0] PITCH_DEFAULT  = 11'd1024;
  localparam logic [10:0] PITCH_MIN      = 11'd128;
  localparam logic [10:0] PITCH_MAX      = 11'd1936;
  localparam logic [3:0]  ALPHA_DEFAULT  = 4'd4;
  localparam logic [3:0]  ALPHA_MAX      = 4'd8;
  localparam logic [11:0] OFFSET_DEFAULT = 12'd4095;

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  logic       is_id;
  logic       is_ctrl;
  logic       is_apply;
  logic       is_status;
  logic       is_pitch;
  logic       is_alpha;
  logic       is_table_sel;
  logic       is_line_errors;
  logic       is_clamp;
  logic       is_class;
  logic       is_mean;
  logic       is_thresh;
  logic       is_lane;
  logic       is_table;
  logic       listed;
  logic       read_only;
  logic       core_resource;
  logic       shadowed;
  logic [2:0] index;
  logic [2:0] field;

  assign index = access_word[2:0];
  assign field = access_word[2:0];

  always_comb begin
    is_id          = (access_word == 11'h000);
    is_ctrl        = (access_word == 11'h001);
    is_apply       = (access_word == 11'h002);
    is_status      = (access_word == 11'h003);
    is_pitch       = (access_word == 11'h004);
    is_alpha       = (access_word == 11'h005);
    is_table_sel   = (access_word == 11'h006);
    is_line_errors = (access_word == 11'h007);
    is_clamp       = (access_word == 11'h008);
    is_class       = (access_word[10:3] == 8'h02);
    is_mean        = (access_word[10:3] == 8'h03);
    is_thresh      = (access_word[10:3] == 8'h04);
    is_lane        = (access_word[10:6] == 5'h01) && (field <= 3'd4);
    is_table       = (access_word[10:9] == 2'b10);
  end

  assign table_b    = access_word[8];
  assign table_addr = access_word[7:0];

  assign listed = is_id | is_ctrl | is_apply | is_status | is_pitch | is_alpha
                | is_table_sel | is_line_errors | is_clamp | is_class | is_mean
                | is_thresh | is_lane | is_table;

  assign read_only     = is_id | is_status | is_line_errors | is_mean | is_thresh;
  assign core_resource = is_status | is_line_errors | is_clamp | is_mean | is_thresh | is_table;
  assign shadowed      = is_alpha | is_table_sel | is_class | is_lane;

  // ------------------------------------------------------------------
  // Write rules
  // ------------------------------------------------------------------

  logic [10:0] byte_mask;
  logic [10:0] pitch_q;
  logic [3:0]  alpha_q;
  logic        table_sel_q;
  logic [10:0] pitch_next;
  logic [3:0]  alpha_next;
  logic        pitch_bad;
  logic        alpha_bad;
  logic        write_error;
  logic        read_error;
  logic        commit;

  assign byte_mask = {{3{access_wstrb[1]}}, {8{access_wstrb[0]}}};

  // value checks on the register as it would be after the write
  assign pitch_next = (pitch_q & ~byte_mask) | (access_wdata[10:0] & byte_mask);
  assign alpha_next = (alpha_q & ~byte_mask[3:0]) | (access_wdata[3:0] & byte_mask[3:0]);
  assign pitch_bad  = (pitch_next < PITCH_MIN) || (pitch_next > PITCH_MAX);
  assign alpha_bad  = (alpha_next > ALPHA_MAX);

  assign write_error = !listed
                     || read_only
                     || (core_resource && core_reset)
                     || (is_pitch && (enable || pitch_bad))
                     || (is_alpha && alpha_bad)
                     || (shadowed && pending)
                     || (is_table && (pending || (table_b == active_table)));

  assign read_error = !listed || (core_resource && core_reset);

  assign access_error = access_write ? write_error : read_error;
  assign access_table = is_table && !read_error;
  assign commit       = access && access_write && !write_error;

  // A table access reaches the macro in the cycle after the decision,
  // which is also when the response is raised.
  assign table_issue = access && is_table && !access_error;
  assign table_write = access_write;

  // ------------------------------------------------------------------
  // Enable and pending
  // ------------------------------------------------------------------

  logic taken_seen;
  logic taken;
  logic write_enable;
  logic write_apply;

  assign taken        = (taken_toggle != taken_seen);
  assign write_enable = commit && is_ctrl && access_wstrb[0];
  assign write_apply  = commit && is_apply && access_wstrb[0] && access_wdata[0];

  always_ff @(posedge aclk) begin
    if (core_reset) begin
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= taken_toggle;
    end
  end

  // A write decided in the cycle that also sees a start or apply taken
  // saw PENDING at 1, so clearing it first keeps the write rules exact.
  always_ff @(posedge aclk) begin
    if (axi_reset || core_reset) begin
      enable  <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (taken) begin
        pending <= 1'b0;
      end
      if (write_enable && !access_wdata[0]) begin
        enable  <= 1'b0;
        pending <= 1'b0;
      end
      if (write_enable && access_wdata[0] && !enable) begin
        enable  <= 1'b1;
        pending <= 1'b1;
      end
      if (write_apply && enable && running && !pending) begin
        pending <= 1'b1;
      end
    end
  end

  // CLAMP write one to clear, a level for this aclk cycle
  assign clamp_clear      = access && access_write && is_clamp && !core_reset;
  assign clamp_clear_mask = access_wdata[7:0] & {8{access_wstrb[0]}};

  // ------------------------------------------------------------------
  // PITCH, ALPHA and TABLE_SEL
  // ------------------------------------------------------------------

  acc_strobed_register #(
    .WIDTH   (11),
    .DEFAULT (PITCH_DEFAULT)
  ) u_pitch (
    .aclk    (aclk),
    .reset   (axi_reset),
    .scan_en (scan_en),
    .write   (commit && is_pitch),
    .strobe  (access_wstrb[1:0]),
    .data    (access_wdata[10:0]),
    .value   (pitch_q)
  );

  acc_strobed_register #(
    .WIDTH   (4),
    .DEFAULT (ALPHA_DEFAULT)
  ) u_alpha (
    .aclk    (aclk),
    .reset   (axi_reset),
    .scan_en (scan_en),
    .write   (commit && is_alpha),
    .strobe  (access_wstrb[0]),
    .data    (access_wdata[3:0]),
    .value   (alpha_q)
  );

  acc_strobed_register #(
    .WIDTH   (1),
    .DEFAULT (1'b0)
  ) u_table_sel (
    .aclk    (aclk),
    .reset   (axi_reset),
    .scan_en (scan_en),
    .write   (commit && is_table_sel),
    .strobe  (access_wstrb[0]),
    .data    (access_wdata[0]),
    .value   (table_sel_q)
  );

  assign pitch     = pitch_q;
  assign alpha     = alpha_q;
  assign table_sel = table_sel_q;

  // ------------------------------------------------------------------
  // CLASS registers
  // ------------------------------------------------------------------

  logic [11:0] offset_q [8];
  logic [7:0]  gain_q [8];

  for (genvar k = 0; k < 8; k++) begin : g_class
    logic class_write;

    assign class_write = commit && is_class && (index == 3'(k));

    acc_strobed_register #(
      .WIDTH   (12),
      .DEFAULT (OFFSET_DEFAULT)
    ) u_offset (
      .aclk    (aclk),
      .reset   (axi_reset),
      .scan_en (scan_en),
      .write   (class_write),
      .strobe  (access_wstrb[1:0]),
      .data    (access_wdata[11:0]),
      .value   (offset_q[k])
    );

    acc_strobed_register #(
      .WIDTH   (8),
      .DEFAULT (8'd0)
    ) u_gain (
      .aclk    (aclk),
      .reset   (axi_reset),
      .scan_en (scan_en),
      .write   (class_write),
      .strobe  (access_wstrb[2]),
      .data    (access_wdata[23:16]),
      .value   (gain_q[k])
    );

    assign class_offset[12*k+11:12*k] = offset_q[k];
    assign class_gain[8*k+7:8*k]      = gain_q[k];
  end

  // ------------------------------------------------------------------
  // LANE registers
  // ------------------------------------------------------------------

  logic [19:0] theta_r0_q [8];
  logic [19:0] theta_l0_q [8];
  logic [23:0] step_r0_q [8];
  logic [23:0] step_l0_q [8];
  logic [15:0] curv_q [8];

  for (genvar t = 0; t < 8; t++) begin : g_lane
    logic [4:0] field_write;

    for (genvar f = 0; f < 5; f++) begin : g_field
      assign field_write[f] = commit && is_lane && (access_word[5:3] == 3'(t)) && (field == 3'(f));
    end

    acc_strobed_register #(
      .WIDTH   (20)
    ) u_theta_r0 (
      .aclk    (aclk),
      .reset   (axi_reset),
      .scan_en (scan_en),
      .write   (field_write[0]),
      .strobe  (access_wstrb[2:0]),
      .data    (access_wdata[19:0]),
      .value   (theta_r0_q[t])
    );

    acc_strobed_register #(
      .WIDTH   (20)
    ) u_theta_l0 (
      .aclk    (aclk),
      .reset   (axi_reset),
      .scan_en (scan_en),
      .write   (field_write[1]),
      .strobe  (access_wstrb[2:0]),
      .data    (access_wdata[19:0]),
      .value   (theta_l0_q[t])
    );

    acc_strobed_register #(
      .WIDTH   (24)
    ) u_step_r0 (
      .aclk    (aclk),
      .reset   (axi_reset),
      .scan_en (scan_en),
      .write   (field_write[2]),
      .strobe  (access_wstrb[2:0]),
      .data    (access_wdata[23:0]),
      .value   (step_r0_q[t])
    );

    acc_strobed_register #(
      .WIDTH   (24)
    ) u_step_l0 (
      .aclk    (aclk),
      .reset   (axi_reset),
      .scan_en (scan_en),
      .write   (field_write[3]),
      .strobe  (access_wstrb[2:0]),
      .data    (access_wdata[23:0]),
      .value   (step_l0_q[t])
    );

    acc_strobed_register #(
      .WIDTH   (16)
    ) u_curv (
      .aclk    (aclk),
      .reset   (axi_reset),
      .scan_en (scan_en),
      .write   (field_write[4]),
      .strobe  (access_wstrb[1:0]),
      .data    (access_wdata[15:0]),
      .value   (curv_q[t])
    );

    assign lane_theta_r0[20*t+19:20*t] = theta_r0_q[t];
    assign lane_theta_l0[20*t+19:20*t] = theta_l0_q[t];
    assign lane_step_r0[24*t+23:24*t]  = step_r0_q[t];
    assign lane_step_l0[24*t+23:24*t]  = step_l0_q[t];
    assign lane_curv[16*t+15:16*t]     = curv_q[t];
  end

  // ------------------------------------------------------------------
  // Read mux
  // ------------------------------------------------------------------

  logic [2:0]  lane;
  logic [19:0] mean_word;
  logic [11:0] thresh_word;

  assign lane        = access_word[5:3];
  assign mean_word   = mean[20*index +: 20];
  assign thresh_word = thresh[12*index +: 12];

  always_comb begin
    access_rdata = '0;

    if (is_id) begin
      access_rdata = ID_VALUE;
    end
    if (is_ctrl) begin
      access_rdata[0] = enable;
      access_rdata[8] = core_reset;
    end
    if (is_apply) begin
      access_rdata[0] = pending;
    end
    if (is_status) begin
      access_rdata[0]     = running;
      access_rdata[1]     = !running && !busy;
      access_rdata[4]     = active_table;
      access_rdata[30:24] = pitch_d;
    end
    if (is_pitch) begin
      access_rdata[10:0] = pitch_q;
    end
    if (is_alpha) begin
      access_rdata[3:0] = alpha_q;
    end
    if (is_table_sel) begin
      access_rdata[0] = table_sel_q;
    end
    if (is_line_errors) begin
      access_rdata[15:0] = line_errors;
    end
    if (is_clamp) begin
      access_rdata[7:0] = clamp;
    end
    if (is_class) begin
      access_rdata[11:0]  = offset_q[index];
      access_rdata[23:16] = gain_q[index];
    end
    if (is_mean) begin
      access_rdata[19:0] = mean_word;
    end
    if (is_thresh) begin
      access_rdata[11:0] = thresh_word;
    end

    // signed fields read back sign-extended
    if (is_lane) begin
      case (field)
        3'd0:    access_rdata = {{12{theta_r0_q[lane][19]}}, theta_r0_q[lane]};
        3'd1:    access_rdata = {{12{theta_l0_q[lane][19]}}, theta_l0_q[lane]};
        3'd2:    access_rdata = {{8{step_r0_q[lane][23]}}, step_r0_q[lane]};
        3'd3:    access_rdata = {{8{step_l0_q[lane][23]}}, step_l0_q[lane]};
        default: access_rdata = {{16{curv_q[lane][15]}}, curv_q[lane]};
      endcase
    end
  end

endmodule
