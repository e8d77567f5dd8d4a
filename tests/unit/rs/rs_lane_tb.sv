// ---------------------------------------------------------------------------
// rs_lane_tb.sv : two RS lanes against the golden on random frames
// ---------------------------------------------------------------------------

module rs_lane_tb;
  import dmx_pkg::*;

  localparam int LANES      = 2;
  localparam int MAX_VECTOR = 1 << 22;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Test controls
  // ---------------------------------------------------------------------------

  string vector_file;
  string break_name;
  int    stall_percent;
  int    row_limit;
  int    stage_limit;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "lane.hex";
    if (!$value$plusargs("break=%s", break_name))
      break_name = "none";
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 25;
    if (!$value$plusargs("row_limit=%d", row_limit))
      row_limit = 256;
    if (!$value$plusargs("stage_limit=%d", stage_limit))
      stage_limit = 256;
    scan_en = $test$plusargs("scan_en");
  end

  // ---------------------------------------------------------------------------
  // Phase clocks, erasure locator, lanes and banks
  // ---------------------------------------------------------------------------

  logic                        start;
  logic                        decode_done;
  logic                        erasure_clk;
  logic                        lane_clk;
  logic                        lane_open;
  logic [COLUMNS-1:0]          erased_columns;
  logic                        gamma_done;
  logic [7:0]                  erase_count;
  logic [MAX_PARITY:0][7:0]    gamma;
  logic [1:0]                  kcode;

  logic [LANES-1:0]            row_valid;
  logic [6:0]                  row_index;
  logic [LANES-1:0]            row_ready;
  logic [LANES-1:0]            row_done;
  logic [LANES-1:0]            row_failed;
  logic [LANES-1:0]            row_corrected;

  logic [LANES-1:0]            rd_req_valid;
  logic [LANES-1:0][3:0]       rd_req_bank;
  logic [LANES-1:0][8:0]       rd_req_addr;
  logic [LANES-1:0][1:0]       rd_req_tag;
  logic [LANES-1:0][BANKS-1:0] rd_credit;
  logic [LANES-1:0]            wb_req_valid;
  logic [LANES-1:0][3:0]       wb_req_bank;
  logic [LANES-1:0]            wb_req_write;
  logic [LANES-1:0][8:0]       wb_req_addr;
  logic [LANES-1:0][1:0]       wb_req_lane;
  logic [LANES-1:0][7:0]       wb_req_data;
  logic [LANES-1:0][1:0]       wb_req_tag;
  logic [LANES-1:0][BANKS-1:0] wb_credit;
  logic [BANKS-1:0]            ret_valid;
  logic [BANKS-1:0][2:0]       ret_id;
  logic [BANKS-1:0][1:0]       ret_tag;
  logic [BANKS-1:0][31:0]      ret_data;

  // The frame's start opens the erasure and lane phases as decode_start
  // does in the block, and the lanes hang on the lane phase gate
  phase_clock_gates #(
    .LANES (LANES)
  ) u_phase_clock_gates (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .decode_start (start),
    .gamma_done   (gamma_done),
    .decode_done  (decode_done),
    .parse_busy   (1'b0),
    .erasure_clk  (erasure_clk),
    .lane_clk     (lane_clk),
    .lane_open    (lane_open),
    .parser_clk   ()
  );

  rs_erasure u_erasure (
    .clk            (erasure_clk),
    .reset_n        (reset_n),
    .start          (start),
    .erased_columns (erased_columns),
    .done           (gamma_done),
    .erase_count    (erase_count),
    .gamma          (gamma)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    rs_lane #(
      .READ_ID      (id_lane_read(lane)),
      .WRITEBACK_ID (id_lane_writeback(lane))
    ) u_lane (
      .clk           (lane_clk),
      .core_clk      (clk),
      .lane_open     (lane_open),
      .scan_en       (scan_en),
      .reset_n       (reset_n),
      .kcode         (kcode),
      .erase_count   (erase_count),
      .gamma         (gamma),
      .row_valid     (row_valid[lane]),
      .row_index     (row_index),
      .row_ready     (row_ready[lane]),
      .row_done      (row_done[lane]),
      .row_failed    (row_failed[lane]),
      .row_corrected (row_corrected[lane]),
      .rd_req_valid  (rd_req_valid[lane]),
      .rd_req_bank   (rd_req_bank[lane]),
      .rd_req_addr   (rd_req_addr[lane]),
      .rd_req_tag    (rd_req_tag[lane]),
      .rd_credit     (rd_credit[lane]),
      .wb_req_valid  (wb_req_valid[lane]),
      .wb_req_bank   (wb_req_bank[lane]),
      .wb_req_write  (wb_req_write[lane]),
      .wb_req_addr   (wb_req_addr[lane]),
      .wb_req_lane   (wb_req_lane[lane]),
      .wb_req_data   (wb_req_data[lane]),
      .wb_req_tag    (wb_req_tag[lane]),
      .wb_credit     (wb_credit[lane]),
      .ret_valid     (ret_valid),
      .ret_id        (ret_id),
      .ret_tag       (ret_tag),
      .ret_data      (ret_data)
    );
  end

  // A gate opened with the phase alone must trip the design's gate check,
  // and a gate held closed must fail the row checks. The open gates are
  // forced again on every change of lane_open, because one of the
  // compilers that build this bench holds a forced signal at the value
  // that its expression had when the force ran.
  always @(lane_open) begin
    case (break_name)
      "accumulator_open": force gen_lane[0].u_lane.u_syndrome.accumulator_enable = lane_open;
      "entry_open":       force gen_lane[0].u_lane.u_writeback.entry_enable = lane_open;
      default:            ;
    endcase
  end

  initial begin
    #1;
    case (break_name)
      "accumulator_closed": force gen_lane[0].u_lane.u_syndrome.u_accumulator_gate.u_cell.enable = 1'b0;
      "entry_closed":       force gen_lane[0].u_lane.u_writeback.u_entry_gate.u_cell.enable = 1'b0;
      default:              ;
    endcase
  end

  rs_bank_model #(
    .LANES (LANES)
  ) u_banks (
    .clk             (clk),
    .reset_n         (reset_n),
    .stall_percent   (stall_percent),
    .break_credit    (break_name == "credit" || break_name == "writeback_credit"),
    .break_tag       (break_name == "tag" || break_name == "writeback_tag"),
    .break_writeback (break_name == "writeback_credit" || break_name == "writeback_tag"),
    .rd_req_valid    (rd_req_valid),
    .rd_req_bank     (rd_req_bank),
    .rd_req_addr     (rd_req_addr),
    .rd_req_tag      (rd_req_tag),
    .rd_credit       (rd_credit),
    .wb_req_valid    (wb_req_valid),
    .wb_req_bank     (wb_req_bank),
    .wb_req_write    (wb_req_write),
    .wb_req_addr     (wb_req_addr),
    .wb_req_lane     (wb_req_lane),
    .wb_req_data     (wb_req_data),
    .wb_req_tag      (wb_req_tag),
    .wb_credit       (wb_credit),
    .ret_valid       (ret_valid),
    .ret_id          (ret_id),
    .ret_tag         (ret_tag),
    .ret_data        (ret_data)
  );

  // ---------------------------------------------------------------------------
  // Frame buffer access by the bank map
  // ---------------------------------------------------------------------------

  function automatic int bank_of(int row, int column);
    return (row + column / 4) % 9;
  endfunction

  function automatic int address_of(int row, int column);
    return 7 * row + column / 36;
  endfunction

  // ---------------------------------------------------------------------------
  // Row completions
  // ---------------------------------------------------------------------------

  logic [7:0] vectors [MAX_VECTOR];
  int         expected_flags [MAX_ROWS];
  int         pending [LANES][$];
  int         rows_done;
  int         row_errors;
  int         byte_errors;
  int         rows_checked;
  int         frame_errors;
  int         last_done [LANES];
  int         longest_interval;
  int         cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset_n && row_done[lane]) begin
        int row;
        int flags;
        row   = pending[lane].pop_front();
        flags = int'(row_failed[lane]) | int'(row_corrected[lane]) << 1;
        if (flags != expected_flags[row]) begin
          $display("row %0d: flags %0d, expected %0d", row, flags, expected_flags[row]);
          row_errors++;
        end
        if (last_done[lane] >= 0 && cycle - last_done[lane] > longest_interval)
          longest_interval = cycle - last_done[lane];
        last_done[lane] = cycle;
        rows_done++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage times
  // ---------------------------------------------------------------------------

  // Each stage is timed from the cycle that takes a row in to the first
  // cycle that offers it on, and the key equation must take the same time
  // on every row of a frame.
  string stage_names [4] = '{"syndrome", "key_equation", "search", "writeback"};
  int    stage_longest [4];
  int    stage_errors;
  int    frame_key_cycles;

  task automatic judge_stage(input int lane, input int stage, input int cycles);
    if (cycles > stage_longest[stage])
      stage_longest[stage] = cycles;
    if (cycles > stage_limit) begin
      $display("lane %0d: %s stage took %0d cycles, over %0d", lane, stage_names[stage], cycles, stage_limit);
      stage_errors++;
    end
    if (stage == 1) begin
      if (frame_key_cycles < 0) begin
        frame_key_cycles = cycles;
      end else if (cycles != frame_key_cycles) begin
        $display("lane %0d: key equation took %0d cycles, %0d on an earlier row of the frame",
                 lane, cycles, frame_key_cycles);
        stage_errors++;
      end
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_stage_monitor
    int   start_cycle [4];
    logic syndrome_seen;
    logic key_seen;
    logic search_seen;

    always @(posedge clk) begin
      if (!reset_n) begin
        syndrome_seen <= 1'b0;
        key_seen      <= 1'b0;
        search_seen   <= 1'b0;
      end else begin
        syndrome_seen <= gen_lane[lane].u_lane.syndrome_valid && !gen_lane[lane].u_lane.syndrome_take;
        key_seen      <= gen_lane[lane].u_lane.key_valid && !gen_lane[lane].u_lane.key_take;
        search_seen   <= gen_lane[lane].u_lane.search_valid && !gen_lane[lane].u_lane.search_take;
        if (gen_lane[lane].u_lane.syndrome_valid && !syndrome_seen)
          judge_stage(lane, 0, cycle - start_cycle[0]);
        if (gen_lane[lane].u_lane.key_valid && !key_seen)
          judge_stage(lane, 1, cycle - start_cycle[1]);
        if (gen_lane[lane].u_lane.search_valid && !search_seen)
          judge_stage(lane, 2, cycle - start_cycle[2]);
        if (row_done[lane])
          judge_stage(lane, 3, cycle - start_cycle[3]);
        if (row_valid[lane] && row_ready[lane])
          start_cycle[0] = cycle;
        if (gen_lane[lane].u_lane.syndrome_take)
          start_cycle[1] = cycle;
        if (gen_lane[lane].u_lane.key_take)
          start_cycle[2] = cycle;
        if (gen_lane[lane].u_lane.search_take)
          start_cycle[3] = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  initial begin
    int frames;
    int position;
    int rows;
    int flag_count;
    int expected_position;

    start          = 1'b0;
    decode_done    = 1'b0;
    erased_columns = '0;
    kcode          = 2'd0;
    row_valid      = '0;
    row_index      = 7'd0;
    cycle          = 0;
    rows_checked   = 0;
    row_errors     = 0;
    byte_errors    = 0;
    frame_errors   = 0;
    longest_interval = 0;
    stage_errors     = 0;
    for (int stage = 0; stage < 4; stage++)
      stage_longest[stage] = 0;

    $readmemh(vector_file, vectors);
    frames   = vectors[0];
    position = 1;

    // The stage clocks are gated off in reset, so the reset must reach
    // the stages as an edge
    reset_n = 1'b0;
    repeat (4) @(posedge clk);
    reset_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      kcode = vectors[position][1:0];
      rows  = vectors[position + 1];
      position += 2;

      flag_count = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        erased_columns[c] = vectors[position + c][0];
        flag_count += vectors[position + c][0];
      end
      position += COLUMNS;

      for (int r = 0; r < rows; r++)
        for (int c = 0; c < COLUMNS; c++)
          u_banks.memory[bank_of(r, c)][address_of(r, c)][8 * (c % 4) +: 8] = vectors[position + r * COLUMNS + c];
      position += rows * COLUMNS;
      expected_position = position;
      position += rows * COLUMNS;
      for (int r = 0; r < rows; r++)
        expected_flags[r] = vectors[position + r];
      position += rows;

      if (break_name == "expect" && frame == 0)
        vectors[expected_position + 5] = vectors[expected_position + 5] ^ 8'h01;
      if (break_name == "flags" && frame == 0)
        expected_flags[0] = expected_flags[0] ^ 2;

      // Erasure locator for the frame
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      while (!gamma_done)
        @(negedge clk);
      if (int'(erase_count) != flag_count) begin
        $display("frame %0d: erase count %0d, expected %0d", frame, erase_count, flag_count);
        frame_errors++;
      end

      // Rows to lanes in order, row r to lane r mod 2
      rows_done        = 0;
      frame_key_cycles = -1;
      for (int lane = 0; lane < LANES; lane++)
        last_done[lane] = -1;
      for (int r = 0; r < rows; r++) begin
        int lane;
        lane = r % LANES;
        while (!row_ready[lane])
          @(negedge clk);
        row_valid[lane] = 1'b1;
        row_index       = 7'(r);
        pending[lane].push_back(r);
        @(negedge clk);
        row_valid[lane] = 1'b0;
      end
      while (rows_done < rows)
        @(negedge clk);
      decode_done = 1'b1;
      @(negedge clk);
      decode_done = 1'b0;

      for (int r = 0; r < rows; r++) begin
        int mismatches;
        mismatches = 0;
        for (int c = 0; c < COLUMNS; c++) begin
          logic [7:0] stored;
          stored = u_banks.memory[bank_of(r, c)][address_of(r, c)][8 * (c % 4) +: 8];
          if (stored != vectors[expected_position + r * COLUMNS + c])
            mismatches++;
        end
        if (mismatches != 0) begin
          $display("frame %0d row %0d: %0d bytes differ from the golden", frame, r, mismatches);
          byte_errors++;
        end
        rows_checked++;
      end
    end

    for (int stage = 0; stage < 4; stage++)
      $display("FIGURE stage_cycles_%s %0d", stage_names[stage], stage_longest[stage]);
    $display("FIGURE row_cycles %0d", longest_interval);
    if (longest_interval > row_limit) begin
      $display("row interval %0d over the limit of %0d", longest_interval, row_limit);
      frame_errors++;
    end
    $display("rows: %0d passed, %0d failed", rows_checked - byte_errors - row_errors,
             byte_errors + row_errors);
    if (byte_errors + row_errors + frame_errors + stage_errors != 0)
      $fatal(1, "rs_lane_tb: %0d row data, %0d row flag, %0d frame, %0d stage time errors",
             byte_errors, row_errors, frame_errors, stage_errors);
    $finish;
  end

endmodule
