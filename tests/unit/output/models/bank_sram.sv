// ---------------------------------------------------------------------------
// bank_sram.sv : behavioural 512x32 bank for unit testbenches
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

  logic [31:0] memory [512];
  logic        clocked;
  logic        select_q;
  logic        write_q;
  logic [3:0]  mask_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;

  // The macro clock is gated, so pins are sampled only on an edge that
  // either enable lets through, and a select on a blocked edge is lost
  always @(posedge clk) begin
    clocked <= clock_enable || test_enable;
    if (clock_enable || test_enable) begin
      select_q <= select;
      write_q  <= write;
      mask_q   <= mask;
      addr_q   <= addr;
      wdata_q  <= wdata;
    end
  end

  // Access at the falling edge, with rdata undefined after a write
  always @(negedge clk) begin
    if (clocked && select_q && write_q) begin
      for (int lane = 0; lane < 4; lane++)
        if (mask_q[lane])
          memory[addr_q][8 * lane +: 8] <= wdata_q[8 * lane +: 8];
      rdata <= 32'hDEADBEEF;
    end else if (clocked && select_q) begin
      rdata <= memory[addr_q];
    end
  end

endmodule
