// ---------------------------------------------------------------------------
// reset_sync.sv : two-stage reset synchronizer
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_n
);

  logic stage_1;
  logic stage_2;

  // No asynchronous clear, so both edges of rst_n take effect on a clock edge
  always_ff @(posedge clk) begin
    stage_1 <= rst_n;
    stage_2 <= stage_1;
  end

  assign sync_n = stage_2;

endmodule
