// ---------------------------------------------------------------------------
// tb_output_path.sv : parser, unit FIFOs and transport port together
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_output_path;

  import frame_model::*;

  logic              clk = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              clk_div4;
  logic [1:0]        phase;
  logic              divider_toggle;
  logic              div4_edge;

  logic              start = 1'b0;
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
  logic [2:0]        fifo_rd_valid;
  logic [2:0][31:0]  fifo_rd_data;
  logic [2:0]        fifo_rd_pop;

  logic [7:0]        tp_data;
  logic              tp_valid;
  logic              tp_start;
  logic [1:0]        tp_type;
  logic [5:0]        tp_service;
  logic              tp_ready = 1'b0;

  int                grant_percent = 100;
  int                queue_overflows;

  always #4.6295 clk = ~clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      phase          <= 2'd0;
      divider_toggle <= 1'b0;
      clk_div4       <= 1'b0;
    end else begin
      phase          <= phase + 2'd1;
      divider_toggle <= !divider_toggle;
      clk_div4       <= divider_toggle ? clk_div4 : !clk_div4;
    end
  end

  assign div4_edge = (phase == 2'd0);

  // -------------------------------------------------------------------------
  // Output path
  // -------------------------------------------------------------------------

  parser u_parser (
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

  for (genvar fifo = 0; fifo < 3; fifo++) begin : gen_fifo
    unit_fifo u_fifo (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .wr_valid (fifo_wr_valid[fifo]),
      .wr_data  (fifo_wr_data),
      .wr_ready (fifo_wr_ready[fifo]),
      .rd_valid (fifo_rd_valid[fifo]),
      .rd_data  (fifo_rd_data[fifo]),
      .rd_pop   (fifo_rd_pop[fifo])
    );
  end

  transport_port u_transport_port (
    .clk           (clk),
    .clk_div4      (clk_div4),
    .reset_n       (reset_n),
    .div4_edge     (div4_edge),
    .fifo_rd_valid (fifo_rd_valid),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_pop   (fifo_rd_pop),
    .tp_data       (tp_data),
    .tp_valid      (tp_valid),
    .tp_start      (tp_start),
    .tp_type       (tp_type),
    .tp_service    (tp_service),
    .tp_ready      (tp_ready)
  );

  frame_buffer_model u_buffer (
    .clk             (clk),
    .reset_n         (reset_n),
    .grant_percent   (grant_percent),
    .foreign_percent (10),
    .stray           (1'b0),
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

  int    seed = 1;
  int    frames = 24;
  string inject = "none";
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
    if (errors >= 10)
      $fatal(1, "too many failures");
  endtask

  // -------------------------------------------------------------------------
  // Expected bytes a FIFO, as {start, type, service, data}
  // -------------------------------------------------------------------------

  logic [16:0] bytes0 [$];
  logic [16:0] bytes1 [$];
  logic [16:0] bytes2 [$];
  int          units_expected;
  int          long_units_expected;

  function automatic int waiting_bytes();
    return bytes0.size() + bytes1.size() + bytes2.size();
  endfunction

  function automatic void expect_bytes(input int fifo);
    logic [31:0] header;
    logic [31:0] word;
    logic [16:0] entry;
    int          length;
    while (expect_size(fifo) > 0) begin
      header = expect_pop(fifo);
      length = header[15:0];
      units_expected++;
      if (length > 2048)
        long_units_expected++;
      for (int i = 0; i < length; i++) begin
        if (i % 4 == 0)
          word = expect_pop(fifo);
        entry = {1'(i == 0), header[17:16], header[23:18], word[8 * (i % 4) +: 8]};
        if (inject == "byte" && units_expected == 3 && i == 2)
          entry[0] = !entry[0];
        if (inject == "start" && units_expected == 4 && i == 0)
          entry[16] = 1'b0;
        if (inject == "status" && header[17:16] == 2'd3 && i == 3)
          entry[3:1] = ~entry[3:1];
        case (fifo)
          0:       bytes0.push_back(entry);
          1:       bytes1.push_back(entry);
          default: bytes2.push_back(entry);
        endcase
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Transport output
  // -------------------------------------------------------------------------

  int ready_percent = 100;
  int unit_fifo = -1;
  int bytes_seen;
  int full_cycles;

  // Cycles in which a unit FIFO holds its full 512 words in the memory
  always @(posedge clk)
    if (gen_fifo[0].u_fifo.stored == 10'd512 || gen_fifo[1].u_fifo.stored == 10'd512 || gen_fifo[2].u_fifo.stored == 10'd512)
      full_cycles++;

  always @(posedge clk_div4) begin
    if (reset_n) begin
      if (tp_valid && tp_ready) begin
        logic [16:0] expected;
        int          fifo;
        fifo = (tp_type == 2'd3) ? 2 : tp_type;
        if (tp_start)
          unit_fifo = fifo;
        else if (unit_fifo != fifo)
          fail($sformatf("byte of FIFO %0d inside a unit of FIFO %0d", fifo, unit_fifo));
        case (fifo)
          0:       expected = (bytes0.size() > 0) ? bytes0.pop_front() : 17'h1FFFF;
          1:       expected = (bytes1.size() > 0) ? bytes1.pop_front() : 17'h1FFFF;
          default: expected = (bytes2.size() > 0) ? bytes2.pop_front() : 17'h1FFFF;
        endcase
        if ({tp_start, tp_type, tp_service, tp_data} !== expected)
          fail($sformatf("FIFO %0d byte %05h, expected %05h", fifo, {tp_start, tp_type, tp_service, tp_data}, expected));
        bytes_seen++;
      end
      tp_ready <= ($urandom_range(1, 100) <= ready_percent);
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    int cycles;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("inject=%s", inject));
    void'($urandom(seed));
    scan_en = $test$plusargs("scan_en");

    repeat (6) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    // Frames follow each other as soon as the parser is free, so the FIFOs
    // fill behind a slow or stalled host
    for (int n = 0; n < frames; n++) begin
      ready_percent = (n % 4 == 3) ? 10 : $urandom_range(30, 100);
      grant_percent = $urandom_range(30, 100);
      make_frame((n % 3 == 2) ? 1 : 2);
      load_banks();
      expect_frame();
      for (int f = 0; f < 3; f++)
        expect_bytes(f);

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
      start = 1'b0;
      @(negedge clk);
      cycles = 0;
      while (busy && cycles < 4000000) begin
        @(negedge clk);
        cycles++;
      end
      if (busy)
        fail("parser stalled: no progress through the FIFOs");
    end

    // Everything must leave the port
    ready_percent = 100;
    cycles = 0;
    while (waiting_bytes() > 0 && cycles < 2000000) begin
      @(negedge clk);
      cycles++;
    end
    if (waiting_bytes() > 0)
      fail($sformatf("%0d bytes never left the port", waiting_bytes()));
    if (queue_overflows != 0)
      fail("a bank queue overflowed");
    if (long_units_expected == 0)
      fail("no unit over 2,048 bytes was sent");
    if (full_cycles == 0)
      fail("no FIFO was ever full");

    $display("frames %0d, units %0d (over 2,048 bytes %0d), bytes %0d, cycles with a full FIFO %0d",
             frames, units_expected, long_units_expected, bytes_seen, full_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: %0d failures", errors);
    $finish;
  end

endmodule
