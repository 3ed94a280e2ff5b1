// ----------------------------------------------------------------------
// acc_sequencer.sv
// Column count and line strobes, passed flags left out of reset
// ----------------------------------------------------------------------

module acc_sequencer #(
  parameter int TAPS = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [6:0] pitch_d,

  // flags at the apply point, cycle n + D + 4
  input  logic       apply_passed,
  input  logic       apply_line_start,

  // cycle n + D + 5
  output logic [3:0] right_fit,
  output logic [3:0] left_fit,
  output logic       table_rd_en,
  output logic [7:0] table_rd_addr,

  // cycles n + D + 7 to n + D + 9
  output logic       thr_ls,
  output logic       compare_passed,
  output logic       st_ls,
  output logic       result_passed,
  output logic       result_line_start
);

  localparam int KMAX = (TAPS == 4) ? 2 : 1;

  logic [7:0] column_q;
  logic [4:0] passed_q;
  logic [4:0] line_start_q;
  logic [9:0] right_end;
  logic [9:0] left_start;

  // ----------------------------------------------------------------------
  // Column and flags
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      column_q     <= '0;
      line_start_q <= '0;
    end else begin
      column_q     <= apply_line_start ? 8'd0 : column_q + 8'd1;
      passed_q     <= {passed_q[3:0], apply_passed};
      line_start_q <= {line_start_q[3:0], apply_line_start};
    end
  end

  assign table_rd_en       = passed_q[0];
  assign table_rd_addr     = column_q;
  assign thr_ls            = line_start_q[2];
  assign compare_passed    = passed_q[3];
  assign st_ls             = line_start_q[4];
  assign result_passed     = passed_q[4];
  assign result_line_start = line_start_q[4];

  // ----------------------------------------------------------------------
  // Segment test for each integer offset i = u - 2
  // ----------------------------------------------------------------------

  // right: c + D + i + kmax <= 255, left: c - D - i - kmax >= 0
  assign right_end  = 10'(column_q) + 10'(pitch_d);
  assign left_start = 10'(column_q) + 10'(2 - KMAX);

  for (genvar u = 0; u < 4; u++) begin : g_fit
    assign right_fit[u] = right_end + 10'(u) <= 10'(257 - KMAX);
    assign left_fit[u]  = left_start >= 10'(pitch_d) + 10'(u);
  end

endmodule
