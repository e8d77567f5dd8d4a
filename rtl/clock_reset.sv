// ---------------------------------------------------------------------------
// clock_reset.sv : clock muxes, dividers, phase count and reset
// ---------------------------------------------------------------------------

module clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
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

  // Divider clear, one edge after reset_n falls
  logic reset_late_n;
  logic clock_clear;

  always_ff @(posedge clk) begin
    reset_late_n <= reset_n;
  end

  assign clock_clear = !reset_n && !reset_late_n;

  // -------------------------------------------------------------------------
  // Divided clocks
  // -------------------------------------------------------------------------

  logic divided_2;
  logic divided_4;

  clock_divider #(
    .RATIO (2)
  ) u_div2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (clock_clear),
    .clock_out (divided_2)
  );

  clock_mux u_div2_mux (
    .clock_0   (divided_2),
    .clock_1   (clk),
    .select    (test_mode),
    .clock_out (clk_div2)
  );

  clock_divider #(
    .RATIO (4)
  ) u_div4 (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (clock_clear),
    .clock_out (divided_4)
  );

  clock_mux u_div4_mux (
    .clock_0   (divided_4),
    .clock_1   (clk),
    .select    (test_mode),
    .clock_out (clk_div4)
  );

  assign ldpc_clk = clk_div2;
  assign tp_clk   = clk_div4;

  // -------------------------------------------------------------------------
  // Phase count
  // -------------------------------------------------------------------------

  // Cleared through D like the dividers. In reset it keeps counting while
  // clk_div4 finishes its high time, so it follows the divider state.
  logic [1:0] phase;
  logic       div4_high;

  assign div4_high = (phase == 2'd1) || (phase == 2'd2);

  always_ff @(posedge clk) begin
    if (reset_n || (div4_high && !clock_clear))
      phase <= phase + 2'd1;
    else
      phase <= 2'd0;
  end

  assign div2_edge = ~phase[0];
  assign div4_edge = (phase == 2'd0);

endmodule
