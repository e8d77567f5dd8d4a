// ---------------------------------------------------------------------------
// tb_ldpc_port.sv : skid buffer and byte offer crossing
// ---------------------------------------------------------------------------

module tb_ldpc_port;

  localparam time CORE_PERIOD = 10ns;

  logic clk_core = 1'b0;
  logic rst_n    = 1'b0;

  logic clk;
  logic clk_div2;
  logic clk_div4;
  logic reset_n;
  logic div2_edge;
  logic div4_edge;
  logic ldpc_clk;
  logic tp_clk;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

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

  ldpc_port dut (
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

  // -------------------------------------------------------------------------
  // Source on ldpc_clk
  // -------------------------------------------------------------------------

  int        valid_percent = 100;
  logic [10:0] next_word = 11'd0;
  logic [10:0] sent [$];
  int        transfers = 0;
  logic      seen_valid;
  logic      seen_ready;

  // Values before the edge are taken at the falling edge
  always @(negedge ldpc_clk) begin
    seen_valid = ldpc_valid;
    seen_ready = ldpc_ready;
  end

  always @(posedge ldpc_clk) begin
    if (seen_valid && seen_ready) begin
      sent.push_back(next_word);
      next_word = next_word + 11'd1 + 11'($urandom_range(0, 1) * 64);
      transfers++;
    end
    #1;
    if (!rst_n || $urandom_range(1, 100) > valid_percent) begin
      ldpc_valid = 1'b0;
      {ldpc_ptype, ldpc_block_end, ldpc_erasure, ldpc_data} = 11'($urandom);
    end else begin
      ldpc_valid = 1'b1;
      {ldpc_ptype, ldpc_block_end, ldpc_erasure, ldpc_data} = next_word;
    end
  end

  // -------------------------------------------------------------------------
  // Core side: accepts by toggle on edges that do not raise clk_div2
  // -------------------------------------------------------------------------

  logic started = 1'b0;
  int   accept_percent = 100;
  int   received = 0;
  logic accept_reg = 1'b0;
  logic take_now = 1'b0;
  logic [10:0] offered_word;

  assign byte_accept = accept_reg;

  always @(negedge clk) begin
    take_now     = started && reset_n && (byte_offer != accept_reg) && !div2_edge
                   && ($urandom_range(1, 100) <= accept_percent);
    offered_word = {byte_ptype, byte_block_end, byte_erasure, byte_data};
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accept_reg <= 1'b0;
    end else if (take_now) begin
      accept_reg <= !accept_reg;
      received++;
      if (inject == "corrupt" && received == 100)
        offered_word[3] = !offered_word[3];
      if (sent.size() == 0)
        fail("byte offered that was never sent");
      else if (offered_word != sent[0])
        fail($sformatf("byte %h offered, %h expected", offered_word, sent[0]));
      else
        void'(sent.pop_front());
      if (inject == "duplicate" && received == 100)
        accept_reg <= accept_reg;
    end
  end

  // ldpc_ready is low in reset
  int core_edges = 0;

  // The initial-edge option also wakes this block at time 0, with clk_core
  // still low, so only edges that find it high are counted.
  always @(posedge clk_core) begin
    if (clk_core)
      core_edges++;
  end

  // The outputs may hold their power-up values until the third clk_core
  // edge, because the reset synchronizer is unknown for the first two.
  always @(negedge clk) begin
    if (core_edges >= 3 && !reset_n && ldpc_ready)
      fail("ldpc_ready high in reset");
  end

  // ldpc_ready forced high for the first cycle of the check
  initial begin
    wait (core_edges == 3);
    if (inject == "ready") begin
      force ldpc_ready = 1'b1;
      @(negedge clk);
      #1;
      release ldpc_ready;
    end
  end

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------

  task automatic div2_cycles(input int count);
    repeat (count) @(posedge ldpc_clk);
  endtask

  // Reset: bytes still in the buffer are lost, none is offered later
  task automatic pulse_reset(input int offset);
    #(offset * 1ns);
    rst_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #3;
    rst_n = 1'b1;
    wait (reset_n);
    sent.delete();
  endtask

  int start_count;

  initial begin
    #1ms;
    $fatal(1, "tb_ldpc_port: time-out");
  end

  initial begin
    repeat (10) @(posedge clk_core);
    #3;
    rst_n = 1'b1;
    wait (reset_n);
    started = 1'b1;

    // Full rate: one byte per ldpc_clk cycle, ldpc_ready stays high
    div2_cycles(10);
    start_count = transfers;
    if (inject == "slow")
      accept_percent = 40;
    for (int i = 0; i < 200; i++) begin
      @(posedge ldpc_clk);
      #2;
      if (!ldpc_ready)
        fail("ldpc_ready low at full rate");
    end
    if (transfers - start_count < 199)
      fail($sformatf("%0d bytes in 200 cycles at full rate", transfers - start_count));
    accept_percent = 100;

    // Stall: the buffer takes two bytes, then ldpc_ready is low
    wait (sent.size() == 0);
    accept_percent = 0;
    div2_cycles(20);
    if (ldpc_ready || sent.size() != 2)
      fail($sformatf("stall: ready %b with %0d bytes held", ldpc_ready, sent.size()));
    accept_percent = 100;

    // Random valid and accept patterns, with stalls
    for (int round = 0; round < 40; round++) begin
      valid_percent  = $urandom_range(20, 100);
      accept_percent = $urandom_range(5, 100);
      div2_cycles($urandom_range(20, 200));
      if (round % 10 == 9)
        pulse_reset($urandom_range(1, 4));
    end

    valid_percent  = 0;
    accept_percent = 100;
    div2_cycles(20);
    if (sent.size() != 0)
      fail($sformatf("%0d bytes lost", sent.size()));
    if (received < 1000)
      fail($sformatf("only %0d bytes received", received));
    if (errors != 0)
      $fatal(1, "tb_ldpc_port: %0d errors", errors);
    $display("tb_ldpc_port: PASS (%0d bytes)", received);
    $finish;
  end

endmodule
