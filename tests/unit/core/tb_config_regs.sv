// ---------------------------------------------------------------------------
// tb_config_regs.sv : configuration packet decoding
// ---------------------------------------------------------------------------

module tb_config_regs;

  logic        clk       = 1'b0;
  logic        reset_n   = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [7:0]  cfg_data  = 8'd0;
  logic        cfg_last  = 1'b0;
  logic [6:0]  next_rows;
  logic [1:0]  next_kcode;
  logic        next_rate;
  logic [63:0] next_services;
  logic        next_new;
  logic        new_taken    = 1'b0;
  logic        new_returned = 1'b0;
  logic        frame_start;

  always #5ns clk = ~clk;

  config_regs dut (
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

  string inject;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // -------------------------------------------------------------------------
  // Reference descriptor
  // -------------------------------------------------------------------------

  logic [6:0]  model_rows     = 7'd72;
  logic [1:0]  model_kcode    = 2'd0;
  logic        model_rate     = 1'b0;
  logic [63:0] model_services = 64'd0;
  logic        model_new      = 1'b1;
  int          starts_seen    = 0;
  int          starts_sent    = 0;

  always @(posedge clk) begin
    if (frame_start && reset_n)
      starts_seen++;
  end

  task automatic check_descriptor(input string label);
    logic [6:0] seen_rows;
    seen_rows = (inject == "rows") ? next_rows ^ 7'd1 : next_rows;
    if (seen_rows != model_rows || next_kcode != model_kcode
        || next_rate != model_rate || next_services != model_services)
      fail($sformatf("%s: descriptor %0d/%0d/%0d/%h, expected %0d/%0d/%0d/%h", label,
                     next_rows, next_kcode, next_rate, next_services,
                     model_rows, model_kcode, model_rate, model_services));
  endtask

  task automatic check_mark(input string label);
    if (next_new !== model_new)
      fail($sformatf("%s: new setup mark %0b, expected %0b", label, next_new, model_new));
  endtask

  // -------------------------------------------------------------------------
  // Packets
  // -------------------------------------------------------------------------

  // Bytes arrive at most every other cycle, as from the deinterleaver. With
  // take_at_last the writer takes the mark in the cycle of the last byte.
  bit take_at_last = 1'b0;

  task automatic send(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(posedge clk);
      #1;
      cfg_valid = 1'b1;
      cfg_data  = bytes[i];
      cfg_last  = (i == bytes.size() - 1);
      new_taken = take_at_last && cfg_last;
      @(posedge clk);
      #1;
      new_taken = 1'b0;
      cfg_valid = 1'b0;
      cfg_data  = 8'($urandom);
      cfg_last  = 1'($urandom);
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
    repeat (3) @(posedge clk);
    #1;
  endtask

  function automatic logic [7:0] k_byte(input logic [1:0] kcode);
    case (kcode)
      2'd0:    return 8'd240;
      2'd1:    return 8'd224;
      2'd2:    return 8'd192;
      default: return 8'd176;
    endcase
  endfunction

  task automatic setup(input int rows, input logic [7:0] k, input logic [7:0] rate,
                       input logic [63:0] services, input int length, input bit good);
    logic [7:0] bytes [$];
    bytes = {8'h01, 8'(rows), k, rate};
    for (int n = 0; n < 8; n++)
      bytes.push_back(services[8*n +: 8]);
    while (bytes.size() > length)
      void'(bytes.pop_back());
    while (bytes.size() < length)
      bytes.push_back(8'($urandom));
    send(bytes);
    if (good) begin
      model_rows     = 7'(rows);
      model_kcode    = (k == 8'd224) ? 2'd1 : (k == 8'd192) ? 2'd2 : (k == 8'd176) ? 2'd3 : 2'd0;
      model_rate     = rate[0];
      model_services = services;
      model_new      = 1'b1;
    end
    check_descriptor($sformatf("setup rows %0d k %0d rate %0d length %0d", rows, k, rate, length));
    check_mark($sformatf("setup rows %0d k %0d rate %0d length %0d", rows, k, rate, length));
  endtask

  task automatic frame_start_packet(input int length, input logic [7:0] command);
    logic [7:0] bytes [$];
    bytes = {command};
    while (bytes.size() < length)
      bytes.push_back(8'($urandom));
    send(bytes);
    if (length == 1 && command == 8'h02)
      starts_sent++;
    else if (inject == "start" && length == 2)
      starts_sent++;
    if (starts_seen != starts_sent)
      fail($sformatf("%0d frame starts seen, %0d expected", starts_seen, starts_sent));
    check_mark($sformatf("frame start length %0d command %h", length, command));
  endtask

  // -------------------------------------------------------------------------
  // Mark pulses from the writer
  // -------------------------------------------------------------------------

  task automatic take();
    new_taken = 1'b1;
    @(posedge clk);
    #1;
    new_taken = 1'b0;
    model_new = 1'b0;
    check_mark("taken");
    repeat ($urandom_range(0, 2)) @(posedge clk);
    #1;
  endtask

  // The injected model forgets that an abandoned frame returns its mark
  task automatic give_back();
    new_returned = 1'b1;
    @(posedge clk);
    #1;
    new_returned = 1'b0;
    if (inject != "mark")
      model_new = 1'b1;
    check_mark("returned");
    repeat ($urandom_range(0, 2)) @(posedge clk);
    #1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    reset_n = 1'b1;
    check_descriptor("reset");
    check_mark("reset");

    // Good packets, each marking the descriptor again
    take();
    setup(36, 8'd176, 8'd1, 64'h0123_4567_89ab_cdef, 12, 1'b1);
    setup(1, 8'd224, 8'd0, 64'h8000_0000_0000_0001, 12, 1'b1);
    take();
    setup(72, 8'd192, 8'd1, 64'hffff_ffff_ffff_ffff, 12, 1'b1);
    take();
    frame_start_packet(1, 8'h02);

    // Returned and taken marks, and a return while marked
    give_back();
    give_back();
    take();
    give_back();
    take();

    // A commit wins over a take in the same cycle
    take_at_last = 1'b1;
    setup(72, 8'd192, 8'd1, 64'hffff_ffff_ffff_ffff, 12, 1'b1);
    take_at_last = 1'b0;
    take();

    // Packets ignored as a whole
    setup(20, 8'd224, 8'd0, 64'h1111, 11, 1'b0);
    setup(20, 8'd224, 8'd0, 64'h2222, 13, 1'b0);
    setup(20, 8'd224, 8'd0, 64'h3333, 16, 1'b0);
    setup(0, 8'd224, 8'd0, 64'h4444, 12, 1'b0);
    setup(73, 8'd224, 8'd0, 64'h5555, 12, 1'b0);
    setup(200, 8'd224, 8'd0, 64'h5555, 12, 1'b0);
    setup(20, 8'd200, 8'd0, 64'h6666, 12, 1'b0);
    setup(20, 8'd0, 8'd0, 64'h6666, 12, 1'b0);
    setup(20, 8'd224, 8'd2, 64'h7777, 12, 1'b0);
    setup(20, 8'd224, 8'h81, 64'h7777, 12, 1'b0);
    frame_start_packet(2, 8'h02);
    frame_start_packet(1, 8'h03);
    frame_start_packet(12, 8'h00);
    frame_start_packet(1, 8'h01);

    // A good packet after bad ones, then random good settings
    setup(5, 8'd240, 8'd0, 64'h00ff_00ff_00ff_00ff, 12, 1'b1);
    take();
    for (int i = 0; i < 20; i++) begin
      logic [1:0] kcode;
      kcode = 2'($urandom);
      setup($urandom_range(1, 72), k_byte(kcode), 8'($urandom_range(0, 1)),
            {$urandom, $urandom}, 12, 1'b1);
      if (i % 5 == 0)
        frame_start_packet(1, 8'h02);
      case ($urandom_range(0, 3))
        0:       take();
        1:       begin
          take();
          give_back();
        end
        2:       begin
          take();
          setup(20, 8'd224, 8'd0, 64'h8888, 13, 1'b0);
        end
        default: begin
        end
      endcase
    end

    // Reset returns the defaults
    reset_n = 1'b0;
    #1;
    model_rows     = 7'd72;
    model_kcode    = 2'd0;
    model_rate     = 1'b0;
    model_services = 64'd0;
    model_new      = 1'b1;
    check_descriptor("second reset");
    check_mark("second reset");
    if (frame_start)
      fail("frame_start high in reset");

    if (errors != 0)
      $fatal(1, "tb_config_regs: %0d errors", errors);
    $display("tb_config_regs: PASS");
    $finish;
  end

endmodule
