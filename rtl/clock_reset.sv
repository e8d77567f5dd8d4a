// ---------------------------------------------------------------------------
// clock_reset.sv : clock select, phase count, divided clocks and reset
// ---------------------------------------------------------------------------

module clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk,
  output logic clk_div2,
  output logic clk_div4,
  output logic reset_n,
  output logic div2_edge,
  output logic div4_edge,
  output logic ldpc_clk,
  output logic tp_clk
);

  // -------------------------------------------------------------------------
  // Core clock and reset
  // -------------------------------------------------------------------------

  logic sync_n;

  clock_mux u_core_mux (
    .clock_0   (clk_core),
    .clock_1   (scan_clk),
    .select    (test_mode),
    .clock_out (clk)
  );

  reset_sync u_reset_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .sync_n (sync_n)
  );

  // test_mode is static, so the OR cannot glitch the reset
  assign reset_n = sync_n | test_mode;

  // -------------------------------------------------------------------------
  // Phase count
  // -------------------------------------------------------------------------

  // Held at 0 in reset, so the first divided edge after release is phase 0
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (reset_n)
      phase <= phase + 2'd1;
    else
      phase <= 2'd0;
  end

  assign div2_edge = ~phase[0];
  assign div4_edge = (phase == 2'd0);

  // -------------------------------------------------------------------------
  // Divided clocks
  // -------------------------------------------------------------------------

  // Each divided clock is clk_core passed by a clock gate on the edges that
  // its qualifier marks. Both qualifiers are 1 in phase 0, which reset
  // holds, so the internal reset closes the gates: the divided and
  // forwarded clocks stop low and never rise in reset. scan_en opens both
  // gates in shift.
  logic div2_enable;
  logic div4_enable;

  assign div2_enable = reset_n & div2_edge;
  assign div4_enable = reset_n & div4_edge;

  clock_gate u_div2_gate (
    .clock       (clk),
    .enable      (div2_enable),
    .test_enable (scan_en),
    .gated_clock (clk_div2)
  );

  clock_gate u_div4_gate (
    .clock       (clk),
    .enable      (div4_enable),
    .test_enable (scan_en),
    .gated_clock (clk_div4)
  );

  // Forwarded clocks are leaves of the divided trees
  assign ldpc_clk = clk_div2;
  assign tp_clk   = clk_div4;

endmodule
