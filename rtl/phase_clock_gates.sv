// ---------------------------------------------------------------------------
// phase_clock_gates.sv : clocks of the lanes, erasure locator and parser
// ---------------------------------------------------------------------------

module phase_clock_gates #(
  parameter int LANES = 1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic decode_start,
  input  logic gamma_done,
  input  logic decode_done,
  input  logic parse_busy,
  output logic erasure_clk,
  output logic lane_clk,
  output logic lane_open,
  output logic parser_clk
);

  // Each gate stays open for LINGER cycles after its phase ends, so that
  // the unit's last pulses fall back to 0 before its clock stops.
  localparam int LINGER = 8;

  // -------------------------------------------------------------------------
  // Erasure locator: from decode_start to gamma_done
  // -------------------------------------------------------------------------

  logic       erasure_on;
  logic [3:0] erasure_linger;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      erasure_on <= 1'b0;
      erasure_linger <= 4'd0;
    end else if (decode_start) begin
      erasure_on <= 1'b1;
      erasure_linger <= 4'(LINGER);
    end else if (gamma_done) begin
      erasure_on <= 1'b0;
    end else if (!erasure_on && erasure_linger != 4'd0) begin
      erasure_linger <= erasure_linger - 4'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Lanes: from decode_start to decode_done
  // -------------------------------------------------------------------------

  logic       lane_on;
  logic [3:0] lane_linger;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_on <= 1'b0;
      lane_linger <= 4'd0;
    end else if (decode_start) begin
      lane_on <= 1'b1;
      lane_linger <= 4'(LINGER);
    end else if (decode_done) begin
      lane_on <= 1'b0;
    end else if (!lane_on && lane_linger != 4'd0) begin
      lane_linger <= lane_linger - 4'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Parser: from decode_done until it is no longer busy
  // -------------------------------------------------------------------------

  logic       parser_on;
  logic [3:0] parser_linger;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      parser_on <= 1'b0;
      parser_linger <= 4'd0;
    end else if (decode_done) begin
      parser_on <= 1'b1;
      parser_linger <= 4'(LINGER);
    end else if (parse_busy) begin
      parser_linger <= 4'(LINGER);
    end else if (parser_linger != 4'd0) begin
      parser_linger <= parser_linger - 4'd1;
    end else begin
      parser_on <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Gates
  // -------------------------------------------------------------------------

  // The start pulse opens its gate in its own cycle, because the unit must
  // see the edge that ends it.
  logic erasure_enable;
  logic lane_enable;
  logic parser_enable;

  assign erasure_enable = erasure_on || erasure_linger != 4'd0 || decode_start;
  assign lane_enable = lane_on || lane_linger != 4'd0 || decode_start;
  assign parser_enable = parser_on || decode_done;

  // The lane's register-level gates take the phase condition from here, so
  // that a lane register passes one gate only
  assign lane_open = lane_enable;

  clock_gate u_erasure_gate (
    .clock       (clk),
    .enable      (erasure_enable),
    .test_enable (scan_en),
    .gated_clock (erasure_clk)
  );

  clock_gate u_lane_gate (
    .clock       (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clock (lane_clk)
  );

  clock_gate u_parser_gate (
    .clock       (clk),
    .enable      (parser_enable),
    .test_enable (scan_en),
    .gated_clock (parser_clk)
  );

endmodule
