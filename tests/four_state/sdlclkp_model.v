// Behavioural model of the kit's gating cell with test enable, for RTL simulation.
module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latched;

  // Transparent while CLK is low, as the kit's latch on the inverted clock.
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
