// ---------------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_4.sv : behavioural model of the kit's clock gate
// ---------------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  // Enable latch, open while the clock is low
  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
