// ---------------------------------------------------------------------------
// tb_unit_fifo.sv : unit FIFO order, capacity and read latency
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_unit_fifo;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        wr_valid = 1'b0;
  logic [31:0] wr_data = 32'd0;
  logic        wr_ready;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_pop = 1'b0;

  always #4.6295 clk = ~clk;

  unit_fifo dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_pop   (rd_pop)
  );

  int          seed = 1;
  string       inject = "none";
  int          errors = 0;
  logic [31:0] stored [$];
  int          pushed;
  int          popped;
  int          write_percent;
  int          pop_percent;
  int          waiting;
  int          longest_wait;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
    if (errors >= 10)
      $fatal(1, "too many failures");
  endtask

  // -------------------------------------------------------------------------
  // Scoreboard, sampled on the rising edge
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n) begin
      if (rd_valid && stored.size() == 0)
        fail("head valid with nothing stored");

      if (wr_valid && wr_ready) begin
        stored.push_back(wr_data);
        pushed++;
      end
      if (rd_pop && rd_valid) begin
        logic [31:0] expected;
        expected = stored.pop_front();
        if (inject == "data" && popped == 100)
          expected ^= 32'h1;
        if (rd_data !== expected)
          fail($sformatf("read %08h, expected %08h", rd_data, expected));
        popped++;
      end

      // A stored word reaches the head within a few cycles
      if (!rd_valid && stored.size() > 0)
        waiting++;
      else
        waiting = 0;
      if (waiting > longest_wait)
        longest_wait = waiting;
      if (waiting > ((inject == "latency") ? 1 : 4))
        fail($sformatf("%0d words stored, head empty for %0d cycles", stored.size(), waiting));
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // -------------------------------------------------------------------------

  always @(negedge clk) begin
    if (reset_n) begin
      if (!wr_valid || wr_ready) begin
        wr_valid = ($urandom_range(1, 100) <= write_percent);
        wr_data  = $urandom;
      end
      rd_pop = rd_valid && ($urandom_range(1, 100) <= pop_percent);
      if (inject == "pop" && popped > 50 && !rd_valid)
        rd_pop = 1'b1;
    end
  end

  task automatic phase(input int cycles, input int writes, input int pops);
    write_percent = writes;
    pop_percent = pops;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int capacity;
    int blocked;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%s", inject));
    void'($urandom(seed));

    // +scan_en holds the SRAM clock open, which must change no result
    scan_en = $test$plusargs("scan_en");

    // An SRAM clock forced open must trip the design's gate check, and one
    // held closed must fail the scoreboard
    case (inject)
      "sram_open":   force dut.clock_enable = 1'b1;
      "sram_closed": force dut.u_sram.u_macro_gate.u_cell.enable = 1'b0;
      default:       ;
    endcase

    // Outputs in reset
    repeat (3) @(posedge clk);
    if (wr_ready || rd_valid)
      fail("wr_ready or rd_valid high in reset");
    @(negedge clk);
    reset_n = 1'b1;

    // Random traffic around empty
    phase(3000, 30, 60);

    // Fill until full, then check the capacity: 512 in the memory, two beyond
    phase(0, 100, 0);
    blocked = 0;
    while (pushed - popped < 600 && blocked < 50) begin
      @(posedge clk);
      blocked = wr_ready ? 0 : blocked + 1;
    end
    capacity = (inject == "capacity") ? 513 : 514;
    if (pushed - popped != capacity)
      fail($sformatf("full at %0d words, expected %0d", pushed - popped, capacity));

    // Drain while writing at full rate: reads must not starve
    phase(3000, 100, 100);

    // Random traffic around full, then drain to empty
    phase(6000, 60, 40);
    phase(4000, 0, 70);
    if (stored.size() != 0 || rd_valid)
      fail("not empty after draining");

    // Long random run
    phase(20000, 50, 50);
    phase(2000, 0, 100);

    $display("pushed %0d, popped %0d, longest wait for the head %0d cycles", pushed, popped, longest_wait);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: %0d failures", errors);
    $finish;
  end

endmodule
