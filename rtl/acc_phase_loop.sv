// ----------------------------------------------------------------------
// acc_phase_loop.sv
// Pitch-phase accumulator with window decode
// ----------------------------------------------------------------------

module acc_phase_loop (
  input  logic               clk,
  input  logic               load,
  input  logic signed [19:0] theta_start,
  input  logic signed [23:0] step_start,
  input  logic signed [15:0] curv,
  output logic        [1:0]  tap_offset,
  output logic        [3:0]  phase,
  output logic               out_of_range
);

  logic signed [19:0] theta_q;
  logic signed [23:0] step_q;
  logic signed [19:0] theta;
  logic signed [19:0] theta_first;
  logic signed [23:0] step_base;

  // ----------------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------------

  // theta of the column at the select stage, from the previous column
  assign theta = theta_q + 20'(step_q >>> 8);

  // The start values arrive one cycle after the apply point, so the load
  // stores column 1 from its own adder and keeps the select path free of
  // the load. Columns 0 and 1 are never compared at any pitch.
  assign theta_first = theta_start + 20'(step_start >>> 8);
  assign step_base   = load ? step_start : step_q;

  always_ff @(posedge clk) begin
    theta_q <= load ? theta_first : theta;
    step_q  <= step_base + 24'(curv);
  end

  // ----------------------------------------------------------------------
  // Clamp and window decode
  // ----------------------------------------------------------------------

  assign out_of_range = (theta[19:17] != 3'b000) && (theta[19:17] != 3'b111);

  always_comb begin
    if (!out_of_range) begin
      tap_offset = {~theta[17], theta[16]};
      phase      = theta[15:12];
    end else if (theta[19]) begin
      tap_offset = 2'd0;
      phase      = 4'd0;
    end else begin
      tap_offset = 2'd3;
      phase      = 4'd15;
    end
  end

endmodule
