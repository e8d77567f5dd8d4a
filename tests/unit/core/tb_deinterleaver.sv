// ---------------------------------------------------------------------------
// tb_deinterleaver.sv : frame writer against a reference of the frame map
// ---------------------------------------------------------------------------

module tb_deinterleaver;

  import dmx_pkg::*;

  localparam time CORE_PERIOD = 10ns;

  // -------------------------------------------------------------------------
  // Clocks and units under test
  // -------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic rst_n    = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  logic clk;
  logic clk_div2;
  logic clk_div4;
  logic reset_n;
  logic div2_edge;
  logic div4_edge;
  logic ldpc_clk;
  logic tp_clk;

  clock_reset u_clock_reset (
    .clk_core  (clk_core),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .rst_n     (rst_n),
    .clk       (clk),
    .clk_div2  (clk_div2),
    .clk_div4  (clk_div4),
    .reset_n   (reset_n),
    .div2_edge (div2_edge),
    .div4_edge (div4_edge),
    .ldpc_clk  (ldpc_clk),
    .tp_clk    (tp_clk)
  );

  logic [7:0] ldpc_data      = 8'd0;
  logic       ldpc_valid     = 1'b0;
  logic       ldpc_erasure   = 1'b0;
  logic       ldpc_block_end = 1'b0;
  logic       ldpc_ptype     = 1'b0;
  logic       ldpc_ready;

  logic       byte_offer;
  logic [7:0] byte_data;
  logic       byte_erasure;
  logic       byte_block_end;
  logic       byte_ptype;
  logic       byte_accept;

  ldpc_port u_ldpc_port (
    .clk_div2       (clk_div2),
    .reset_n        (reset_n),
    .ldpc_data      (ldpc_data),
    .ldpc_valid     (ldpc_valid),
    .ldpc_erasure   (ldpc_erasure),
    .ldpc_block_end (ldpc_block_end),
    .ldpc_ptype     (ldpc_ptype),
    .ldpc_ready     (ldpc_ready),
    .byte_offer     (byte_offer),
    .byte_data      (byte_data),
    .byte_erasure   (byte_erasure),
    .byte_block_end (byte_block_end),
    .byte_ptype     (byte_ptype),
    .byte_accept    (byte_accept)
  );

  logic        cfg_valid;
  logic [7:0]  cfg_data;
  logic        cfg_last;
  logic [6:0]  next_rows;
  logic [1:0]  next_kcode;
  logic        next_rate;
  logic [63:0] next_services;
  logic        next_new;
  logic        new_taken;
  logic        new_returned;
  logic        frame_start;

  config_regs u_config_regs (
    .clk           (clk),
    .reset_n       (reset_n),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_last      (cfg_last),
    .next_rows     (next_rows),
    .next_kcode    (next_kcode),
    .next_rate     (next_rate),
    .next_services (next_services),
    .next_new      (next_new),
    .new_taken     (new_taken),
    .new_returned  (new_returned),
    .frame_start   (frame_start)
  );

  logic               w_req_valid;
  logic [3:0]         w_req_bank;
  logic [8:0]         w_req_addr;
  logic [1:0]         w_req_lane;
  logic [7:0]         w_req_data;
  logic [BANKS-1:0]   w_credit     = '0;
  logic               parse_busy   = 1'b0;
  logic [7:0]         parse_column = 8'd0;
  logic               decode_start;
  logic               decode_done  = 1'b0;
  logic [6:0]         frame_rows;
  logic [1:0]         frame_kcode;
  logic [63:0]        frame_services;
  logic               frame_new;
  logic [COLUMNS-1:0] erased_columns;

  deinterleaver dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .div2_edge      (div2_edge),
    .byte_offer     (byte_offer),
    .byte_data      (byte_data),
    .byte_erasure   (byte_erasure),
    .byte_block_end (byte_block_end),
    .byte_ptype     (byte_ptype),
    .byte_accept    (byte_accept),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_last       (cfg_last),
    .next_rows      (next_rows),
    .next_kcode     (next_kcode),
    .next_rate      (next_rate),
    .next_services  (next_services),
    .next_new       (next_new),
    .new_taken      (new_taken),
    .new_returned   (new_returned),
    .frame_start    (frame_start),
    .w_req_valid    (w_req_valid),
    .w_req_bank     (w_req_bank),
    .w_req_addr     (w_req_addr),
    .w_req_lane     (w_req_lane),
    .w_req_data     (w_req_data),
    .w_credit       (w_credit),
    .parse_busy     (parse_busy),
    .parse_column   (parse_column),
    .decode_start   (decode_start),
    .decode_done    (decode_done),
    .frame_rows     (frame_rows),
    .frame_kcode    (frame_kcode),
    .frame_services (frame_services),
    .frame_new      (frame_new),
    .erased_columns (erased_columns)
  );

  // -------------------------------------------------------------------------
  // Checks and fault injection
  // -------------------------------------------------------------------------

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
    #20ms;
    $fatal(1, "tb_deinterleaver: time-out");
  end

  // -------------------------------------------------------------------------
  // Reference frames
  // -------------------------------------------------------------------------

  class frame_t;
    int          rows;
    logic [1:0]  kcode;
    logic        rate;
    logic [63:0] services;
    bit          new_setup;
    logic [7:0]  data [MAX_ROWS][COLUMNS];
    logic [COLUMNS-1:0] erased;
    int          writes;
  endclass

  frame_t expected [$];

  // Generator state, advanced as the byte stream is written
  logic [11:0] stream [$];
  bit          aligned       = 1'b0;
  int          pend_rows     = 72;
  logic [1:0]  pend_kcode    = 2'd0;
  logic        pend_rate     = 1'b0;
  logic [63:0] pend_services = 64'd0;
  bit          pend_new      = 1'b1;
  frame_t      building;
  bit          building_open = 1'b0;
  int          base          = 0;
  int          writes_ahead  = 0;

  function automatic logic [7:0] k_byte(input logic [1:0] kcode);
    case (kcode)
      2'd0:    return 8'd240;
      2'd1:    return 8'd224;
      2'd2:    return 8'd192;
      default: return 8'd176;
    endcase
  endfunction

  task automatic gen_setup(input int rows, input logic [1:0] kcode, input logic rate,
                           input logic [63:0] services);
    logic [7:0] bytes [$];
    bytes = {8'h01, 8'(rows), k_byte(kcode), 8'(rate)};
    for (int n = 0; n < 8; n++)
      bytes.push_back(services[8*n +: 8]);
    foreach (bytes[i])
      stream.push_back({1'b0, 1'b1, 1'(i == 11), 1'($urandom), bytes[i]});
    pend_rows     = rows;
    pend_kcode    = kcode;
    pend_rate     = rate;
    pend_services = services;
    pend_new      = 1'b1;
  endtask

  // A begun frame is abandoned and returns its mark
  task automatic gen_start();
    stream.push_back({1'b0, 1'b1, 1'b1, 1'b0, 8'h02});
    if (building_open) begin
      if (building.new_setup)
        pend_new = 1'b1;
    end
    aligned  = 1'b1;
    building_open = 1'b0;
    base          = 0;
  endtask

  // A data block of the given length; its last byte carries block_end
  task automatic gen_block(input int length, input bit erasure);
    int   size;
    int   limit;
    logic [7:0] value;

    // A flag, not a null handle, marks the open frame: the simulator
    // mis-evaluated the handle test inside this condition.
    if (aligned && !building_open) begin
      building_open      = 1'b1;
      building           = new;
      building.rows      = pend_rows;
      building.kcode     = pend_kcode;
      building.rate      = pend_rate;
      building.services  = pend_services;
      building.new_setup = pend_new;
      building.erased    = '0;
      base               = 0;
      pend_new           = 1'b0;
    end

    size  = (building_open && building.rate) ? 864 : 576;
    limit = building_open ? COLUMNS * building.rows : 0;

    for (int i = 0; i < length; i++) begin
      value = 8'($urandom);
      stream.push_back({1'b0, 1'b0, 1'(i == length - 1), erasure, value});
      if (aligned && i < size && base + i < limit) begin
        building.data[(base + i) % building.rows][(base + i) / building.rows] = value;
        if (erasure)
          building.erased[(base + i) / building.rows] = 1'b1;
        writes_ahead++;
      end
    end

    if (!aligned)
      return;

    for (int i = length; i < size; i++) begin
      if (base + i < limit) begin
        building.data[(base + i) % building.rows][(base + i) / building.rows] = 8'd0;
        building.erased[(base + i) / building.rows] = 1'b1;
        writes_ahead++;
      end
    end

    base += size;
    if (base >= limit) begin
      building.writes = writes_ahead;
      writes_ahead    = 0;
      expected.push_back(building);
      building_open = 1'b0;
    end
  endtask

  task automatic gen_frame(input int first_short, input int erased_block);
    int size;
    int blocks;
    size   = pend_rate ? 864 : 576;
    blocks = (COLUMNS * pend_rows + size - 1) / size;
    for (int b = 0; b < blocks; b++) begin
      if (b == first_short)
        gen_block($urandom_range(1, size - 1), b == erased_block);
      else if (b == first_short + 1)
        gen_block(size + $urandom_range(1, 40), b == erased_block);
      else
        gen_block(size, b == erased_block);
    end
  endtask

  task automatic gen_idle(input int count);
    repeat (count)
      stream.push_back(12'h800);
  endtask

  // -------------------------------------------------------------------------
  // LDPC source
  // -------------------------------------------------------------------------

  // Bit 11 marks an idle entry, which holds ldpc_valid low for one cycle
  int   valid_percent = 90;
  logic seen_valid;
  logic seen_ready;
  logic holding = 1'b0;

  always @(negedge ldpc_clk) begin
    seen_valid = ldpc_valid;
    seen_ready = ldpc_ready;
  end

  always @(posedge ldpc_clk) begin
    if (seen_valid && seen_ready && holding) begin
      void'(stream.pop_front());
      holding = 1'b0;
    end
    #1;
    if (rst_n && stream.size() != 0 && stream[0][11]) begin
      void'(stream.pop_front());
      ldpc_valid = 1'b0;
    end else if (rst_n && stream.size() != 0 && $urandom_range(1, 100) <= valid_percent) begin
      ldpc_valid = 1'b1;
      holding    = 1'b1;
      {ldpc_ptype, ldpc_block_end, ldpc_erasure, ldpc_data} = stream[0][10:0];
    end else begin
      ldpc_valid = 1'b0;
      holding    = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Bank model: two credits per bank, grants at random
  // -------------------------------------------------------------------------

  logic [31:0] memory [BANKS][512];
  // Fixed arrays: queues in an unpacked array were not kept apart by the
  // simulator.
  logic [19:0] waiting [BANKS][2];
  int          waiting_count [BANKS];
  int          grant_percent = 50;
  int          writes_seen   = 0;
  bit          moved         = 1'b0;
  logic        s_valid;
  logic [3:0]  s_bank;
  logic [8:0]  s_addr;
  logic [1:0]  s_lane;
  logic [7:0]  s_data;
  logic        s_busy;
  logic [7:0]  s_column;
  logic        in_decode = 1'b0;
  logic        started   = 1'b0;

  function automatic int column_of(input logic [3:0] bank, input logic [8:0] addr,
                                   input logic [1:0] lane);
    int r;
    int word;
    r    = addr / 7;
    word = 9 * (addr % 7) + (int'(bank) - r % 9 + 9) % 9;
    return 4 * word + lane;
  endfunction

  always @(negedge clk) begin
    s_valid  = w_req_valid;
    s_bank   = w_req_bank;
    s_addr   = w_req_addr;
    s_lane   = w_req_lane;
    s_data   = w_req_data;
    s_busy   = parse_busy;
    s_column = parse_column;
  end

  always @(posedge clk or negedge reset_n) begin
    logic [BANKS-1:0] returned;
    logic [19:0]      entry;
    if (!reset_n) begin
      for (int b = 0; b < BANKS; b++)
        waiting_count[b] = 0;
      w_credit <= '0;
    end else begin
      returned = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (waiting_count[b] != 0 && $urandom_range(1, 100) <= grant_percent) begin
          entry = waiting[b][0];
          waiting[b][0] = waiting[b][1];
          waiting_count[b]--;
          memory[b][entry[19:11]][8*entry[9:8] +: 8] = entry[7:0];
          returned[b] = 1'b1;
        end
      end
      w_credit <= returned;

      if (s_valid && started) begin
        writes_seen++;
        if (in_decode)
          fail("write request during decode");
        if (s_busy && column_of(s_bank, s_addr, s_lane) >= s_column)
          fail($sformatf("write of column %0d ahead of the parser at %0d",
                         column_of(s_bank, s_addr, s_lane), s_column));
        if (s_bank >= BANKS || s_addr > 9'd503)
          fail($sformatf("write to bank %0d address %0d", s_bank, s_addr));
        else if (waiting_count[s_bank] == 2)
          fail($sformatf("third write waiting at bank %0d", s_bank));
        else begin
          waiting[s_bank][waiting_count[s_bank]] = {s_addr, 1'b0, s_lane, s_data};

          // Move one write to its neighbouring address. A write whose byte is
          // already in place would leave no trace, so the first write from
          // the 5000th on that changes its byte is taken.
          if (inject == "map" && !moved && writes_seen >= 5000
              && memory[s_bank][s_addr][8*s_lane +: 8] != s_data) begin
            waiting[s_bank][waiting_count[s_bank]][19:11] = s_addr ^ 9'd1;
            moved = 1'b1;
          end
          waiting_count[s_bank]++;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Decode and parse model
  // -------------------------------------------------------------------------

  int      frames_checked = 0;
  int      writes_at_last = 0;
  int      column_wait    = 8;
  frame_t  parsing;

  task automatic check_frame(input frame_t frame);
    logic [COLUMNS-1:0] seen_erased;
    int                 word;
    int                 bad = 0;

    seen_erased = erased_columns;
    if (inject == "erase" && frames_checked == 2)
      seen_erased[17] = !seen_erased[17];

    if (frame_rows != 7'(frame.rows) || frame_kcode != frame.kcode
        || frame_services != frame.services)
      fail($sformatf("frame %0d descriptor %0d/%0d/%h, expected %0d/%0d/%h", frames_checked,
                     frame_rows, frame_kcode, frame_services,
                     frame.rows, frame.kcode, frame.services));
    if (seen_erased != frame.erased)
      fail($sformatf("frame %0d erased columns %h, expected %h", frames_checked,
                     seen_erased, frame.erased));
    if (writes_seen - writes_at_last != frame.writes)
      fail($sformatf("frame %0d: %0d writes, expected %0d", frames_checked,
                     writes_seen - writes_at_last, frame.writes));
    writes_at_last = writes_seen;

    for (int r = 0; r < frame.rows; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        word = c / 4;
        if (memory[(r + word) % 9][7 * r + word / 9][8 * (c % 4) +: 8] != frame.data[r][c]) begin
          bad++;
          if (bad < 4)
            fail($sformatf("frame %0d byte (%0d, %0d) wrong", frames_checked, r, c));
        end
      end
    end
  endtask

  // The parser takes the writer's copy of the mark with decode_done
  int marked_frames = 0;

  task automatic check_mark(input frame_t frame);
    if (frame != null && frame.new_setup)
      marked_frames++;
    if (frame != null && frame_new !== frame.new_setup)
      fail($sformatf("frame %0d new setup mark %0b, expected %0b", frames_checked - 1,
                     frame_new, frame.new_setup));
  endtask

  task automatic check_column(input frame_t frame, input int c);
    int word;
    word = c / 4;
    for (int r = 0; r < frame.rows; r++) begin
      if (memory[(r + word) % 9][7 * r + word / 9][8 * (c % 4) +: 8] != frame.data[r][c])
        fail($sformatf("column %0d of the frame under parse overwritten at row %0d", c, r));
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (decode_start) begin
        for (int b = 0; b < BANKS; b++) begin
          if (waiting_count[b] != 0)
            fail("decode_start with writes still waiting");
        end
        if (expected.size() == 0) begin
          fail("decode_start with no frame expected");
          parsing = null;
        end else begin
          parsing = expected.pop_front();
          check_frame(parsing);
        end
        frames_checked++;
        in_decode = 1'b1;

        repeat ($urandom_range(5, 300)) @(posedge clk);
        #1;
        decode_done = 1'b1;
        check_mark(parsing);
        @(posedge clk);
        #1;
        decode_done  = 1'b0;

        // A copy left set would be returned by a frame start during Parse
        if (inject == "clear" && frames_checked == 3)
          dut.frame_new = 1'b1;
        if (frame_new)
          fail($sformatf("frame %0d new setup mark still set after the parser took it",
                         frames_checked - 1));
        in_decode    = 1'b0;
        parse_busy   = 1'b1;
        parse_column = 8'd0;

        // The parser reads the payload columns in order and moves the fence
        for (int c = 0; c < data_columns(parsing.kcode); c++) begin
          repeat ($urandom_range(0, column_wait)) @(posedge clk);
          #1;
          check_column(parsing, c);
          parse_column = 8'(c + 1);
          if (inject == "fence" && c == 20)
            parse_column = 8'(c + 3);
          @(posedge clk);
        end
        #1;
        parse_busy = 1'b0;
      end
    end
  end

  // An abandoned frame that keeps its mark must show in the next frame
  initial begin
    if (inject == "return")
      force new_returned = 1'b0;
  end

  // A byte_accept change on a clk_div2 edge must trip the phase assertion
  initial begin
    if (inject == "phase") begin
      #100us;
      @(posedge clk iff div2_edge);
      #1;
      force dut.accept_next = !dut.byte_accept;
    end
  end

  // The writer must have waited on the fence and on credits
  int fence_waits  = 0;
  int credit_waits = 0;

  always @(posedge clk) begin
    if (dut.state == 2'd0 && dut.offered && !dut.byte_ptype && !dut.drop_data) begin
      if (!dut.fence_open)
        fence_waits++;
      if (!dut.has_credit)
        credit_waits++;
    end
  end

  // No byte is taken between decode_start and decode_done
  logic accept_before;

  always @(posedge clk) begin
    if (in_decode && reset_n && byte_accept != accept_before)
      fail("byte taken during decode");
    accept_before = byte_accept;
  end

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------

  task automatic run_out();
    int quiet;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk);
      if (stream.size() == 0 && !decode_start && !in_decode && !parse_busy)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  initial begin
    repeat (10) @(posedge clk_core);
    #3;
    rst_n = 1'b1;
    wait (reset_n);
    started = 1'b1;

    // Unaligned after reset: data bytes are dropped
    gen_block(100, 1'b0);
    gen_block(576, 1'b1);

    // Two blocks of a 3-row frame, the second short; the setup between
    // them belongs to the next frame
    gen_setup(3, 2'd3, 1'b0, 64'h0123_4567_89ab_cdef);
    gen_start();
    gen_block(576, 1'b0);
    gen_setup(5, 2'd1, 1'b1, 64'hfeed_0000_0000_beef);
    gen_block(100, 1'b0);

    // 5 rows at 864-byte blocks: a long block, then an erased block
    gen_block(900, 1'b0);
    gen_block(864, 1'b1);

    // Frame start in mid-frame, then the whole frame again
    gen_setup(4, 2'd2, 1'b0, 64'h1);
    gen_block(576, 1'b1);
    gen_start();
    gen_frame(0, 1);

    // Frame start between frames, a short last block, one row
    gen_start();
    gen_setup(1, 2'd0, 1'b0, 64'h2);
    gen_block(240, 1'b0);
    gen_block(576, 1'b1);

    // New setup marks: a frame start between complete frames returns
    // nothing, and neither does an abandoned frame without a mark
    gen_setup(4, 2'd1, 1'b0, 64'h6);
    gen_frame(99, 99);
    gen_start();
    gen_frame(99, 99);
    gen_block(576, 1'b0);
    gen_start();
    gen_frame(99, 99);

    // An abandon after a newer setup: one frame reports both setups
    gen_setup(3, 2'd2, 1'b0, 64'h7);
    gen_block(576, 1'b0);
    gen_setup(4, 2'd3, 1'b0, 64'h8);
    gen_start();
    gen_frame(99, 99);
    gen_frame(99, 99);

    // Full size with the parser slow enough to hold the writer
    gen_setup(72, 2'd2, 1'b0, 64'hffff_0000_ffff_0000);
    gen_frame(5, 9);
    column_wait = 200;
    gen_setup(72, 2'd3, 1'b1, 64'h8000_0000_0000_0001);
    gen_idle(50);
    gen_frame(19, 3);
    gen_setup(7, 2'd1, 1'b0, 64'h3);
    gen_frame(99, 99);
    run_out();
    column_wait = 8;

    // Reset in mid-frame: realign on the next frame start
    gen_setup(9, 2'd1, 1'b0, 64'h4);
    gen_block(576, 1'b0);
    gen_block(576, 1'b0);
    wait (stream.size() == 0);
    repeat (40) @(posedge clk);
    #3;
    rst_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #3;
    rst_n = 1'b1;
    wait (reset_n);
    aligned       = 1'b0;
    building_open = 1'b0;
    writes_ahead  = 0;
    pend_rows     = 72;
    pend_kcode    = 2'd0;
    pend_rate     = 1'b0;
    pend_services = 64'd0;
    pend_new      = 1'b1;
    writes_at_last = writes_seen;
    gen_block(300, 1'b0);
    gen_start();

    // Reset counts as a setup
    gen_frame(99, 99);
    gen_setup(2, 2'd3, 1'b0, 64'h5);
    gen_frame(99, 0);
    gen_frame(0, 99);
    run_out();

    if (fence_waits == 0 || credit_waits == 0)
      fail($sformatf("writer waited %0d cycles on the fence, %0d on credits",
                     fence_waits, credit_waits));
    if (expected.size() != 0)
      fail($sformatf("%0d frames never completed", expected.size()));
    if (frames_checked != 16)
      fail($sformatf("%0d frames checked, 16 expected", frames_checked));
    if (errors != 0)
      $fatal(1, "tb_deinterleaver: %0d errors", errors);
    $display("tb_deinterleaver: PASS (%0d frames, %0d of them new setups, %0d writes, %0d fence and %0d credit waits)",
             frames_checked, marked_frames, writes_seen, fence_waits, credit_waits);
    $finish;
  end

endmodule
