// ---------------------------------------------------------------------------
// rs_erasure_tb.sv : erasure locator against the golden
// ---------------------------------------------------------------------------

module rs_erasure_tb;
  import dmx_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #5 clk = !clk;

  logic                     start;
  logic [COLUMNS-1:0]       erased_columns;
  logic                     done;
  logic [7:0]               erase_count;
  logic [MAX_PARITY:0][7:0] gamma;

  rs_erasure u_dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .start          (start),
    .erased_columns (erased_columns),
    .done           (done),
    .erase_count    (erase_count),
    .gamma          (gamma)
  );

  logic [7:0] vectors [1 << 16];
  string      vector_file;
  string      break_name;

  initial begin
    int cases;
    int position;
    int passed;
    int failed;
    int cycles;
    int longest;

    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "erasure.hex";
    if (!$value$plusargs("break=%s", break_name))
      break_name = "none";
    $readmemh(vector_file, vectors);
    cases    = vectors[0];
    position = 1;
    passed   = 0;
    failed   = 0;
    longest  = 0;
    start    = 1'b0;

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < cases; n++) begin
      int expected_count;
      int errors;
      for (int c = 0; c < COLUMNS; c++)
        erased_columns[c] = vectors[position + c][0];
      position += COLUMNS;
      expected_count = vectors[position];
      position += 1;
      if (break_name == "gamma" && n == 3)
        vectors[position + 1] = vectors[position + 1] ^ 8'h80;

      start = 1'b1;
      @(negedge clk);
      start  = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > longest)
        longest = cycles;

      // The locator is checked only where a lane can use it
      errors = 0;
      if (int'(erase_count) != expected_count)
        errors++;
      if (expected_count <= MAX_PARITY) begin
        for (int i = 0; i <= MAX_PARITY; i++)
          if (gamma[i] != vectors[position + i])
            errors++;
      end
      position += MAX_PARITY + 1;

      // Results hold until the next start
      repeat (5) @(negedge clk);
      if (int'(erase_count) != expected_count)
        errors++;

      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
        $display("case %0d: %0d erasures, %0d mismatches", n, expected_count, errors);
      end
    end

    $display("erasure locator: %0d cycles from start to done", longest);
    $display("cases: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "rs_erasure_tb: %0d cases failed", failed);
    $finish;
  end

endmodule
