// ---------------------------------------------------------------------------
// tb_rs_scheduler.sv : row dispatch, completion and decode figures
// ---------------------------------------------------------------------------

module tb_rs_scheduler #(
  parameter int LANES = 2
);

  logic clk     = 1'b0;
  logic reset_n = 1'b0;

  always #5ns clk = ~clk;

  logic             decode_start  = 1'b0;
  logic             start         = 1'b0;
  logic [6:0]       rows          = 7'd1;
  logic [1:0]       kcode         = 2'd0;
  logic [LANES-1:0] row_valid;
  logic [6:0]       row_index;
  logic [LANES-1:0] row_ready     = '0;
  logic [LANES-1:0] row_done      = '0;
  logic [LANES-1:0] row_failed    = '0;
  logic [LANES-1:0] row_corrected = '0;
  logic             decode_done;
  logic [6:0]       rows_failed;
  logic [6:0]       rows_corrected;
  logic [15:0]      decode_cycles;
  logic [15:0]      row_interval;

  rs_scheduler #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .decode_start   (decode_start),
    .start          (start),
    .rows           (rows),
    .kcode          (kcode),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .row_ready      (row_ready),
    .row_done       (row_done),
    .row_failed     (row_failed),
    .row_corrected  (row_corrected),
    .decode_done    (decode_done),
    .rows_failed    (rows_failed),
    .rows_corrected (rows_corrected),
    .decode_cycles  (decode_cycles),
    .row_interval   (row_interval)
  );

  string inject;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  initial begin
    #10ms;
    $fatal(1, "tb_rs_scheduler: time-out");
  end

  // -------------------------------------------------------------------------
  // Lane models
  // -------------------------------------------------------------------------

  // Each lane finishes its rows in order after a random time. Fixed arrays
  // stand for queues, one slot per row.
  int cycle = 0;
  int finish_at [LANES][72];
  int lane_rows [LANES];
  int lane_head [LANES];
  int next_row;
  int done_count;
  int expect_failed;
  int expect_corrected;
  int last_done [LANES];
  int expect_interval;
  int last_done_cycle;
  int max_latency = 40;
  int slow_row    = -1;
  bit doubled     = 1'b0;

  always @(posedge clk) begin
    logic [LANES-1:0] handed;
    logic [6:0]       handed_index;
    handed       = row_valid & row_ready;
    handed_index = row_index;
    cycle++;
    #1;
    row_done      = '0;
    row_failed    = '0;
    row_corrected = '0;

    // Rows handed over at this edge
    for (int l = 0; l < LANES; l++) begin
      if (handed[l]) begin
        if (handed_index != 7'(next_row) || l != next_row % LANES)
          fail($sformatf("row %0d dispatched to lane %0d, expected row %0d on lane %0d",
                         handed_index, l, next_row, next_row % LANES));
        finish_at[l][lane_rows[l]] = cycle + $urandom_range(1, max_latency)
                                     + ((next_row == slow_row) ? 70000 : 0);
        if (lane_rows[l] > 0 && finish_at[l][lane_rows[l]] <= finish_at[l][lane_rows[l] - 1])
          finish_at[l][lane_rows[l]] = finish_at[l][lane_rows[l] - 1] + 1;
        lane_rows[l]++;
        next_row++;
      end
    end
    if ($countones(handed) > 1)
      fail("two rows dispatched in one cycle");

    // Completions
    for (int l = 0; l < LANES; l++) begin
      if (lane_head[l] < lane_rows[l] && finish_at[l][lane_head[l]] == cycle) begin
        row_done[l]      = 1'b1;
        row_failed[l]    = 1'($urandom);
        row_corrected[l] = !row_failed[l] && 1'($urandom);
        lane_head[l]++;
        done_count++;
        expect_failed    += row_failed[l];
        expect_corrected += row_corrected[l];
        if (last_done[l] >= 0 && cycle - last_done[l] > expect_interval)
          expect_interval = cycle - last_done[l];
        last_done[l]    = cycle;
        last_done_cycle = cycle;
      end
    end
    // One extra completion on lane 0, on the first cycle without one from
    // the 30th row on, while rows of the frame are still outstanding
    if (inject == "done_twice" && !doubled && done_count >= 30 && done_count < rows
        && row_done == '0) begin
      row_done[0] = 1'b1;
      done_count++;
      doubled = 1'b1;
    end

    row_ready = LANES'($urandom);
  end

  // -------------------------------------------------------------------------
  // Frames
  // -------------------------------------------------------------------------

  function automatic int saturate(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  task automatic run_frame(input int frame_rows, input logic [1:0] frame_kcode);
    int start_cycle;
    int done_cycle;
    int dones;
    logic [15:0] seen_interval;

    @(posedge clk);
    #2;
    for (int l = 0; l < LANES; l++) begin
      lane_rows[l] = 0;
      lane_head[l] = 0;
      last_done[l] = -1;
    end
    next_row         = 0;
    done_count       = 0;
    expect_failed    = 0;
    expect_corrected = 0;
    expect_interval  = 0;

    rows  = 7'(frame_rows);
    kcode = frame_kcode;
    @(posedge clk);
    #2;
    decode_start = 1'b1;
    start_cycle  = cycle;
    @(posedge clk);
    #2;
    decode_start = 1'b0;
    repeat ($urandom_range(0, 250)) @(posedge clk);
    #2;
    start = 1'b1;
    @(posedge clk);
    #2;
    start = 1'b0;

    dones      = 0;
    done_cycle = decode_done ? cycle : 0;
    while (done_cycle == 0) begin
      @(posedge clk);
      #2;
      if (decode_done)
        done_cycle = cycle;
    end

    // Every row handed to a lane has come back
    for (int l = 0; l < LANES; l++) begin
      if (lane_head[l] != lane_rows[l])
        fail($sformatf("decode_done while lane %0d holds %0d rows", l, lane_rows[l] - lane_head[l]));
    end

    // decode_done once, the cycle after the last row; figures then hold
    repeat ($urandom_range(2, 30)) begin
      @(posedge clk);
      #2;
      if (decode_done)
        fail("second decode_done");
    end
    seen_interval = (inject == "interval") ? row_interval + 16'd1 : row_interval;
    if (frame_kcode == 2'd0) begin
      if (next_row != 0)
        fail("rows dispatched at k = 240");
      if (rows_failed != 0 || rows_corrected != 0 || seen_interval != 0)
        fail("figures not zero at k = 240");
    end else begin
      if (next_row != frame_rows || done_count != frame_rows)
        fail($sformatf("%0d rows dispatched, %0d done, of %0d", next_row, done_count, frame_rows));
      if (done_cycle != last_done_cycle + 1)
        fail($sformatf("decode_done %0d cycles after the last row", done_cycle - last_done_cycle));
      if (rows_failed != 7'(expect_failed) || rows_corrected != 7'(expect_corrected))
        fail($sformatf("counts %0d/%0d, expected %0d/%0d", rows_failed, rows_corrected,
                       expect_failed, expect_corrected));
      if (seen_interval != 16'(saturate(expect_interval)))
        fail($sformatf("row_interval %0d, expected %0d", seen_interval, saturate(expect_interval)));
    end
    if (decode_cycles != 16'(saturate(done_cycle - start_cycle)))
      fail($sformatf("decode_cycles %0d, expected %0d", decode_cycles,
                     saturate(done_cycle - start_cycle)));
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #2;
    reset_n = 1'b1;

    run_frame(72, 2'd3);
    run_frame(1, 2'd1);
    run_frame(2, 2'd2);
    run_frame(36, 2'd0);
    for (int i = 0; i < 30; i++)
      run_frame($urandom_range(1, 72), 2'($urandom));

    // One lane stalls long enough to saturate both figures
    slow_row = 2 * LANES;
    run_frame(3 * LANES, 2'd1);
    slow_row = -1;

    // Rows finish back to back
    max_latency = 1;
    run_frame(72, 2'd2);

    if (errors != 0)
      $fatal(1, "tb_rs_scheduler: %0d errors", errors);
    $display("tb_rs_scheduler: PASS (%0d lanes)", LANES);
    $finish;
  end

endmodule
