// ---------------------------------------------------------------------------
// tb_parser.sv : parser against the frame model
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_parser;

  import frame_model::*;

  logic              clk = 1'b0;
  logic              reset_n = 1'b0;

  logic              start;
  logic [6:0]        rows_in;
  logic [1:0]        kcode_in;
  logic [63:0]       services_in;
  logic              new_in;
  logic [6:0]        failed_in;
  logic [6:0]        corrected_in;
  logic [7:0]        erased_in;
  logic [15:0]       cycles_in;
  logic [15:0]       interval_in;

  logic              busy;
  logic [7:0]        column;
  logic              p_req_valid;
  logic [3:0]        p_req_bank;
  logic [8:0]        p_req_addr;
  logic [1:0]        p_req_tag;
  logic [8:0]        p_credit;
  logic [8:0]        ret_valid;
  logic [8:0][2:0]   ret_id;
  logic [8:0][1:0]   ret_tag;
  logic [8:0][31:0]  ret_data;
  logic [2:0]        fifo_wr_valid;
  logic [31:0]       fifo_wr_data;
  logic [2:0]        fifo_wr_ready;

  int                grant_percent;
  int                foreign_percent;
  int                queue_overflows;

  always #4.6295 clk = ~clk;

  parser dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .start          (start),
    .rows           (rows_in),
    .kcode          (kcode_in),
    .services       (services_in),
    .setup_new      (new_in),
    .rows_failed    (failed_in),
    .rows_corrected (corrected_in),
    .erase_count    (erased_in),
    .decode_cycles  (cycles_in),
    .row_interval   (interval_in),
    .busy           (busy),
    .column         (column),
    .p_req_valid    (p_req_valid),
    .p_req_bank     (p_req_bank),
    .p_req_addr     (p_req_addr),
    .p_req_tag      (p_req_tag),
    .p_credit       (p_credit),
    .ret_valid      (ret_valid),
    .ret_id         (ret_id),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .fifo_wr_valid  (fifo_wr_valid),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_wr_ready  (fifo_wr_ready)
  );

  frame_buffer_model u_buffer (
    .clk             (clk),
    .reset_n         (reset_n),
    .grant_percent   (grant_percent),
    .foreign_percent (foreign_percent),
    .stray           (inject == "stray"),
    .p_req_valid     (p_req_valid),
    .p_req_bank      (p_req_bank),
    .p_req_addr      (p_req_addr),
    .p_req_tag       (p_req_tag),
    .p_credit        (p_credit),
    .ret_valid       (ret_valid),
    .ret_id          (ret_id),
    .ret_tag         (ret_tag),
    .ret_data        (ret_data),
    .queue_overflows (queue_overflows)
  );

  // -------------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------------

  int    seed = 1;
  int    frames = 120;
  string inject = "none";
  int    ready_mode = 0;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
    if (errors >= 10)
      $fatal(1, "too many failures");
  endtask

  // -------------------------------------------------------------------------
  // FIFO sinks and word check
  // -------------------------------------------------------------------------

  int words_seen [3];

  always @(posedge clk) begin
    if (reset_n) begin
      if ($countones(fifo_wr_valid) > 1)
        fail("more than one FIFO written at once");
      for (int f = 0; f < 3; f++) begin
        if (fifo_wr_valid[f] && fifo_wr_ready[f]) begin
          words_seen[f]++;
          if (expect_size(f) == 0)
            fail($sformatf("FIFO %0d: unexpected word %08h", f, fifo_wr_data));
          else if (expect_pop(f) !== fifo_wr_data)
            fail($sformatf("FIFO %0d: word %08h not as expected", f, fifo_wr_data));
        end
      end
    end
  end

  // Long stalls, random stalls or none
  always @(posedge clk) begin
    for (int f = 0; f < 3; f++) begin
      case (ready_mode)
        0:       fifo_wr_ready[f] <= 1'b1;
        1:       fifo_wr_ready[f] <= ($urandom_range(0, 3) != 0);
        default: fifo_wr_ready[f] <= fifo_wr_ready[f] ? ($urandom_range(0, 199) != 0) : ($urandom_range(0, 99) == 0);
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Read and fence checks
  // -------------------------------------------------------------------------

  // A read is outstanding from its request until the cycle after its data
  // returns, because the fence is a register one cycle behind the state.
  int reads_seen;
  int outstanding_column [4];
  int outstanding_until [4];
  logic [1:0] next_tag;
  int fence_high;
  int cycle;


  always @(posedge clk) begin
    cycle++;
    if (!reset_n) begin
      next_tag = 2'd0;
      foreach (outstanding_until[t])
        outstanding_until[t] = 0;
    end else begin
      for (int b = 0; b < 9; b++)
        if (ret_valid[b] && ret_id[b] == 3'd0)
          outstanding_until[ret_tag[b]] = cycle + 1;

      if (busy) begin
        if (column < fence_high)
          fail($sformatf("fence fell from %0d to %0d", fence_high, column));
        if (column > 8'd239)
          fail("fence open while busy");
        fence_high = column;
        foreach (outstanding_until[t])
          if (outstanding_until[t] < 0 || outstanding_until[t] >= cycle)
            if (column > outstanding_column[t])
              fail($sformatf("fence %0d passes a read of column %0d", column, outstanding_column[t]));
      end

      if (p_req_valid) begin
        int q;
        int row;
        int found;
        reads_seen++;
        if (p_req_tag != next_tag)
          fail("read tag out of sequence");
        if (outstanding_until[p_req_tag] < 0 || outstanding_until[p_req_tag] > cycle)
          fail("tag reused before its data returned");
        next_tag = p_req_tag + 2'd1;
        if (p_req_bank > 4'd8 || p_req_addr > 9'd503)
          fail($sformatf("read outside the frame buffer: bank %0d addr %0d", p_req_bank, p_req_addr));

        // Recover the word column from the bank map; the byte lies in one
        // of its four columns
        row = p_req_addr / 7;
        found = 9 * (p_req_addr % 7) + (p_req_bank + 9 * 8 - row) % 9;
        q = 4 * found + 3;
        if (row >= rows || found >= 60 || q < fence_high)
          fail($sformatf("read of word column %0d behind the fence %0d", found, fence_high));
        outstanding_column[p_req_tag] = q;
        outstanding_until[p_req_tag] = -1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  task automatic run_frame(input int style);
    int   wait_cycles;
    int   limit;

    make_frame(style);
    load_banks();
    expect_frame();

    // Broken inputs for the failure demonstration
    if (inject == "word")
      expect_data[1] ^= 32'h0000_0100;
    if (inject == "crc" && payload_size > 0)
      frame_bank[0][0] ^= 32'h0000_0001;
    if (inject == "reads")
      expect_reads++;
    if (inject == "kcode")
      expect_data[expect_data.size() - 2] ^= 32'h0400_0000;
    if (inject == "new")
      expect_data[expect_data.size() - 2] ^= 32'h0200_0000;

    reads_seen   = 0;
    fence_high   = 0;
    @(negedge clk);
    start        = 1'b1;
    rows_in      = 7'(rows);
    kcode_in     = 2'(kcode);
    services_in  = services;
    new_in       = setup_new;
    failed_in    = status_failed;
    corrected_in = status_corrected;
    erased_in    = status_erased;
    cycles_in    = status_cycles;
    interval_in  = status_interval;
    @(negedge clk);
    start        = 1'b0;
    rows_in      = 7'($urandom);
    kcode_in     = 2'($urandom);
    services_in  = {$urandom, $urandom};
    new_in       = 1'($urandom);
    failed_in    = 7'($urandom);
    corrected_in = 7'($urandom);
    erased_in    = 8'($urandom);
    cycles_in    = 16'($urandom);
    interval_in  = 16'($urandom);
    if (inject == "start") begin
      repeat (5) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end

    // Reads cost a few cycles each; skips at least a byte per cycle
    limit = 40 * expect_reads + payload_size + 20000;
    wait_cycles = 0;
    @(posedge clk);
    while (busy && wait_cycles < limit) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (busy)
      fail($sformatf("parse not finished after %0d cycles", limit));
    if (ready_mode == 0 && wait_cycles > 8 * expect_reads + payload_size / 2 + 200)
      fail($sformatf("parse took %0d cycles for %0d reads", wait_cycles, expect_reads));
    if (ready_mode == 0 && grant_percent == 100)
      $display("parse of %0d byte reads in a %0d-byte payload took %0d cycles", expect_reads, payload_size, wait_cycles);

    repeat (3) @(posedge clk);
    for (int f = 0; f < 3; f++)
      if (expect_size(f) != 0)
        fail($sformatf("FIFO %0d: %0d words missing", f, expect_size(f)));
    if (reads_seen != expect_reads)
      fail($sformatf("%0d byte reads, expected %0d", reads_seen, expect_reads));
    if (fence_high == 0 && payload_size > 2 * rows && expect_reads > 6 * rows)
      fail("fence never moved");
    if (queue_overflows != 0)
      fail("a bank queue overflowed: credits not kept");
  endtask

  initial begin
    logic [31:0] check;
    byte unsigned text [$];

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("inject=%s", inject));
    void'($urandom(seed));

    // CRC-32/MPEG-2 check value
    text = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    check = crc32(text);
    if (check != 32'h0376E6E7)
      fail($sformatf("model CRC %08h", check));

    start = 1'b0;
    grant_percent = 100;
    foreign_percent = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(posedge clk);

    if (inject == "fence")
      force column = 8'd239;
    if (inject == "credit")
      force dut.credit[1] = 2'd2;
    if (inject == "headers")
      header_faults = 1'b0;

    for (int n = 0; n < frames; n++) begin
      ready_mode = (n < 4) ? 0 : $urandom_range(0, 2);
      grant_percent = (n < 4) ? 100 : $urandom_range(20, 100);
      foreign_percent = $urandom_range(0, 30);
      case (n % 10)
        0, 1, 2, 3: run_frame(0);
        4, 5, 6, 7, 8: run_frame(1);
        default: run_frame(2);
      endcase
      if (inject != "none" && errors > 0)
        break;
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end

    $display("frames %0d: frame CRC faults %0d, frame length faults %0d, sub-frame CRC faults %0d, length faults %0d, short %0d, wide %0d",
             made_frames, made_bad_frame_crc, made_bad_frame_sum, made_bad_sub_crc, made_bad_sub_sum, made_short_sub, made_wide_sub);
    $display("units: empty %0d, type 3 %0d, over 2048 bytes %0d; sent %0d, of them over 2048 bytes %0d",
             made_empty_units, made_status_units, made_long_units, emitted_units, emitted_long_units);
    $display("status: k codes 0 to 3 in %0d, %0d, %0d and %0d frames, new setup in %0d, invalid header at k code above 0 in %0d",
             made_kcodes[0], made_kcodes[1], made_kcodes[2], made_kcodes[3], made_new_setups, made_invalid_nonzero_k);

    // A k code zeroed under an invalid header shows only at k codes above 0
    if (made_invalid_nonzero_k == 0)
      fail("no invalid frame header at a k code above 0");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: %0d failures", errors);
    $finish;
  end

endmodule
