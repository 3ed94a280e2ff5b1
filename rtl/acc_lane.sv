// ----------------------------------------------------------------------
// acc_lane.sv
// Phase loops, interpolators and arbitration of one tap
// ----------------------------------------------------------------------

module acc_lane #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // lane settings
  input  logic                   apply,
  input  logic [19:0]            theta_r0,
  input  logic [19:0]            theta_l0,
  input  logic [23:0]            step_r0,
  input  logic [23:0]            step_l0,
  input  logic [15:0]            curv,

  // samples
  input  logic [12*(TAPS+3)-1:0] right_window,
  input  logic [12*(TAPS+3)-1:0] left_window,
  input  logic [11:0]            centre,

  // segment and region
  input  logic [3:0]             right_fit,
  input  logic [3:0]             left_fit,
  input  logic                   passed,
  input  logic [3:0]             code,
  input  logic [95:0]            thresh,

  // result
  output logic [12:0]            result,
  output logic                   compared,
  output logic [2:0]             class_id,
  output logic [11:0]            magnitude,
  output logic                   clamp
);

  logic        load;
  logic [1:0]  right_offset;
  logic [3:0]  right_phase;
  logic        right_range;
  logic [1:0]  left_offset;
  logic [3:0]  left_phase;
  logic        left_range;
  logic [11:0] right_value;
  logic [11:0] left_value;

  logic [1:0]  right_offset_q;
  logic [1:0]  left_offset_q;
  logic [3:0]  range_q;
  logic [2:0]  segment_q;
  logic [11:0] centre_q;
  logic [11:0] centre_q2;
  logic        compare;
  logic [11:0] threshold;

  // ----------------------------------------------------------------------
  // Phase loops
  // ----------------------------------------------------------------------

  // Each lane keeps its own copy of the load strobe to limit its fanout,
  // and the keep stops synthesis from merging the eight copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
    end else begin
      load <= apply;
    end
  end

  acc_phase_loop u_right_loop (
    .clk          (clk),
    .load         (load),
    .theta_start  (theta_r0),
    .step_start   (step_r0),
    .curv         (curv),
    .tap_offset   (right_offset),
    .phase        (right_phase),
    .out_of_range (right_range)
  );

  acc_phase_loop u_left_loop (
    .clk          (clk),
    .load         (load),
    .theta_start  (theta_l0),
    .step_start   (step_l0),
    .curv         (curv),
    .tap_offset   (left_offset),
    .phase        (left_phase),
    .out_of_range (left_range)
  );

  // ----------------------------------------------------------------------
  // Interpolators
  // ----------------------------------------------------------------------

  acc_interpolator #(
    .TAPS (TAPS)
  ) u_right (
    .clk        (clk),
    .window     (right_window),
    .tap_offset (right_offset),
    .phase      (right_phase),
    .neighbour  (right_value)
  );

  acc_interpolator #(
    .TAPS (TAPS)
  ) u_left (
    .clk        (clk),
    .window     (left_window),
    .tap_offset (left_offset),
    .phase      (left_phase),
    .neighbour  (left_value)
  );

  // ----------------------------------------------------------------------
  // Segment test, clamp flag and centre alignment
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    right_offset_q <= right_offset;
    left_offset_q  <= left_offset;
    range_q        <= {range_q[2:0], right_range | left_range};
    segment_q      <= {segment_q[1:0], right_fit[right_offset_q] & left_fit[left_offset_q]};
    centre_q       <= centre;
    centre_q2      <= centre_q;
  end

  // ----------------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------------

  assign compare   = passed && !code[3] && segment_q[2];
  assign threshold = thresh[12*code[2:0] +: 12];

  acc_arbiter u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .centre       (centre_q2),
    .left         (left_value),
    .right        (right_value),
    .compare      (compare),
    .threshold    (threshold),
    .class_code   (code[2:0]),
    .out_of_range (range_q[3]),
    .result       (result),
    .compared     (compared),
    .class_id     (class_id),
    .magnitude    (magnitude),
    .clamp        (clamp)
  );

endmodule
