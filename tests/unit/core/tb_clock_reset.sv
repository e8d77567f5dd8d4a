// ---------------------------------------------------------------------------
// tb_clock_reset.sv : gated divided clocks, phase count and reset
// ---------------------------------------------------------------------------

module tb_clock_reset;

  localparam time CORE_PERIOD = 10ns;
  localparam time CORE_HIGH   = CORE_PERIOD / 2;
  localparam time SCAN_PERIOD = 40ns;

  logic clk_core  = 1'b0;
  logic scan_clk  = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic rst_n     = 1'b0;

  logic clk;
  logic clk_div2;
  logic clk_div4;
  logic reset_n;
  logic div2_edge;
  logic div4_edge;
  logic ldpc_clk;
  logic tp_clk;

  clock_reset dut (
    .clk_core  (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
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

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // -------------------------------------------------------------------------
  // Fault injection
  // -------------------------------------------------------------------------

  // +inject=NAME corrupts what one check observes, to show that it fails
  string inject;
  logic  glitch  = 1'b0;
  logic  stretch = 1'b0;
  logic  mask    = 1'b0;
  logic  seen_ldpc_clk;
  logic  seen_tp_clk;
  logic  seen_div2_edge;

  initial begin
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
  end

  assign seen_ldpc_clk  = ldpc_clk | stretch;
  assign seen_tp_clk    = (tp_clk ^ glitch) & !mask;
  assign seen_div2_edge = (inject == "phase") ? !div2_edge : div2_edge;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // -------------------------------------------------------------------------
  // Pulse widths of the forwarded clocks
  // -------------------------------------------------------------------------

  // Each forwarded clock is high for the clk_core high phase that it starts
  // with and low for the rest of its period. Only a reset may lengthen a low
  // time, and none rises on an edge that finds reset_n low.
  logic started      = 1'b0;
  logic reset_before = 1'b0;
  logic ldpc_touched = 1'b1;
  logic tp_touched   = 1'b1;
  time  ldpc_rise    = 0;
  time  ldpc_fall    = 0;
  time  tp_rise      = 0;
  time  tp_fall      = 0;
  int   ldpc_rises   = 0;

  always @(negedge clk_core)
    reset_before = reset_n;

  always @(negedge rst_n) begin
    ldpc_touched = 1'b1;
    tp_touched   = 1'b1;
  end

  task automatic check_low(input string name, input time low, input int divide, input logic touched);
    time nominal;
    nominal = divide * CORE_PERIOD - CORE_HIGH;
    if (low < nominal)
      fail($sformatf("%s low for %0t, shorter than %0t", name, low, nominal));
    else if (low != nominal && !touched)
      fail($sformatf("%s low for %0t, not %0t, with no reset in between", name, low, nominal));
  endtask

  always @(posedge seen_ldpc_clk) begin
    if (started && !test_mode) begin
      if (ldpc_fall != 0)
        check_low("ldpc_clk", $time - ldpc_fall, 2, ldpc_touched);
      if (!reset_before)
        fail("ldpc_clk rose on an edge that found reset_n low");
    end
    ldpc_rise = $time;
    ldpc_rises++;
    if (rst_n)
      ldpc_touched = 1'b0;
  end

  always @(negedge seen_ldpc_clk) begin
    if (started && !test_mode && ldpc_rise != 0 && $time - ldpc_rise != CORE_HIGH)
      fail($sformatf("ldpc_clk high for %0t", $time - ldpc_rise));
    ldpc_fall = $time;
  end

  // Both forwarded clocks rise in the same step, so the pair is compared
  // a little later.
  always @(posedge seen_tp_clk) begin
    if (started && !test_mode) begin
      if (tp_fall != 0)
        check_low("tp_clk", $time - tp_fall, 4, tp_touched);
      if (!reset_before)
        fail("tp_clk rose on an edge that found reset_n low");
    end
    tp_rise = $time;
    if (rst_n)
      tp_touched = 1'b0;
    #1;
    if (started && !test_mode && ldpc_rise != tp_rise)
      fail("tp_clk rose without ldpc_clk");
  end

  always @(negedge seen_tp_clk) begin
    if (started && !test_mode && tp_rise != 0 && $time - tp_rise != CORE_HIGH)
      fail($sformatf("tp_clk high for %0t", $time - tp_rise));
    tp_fall = $time;
  end

  // Low in every clk_core low phase
  always @(negedge clk_core) begin
    #1;
    if (started && !test_mode && (seen_ldpc_clk || seen_tp_clk))
      fail($sformatf("forwarded clocks %b %b in a clk_core low phase", seen_ldpc_clk, seen_tp_clk));
  end

  // -------------------------------------------------------------------------
  // Phase qualifiers against the divided clocks
  // -------------------------------------------------------------------------

  // The qualifiers are sampled mid-cycle and compared with what the next
  // clk_core edge does to the divided clocks.
  logic expect_div2;
  logic expect_div4;
  logic check_phase = 1'b0;

  always @(negedge clk_core) begin
    expect_div2 = seen_div2_edge;
    expect_div4 = div4_edge;
    check_phase = reset_n && !test_mode;
  end

  always @(posedge clk_core) begin
    #1;
    if (check_phase && reset_n) begin
      if (clk_div2 != expect_div2)
        fail("div2_edge disagrees with clk_div2");
      if (clk_div4 != expect_div4)
        fail("div4_edge disagrees with clk_div4");
      if (clk_div2 != dut.phase[0])
        fail("clk_div2 disagrees with the phase table");
      if (clk_div4 != (dut.phase == 2'd1))
        fail("clk_div4 disagrees with the phase table");
    end
  end

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Stimulus never changes on a clock edge, to keep the edge order of
  // the simulator out of the result.
  function automatic int off_edge();
    int offset;
    offset = $urandom_range(1, 8);
    return (offset >= 5) ? offset + 1 : offset;
  endfunction

  // Release on a random point of a cycle, then count edges to ldpc_clk
  task automatic release_reset();
    int edges;
    #(off_edge() * 1ns);
    rst_n = 1'b1;
    edges = 0;
    while (!ldpc_clk) begin
      @(posedge clk_core);
      edges++;
      #1;
      if (edges == 2 && !reset_n)
        fail("reset_n still low two edges after rst_n rose");
    end
    if (edges != 3)
      fail($sformatf("first ldpc_clk rise %0d edges after rst_n", edges));
    if (!tp_clk)
      fail("tp_clk did not restart with ldpc_clk");
  endtask

  // Assert rst_n in a given phase, then check that the clocks stop low
  // from the first edge that finds reset_n low
  task automatic reset_in_phase(input int phase, input int offset);
    int edges;
    do
      @(posedge clk_core);
    while (dut.phase != 2'(phase));
    #(offset * 1ns);
    rst_n = 1'b0;
    edges = 0;
    while (reset_n) begin
      @(posedge clk_core);
      edges++;
      #1;
    end
    if (edges > 3)
      fail($sformatf("reset_n fell %0d edges after rst_n", edges));
    if (inject == "glitch") begin
      @(negedge clk_core);
      #2;
      glitch = 1'b1;
      #1;
      glitch = 1'b0;
    end
    repeat (8) begin
      @(posedge clk_core);
      #1;
      if (ldpc_clk || tp_clk)
        fail("divided clock pulse in reset");
    end
    release_reset();
  endtask

  // One corrupted pulse of the running clocks, for the injections that
  // need no reset
  task automatic corrupt_one_pulse();
    if (inject == "width") begin
      @(negedge ldpc_clk);
      stretch = 1'b1;
      #1;
      stretch = 1'b0;
    end
    if (inject == "skip") begin
      @(negedge tp_clk);
      mask = 1'b1;
      @(negedge tp_clk);
      #1;
      mask = 1'b0;
    end
  endtask

  initial begin
    // Reset from a random start state
    core_edges(8);
    release_reset();
    started = 1'b1;
    core_edges(40);
    corrupt_one_pulse();
    core_edges(10);

    // Reset in every phase, at several points of the cycle
    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = 1; offset < 10; offset += 3) begin
        core_edges($urandom_range(0, 7));
        reset_in_phase(phase, offset);
        core_edges(20);
      end
    end

    // Scan shift: every clock is scan_clk, both gates are open and reset is
    // held inactive. The switch of test_mode is static in use, so its edges
    // are not checked.
    rst_n   = 1'b0;
    started = 1'b0;
    core_edges(2);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (20) begin
      @(posedge scan_clk);
      #(off_edge() * 2ns);
      if (clk != scan_clk || clk_div2 != scan_clk || clk_div4 != scan_clk)
        fail("a clock does not follow scan_clk in shift");
      if (ldpc_clk != clk_div2 || tp_clk != clk_div4)
        fail("a forwarded clock does not follow its divided clock in shift");
      if (!reset_n)
        fail("reset_n low in test mode");
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    core_edges(12);
    ldpc_rise = 0;
    ldpc_fall = 0;
    tp_rise   = 0;
    tp_fall   = 0;
    started   = 1'b1;
    release_reset();
    core_edges(20);

    if (ldpc_rises < 50)
      fail("too few ldpc_clk pulses");
    if (errors != 0)
      $fatal(1, "tb_clock_reset: %0d errors", errors);
    $display("tb_clock_reset: PASS");
    $finish;
  end

endmodule
