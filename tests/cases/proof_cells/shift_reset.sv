// ----------------------------------------------------------------------
// shift_reset.sv
// Proof top with legal core resets and scan_en free
// ----------------------------------------------------------------------

// Each core reset lasts at least three clk cycles, as in functional_reset,
// but scan_en may rise in any cycle.
module shift_reset (
  input clk,
  input core_rst,
  input scan_en
);

  reg [1:0] held = 2'd0;

  always @(posedge clk)
    held <= !core_rst ? 2'd0 : (held == 2'd3) ? 2'd3 : held + 2'd1;

  always @*
    if (held == 2'd1 || held == 2'd2)
      assume (core_rst);

  miter u_miter (
    .in_clk      (clk),
    .in_core_rst (core_rst),
    .in_scan_en  (scan_en)
  );

endmodule
