// ----------------------------------------------------------------------
// acc_core_ctrl.sv
// Start, stop and apply with the core settings
// ----------------------------------------------------------------------

module acc_core_ctrl (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // configuration, aclk registers
  input  logic         enable,
  input  logic         pending,
  input  logic         clamp_clear,
  input  logic [7:0]   clamp_clear_mask,
  input  logic [10:0]  pitch,
  input  logic [3:0]   alpha,
  input  logic         table_sel,
  input  logic [95:0]  class_offset,
  input  logic [63:0]  class_gain,
  input  logic [159:0] lane_theta_r0,
  input  logic [159:0] lane_theta_l0,
  input  logic [191:0] lane_step_r0,
  input  logic [191:0] lane_step_l0,
  input  logic [127:0] lane_curv,

  // datapath
  input  logic         busy,
  input  logic         ctr_ls,
  input  logic [7:0]   clamp_event,
  output logic         running,
  output logic [6:0]   pitch_d,
  output logic [159:0] theta_r0,
  output logic [159:0] theta_l0,
  output logic [191:0] step_r0,
  output logic [191:0] step_l0,
  output logic [127:0] curv,
  output logic [7:0]   clamp,

  // statistics engine
  input  logic         engine_busy,
  input  logic         start_done,
  input  logic         ready_apply,
  output logic         start_pass,
  output logic         thresh_commit,
  output logic         apply_taken,
  output logic         taken_toggle,
  output logic         active_table,
  output logic [3:0]   alpha_current,
  output logic [95:0]  offset_current,
  output logic [63:0]  gain_current
);

  localparam logic [6:0] D_DEFAULT = 7'd64;

  // ------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------

  logic starting;
  logic start_load;
  logic copy_load;
  logic start_held;

  // ENABLE and PENDING must stay set through the whole start, so a stop
  // and a new start written meanwhile begin the start again.
  assign start_held    = enable && pending;
  assign start_load    = !running && !starting && start_held && !busy && !engine_busy;
  assign apply_taken   = running && ctr_ls && pending && ready_apply;
  assign copy_load     = start_load || apply_taken;
  assign start_pass    = start_load;
  assign thresh_commit = starting && start_held && start_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running      <= 1'b0;
      starting     <= 1'b0;
      taken_toggle <= 1'b0;
    end else begin
      if (start_load) begin
        starting <= 1'b1;
      end
      if (starting && !start_held) begin
        starting <= 1'b0;
      end
      if (thresh_commit) begin
        starting     <= 1'b0;
        running      <= 1'b1;
        taken_toggle <= !taken_toggle;
      end
      if (running && !enable) begin
        running <= 1'b0;
      end
      if (apply_taken) begin
        taken_toggle <= !taken_toggle;
      end
    end
  end

  // ------------------------------------------------------------------
  // Core copies of the settings
  // ------------------------------------------------------------------

  logic copy_clk;

  acc_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_load || core_rst),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  // D and the active table change only when a start is taken or an
  // apply, with RUNNING and APPLY.PENDING, so a start that a stop or an
  // AXI reset cancels leaves both as they were. PITCH and TABLE_SEL
  // cannot change while the start waits (Section 4.1).
  logic commit_clk;

  acc_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (thresh_commit || apply_taken || core_rst),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (core_rst) begin
      pitch_d      <= D_DEFAULT;
      active_table <= 1'b0;
    end else begin
      if (thresh_commit) begin
        pitch_d <= 7'((12'(pitch) + 12'd8) >> 4);
      end
      active_table <= table_sel;
    end
  end

  // The lane, class and alpha copies have no reset. Nothing reads them
  // between a core reset and the next start, which loads every one.
  always_ff @(posedge copy_clk) begin
    alpha_current  <= alpha;
    offset_current <= class_offset;
    gain_current   <= class_gain;
    theta_r0       <= lane_theta_r0;
    theta_l0       <= lane_theta_l0;
    step_r0        <= lane_step_r0;
    step_l0        <= lane_step_l0;
    curv           <= lane_curv;
  end

  // ------------------------------------------------------------------
  // CLAMP
  // ------------------------------------------------------------------

  // The clear request is an aclk level seen in two clk cycles; only the
  // first clears, so an event in the second cycle is kept.
  logic       clear_seen;
  logic [7:0] clear_bits;

  assign clear_bits = (clamp_clear && !clear_seen) ? clamp_clear_mask : 8'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_seen <= 1'b0;
      clamp      <= '0;
    end else begin
      clear_seen <= clamp_clear;
      clamp      <= (clamp & ~clear_bits) | clamp_event;
    end
  end

endmodule
