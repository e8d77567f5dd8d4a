// ---------------------------------------------------------------------------
// clock_mux.sv : clock select on a named kit cell
// ---------------------------------------------------------------------------

module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  // The cell is instantiated by name so that the constraints can define
  // generated clocks on its output pin.
  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clock_0),
    .A1 (clock_1),
    .S  (select),
    .X  (clock_out)
  );

endmodule
