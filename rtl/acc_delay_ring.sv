// ----------------------------------------------------------------------
// acc_delay_ring.sv
// Centre and left delay ring with pipeline flags
// ----------------------------------------------------------------------

module acc_delay_ring #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   running,
  input  logic                   busy,
  input  logic [6:0]             pitch_d,

  // word of the port register, cycle n + 1
  input  logic [95:0]            pix_word,
  input  logic                   word_passed,
  input  logic                   word_line_start,

  // centre in cycle n + D + 5, left window in cycle n + D + 4
  output logic [95:0]            centre,
  output logic [96*(TAPS+3)-1:0] left_window,

  // flags at the apply point, cycle n + D + 4
  output logic                   apply_passed,
  output logic                   apply_line_start
);

  // The newest left tap lies 3 samples past n - D for TAPS = 4 and 3, and
  // 2 samples past it for TAPS = 2.
  localparam int NEWEST     = (TAPS == 2) ? 1 : 0;
  localparam int DEPTH      = NEWEST + TAPS + 2;
  // flags are tapped at D + 1, at most 122
  localparam int FLAG_DEPTH = 123;

  logic [7:0]            pointer_q;
  logic [7:0]            read1_addr;
  logic [7:0]            read2_addr;

  logic [2:0]            stage1_write_csb_q;
  logic [2:0]            stage1_write_web_q;
  logic [2:0][7:0]       stage1_write_addr_q;
  logic [2:0][31:0]      stage1_write_data_q;
  logic [2:0]            stage1_read_csb_q;
  logic [2:0][7:0]       stage1_read_addr_q;
  logic [2:0][31:0]      stage1_dout;
  logic [2:0][31:0]      stage1_capture_q;

  logic [2:0]            stage2_write_csb_q;
  logic [2:0]            stage2_write_web_q;
  logic [2:0][7:0]       stage2_write_addr_q;
  logic [2:0][31:0]      stage2_write_data_q;
  logic [2:0]            stage2_read_csb_q;
  logic [2:0][7:0]       stage2_read_addr_q;
  logic [2:0][31:0]      stage2_dout;
  logic [2:0][31:0]      stage2_capture_q;

  logic [DEPTH:1][95:0]  history_q;
  logic [95:0]           left_newest;

  logic                  flags_clear;
  logic [FLAG_DEPTH-1:0] passed_line_q;
  logic [FLAG_DEPTH-1:0] start_line_q;
  logic [6:0]            flag_tap;

  // ----------------------------------------------------------------------
  // Pointer and read addresses
  // ----------------------------------------------------------------------

  // Stage 1 is read D + 1 cycles after its write and stage 2 D - 7 cycles
  // after its write. The centre x[n] is then captured for cycle n + D + 5
  // and the newest left word x[n - D + 3] for cycle n + D + 4. At D = 8
  // stage 2 reads one cycle after the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= '0;
    end else begin
      pointer_q <= pointer_q + 8'd1;
    end
  end

  assign read1_addr = pointer_q - 8'(pitch_d) - 8'd1;
  assign read2_addr = pointer_q - 8'(pitch_d) + 8'd7;

  // ----------------------------------------------------------------------
  // Macro registers, one set per macro
  // ----------------------------------------------------------------------

  for (genvar b = 0; b < 3; b++) begin : g_bank
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        stage1_write_csb_q[b] <= 1'b1;
        stage1_write_web_q[b] <= 1'b1;
        stage1_read_csb_q[b]  <= 1'b1;
      end else begin
        stage1_write_csb_q[b] <= 1'b0;
        stage1_write_web_q[b] <= 1'b0;
        stage1_read_csb_q[b]  <= 1'b0;
      end
      stage1_write_addr_q[b] <= pointer_q;
      stage1_write_data_q[b] <= pix_word[32*b +: 32];
      stage1_read_addr_q[b]  <= read1_addr;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        stage2_write_csb_q[b] <= 1'b1;
        stage2_write_web_q[b] <= 1'b1;
        stage2_read_csb_q[b]  <= 1'b1;
      end else begin
        stage2_write_csb_q[b] <= 1'b0;
        stage2_write_web_q[b] <= 1'b0;
        stage2_read_csb_q[b]  <= 1'b0;
      end
      stage2_write_addr_q[b] <= pointer_q;
      stage2_write_data_q[b] <= stage1_capture_q[b];
      stage2_read_addr_q[b]  <= read2_addr;
    end

    always_ff @(posedge clk) begin
      stage1_capture_q[b] <= stage1_dout[b];
      stage2_capture_q[b] <= stage2_dout[b];
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1, input words
  // ----------------------------------------------------------------------

  acc_sram u_stage1_bank0 (
    .clk    (clk),
    .csb0   (stage1_write_csb_q[0]),
    .web0   (stage1_write_web_q[0]),
    .wmask0 (4'hf),
    .addr0  (stage1_write_addr_q[0]),
    .din0   (stage1_write_data_q[0]),
    .dout0  (),
    .csb1   (stage1_read_csb_q[0]),
    .addr1  (stage1_read_addr_q[0]),
    .dout1  (stage1_dout[0])
  );

  acc_sram u_stage1_bank1 (
    .clk    (clk),
    .csb0   (stage1_write_csb_q[1]),
    .web0   (stage1_write_web_q[1]),
    .wmask0 (4'hf),
    .addr0  (stage1_write_addr_q[1]),
    .din0   (stage1_write_data_q[1]),
    .dout0  (),
    .csb1   (stage1_read_csb_q[1]),
    .addr1  (stage1_read_addr_q[1]),
    .dout1  (stage1_dout[1])
  );

  acc_sram u_stage1_bank2 (
    .clk    (clk),
    .csb0   (stage1_write_csb_q[2]),
    .web0   (stage1_write_web_q[2]),
    .wmask0 (4'hf),
    .addr0  (stage1_write_addr_q[2]),
    .din0   (stage1_write_data_q[2]),
    .dout0  (),
    .csb1   (stage1_read_csb_q[2]),
    .addr1  (stage1_read_addr_q[2]),
    .dout1  (stage1_dout[2])
  );

  // ----------------------------------------------------------------------
  // Stage 2, centre words
  // ----------------------------------------------------------------------

  acc_sram u_stage2_bank0 (
    .clk    (clk),
    .csb0   (stage2_write_csb_q[0]),
    .web0   (stage2_write_web_q[0]),
    .wmask0 (4'hf),
    .addr0  (stage2_write_addr_q[0]),
    .din0   (stage2_write_data_q[0]),
    .dout0  (),
    .csb1   (stage2_read_csb_q[0]),
    .addr1  (stage2_read_addr_q[0]),
    .dout1  (stage2_dout[0])
  );

  acc_sram u_stage2_bank1 (
    .clk    (clk),
    .csb0   (stage2_write_csb_q[1]),
    .web0   (stage2_write_web_q[1]),
    .wmask0 (4'hf),
    .addr0  (stage2_write_addr_q[1]),
    .din0   (stage2_write_data_q[1]),
    .dout0  (),
    .csb1   (stage2_read_csb_q[1]),
    .addr1  (stage2_read_addr_q[1]),
    .dout1  (stage2_dout[1])
  );

  acc_sram u_stage2_bank2 (
    .clk    (clk),
    .csb0   (stage2_write_csb_q[2]),
    .web0   (stage2_write_web_q[2]),
    .wmask0 (4'hf),
    .addr0  (stage2_write_addr_q[2]),
    .din0   (stage2_write_data_q[2]),
    .dout0  (),
    .csb1   (stage2_read_csb_q[2]),
    .addr1  (stage2_read_addr_q[2]),
    .dout1  (stage2_dout[2])
  );

  // ----------------------------------------------------------------------
  // Centre and left window
  // ----------------------------------------------------------------------

  assign centre      = stage1_capture_q;
  assign left_newest = stage2_capture_q;

  always_ff @(posedge clk) begin
    history_q <= {history_q[DEPTH-1:1], left_newest};
  end

  for (genvar e = 0; e < TAPS + 3; e++) begin : g_left
    if (NEWEST + e == 0) begin : g_capture
      assign left_window[96*e +: 96] = left_newest;
    end else begin : g_history
      assign left_window[96*e +: 96] = history_q[NEWEST+e];
    end
  end

  // ----------------------------------------------------------------------
  // Pipeline flags
  // ----------------------------------------------------------------------

  // The flags are cleared whenever the core is stopped and empty, because
  // D may change then and a deeper tap must not find flags of an old line.
  assign flags_clear = rst || (!running && !busy);
  assign flag_tap    = pitch_d + 7'd1;

  always_ff @(posedge clk) begin
    if (flags_clear) begin
      passed_line_q    <= '0;
      start_line_q     <= '0;
      apply_passed     <= 1'b0;
      apply_line_start <= 1'b0;
    end else begin
      passed_line_q    <= {passed_line_q[FLAG_DEPTH-2:0], word_passed};
      start_line_q     <= {start_line_q[FLAG_DEPTH-2:0], word_line_start};
      apply_passed     <= passed_line_q[flag_tap];
      apply_line_start <= start_line_q[flag_tap];
    end
  end

endmodule
