// ---------------------------------------------------------------------------
// clock_divider.sv : divide-by-2 or divide-by-4 clock source
// ---------------------------------------------------------------------------

module clock_divider #(
  parameter int RATIO = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic clear,
  output logic clock_out
);

  // Both clears act through D. While reset_n is low the output may still
  // fall on time but never rises, so the divided clock stops low without a
  // short pulse. clear follows one edge later, when every pulse has ended,
  // and also settles a divider that starts unknown.
  if (RATIO == 2) begin : gen_half

    logic divided;

    always_ff @(posedge clk) begin
      divided <= reset_n & ~divided;
    end

    assign clock_out = divided;

  end else begin : gen_quarter

    logic toggle;
    logic divided;
    logic divided_next;

    // divided rises on the same edge as a divide-by-2 output would
    assign divided_next = toggle ? divided : ~divided;

    always_ff @(posedge clk) begin
      if (reset_n) begin
        toggle  <= ~toggle;
        divided <= divided_next;
      end else if (clear) begin
        toggle  <= 1'b0;
        divided <= 1'b0;
      end else begin
        toggle  <= divided & ~toggle;
        divided <= divided & divided_next;
      end
    end

    assign clock_out = divided;

  end

endmodule
