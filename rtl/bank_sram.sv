// ---------------------------------------------------------------------------
// bank_sram.sv : 512x32 SRAM macro, port 0 only
// ---------------------------------------------------------------------------

module bank_sram (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  mask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macro's clock runs only for an access, because its view charges
  // the same energy on every clock edge whether it is selected or not
  logic macro_clk;

  clock_gate u_macro_gate (
    .clock       (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clock (macro_clk)
  );

  // Port 1 is held deselected with its clock and address tied low
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (!select),
    .web0   (!write),
    .wmask0 (mask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
