// ---------------------------------------------------------------------------
// tb_transport_port.sv : unit order, hold and rate of the transport port
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_transport_port;

  logic             clk = 1'b0;
  logic             reset_n = 1'b0;
  logic             clk_div4;
  logic [1:0]       phase;
  logic             divider_toggle;
  logic             div4_edge;

  logic [2:0]       fifo_rd_valid;
  logic [2:0][31:0] fifo_rd_data;
  logic [2:0]       fifo_rd_pop;

  logic [7:0]       tp_data;
  logic             tp_valid;
  logic             tp_start;
  logic [1:0]       tp_type;
  logic [5:0]       tp_service;
  logic             tp_ready = 1'b0;

  always #4.6295 clk = ~clk;

  // Divide by four as the clock unit does: cleared through D in reset, and
  // the phase count as data beside it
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

  transport_port dut (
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

  int    seed = 1;
  string inject = "none";
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
    if (errors >= 10)
      $fatal(1, "too many failures");
  endtask

  // -------------------------------------------------------------------------
  // FIFO heads
  // -------------------------------------------------------------------------

  // Words queued by the producer become visible after a random delay, so a
  // unit may still be arriving while the port sends it. One queue a FIFO:
  // arrays of queues are avoided.
  logic [31:0] words0 [$];
  logic [31:0] words1 [$];
  logic [31:0] words2 [$];
  int          visible [3];
  int          arrival_percent = 100;

  function automatic int queued(input int fifo);
    case (fifo)
      0:       return words0.size();
      1:       return words1.size();
      default: return words2.size();
    endcase
  endfunction

  function automatic logic [31:0] take_word(input int fifo);
    case (fifo)
      0:       return words0.pop_front();
      1:       return words1.pop_front();
      default: return words2.pop_front();
    endcase
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      fifo_rd_valid <= 3'd0;
      fifo_rd_data  <= '0;
    end else begin
      for (int f = 0; f < 3; f++) begin
        if (fifo_rd_pop[f] && !fifo_rd_valid[f])
          fail($sformatf("pop of empty FIFO %0d", f));
        if (visible[f] < queued(f) && $urandom_range(1, 100) <= arrival_percent)
          visible[f]++;
        if (!fifo_rd_valid[f] || fifo_rd_pop[f]) begin
          if (visible[f] > 0) begin
            fifo_rd_valid[f] <= 1'b1;
            fifo_rd_data[f]  <= take_word(f);
            visible[f]--;
          end else begin
            fifo_rd_valid[f] <= 1'b0;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Units and expected bytes
  // -------------------------------------------------------------------------

  // Expected bytes a FIFO, as {start, type, service, data}
  logic [16:0] expect0 [$];
  logic [16:0] expect1 [$];
  logic [16:0] expect2 [$];
  int          units_queued;

  task automatic queue_unit(input int fifo, input int length, input int unit_type, input int service);
    logic [31:0] header;
    logic [31:0] word;
    logic [16:0] entry;
    header = {8'd0, 6'(service), 2'(unit_type), 16'(length)};
    case (fifo)
      0:       words0.push_back(header);
      1:       words1.push_back(header);
      default: words2.push_back(header);
    endcase
    word = 32'd0;
    for (int i = 0; i < length; i++) begin
      word[8 * (i % 4) +: 8] = 8'($urandom);
      entry = {1'(i == 0), 2'(unit_type), 6'(service), word[8 * (i % 4) +: 8]};
      if (inject == "order" && units_queued == 5 && i == 1)
        entry[7:0] = ~entry[7:0];
      case (fifo)
        0:       expect0.push_back(entry);
        1:       expect1.push_back(entry);
        default: expect2.push_back(entry);
      endcase
      if (i % 4 == 3 || i == length - 1) begin
        case (fifo)
          0:       words0.push_back(word);
          1:       words1.push_back(word);
          default: words2.push_back(word);
        endcase
        word = 32'd0;
      end
    end
    units_queued++;
  endtask

  task automatic queue_random_unit(input int fifo, input int longest);
    int unit_type;
    unit_type = (fifo == 2 && $urandom_range(0, 3) == 0) ? 3 : fifo;
    queue_unit(fifo, $urandom_range(1, longest), unit_type, $urandom_range(0, 63));
  endtask

  // -------------------------------------------------------------------------
  // Output checks on the transport clock
  // -------------------------------------------------------------------------

  int          ready_percent = 100;
  logic        held;
  logic [17:0] held_outputs;
  int          unit_fifo = -1;
  int          bytes_seen;
  int          idle_cycles;
  int          idle_limit = 0;

  function automatic int fifo_of(input logic [1:0] unit_type);
    return (unit_type == 2'd3) ? 2 : unit_type;
  endfunction

  always @(posedge clk_div4 or negedge reset_n) begin
    if (!reset_n) begin
      held = 1'b0;
    end else begin
      // Outputs hold while a byte waits for tp_ready
      if (held && {tp_data, tp_valid, tp_start, tp_type, tp_service} !== held_outputs)
        fail("outputs changed while tp_ready was low");

      if (tp_valid && tp_ready) begin
        logic [16:0] expected;
        int          fifo;
        fifo = fifo_of(tp_type);
        if (tp_start) begin
          if (unit_fifo >= 0)
            fail("unit started inside another unit");
          unit_fifo = fifo;
        end else if (unit_fifo != fifo) begin
          fail($sformatf("byte of FIFO %0d inside a unit of FIFO %0d", fifo, unit_fifo));
        end
        case (fifo)
          0:       expected = (expect0.size() > 0) ? expect0.pop_front() : 17'h1FFFF;
          1:       expected = (expect1.size() > 0) ? expect1.pop_front() : 17'h1FFFF;
          default: expected = (expect2.size() > 0) ? expect2.pop_front() : 17'h1FFFF;
        endcase
        if ({tp_start, tp_type, tp_service, tp_data} !== expected)
          fail($sformatf("byte %0h, expected %0h", {tp_start, tp_type, tp_service, tp_data}, expected));
        bytes_seen++;

        // The unit ends when its FIFO has no byte of it left
        case (fifo)
          0:       if (expect0.size() == 0 || expect0[0][16]) unit_fifo = -1;
          1:       if (expect1.size() == 0 || expect1[0][16]) unit_fifo = -1;
          default: if (expect2.size() == 0 || expect2[0][16]) unit_fifo = -1;
        endcase
      end

      // Full rate: with data waiting and tp_ready high, no gaps
      if (!tp_valid && idle_limit > 0 && (expect0.size() + expect1.size() + expect2.size()) > 0)
        idle_cycles++;
      else
        idle_cycles = 0;
      if (idle_limit > 0 && idle_cycles > idle_limit)
        fail($sformatf("tp_valid low for %0d cycles with bytes waiting", idle_cycles));

      held = tp_valid && !tp_ready;
      held_outputs = {tp_data, tp_valid, tp_start, tp_type, tp_service};
      if (inject == "hold" && held)
        held_outputs[0] = !held_outputs[0];

      tp_ready <= ($urandom_range(1, 100) <= ready_percent);
    end
  end

  // -------------------------------------------------------------------------
  // Round robin at the FIFO side
  // -------------------------------------------------------------------------

  int last_served = 2;
  int headers_seen;
  logic active_unit;
  int   words_left;

  // A header pop happens only between units; the port must take the first
  // FIFO with a header after the one it served last.
  always @(posedge clk) begin
    if (!reset_n) begin
      active_unit = 1'b0;
      last_served = 2;
    end else begin
      if (!active_unit && |fifo_rd_pop) begin
        int expected;
        expected = -1;
        for (int step = 1; step <= 3; step++)
          if (expected < 0 && fifo_rd_valid[(last_served + step) % 3])
            expected = (last_served + step) % 3;
        if (inject == "robin")
          expected = (expected + 1) % 3;
        if ($countones(fifo_rd_pop) != 1 || !fifo_rd_pop[expected])
          fail($sformatf("header popped from %b, expected FIFO %0d", fifo_rd_pop, expected));
        last_served = expected;
        words_left = (fifo_rd_data[expected][15:0] + 3) / 4;
        active_unit = 1'b1;
        headers_seen++;
      end else if (active_unit && |fifo_rd_pop) begin
        if (!fifo_rd_pop[last_served] || $countones(fifo_rd_pop) != 1)
          fail("data word popped from another FIFO");
        words_left--;
        if (words_left == 0)
          active_unit = 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while ((expect0.size() + expect1.size() + expect2.size()) > 0 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit)
      fail($sformatf("%0d bytes not sent", expect0.size() + expect1.size() + expect2.size()));
  endtask

  initial begin
    int start_time;
    int start_bytes;
    int rate_cycles;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%s", inject));
    void'($urandom(seed));

    // Outputs are 0 in reset
    repeat (6) @(posedge clk);
    if ({tp_data, tp_valid, tp_start, tp_type, tp_service} !== 18'd0)
      fail("outputs not 0 in reset");
    @(negedge clk);
    reset_n = 1'b1;

    // Full rate: one long unit, all words present, tp_ready high
    queue_unit(0, 3000, 0, 17);
    visible[0] = queued(0);
    @(posedge tp_valid);
    @(negedge clk);
    start_bytes = bytes_seen;
    repeat (1000) @(posedge clk_div4);
    @(negedge clk);
    rate_cycles = (inject == "rate") ? 999 : 1000;
    if (bytes_seen - start_bytes != rate_cycles)
      fail($sformatf("%0d bytes in 1000 transport cycles", bytes_seen - start_bytes));
    drain(20000);

    // Round robin with all FIFOs loaded
    idle_limit = 8;
    for (int n = 0; n < 30; n++)
      queue_random_unit(n % 3, 40);
    drain(40000);
    idle_limit = 0;

    // Random traffic, slow arrivals, random tp_ready
    for (int round = 0; round < 12; round++) begin
      ready_percent = $urandom_range(20, 100);
      arrival_percent = $urandom_range(3, 100);
      for (int n = 0; n < 20; n++)
        queue_random_unit($urandom_range(0, 2), (n % 7 == 0) ? 2600 : 60);
      drain(2000000);
    end

    // Long stalls: tp_ready low for thousands of cycles at a time
    arrival_percent = 100;
    for (int n = 0; n < 6; n++)
      queue_random_unit(n % 3, 300);
    for (int stall = 0; stall < 4; stall++) begin
      ready_percent = 0;
      repeat (3000) @(posedge clk);
      ready_percent = 100;
      repeat (200) @(posedge clk);
    end
    drain(200000);

    // An offer loaded in a cycle that ends on a clk_div4 edge
    if (inject == "edge") begin
      while (!div4_edge)
        @(negedge clk);
      force dut.offer_load = 1'b1;
      @(negedge clk);
      release dut.offer_load;
    end

    $display("units %0d, headers %0d, bytes %0d", units_queued, headers_seen, bytes_seen);
    if (headers_seen != units_queued)
      fail("header count differs from the units queued");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: %0d failures", errors);
    $finish;
  end

endmodule
