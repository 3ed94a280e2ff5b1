// ----------------------------------------------------------------------
// acc_arbiter.sv
// Double arbitration of one lane
// ----------------------------------------------------------------------

module acc_arbiter (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] centre,
  input  logic [11:0] left,
  input  logic [11:0] right,
  input  logic        compare,
  input  logic [11:0] threshold,
  input  logic [2:0]  class_code,
  input  logic        out_of_range,
  output logic [12:0] result,
  output logic        compared,
  output logic [2:0]  class_id,
  output logic [11:0] magnitude,
  output logic        clamp
);

  logic signed [12:0] diff_left;
  logic signed [12:0] diff_right;
  logic signed [12:0] diff_left_q;
  logic signed [12:0] diff_right_q;
  logic        [11:0] mag_left_q;
  logic        [11:0] mag_right_q;
  logic               flag;
  logic               take_left;
  logic signed [12:0] chosen;
  logic        [11:0] saturated;
  logic        [11:0] nearest;

  // ----------------------------------------------------------------------
  // Difference and magnitude
  // ----------------------------------------------------------------------

  assign diff_left  = $signed({1'b0, centre}) - $signed({1'b0, left});
  assign diff_right = $signed({1'b0, centre}) - $signed({1'b0, right});

  always_ff @(posedge clk) begin
    diff_left_q  <= diff_left;
    diff_right_q <= diff_right;
    mag_left_q   <= diff_left[12] ? 12'(-diff_left) : diff_left[11:0];
    mag_right_q  <= diff_right[12] ? 12'(-diff_right) : diff_right[11:0];
  end

  // ----------------------------------------------------------------------
  // Compare, arbitration and saturation
  // ----------------------------------------------------------------------

  assign flag      = (mag_left_q > threshold) && (mag_right_q > threshold);
  assign take_left = mag_left_q <= mag_right_q;
  assign chosen    = take_left ? diff_left_q : diff_right_q;
  assign nearest   = take_left ? mag_left_q : mag_right_q;

  always_comb begin
    if (chosen > 13'sd2047) begin
      saturated = 12'h7ff;
    end else if (chosen < -13'sd2048) begin
      saturated = 12'h800;
    end else begin
      saturated = chosen[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result    <= '0;
      compared  <= 1'b0;
      class_id  <= '0;
      magnitude <= '0;
      clamp     <= 1'b0;
    end else begin
      result    <= compare ? {flag, saturated} : 13'd0;
      compared  <= compare;
      class_id  <= compare ? class_code : 3'd0;
      magnitude <= compare ? nearest : 12'd0;
      clamp     <= compare && out_of_range;
    end
  end

endmodule
