// ---------------------------------------------------------------------------
// rs_scheduler.sv : row dispatch and decode statistics
// ---------------------------------------------------------------------------

module rs_scheduler #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             decode_start,
  input  logic             start,
  input  logic [6:0]       rows,
  input  logic [1:0]       kcode,
  output logic [LANES-1:0] row_valid,
  output logic [6:0]       row_index,
  input  logic [LANES-1:0] row_ready,
  input  logic [LANES-1:0] row_done,
  input  logic [LANES-1:0] row_failed,
  input  logic [LANES-1:0] row_corrected,
  output logic             decode_done,
  output logic [6:0]       rows_failed,
  output logic [6:0]       rows_corrected,
  output logic [15:0]      decode_cycles,
  output logic [15:0]      row_interval
);

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  // -------------------------------------------------------------------------
  // Dispatch
  // -------------------------------------------------------------------------

  logic             handed;
  logic [LANES-1:0] rotated;

  assign handed  = (row_valid & row_ready) != '0;
  assign rotated = LANES'({row_valid, row_valid} >> (LANES - 1));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_valid <= '0;
      row_index <= 7'd0;
    end else if (start && kcode != 2'd0) begin
      row_valid <= LANES'(1);
      row_index <= 7'd0;
    end else if (handed && row_index + 7'd1 == rows) begin
      row_valid <= '0;
    end else if (handed) begin
      row_valid <= rotated;
      row_index <= row_index + 7'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Row completion and counts
  // -------------------------------------------------------------------------

  logic       running;
  logic [6:0] rows_finished;
  logic [6:0] finished_next;
  logic [6:0] failed_next;
  logic [6:0] corrected_next;
  logic       all_done;

  always_comb begin
    finished_next  = rows_finished;
    failed_next    = rows_failed;
    corrected_next = rows_corrected;
    for (int l = 0; l < LANES; l++) begin
      finished_next  = finished_next + 7'(row_done[l]);
      failed_next    = failed_next + 7'(row_done[l] & row_failed[l]);
      corrected_next = corrected_next + 7'(row_done[l] & row_corrected[l]);
    end
  end

  assign all_done = running && (row_done != '0) && (finished_next == rows);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running        <= 1'b0;
      decode_done    <= 1'b0;
      rows_finished  <= 7'd0;
      rows_failed    <= 7'd0;
      rows_corrected <= 7'd0;
      decode_cycles  <= 16'd0;
    end else begin
      decode_done <= all_done || (running && start && kcode == 2'd0);

      if (decode_start) begin
        running        <= 1'b1;
        rows_finished  <= 7'd0;
        rows_failed    <= 7'd0;
        rows_corrected <= 7'd0;
        decode_cycles  <= 16'd1;
      end else if (running) begin
        if (all_done || (start && kcode == 2'd0))
          running <= 1'b0;
        rows_finished  <= finished_next;
        rows_failed    <= failed_next;
        rows_corrected <= corrected_next;
        if (decode_cycles != COUNT_MAX)
          decode_cycles <= decode_cycles + 16'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Row interval per lane
  // -------------------------------------------------------------------------

  logic [LANES-1:0][15:0] since;
  logic [LANES-1:0][15:0] lane_longest;
  logic [LANES-1:0]       seen;

  for (genvar l = 0; l < LANES; l++) begin : gen_interval
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        since[l]        <= 16'd0;
        lane_longest[l] <= 16'd0;
        seen[l]         <= 1'b0;
      end else if (decode_start) begin
        since[l]        <= 16'd0;
        lane_longest[l] <= 16'd0;
        seen[l]         <= 1'b0;
      end else if (row_done[l]) begin
        since[l] <= 16'd1;
        seen[l]  <= 1'b1;
        if (seen[l] && since[l] > lane_longest[l])
          lane_longest[l] <= since[l];
      end else if (seen[l] && since[l] != COUNT_MAX) begin
        since[l] <= since[l] + 16'd1;
      end
    end
  end

  always_comb begin
    row_interval = 16'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_longest[l] > row_interval)
        row_interval = lane_longest[l];
    end
  end

endmodule
