// ----------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_4.v
// Clock gate cell as a latch and an AND, for proofs
// ----------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
