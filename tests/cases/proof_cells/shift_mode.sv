// ----------------------------------------------------------------------
// shift_mode.sv
// Proof top in shift mode with legal core resets
// ----------------------------------------------------------------------

// The shortest legal rst_n pulse, 4 aclk cycles, holds core_rst for 8 clk
// cycles, and three are assumed here. scan_en is held high as in shift
// mode, where sign-off holds it too.
module shift_mode (
  input clk,
  input core_rst,
  input scan_en
);

  reg [1:0] held = 2'd0;

  always @(posedge clk)
    held <= !core_rst ? 2'd0 : (held == 2'd3) ? 2'd3 : held + 2'd1;

  always @* begin
    assume (scan_en);
    if (held == 2'd1 || held == 2'd2)
      assume (core_rst);
  end

  miter u_miter (
    .in_clk      (clk),
    .in_core_rst (core_rst),
    .in_scan_en  (scan_en)
  );

endmodule
