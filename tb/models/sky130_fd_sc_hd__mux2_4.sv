// ---------------------------------------------------------------------------
// sky130_fd_sc_hd__mux2_4.sv : behavioural model of the kit's 2-to-1 mux
// ---------------------------------------------------------------------------

module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  // An unknown select still gives a known output when both inputs agree
  assign X = S ? A1 : A0;

endmodule
