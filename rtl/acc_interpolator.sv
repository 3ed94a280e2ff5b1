// ----------------------------------------------------------------------
// acc_interpolator.sv
// Window select, weighting and tap sum
// ----------------------------------------------------------------------

module acc_interpolator #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic [12*(TAPS+3)-1:0] window,
  input  logic [1:0]             tap_offset,
  input  logic [3:0]             phase,
  output logic [11:0]            neighbour
);

  logic signed [8:0]  weight [TAPS];
  logic signed [20:0] term   [TAPS];
  logic signed [20:0] sum;
  logic signed [13:0] scaled;

  // ----------------------------------------------------------------------
  // Weight tables, in 1/128, lowest tap first
  // ----------------------------------------------------------------------

  if (TAPS == 4) begin : g_cubic
    always_comb begin
      case (phase)
        4'd0:  weight = '{ 9'sd0,  9'sd128,  9'sd0,    9'sd0};
        4'd1:  weight = '{-9'sd4,  9'sd127,  9'sd5,    9'sd0};
        4'd2:  weight = '{-9'sd6,  9'sd123,  9'sd12,  -9'sd1};
        4'd3:  weight = '{-9'sd8,  9'sd118,  9'sd20,  -9'sd2};
        4'd4:  weight = '{-9'sd9,  9'sd111,  9'sd29,  -9'sd3};
        4'd5:  weight = '{-9'sd9,  9'sd102,  9'sd39,  -9'sd4};
        4'd6:  weight = '{-9'sd9,  9'sd93,   9'sd50,  -9'sd6};
        4'd7:  weight = '{-9'sd9,  9'sd83,   9'sd61,  -9'sd7};
        4'd8:  weight = '{-9'sd8,  9'sd72,   9'sd72,  -9'sd8};
        4'd9:  weight = '{-9'sd7,  9'sd61,   9'sd83,  -9'sd9};
        4'd10: weight = '{-9'sd6,  9'sd50,   9'sd93,  -9'sd9};
        4'd11: weight = '{-9'sd4,  9'sd38,   9'sd103, -9'sd9};
        4'd12: weight = '{-9'sd3,  9'sd29,   9'sd111, -9'sd9};
        4'd13: weight = '{-9'sd2,  9'sd20,   9'sd118, -9'sd8};
        4'd14: weight = '{-9'sd1,  9'sd12,   9'sd123, -9'sd6};
        4'd15: weight = '{ 9'sd0,  9'sd5,    9'sd127, -9'sd4};
      endcase
    end
  end else if (TAPS == 3) begin : g_quadratic
    always_comb begin
      case (phase)
        4'd0:  weight = '{ 9'sd0,   9'sd128,  9'sd0};
        4'd1:  weight = '{-9'sd4,   9'sd128,  9'sd4};
        4'd2:  weight = '{-9'sd7,   9'sd126,  9'sd9};
        4'd3:  weight = '{-9'sd10,  9'sd124,  9'sd14};
        4'd4:  weight = '{-9'sd12,  9'sd120,  9'sd20};
        4'd5:  weight = '{-9'sd14,  9'sd116,  9'sd26};
        4'd6:  weight = '{-9'sd15,  9'sd110,  9'sd33};
        4'd7:  weight = '{-9'sd16,  9'sd104,  9'sd40};
        4'd8:  weight = '{-9'sd16,  9'sd96,   9'sd48};
        4'd9:  weight = '{-9'sd16,  9'sd88,   9'sd56};
        4'd10: weight = '{-9'sd15,  9'sd78,   9'sd65};
        4'd11: weight = '{-9'sd14,  9'sd68,   9'sd74};
        4'd12: weight = '{-9'sd12,  9'sd56,   9'sd84};
        4'd13: weight = '{-9'sd10,  9'sd44,   9'sd94};
        4'd14: weight = '{-9'sd7,   9'sd30,   9'sd105};
        4'd15: weight = '{-9'sd4,   9'sd16,   9'sd116};
      endcase
    end
  end else begin : g_linear
    always_comb begin
      weight[1] = $signed({2'b00, phase, 3'b000});
      weight[0] = 9'sd128 - weight[1];
    end
  end

  // ----------------------------------------------------------------------
  // Window select and multiply
  // ----------------------------------------------------------------------

  // Every tap keeps one sign over all phases, so each multiplier takes
  // only the magnitude and the sign is applied in the tap sum.
  for (genvar q = 0; q < TAPS; q++) begin : g_tap
    localparam int K        = (TAPS == 2) ? q : q - 1;
    localparam bit NEGATIVE = (K == -1) || (K == 2);
    localparam int BITS     = (K == -1 && TAPS == 3) ? 5 : NEGATIVE ? 4 : (K == 0) ? 8 : 7;

    logic [11:0]      sample_q;
    logic [BITS-1:0]  magnitude_q;
    logic [BITS+11:0] product_q;

    always_ff @(posedge clk) begin
      sample_q    <= window[12*(q + int'(tap_offset)) +: 12];
      magnitude_q <= BITS'(NEGATIVE ? -weight[q] : weight[q]);
    end

    always_ff @(posedge clk) begin
      product_q <= sample_q * magnitude_q;
    end

    assign term[q] = NEGATIVE ? -21'(product_q) : 21'(product_q);
  end

  // ----------------------------------------------------------------------
  // Tap sum, rounding and clamp
  // ----------------------------------------------------------------------

  always_comb begin
    sum = 21'sd64;
    for (int q = 0; q < TAPS; q++) begin
      sum = sum + term[q];
    end
  end

  assign scaled = sum[20:7];

  always_ff @(posedge clk) begin
    if (scaled < 14'sd0) begin
      neighbour <= 12'd0;
    end else if (scaled > 14'sd4095) begin
      neighbour <= 12'd4095;
    end else begin
      neighbour <= scaled[11:0];
    end
  end

endmodule
