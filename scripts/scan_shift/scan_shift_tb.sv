// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift patterns through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = 16;
  localparam int PATTERNS = 4;

  // -------------------------------------------------------------------------
  // Design in scan shift
  // -------------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // rst_n stays asserted. test_mode must hold every reset inactive, so a
  // reset that leaks through shows as a broken chain.
  weathervane_dmx dut (
    .clk_core       (1'b0),
    .scan_clk       (scan_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .rst_n          (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ldpc_data      (8'd0),
    .ldpc_valid     (1'b0),
    .ldpc_erasure   (1'b0),
    .ldpc_block_end (1'b0),
    .ldpc_ptype     (1'b0),
    .tp_ready       (1'b0)
  );

  // -------------------------------------------------------------------------
  // Chain lengths from the chain report
  // -------------------------------------------------------------------------

  int length [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int    file;
    int    line_number;
    int    chain;
    int    position;
    string line;
    string flop;
    string branch;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain report %s", path);
    if ($fgets(line, file) == 0 || line.substr(0, 13) != "chain\tposition")
      $fatal(1, "%s does not start with the chain report header", path);

    line_number = 1;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if ($sscanf(line, "%d %d %s %s", chain, position, flop, branch) != 4
          || chain < 0 || chain >= CHAINS || position != length[chain])
        $fatal(1, "chain report line %0d cannot be read: %s", line_number, line);
      length[chain]++;
    end
    $fclose(file);

    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0)
        $fatal(1, "chain %0d has no flop in the chain report", chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  endtask

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------

  // Blocks of cycles in turn: zeros, ones, alternating 0101 and a walking
  // one that reaches each chain in a cycle of its own, so that crossed or
  // merged chains show. A block is longer than every chain.
  int block_cycles;

  function automatic logic stimulus(int chain, int cycle);
    case (cycle / block_cycles)
      0:       return 1'b0;
      1:       return 1'b1;
      2:       return cycle[0];
      3:       return (cycle % CHAINS) == chain;
      default: return 1'b0;
    endcase
  endfunction

  string pattern_name [PATTERNS] = '{"zeros", "ones", "alternating", "walking"};

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------

  // A bit shifted in before rising edge c is at scan_out after edge
  // c + length - 1. Lockup latches add no stage.
  int checked [CHAINS][PATTERNS];
  int errors  [CHAINS][PATTERNS];
  int first_error [CHAINS];

  // A failing chain is also compared as if it were up to SLIP flops
  // shorter or longer, which tells a lost or extra stage from a break
  localparam int SLIP = 3;
  int slipped [CHAINS][-SLIP:SLIP];

  initial begin
    string path;
    int    total;
    int    source;
    int    pattern;
    int    flops;
    int    failed;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain report given (+chains=FILE)");
    read_chains(path);
    block_cycles = longest + CHAINS;
    total = PATTERNS * block_cycles + longest;
    foreach (first_error[chain])
      first_error[chain] = -1;

    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus(chain, cycle);
      #10 scan_clk = 1'b1;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain] + 1;
        if (source >= 0 && source < PATTERNS * block_cycles) begin
          pattern = source / block_cycles;
          checked[chain][pattern]++;
          if (scan_out[chain] !== stimulus(chain, source)) begin
            errors[chain][pattern]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
          for (int slip = -SLIP; slip <= SLIP; slip++)
            if (scan_out[chain] !== stimulus(chain, source - slip))
              slipped[chain][slip]++;
        end
      end
      #10 scan_clk = 1'b0;
      #10;
    end

    // Report
    $display("%-6s %7s %7s %7s %12s %8s  %s", "chain", "length", "zeros", "ones", "alternating", "walking", "result");
    flops = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    chain_errors;
      string result;
      chain_errors = 0;
      for (int index = 0; index < PATTERNS; index++) begin
        if (checked[chain][index] != block_cycles)
          $fatal(1, "chain %0d: %0d of %0d %s bits compared", chain, checked[chain][index], block_cycles, pattern_name[index]);
        chain_errors += errors[chain][index];
      end
      flops += length[chain];
      if (chain_errors == 0) begin
        result = "pass";
      end else begin
        failed++;
        result = $sformatf("FAIL from cycle %0d", first_error[chain]);
        for (int slip = -SLIP; slip <= SLIP; slip++)
          if (slip != 0 && slipped[chain][slip] == 0)
            result = {result, $sformatf(", shifts as %0d flops", length[chain] + slip)};
      end
      $display("%-6d %7d %7d %7d %12d %8d  %s", chain, length[chain], errors[chain][0], errors[chain][1],
               errors[chain][2], errors[chain][3], result);
    end
    $display("Columns give the bits of each pattern that arrived wrong, of %0d compared.", block_cycles);
    for (int chain = 0; chain < CHAINS; chain++)
      if (first_error[chain] >= 0)
        $display("MISS scan_chain_%0d chain %0d does not deliver its patterns", chain, chain);

    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d flops", failed, CHAINS, flops);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles", CHAINS, flops, total);
    $finish;
  end

endmodule
