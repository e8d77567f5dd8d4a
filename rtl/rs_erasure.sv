// ---------------------------------------------------------------------------
// rs_erasure.sv : erasure locator and erasure count
// ---------------------------------------------------------------------------

module rs_erasure
  import dmx_pkg::*;
  import rs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     start,
  input  logic [COLUMNS-1:0]       erased_columns,
  output logic                     done,
  output logic [7:0]               erase_count,
  output logic [MAX_PARITY:0][7:0] gamma
);

  localparam logic [7:0] LAST_ROOT = alpha_power(COLUMNS - 1);

  logic                     busy;
  logic                     unscale;
  logic [7:0]               column;
  logic                     erased;
  logic [255:0]             flags;
  logic [MAX_PARITY:0][7:0] scaled;

  assign flags  = 256'(erased_columns);
  assign erased = flags[column];
  assign gamma  = scaled;

  // ---------------------------------------------------------------------------
  // Column walk
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy        <= 1'b0;
      unscale     <= 1'b0;
      done        <= 1'b0;
      column      <= 8'd0;
      erase_count <= 8'd0;
    end else begin
      done    <= unscale;
      unscale <= 1'b0;
      if (start) begin
        busy        <= 1'b1;
        column      <= 8'd0;
        erase_count <= 8'd0;
      end else if (busy) begin
        column <= column + 8'd1;
        if (erased)
          erase_count <= erase_count + 8'd1;
        if (column == 8'(COLUMNS - 1)) begin
          busy    <= 1'b0;
          unscale <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Locator product
  // ---------------------------------------------------------------------------

  // Column c multiplies the locator by (1 + alpha^(239-c) x). The register
  // holds gamma_i alpha^(c i) instead, which turns every product into one by
  // a constant: each column scales entry i by alpha^i, and an erased one
  // first adds alpha^239 times entry i-1. A last step scales by
  // alpha^(-240 i). Past 64 erasures the product is truncated, which leaves
  // gamma a don't-care that the lanes never use, since such a row fails.
  for (genvar i = 0; i <= MAX_PARITY; i++) begin : gen_term
    localparam logic [7:0] STEP    = alpha_power(i);
    localparam logic [7:0] RESCALE = alpha_power(-COLUMNS * i);

    logic [7:0] sum;

    if (i == 0) begin : gen_constant
      assign sum = scaled[0];
    end else begin : gen_product
      assign sum = erased ? scaled[i] ^ gf_mul(scaled[i - 1], LAST_ROOT) : scaled[i];
    end

    always_ff @(posedge clk) begin
      if (start)
        scaled[i] <= i == 0 ? 8'd1 : 8'd0;
      else if (busy)
        scaled[i] <= gf_mul(sum, STEP);
      else if (unscale)
        scaled[i] <= gf_mul(scaled[i], RESCALE);
    end
  end

endmodule
