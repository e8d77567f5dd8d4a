// ---------------------------------------------------------------------------
// rs_key_equation_tb.sv : key equation and Chien-Forney against the model
// ---------------------------------------------------------------------------

module rs_key_equation_tb;
  import dmx_pkg::*;

  localparam int MAX_VECTOR = 1 << 20;
  localparam int NAME_BYTES = 20;
  localparam int ROW_BYTES  = 2 * MAX_PARITY + 1 + MAX_PARITY + 6 + 2 * MAX_PARITY;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Lane phase
  // ---------------------------------------------------------------------------

  // Each frame opens the phase with decode_start and closes it with
  // decode_done, so the stages run on the lane phase gate as in the block
  logic decode_start = 1'b0;
  logic decode_done = 1'b0;
  logic lane_clk;
  logic lane_open;

  phase_clock_gates u_phase_clock_gates (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .decode_start (decode_start),
    .gamma_done   (1'b0),
    .decode_done  (decode_done),
    .parse_busy   (1'b0),
    .erasure_clk  (),
    .lane_clk     (lane_clk),
    .lane_open    (lane_open),
    .parser_clk   ()
  );

  // ---------------------------------------------------------------------------
  // Stages under test
  // ---------------------------------------------------------------------------

  logic [1:0]                 kcode;
  logic [7:0]                 erase_count;
  logic [MAX_PARITY:0][7:0]   gamma;

  logic                       syndrome_valid;
  logic [6:0]                 syndrome_row;
  logic [MAX_PARITY-1:0][7:0] syndromes;
  logic                       syndrome_take;

  logic                       key_valid;
  logic [6:0]                 key_row;
  logic [MAX_PARITY:0][7:0]   lambda;
  logic [MAX_PARITY-1:0][7:0] omega;
  logic [6:0]                 key_degree;
  logic                       key_skip;
  logic                       key_failed;
  logic                       key_take;

  logic                       search_valid;
  logic [6:0]                 search_row;
  logic                       search_failed;
  logic                       search_corrected;
  logic [6:0]                 search_count;
  logic [MAX_PARITY-1:0][7:0] search_columns;
  logic [MAX_PARITY-1:0][7:0] search_values;
  logic                       search_take;

  rs_key_equation u_key_equation (
    .clk            (lane_clk),
    .core_clk       (clk),
    .lane_open      (lane_open),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .kcode          (kcode),
    .erase_count    (erase_count),
    .gamma          (gamma),
    .syndrome_valid (syndrome_valid),
    .syndrome_row   (syndrome_row),
    .syndromes      (syndromes),
    .syndrome_take  (syndrome_take),
    .key_valid      (key_valid),
    .key_row        (key_row),
    .lambda         (lambda),
    .omega          (omega),
    .key_degree     (key_degree),
    .key_skip       (key_skip),
    .key_failed     (key_failed),
    .key_take       (key_take)
  );

  rs_chien_forney u_chien_forney (
    .clk              (lane_clk),
    .core_clk         (clk),
    .lane_open        (lane_open),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .kcode            (kcode),
    .key_valid        (key_valid),
    .key_row          (key_row),
    .lambda           (lambda),
    .omega            (omega),
    .key_degree       (key_degree),
    .key_skip         (key_skip),
    .key_failed       (key_failed),
    .key_take         (key_take),
    .search_valid     (search_valid),
    .search_row       (search_row),
    .search_failed    (search_failed),
    .search_corrected (search_corrected),
    .search_count     (search_count),
    .search_columns   (search_columns),
    .search_values    (search_values),
    .search_take      (search_take)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [7:0] vectors [MAX_VECTOR];
  string      vector_file;
  string      break_name;
  int         take_percent;

  // Start of each row's expected results, by row number within the frame
  int         expected_at [128];

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int  cycle;
  int  key_queue [$];
  int  take_cycle [$];
  int  search_queue [$];
  int  key_rise;
  int  rows_done;
  int  key_errors;
  int  search_errors;
  int  stage_errors;
  int  rows_checked;
  int  longest_key;
  int  longest_search;
  int  search_start;
  logic key_valid_seen;

  task automatic check_key(input int row);
    int at;
    int errors;
    int stage;
    at     = expected_at[row];
    errors = 0;
    if (vectors[at + 2 * MAX_PARITY + 1 + MAX_PARITY + 2] != 8'd0) begin
      for (int i = 0; i <= MAX_PARITY; i++)
        if (lambda[i] != vectors[at + MAX_PARITY + i])
          errors++;
      for (int i = 0; i < MAX_PARITY; i++)
        if (omega[i] != vectors[at + 2 * MAX_PARITY + 1 + i])
          errors++;
    end
    at = at + 2 * MAX_PARITY + 1 + MAX_PARITY;
    if (key_degree != 7'(vectors[at]))
      errors++;
    if ({key_failed, key_skip} != vectors[at + 1][1:0])
      errors++;
    if (errors != 0) begin
      $display("row %0d: key equation differs from the model in %0d fields (L %0d, expected %0d)",
               row, errors, key_degree, vectors[at]);
      key_errors++;
    end
    stage = key_rise - take_cycle[0];
    if (stage > longest_key)
      longest_key = stage;
    if (stage != int'(vectors[at + 3]) || stage > 256) begin
      $display("row %0d: key equation stage took %0d cycles, expected %0d", row, stage, vectors[at + 3]);
      stage_errors++;
    end
  endtask

  task automatic check_search(input int row);
    int at;
    int count;
    int errors;
    at     = expected_at[row] + 2 * MAX_PARITY + 1 + MAX_PARITY + 4;
    count  = vectors[at + 1];
    errors = 0;
    if ({search_corrected, search_failed} != vectors[at][1:0])
      errors++;
    if (!vectors[at][0]) begin
      if (int'(search_count) != count)
        errors++;
      for (int i = 0; i < count && i < MAX_PARITY; i++) begin
        if (search_columns[i] != vectors[at + 2 + i])
          errors++;
        if (search_values[i] != vectors[at + 2 + MAX_PARITY + i])
          errors++;
      end
    end
    if (search_row != 7'(row))
      errors++;
    if (errors != 0) begin
      $display("row %0d: correction buffer differs from the model in %0d fields (count %0d, expected %0d)",
               row, errors, search_count, count);
      search_errors++;
    end
  endtask

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      key_queue.delete();
      take_cycle.delete();
      search_queue.delete();
      key_valid_seen <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      key_valid_seen <= key_valid && !key_take;
      if (key_valid && !key_valid_seen)
        key_rise = cycle;
      if (syndrome_take) begin
        key_queue.push_back(int'(syndrome_row));
        take_cycle.push_back(cycle);
      end
      if (key_valid && key_take) begin
        check_key(key_queue[0]);
        search_queue.push_back(key_queue.pop_front());
        void'(take_cycle.pop_front());
        search_start = cycle;
      end
      if (search_valid && search_take) begin
        check_search(search_queue.pop_front());
        rows_checked++;
        rows_done++;
      end
      if (search_valid && !search_take && cycle - search_start > longest_search)
        longest_search = cycle - search_start;
    end
  end

  // Corrections are taken after a random wait, so the key equation holds
  always @(negedge clk) begin
    search_take <= reset_n && search_valid && !search_take && $urandom_range(99) < take_percent;
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  initial begin
    int frames;
    int position;
    int rows;
    int reset_frame;
    int resets;
    int reset_at;
    logic frame_cut;
    string case_name;
    int case_errors;
    int cases_passed;
    int cases_failed;
    int next_row;
    int frame_cycles;
    logic offered;
    int reset_step;

    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "key.hex";
    if (!$value$plusargs("take=%d", take_percent))
      take_percent = 30;
    if (!$value$plusargs("break=%s", break_name))
      break_name = "none";
    scan_en = $test$plusargs("scan_en");

    // A gate opened with the phase alone must trip the design's gate
    // check, and a gate held closed must fail the model comparison
    case (break_name)
      "array_open":   force u_key_equation.array_enable = lane_open;
      "array_closed": force u_key_equation.u_array_gate.u_cell.enable = 1'b0;
      "list_open":    force u_chien_forney.list_enable = lane_open;
      "list_closed":  force u_chien_forney.u_list_gate.u_cell.enable = 1'b0;
      default:        ;
    endcase

    syndrome_valid = 1'b0;
    syndrome_row   = 7'd0;
    syndromes      = '0;
    kcode          = 2'd3;
    erase_count    = 8'd0;
    gamma          = '0;
    cycle          = 0;
    rows_checked   = 0;
    key_errors     = 0;
    search_errors  = 0;
    stage_errors   = 0;
    longest_key    = 0;
    longest_search = 0;
    resets         = 0;
    cases_passed   = 0;
    cases_failed   = 0;

    $readmemh(vector_file, vectors);
    frames   = 256 * vectors[0] + vectors[1];
    position = 2;

    // The stage clocks are gated off in reset, so the reset must reach
    // the stages as an edge
    reset_n = 1'b0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      kcode       = vectors[position][1:0];
      erase_count = vectors[position + 1];
      reset_frame = vectors[position + 2];
      rows        = vectors[position + 3];
      position += 4;
      case_name = "";
      for (int i = 0; i < NAME_BYTES; i++)
        if (vectors[position + i] != 8'd0)
          case_name = $sformatf("%s%c", case_name, vectors[position + i]);
      position += NAME_BYTES;
      for (int i = 0; i <= MAX_PARITY; i++)
        gamma[i] = vectors[position + i];
      position += MAX_PARITY + 1;
      for (int r = 0; r < rows; r++)
        expected_at[r] = position + r * ROW_BYTES;

      // A reset frame is cut once in mid-iteration and then sent again,
      // with its first row offered in the first cycle after reset. Mode 1
      // cuts at a random cycle, mode 2 at the first iteration with swap set.
      reset_at    = reset_frame == 1 ? $urandom_range(20, 600) : 0;
      frame_cut   = 1'b0;
      case_errors = key_errors + search_errors + stage_errors;
      rows_done    = 0;
      next_row     = 0;
      frame_cycles = 0;
      decode_start = 1'b1;
      while (rows_done < rows) begin
        if (next_row < rows) begin
          syndrome_valid = 1'b1;
          syndrome_row   = 7'(next_row);
          for (int j = 0; j < MAX_PARITY; j++)
            syndromes[j] = vectors[expected_at[next_row] + j];
        end else begin
          syndrome_valid = 1'b0;
        end
        #1;
        offered = syndrome_take;
        @(negedge clk);
        decode_start = 1'b0;
        if (offered)
          next_row++;
        frame_cycles++;
        if (reset_frame != 0 && frame_cycles >= reset_at && !frame_cut
            && u_key_equation.state == u_key_equation.ITERATE
            && (reset_frame == 1 || u_key_equation.swap)) begin
          frame_cut = 1'b1;
          resets++;
          reset_step = u_key_equation.step;
          syndrome_valid = 1'b0;
          reset_n = 1'b0;
          repeat (3) begin
            @(negedge clk);
            if (key_valid || search_valid || syndrome_take) begin
              $display("frame %0d: stage output valid in reset", frame);
              stage_errors++;
            end
          end
          reset_n = 1'b1;
          decode_start = 1'b1;
          $display("frame %0d: reset after %0d cycles at iteration %0d, %0d rows done, sent again",
                   frame, frame_cycles, reset_step, rows_done);
          rows_done = 0;
          next_row  = 0;
        end
      end
      syndrome_valid = 1'b0;
      position += rows * ROW_BYTES;

      // The phase closes between frames, so the stages' clocks stop
      decode_done = 1'b1;
      @(negedge clk);
      decode_done = 1'b0;
      repeat (12) @(negedge clk);
      if (reset_frame != 0 && !frame_cut) begin
        $display("frame %0d: never reset in mid-decode", frame);
        stage_errors++;
      end

      case_errors = key_errors + search_errors + stage_errors - case_errors;
      if (case_name != "") begin
        if (case_errors == 0) begin
          cases_passed++;
          $display("case %s: passed", case_name);
        end else begin
          cases_failed++;
          $display("case %s: FAILED, %0d errors", case_name, case_errors);
        end
      end
    end

    repeat (4) @(negedge clk);
    $display("FIGURE key_stage_cycles %0d", longest_key);
    if (resets == 0) begin
      $display("no frame was reset in mid-decode");
      stage_errors++;
    end
    $display("cases: %0d passed, %0d failed", cases_passed, cases_failed);
    $display("rows: %0d checked, %0d key equation, %0d correction buffer, %0d stage errors",
             rows_checked, key_errors, search_errors, stage_errors);
    if (key_errors + search_errors + stage_errors != 0 || rows_checked == 0)
      $fatal(1, "rs_key_equation_tb: %0d key equation, %0d correction buffer, %0d stage errors",
             key_errors, search_errors, stage_errors);
    $finish;
  end

endmodule
