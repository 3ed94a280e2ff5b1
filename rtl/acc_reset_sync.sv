// ----------------------------------------------------------------------
// acc_reset_sync.sv
// Two-flop reset synchronizer with scan bypass
// ----------------------------------------------------------------------

module acc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // assertion and release both pass the two stages
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // in shift mode the reset port drives the domain directly
  assign reset = scan_mode ? !reset_n : !stage2;

endmodule
