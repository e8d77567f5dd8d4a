// ---------------------------------------------------------------------------
// gate_order_tb.sv : gated clock captures the value from before the edge
// ---------------------------------------------------------------------------

module gate_order_tb;

  logic       clock = 1'b0;
  logic [7:0] count = 8'd0;
  logic [7:0] captured = 8'd0;
  logic [7:0] before_edge = 8'd0;
  logic [7:0] expected = 8'd0;
  logic       gated_clock;
  logic       divided_clock = 1'b0;
  logic       capture_clock;
  logic       use_divider;

  // Clock gate as the project instantiates it
  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .CLK  (clock),
    .GATE (1'b1),
    .SCE  (1'b0),
    .GCLK (gated_clock)
  );

  // A register-generated clock, the case that races
  always_ff @(posedge clock)
    divided_clock <= !divided_clock;

  assign capture_clock = use_divider ? divided_clock : gated_clock;

  always #5 clock = !clock;

  always_ff @(posedge clock)
    count <= count + 8'd1;

  // The count as it stood before each edge
  always @(negedge clock)
    before_edge = count;

  always_ff @(posedge capture_clock) begin
    captured <= count;
    expected <= before_edge;
  end

  initial begin
    use_divider = $test$plusargs("divider");
    repeat (6) @(posedge clock);
    #1;
    if (captured == expected)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: captured %0d where the count before the edge was %0d", captured, expected);
    $finish;
  end

endmodule
