// ---------------------------------------------------------------------------
// tb_bank_slice.sv : request queues, arbitration and read return
// ---------------------------------------------------------------------------

module tb_bank_slice #(
  parameter int LANES = 2
);

  import dmx_pkg::*;

  localparam int BANK       = 4;
  localparam int REQUESTERS = 2 + 2 * LANES;

  logic clk     = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b0;

  always #5ns clk = ~clk;

  // -------------------------------------------------------------------------
  // Unit under test and its bank
  // -------------------------------------------------------------------------

  logic                  w_req_valid = 1'b0;
  logic [3:0]            w_req_bank;
  logic [8:0]            w_req_addr;
  logic [1:0]            w_req_lane;
  logic [7:0]            w_req_data;
  logic                  w_credit;
  logic                  p_req_valid = 1'b0;
  logic [3:0]            p_req_bank;
  logic [8:0]            p_req_addr;
  logic [1:0]            p_req_tag;
  logic                  p_credit;
  logic [LANES-1:0]      rd_req_valid = '0;
  logic [LANES-1:0][3:0] rd_req_bank;
  logic [LANES-1:0][8:0] rd_req_addr;
  logic [LANES-1:0][1:0] rd_req_tag;
  logic [LANES-1:0]      rd_credit;
  logic [LANES-1:0]      wb_req_valid = '0;
  logic [LANES-1:0][3:0] wb_req_bank;
  logic [LANES-1:0]      wb_req_write;
  logic [LANES-1:0][8:0] wb_req_addr;
  logic [LANES-1:0][1:0] wb_req_lane;
  logic [LANES-1:0][7:0] wb_req_data;
  logic [LANES-1:0][1:0] wb_req_tag;
  logic [LANES-1:0]      wb_credit;
  logic                  ret_valid;
  logic [2:0]            ret_id;
  logic [1:0]            ret_tag;
  logic [31:0]           ret_data;
  logic                  mem_clock_enable;
  logic                  mem_select;
  logic                  mem_write;
  logic [3:0]            mem_mask;
  logic [8:0]            mem_addr;
  logic [31:0]           mem_wdata;
  logic [31:0]           mem_rdata;

  bank_slice #(
    .LANES (LANES),
    .BANK  (BANK)
  ) dut (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .w_req_valid      (w_req_valid),
    .w_req_bank       (w_req_bank),
    .w_req_addr       (w_req_addr),
    .w_req_lane       (w_req_lane),
    .w_req_data       (w_req_data),
    .w_credit         (w_credit),
    .p_req_valid      (p_req_valid),
    .p_req_bank       (p_req_bank),
    .p_req_addr       (p_req_addr),
    .p_req_tag        (p_req_tag),
    .p_credit         (p_credit),
    .rd_req_valid     (rd_req_valid),
    .rd_req_bank      (rd_req_bank),
    .rd_req_addr      (rd_req_addr),
    .rd_req_tag       (rd_req_tag),
    .rd_credit        (rd_credit),
    .wb_req_valid     (wb_req_valid),
    .wb_req_bank      (wb_req_bank),
    .wb_req_write     (wb_req_write),
    .wb_req_addr      (wb_req_addr),
    .wb_req_lane      (wb_req_lane),
    .wb_req_data      (wb_req_data),
    .wb_req_tag       (wb_req_tag),
    .wb_credit        (wb_credit),
    .ret_valid        (ret_valid),
    .ret_id           (ret_id),
    .ret_tag          (ret_tag),
    .ret_data         (ret_data),
    .mem_clock_enable (mem_clock_enable),
    .mem_select       (mem_select),
    .mem_write        (mem_write),
    .mem_mask         (mem_mask),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (mem_rdata)
  );

  bank_sram u_sram (
    .clk          (clk),
    .clock_enable (mem_clock_enable),
    .test_enable  (scan_en),
    .select       (mem_select),
    .write        (mem_write),
    .mask         (mem_mask),
    .addr         (mem_addr),
    .wdata        (mem_wdata),
    .rdata        (mem_rdata)
  );

  // -------------------------------------------------------------------------
  // Checks and fault injection
  // -------------------------------------------------------------------------

  string inject;
  int    errors = 0;

  // +scan_en holds every gate open, which must change no result
  initial begin
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    scan_en = $test$plusargs("scan_en");
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  initial begin
    #5ms;
    $fatal(1, "tb_bank_slice: time-out");
  end

  // An enable forced open must trip the design's gate check, and a gate
  // held closed must fail the port and return checks
  task automatic break_gate();
    case (inject)
      "queue_open":   force dut.queue_enable = 1'b1;
      "queue_closed": force dut.u_queue_gate.u_cell.enable = 1'b0;
      "bank_open":    force dut.mem_clock_enable = 1'b1;
      "bank_closed":  force u_sram.u_macro_gate.u_cell.enable = 1'b0;
      default:        ;
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Requester state
  // -------------------------------------------------------------------------

  // Requester 0 writes, 1 is the parser, 2 + 2l and 3 + 2l are lane l's
  // reads and write-backs. Fixed arrays hold each requester's two requests.
  typedef struct packed {
    logic       write;
    logic [8:0] addr;
    logic [1:0] lane;
    logic [7:0] data;
    logic [1:0] tag;
    int         issued;
  } request_t;

  request_t waiting [REQUESTERS][2];
  int       waiting_count [REQUESTERS];
  int       credits [REQUESTERS];
  bit       tag_busy [REQUESTERS][4];
  int       next_tag [REQUESTERS];
  int       grants [REQUESTERS];
  int       longest_wait [REQUESTERS];
  int       issue_percent = 50;
  int       cycle = 0;
  logic [31:0] reference [512];

  function automatic int id_of(input int requester);
    return requester - 1;
  endfunction

  task automatic clear_requesters();
    for (int i = 0; i < REQUESTERS; i++) begin
      waiting_count[i] = 0;
      credits[i]       = 2;
      next_tag[i]      = 0;
      for (int t = 0; t < 4; t++)
        tag_busy[i][t] = 1'b0;
    end
  endtask

  // -------------------------------------------------------------------------
  // Port and return checks
  // -------------------------------------------------------------------------

  // Sampled mid-cycle. An access is matched to its requester by the credit
  // pulse of the next cycle, and its read data is expected a cycle later.
  logic        access_valid = 1'b0;
  logic        access_write;
  logic [3:0]  access_mask;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        expect_valid = 1'b0;
  logic [2:0]  expect_id;
  logic [1:0]  expect_tag;
  logic [31:0] expect_data;
  int          expect_requester;
  int          checked_reads = 0;

  always @(negedge clk) begin
    logic [REQUESTERS-1:0] pulses;
    int                    owner;
    request_t              entry;
    logic [2:0]            seen_tag;

    cycle++;
    if (!reset_n) begin
      access_valid = 1'b0;
      expect_valid = 1'b0;
    end else begin

      // Read return of the access two cycles back
      seen_tag = {1'b0, ret_tag};
      if (inject == "tag" && checked_reads == 500)
        seen_tag = seen_tag ^ 3'd1;
      if (ret_valid != expect_valid)
        fail($sformatf("ret_valid %b, expected %b", ret_valid, expect_valid));
      else if (ret_valid) begin
        if (ret_id != expect_id || seen_tag[1:0] != expect_tag || ret_data != expect_data)
          fail($sformatf("return id %0d tag %0d data %h, expected %0d %0d %h", ret_id,
                         seen_tag[1:0], ret_data, expect_id, expect_tag, expect_data));
        tag_busy[expect_requester][expect_tag] = 1'b0;
        checked_reads++;
      end
      expect_valid = 1'b0;

      // Credit pulses name the owner of the last access
      pulses    = '0;
      pulses[0] = w_credit;
      pulses[1] = p_credit;
      for (int l = 0; l < LANES; l++) begin
        pulses[2 + 2*l] = rd_credit[l];
        pulses[3 + 2*l] = wb_credit[l];
      end
      if ($countones(pulses) != (access_valid ? 1 : 0))
        fail($sformatf("credit pulses %b for %0d accesses", pulses, access_valid));
      owner = -1;
      for (int i = 0; i < REQUESTERS; i++) begin
        if (pulses[i])
          owner = i;
      end

      if (access_valid && owner >= 0) begin
        if (waiting_count[owner] == 0) begin
          fail($sformatf("credit to requester %0d with nothing waiting", owner));
        end else begin
          entry = waiting[owner][0];
          waiting[owner][0] = waiting[owner][1];
          waiting_count[owner]--;
          credits[owner]++;
          grants[owner]++;
          if (cycle - 1 - entry.issued > longest_wait[owner])
            longest_wait[owner] = cycle - 1 - entry.issued;

          if (access_write != entry.write || access_addr != entry.addr)
            fail($sformatf("requester %0d: access write %b addr %0d, expected %b %0d",
                           owner, access_write, access_addr, entry.write, entry.addr));
          if (entry.write && (access_mask != 4'(1 << entry.lane)
                              || access_wdata != {4{entry.data}}))
            fail($sformatf("requester %0d: write mask %b data %h, lane %0d byte %h",
                           owner, access_mask, access_wdata, entry.lane, entry.data));

          if (!entry.write) begin
            expect_valid     = 1'b1;
            expect_id        = 3'(id_of(owner));
            expect_tag       = entry.tag;
            expect_data      = access_rdata;
            expect_requester = owner;
          end
        end
      end
      if (credits[owner < 0 ? 0 : owner] > 2)
        fail("more than two credits");

      // This cycle's access. The reference follows the port, because an
      // access just before a reset reaches the bank but is never credited.
      access_valid = mem_select;
      access_write = mem_write;
      access_mask  = mem_mask;
      access_addr  = mem_addr;
      access_wdata = mem_wdata;
      access_rdata = reference[mem_addr];
      if (mem_select && mem_write) begin
        for (int b = 0; b < 4; b++) begin
          if (mem_mask[b])
            reference[mem_addr][8*b +: 8] = mem_wdata[8*b +: 8];
        end
      end
      if (inject == "mask" && mem_select && mem_write && cycle > 2000)
        access_mask = access_mask ^ 4'b0011;
    end
  end

  // -------------------------------------------------------------------------
  // Requests
  // -------------------------------------------------------------------------

  // Addresses stay in a small window so that requesters meet on words
  function automatic logic [8:0] pick_addr();
    return 9'(100 + $urandom_range(0, 7));
  endfunction

  task automatic issue(input int i);
    request_t   entry;
    logic [3:0] bank;
    bit         mine;
    bit         read;

    mine = ($urandom_range(1, 100) <= 95);
    bank = mine ? 4'(BANK) : 4'((BANK + $urandom_range(1, 8)) % BANKS);
    read = (i == 1) || (i >= 2 && i % 2 == 0) || (i >= 3 && $urandom_range(0, 1) == 1);

    entry.write  = !read;
    entry.addr   = pick_addr();
    entry.lane   = 2'($urandom);
    entry.data   = 8'($urandom);
    entry.tag    = 2'(next_tag[i]);
    entry.issued = cycle;

    if (mine && credits[i] == 0 && !(inject == "overflow" && i == 0 && cycle > 3000))
      return;
    if (mine && read && tag_busy[i][next_tag[i]])
      return;

    if (mine) begin
      if (waiting_count[i] < 2)
        waiting[i][waiting_count[i]] = entry;
      waiting_count[i]++;
      credits[i]--;
      if (read) begin
        tag_busy[i][next_tag[i]] = 1'b1;
        next_tag[i] = (next_tag[i] + 1) % 4;
      end
    end

    case (i)
      0: begin
        w_req_valid = 1'b1;
        w_req_bank  = bank;
        w_req_addr  = entry.addr;
        w_req_lane  = entry.lane;
        w_req_data  = entry.data;
      end
      1: begin
        p_req_valid = 1'b1;
        p_req_bank  = bank;
        p_req_addr  = entry.addr;
        p_req_tag   = entry.tag;
      end
      default: begin
        if (i % 2 == 0) begin
          rd_req_valid[(i - 2) / 2] = 1'b1;
          rd_req_bank[(i - 2) / 2]  = bank;
          rd_req_addr[(i - 2) / 2]  = entry.addr;
          rd_req_tag[(i - 2) / 2]   = entry.tag;
        end else begin
          wb_req_valid[(i - 3) / 2] = 1'b1;
          wb_req_bank[(i - 3) / 2]  = bank;
          wb_req_write[(i - 3) / 2] = entry.write;
          wb_req_addr[(i - 3) / 2]  = entry.addr;
          wb_req_lane[(i - 3) / 2]  = entry.lane;
          wb_req_data[(i - 3) / 2]  = entry.data;
          wb_req_tag[(i - 3) / 2]   = entry.tag;
        end
      end
    endcase
  endtask

  always @(posedge clk) begin
    #1;
    w_req_valid  = 1'b0;
    p_req_valid  = 1'b0;
    rd_req_valid = '0;
    wb_req_valid = '0;
    if (reset_n) begin
      for (int i = 0; i < REQUESTERS; i++) begin
        if ($urandom_range(1, 100) <= issue_percent)
          issue(i);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------

  task automatic clear_counts();
    for (int i = 0; i < REQUESTERS; i++) begin
      grants[i]       = 0;
      longest_wait[i] = 0;
    end
  endtask

  task automatic drain();
    issue_percent = 0;
    repeat (40) @(posedge clk);
    for (int i = 0; i < REQUESTERS; i++) begin
      if (waiting_count[i] != 0 || credits[i] != 2)
        fail($sformatf("requester %0d: %0d waiting, %0d credits after drain", i,
                       waiting_count[i], credits[i]));
    end
  endtask

  int window;
  int total;
  int class_share;

  initial begin
    clear_requesters();
    clear_counts();
    for (int a = 0; a < 512; a++) begin
      reference[a] = {$urandom};
      u_sram.u_macro.memory[a] = reference[a];
    end
    repeat (3) @(posedge clk);
    #2;
    reset_n = 1'b1;
    break_gate();

    // Random traffic
    for (int round = 0; round < 20; round++) begin
      issue_percent = $urandom_range(5, 100);
      repeat ($urandom_range(50, 400)) @(posedge clk);
    end
    drain();

    // Saturation: shares by rotation and bounded waits
    if (inject == "unfair")
      force dut.rs_mask = '0;
    clear_counts();
    issue_percent = 100;
    window = 3000;
    repeat (window) @(posedge clk);
    issue_percent = 0;
    total = 0;
    for (int i = 0; i < REQUESTERS; i++)
      total += grants[i];
    class_share = total / 3;
    if (total < window - 10)
      fail($sformatf("%0d grants in %0d saturated cycles", total, window));
    for (int i = 0; i < REQUESTERS; i++) begin
      int share;
      int bound;
      share = (i < 2) ? class_share : class_share / (2 * LANES);
      bound = (i < 2) ? 6 : 12 * LANES;
      if (grants[i] < share - 3 || grants[i] > share + 3)
        fail($sformatf("requester %0d: %0d grants, fair share %0d", i, grants[i], share));
      if (longest_wait[i] > bound)
        fail($sformatf("requester %0d waited %0d cycles, bound %0d", i, longest_wait[i], bound));
    end
    release dut.rs_mask;
    drain();

    // Reset in mid-traffic, then requests from the first cycle after it
    for (int round = 0; round < 6; round++) begin
      issue_percent = $urandom_range(30, 100);
      repeat ($urandom_range(20, 200)) @(posedge clk);
      #2;
      reset_n = 1'b0;
      clear_requesters();
      repeat ($urandom_range(1, 3)) @(posedge clk);
      #2;
      reset_n = 1'b1;
    end
    repeat (200) @(posedge clk);
    drain();

    if (checked_reads < 1000)
      fail($sformatf("only %0d reads checked", checked_reads));
    if (errors != 0)
      $fatal(1, "tb_bank_slice: %0d errors", errors);
    $display("tb_bank_slice: PASS (%0d lanes, %0d reads checked)", LANES, checked_reads);
    $finish;
  end

endmodule
