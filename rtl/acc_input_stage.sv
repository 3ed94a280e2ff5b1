// ----------------------------------------------------------------------
// acc_input_stage.sv
// Pixel port registers, line tracking and right window
// ----------------------------------------------------------------------

module acc_input_stage #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   running,
  input  logic [6:0]             pitch_d,

  // west pins
  input  logic                   pix_valid,
  input  logic                   pix_line_start,
  input  logic [95:0]            pix_data,

  // word of the port register and the right window
  output logic [95:0]            pix_word,
  output logic [96*(TAPS+3)-1:0] right_window,
  output logic                   word_passed,
  output logic                   word_line_start,

  // status
  output logic                   busy,
  output logic [15:0]            line_errors
);

  // The newest right tap lies 3 samples past n + D for TAPS = 4 and 2
  // samples past it otherwise.
  localparam int NEWEST = (TAPS == 4) ? 0 : 1;
  localparam int DEPTH  = NEWEST + TAPS + 2;
  localparam logic [8:0] NO_LINE = 9'd511;

  logic                 valid_q;
  logic                 line_start_q;
  logic [95:0]          pix_q;
  logic [DEPTH:1][95:0] history_q;

  logic                 line_start;
  logic [8:0]           position;
  logic [8:0]           position_q;
  logic                 in_line;
  logic                 accepted;
  logic                 accepted_q;
  logic                 in_accepted;
  logic                 invalid_seen_q;
  logic                 stray_seen_q;
  logic                 invalid_word;
  logic                 short_gap;
  logic                 stray_word;
  logic [7:0]           drain_q;

  // ----------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q      <= 1'b0;
      line_start_q <= 1'b0;
    end else begin
      valid_q      <= pix_valid;
      line_start_q <= pix_line_start;
    end
  end

  always_ff @(posedge clk) begin
    pix_q <= pix_data;
  end

  assign pix_word = pix_q;

  // ----------------------------------------------------------------------
  // Right window
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    history_q <= {history_q[DEPTH-1:1], pix_q};
  end

  for (genvar e = 0; e < TAPS + 3; e++) begin : g_right
    if (DEPTH - e == 0) begin : g_port
      assign right_window[96*e +: 96] = pix_q;
    end else begin : g_history
      assign right_window[96*e +: 96] = history_q[DEPTH-e];
    end
  end

  // ----------------------------------------------------------------------
  // Line tracking and acceptance
  // ----------------------------------------------------------------------

  assign line_start  = valid_q && line_start_q;
  assign position    = line_start ? 9'd0 : (position_q == NO_LINE) ? NO_LINE : position_q + 9'd1;
  assign in_line     = !position[8];
  assign accepted    = line_start ? running : accepted_q;
  assign in_accepted = in_line && accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= NO_LINE;
      accepted_q <= 1'b0;
    end else begin
      position_q <= position;
      accepted_q <= accepted;
    end
  end

  assign word_passed     = in_accepted && valid_q;
  assign word_line_start = line_start && running;

  // ----------------------------------------------------------------------
  // Line errors
  // ----------------------------------------------------------------------

  assign invalid_word = !valid_q && in_accepted && !invalid_seen_q;
  assign short_gap    = line_start && running && (position_q < 9'd271);
  assign stray_word   = valid_q && !in_line && running && !stray_seen_q;

  always_ff @(posedge clk) begin
    if (rst || line_start) begin
      invalid_seen_q <= 1'b0;
      stray_seen_q   <= 1'b0;
    end else begin
      invalid_seen_q <= invalid_seen_q || invalid_word;
      stray_seen_q   <= stray_seen_q || stray_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_errors <= '0;
    end else if ((invalid_word || short_gap || stray_word) && (line_errors != 16'hffff)) begin
      line_errors <= line_errors + 16'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Busy
  // ----------------------------------------------------------------------

  // Every cycle of an accepted line reloads the drain count, which then
  // covers the word until it has left the east pins in cycle n + D + 10.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= '0;
      busy    <= 1'b0;
    end else if (in_accepted) begin
      drain_q <= 8'(pitch_d) + 8'd9;
      busy    <= 1'b1;
    end else begin
      drain_q <= (drain_q == 8'd0) ? 8'd0 : drain_q - 8'd1;
      busy    <= drain_q > 8'd1;
    end
  end

endmodule
