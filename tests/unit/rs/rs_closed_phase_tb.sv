// ---------------------------------------------------------------------------
// rs_closed_phase_tb.sv : lane clock gates with the decode phase closed
// ---------------------------------------------------------------------------

module rs_closed_phase_tb;
  import dmx_pkg::*;
  import rs_pkg::*;

  // Four gates in the lane and four in the units, each group held in the
  // width of the widest, the key equation array
  localparam int GATES      = 8;
  localparam int GROUP_BITS = 2 * (2 * MAX_PARITY + 1) * 8 + 16;

  logic clk = 1'b0;
  logic reset_n = 1'b1;

  always #5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Test controls
  // ---------------------------------------------------------------------------

  string break_name;
  logic  break_lane = 1'b0;
  logic  break_array = 1'b0;
  logic  break_accumulator = 1'b0;
  logic  break_list = 1'b0;
  logic  break_entry = 1'b0;
  logic  offer_loads = 1'b1;

  initial begin
    if (!$value$plusargs("break=%s", break_name))
      break_name = "none";
    break_lane        = break_name == "phase_open_lane";
    break_array       = break_name == "phase_open_array";
    break_accumulator = break_name == "phase_open_accumulator";
    break_list        = break_name == "phase_open_list";
    break_entry       = break_name == "phase_open_entry";
    offer_loads       = break_name != "no_load";
  end

  // ---------------------------------------------------------------------------
  // Lane on its phase gate
  // ---------------------------------------------------------------------------

  // The phase never opens, so lane_clk never runs, and the lane sees only
  // what reaches it at its ports
  logic                   lane_clk;
  logic                   lane_open;
  logic                   lane_port_open;
  logic                   lane_row_valid;
  logic [BANKS-1:0]       offer_valid;
  logic [BANKS-1:0][2:0]  offer_id;
  logic [BANKS-1:0][1:0]  offer_tag;
  logic [BANKS-1:0][31:0] offer_data;

  phase_clock_gates u_phase_clock_gates (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .decode_start (1'b0),
    .gamma_done   (1'b0),
    .decode_done  (1'b0),
    .parse_busy   (1'b0),
    .erasure_clk  (),
    .lane_clk     (lane_clk),
    .lane_open    (lane_open),
    .parser_clk   ()
  );

  assign lane_port_open = lane_open || break_lane;

  rs_lane #(
    .READ_ID      (id_lane_read(0)),
    .WRITEBACK_ID (id_lane_writeback(0))
  ) u_lane (
    .clk           (lane_clk),
    .core_clk      (clk),
    .lane_open     (lane_port_open),
    .scan_en       (1'b0),
    .reset_n       (reset_n),
    .kcode         (2'd3),
    .erase_count   (8'd0),
    .gamma         ('0),
    .row_valid     (lane_row_valid),
    .row_index     (7'd9),
    .row_ready     (),
    .row_done      (),
    .row_failed    (),
    .row_corrected (),
    .rd_req_valid  (),
    .rd_req_bank   (),
    .rd_req_addr   (),
    .rd_req_tag    (),
    .rd_credit     ('0),
    .wb_req_valid  (),
    .wb_req_bank   (),
    .wb_req_write  (),
    .wb_req_addr   (),
    .wb_req_lane   (),
    .wb_req_data   (),
    .wb_req_tag    (),
    .wb_credit     ('0),
    .ret_valid     (offer_valid),
    .ret_id        (offer_id),
    .ret_tag       (offer_tag),
    .ret_data      (offer_data)
  );

  // ---------------------------------------------------------------------------
  // Stages as units
  // ---------------------------------------------------------------------------

  // Each stage's own clock runs here while its lane_open is low, which the
  // block never does. Inside the lane every load term but the read returns
  // comes from registers on lane_clk, which stops with the phase, so this
  // is the only way to raise them outside it.
  logic unit_open;
  logic array_open;
  logic accumulator_open;
  logic list_open;
  logic entry_open;

  assign array_open       = unit_open || break_array;
  assign accumulator_open = unit_open || break_accumulator;
  assign list_open        = unit_open || break_list;
  assign entry_open       = unit_open || break_entry;

  logic [1:0]                 kcode;
  logic [MAX_PARITY:0][7:0]   gamma;

  logic                       row_valid;
  logic [6:0]                 row_index;
  logic                       row_ready;
  logic                       rd_req_valid;
  logic [3:0]                 rd_req_bank;
  logic [8:0]                 rd_req_addr;
  logic [1:0]                 rd_req_tag;
  logic [BANKS-1:0]           rd_credit;
  logic                       accumulated_valid;
  logic                       accumulated_take;

  logic                       syndrome_valid;
  logic [6:0]                 syndrome_row;
  logic [MAX_PARITY-1:0][7:0] syndromes;
  logic                       syndrome_take;
  logic                       solved_valid;
  logic                       solved_take;

  logic                       key_valid;
  logic [6:0]                 key_row;
  logic [MAX_PARITY:0][7:0]   lambda;
  logic [MAX_PARITY-1:0][7:0] omega;
  logic [6:0]                 key_degree;
  logic                       key_take;
  logic                       found_valid;
  logic                       found_take;

  logic                       search_valid;
  logic [6:0]                 search_row;
  logic [6:0]                 search_count;
  logic [MAX_PARITY-1:0][7:0] search_columns;
  logic [MAX_PARITY-1:0][7:0] search_values;
  logic                       search_take;
  logic                       wb_req_valid;
  logic [3:0]                 wb_req_bank;
  logic                       wb_req_write;
  logic [8:0]                 wb_req_addr;
  logic [1:0]                 wb_req_lane;
  logic [7:0]                 wb_req_data;
  logic [1:0]                 wb_req_tag;
  logic [BANKS-1:0]           wb_credit;
  logic                       row_done;

  logic [BANKS-1:0]           ret_valid;
  logic [BANKS-1:0][2:0]      ret_id;
  logic [BANKS-1:0][1:0]      ret_tag;
  logic [BANKS-1:0][31:0]     ret_data;

  rs_syndrome #(
    .READ_ID (id_lane_read(0))
  ) u_syndrome (
    .clk            (clk),
    .core_clk       (clk),
    .lane_open      (accumulator_open),
    .scan_en        (1'b0),
    .reset_n        (reset_n),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .row_ready      (row_ready),
    .rd_req_valid   (rd_req_valid),
    .rd_req_bank    (rd_req_bank),
    .rd_req_addr    (rd_req_addr),
    .rd_req_tag     (rd_req_tag),
    .rd_credit      (rd_credit),
    .ret_valid      (ret_valid),
    .ret_id         (ret_id),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .syndrome_valid (accumulated_valid),
    .syndrome_row   (),
    .syndromes      (),
    .syndrome_take  (accumulated_take)
  );

  rs_key_equation u_key_equation (
    .clk            (clk),
    .core_clk       (clk),
    .lane_open      (array_open),
    .scan_en        (1'b0),
    .reset_n        (reset_n),
    .kcode          (kcode),
    .erase_count    (8'd0),
    .gamma          (gamma),
    .syndrome_valid (syndrome_valid),
    .syndrome_row   (syndrome_row),
    .syndromes      (syndromes),
    .syndrome_take  (syndrome_take),
    .key_valid      (solved_valid),
    .key_row        (),
    .lambda         (),
    .omega          (),
    .key_degree     (),
    .key_skip       (),
    .key_failed     (),
    .key_take       (solved_take)
  );

  rs_chien_forney u_chien_forney (
    .clk              (clk),
    .core_clk         (clk),
    .lane_open        (list_open),
    .scan_en          (1'b0),
    .reset_n          (reset_n),
    .kcode            (kcode),
    .key_valid        (key_valid),
    .key_row          (key_row),
    .lambda           (lambda),
    .omega            (omega),
    .key_degree       (key_degree),
    .key_skip         (1'b0),
    .key_failed       (1'b0),
    .key_take         (key_take),
    .search_valid     (found_valid),
    .search_row       (),
    .search_failed    (),
    .search_corrected (),
    .search_count     (),
    .search_columns   (),
    .search_values    (),
    .search_take      (found_take)
  );

  rs_writeback #(
    .WRITEBACK_ID (id_lane_writeback(0))
  ) u_writeback (
    .clk              (clk),
    .core_clk         (clk),
    .lane_open        (entry_open),
    .scan_en          (1'b0),
    .reset_n          (reset_n),
    .search_valid     (search_valid),
    .search_row       (search_row),
    .search_failed    (1'b0),
    .search_corrected (1'b1),
    .search_count     (search_count),
    .search_columns   (search_columns),
    .search_values    (search_values),
    .search_take      (search_take),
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
    .row_done         (row_done),
    .row_failed       (),
    .row_corrected    ()
  );

  rs_bank_model #(
    .LANES (1)
  ) u_banks (
    .clk             (clk),
    .reset_n         (reset_n),
    .stall_percent   (25),
    .break_credit    (1'b0),
    .break_tag       (1'b0),
    .break_writeback (1'b0),
    .rd_req_valid    (rd_req_valid),
    .rd_req_bank     (rd_req_bank),
    .rd_req_addr     (rd_req_addr),
    .rd_req_tag      (rd_req_tag),
    .rd_credit       (rd_credit),
    .wb_req_valid    (wb_req_valid),
    .wb_req_bank     (wb_req_bank),
    .wb_req_write    (wb_req_write),
    .wb_req_addr     (wb_req_addr),
    .wb_req_lane     (wb_req_lane),
    .wb_req_data     (wb_req_data),
    .wb_req_tag      (wb_req_tag),
    .wb_credit       (wb_credit),
    .ret_valid       (ret_valid),
    .ret_id          (ret_id),
    .ret_tag         (ret_tag),
    .ret_data        (ret_data)
  );

  // ---------------------------------------------------------------------------
  // Load terms, gated clocks and register groups
  // ---------------------------------------------------------------------------

  string gate_names [GATES] = '{"lane array", "lane accumulator", "lane list", "lane entry",
                                "unit array", "unit accumulator", "unit list", "unit entry"};

  // No lane port reaches the array's or the list's load
  logic [GATES-1:0] reachable = 8'b1111_1010;

  logic [GATES-1:0]                 load;
  logic [GATES-1:0][GROUP_BITS-1:0] group;
  logic [GATES-1:0][GROUP_BITS-1:0] held;
  int                               offered [GATES];
  int                               edges [GATES];
  logic                             counting = 1'b0;

  assign load[0] = u_lane.u_key_equation.syndrome_take || u_lane.u_key_equation.update;
  assign load[1] = u_lane.u_syndrome.consume || u_lane.u_syndrome.slot_write != 4'd0;
  assign load[2] = u_lane.u_chien_forney.push;
  assign load[3] = u_lane.u_writeback.search_take || u_lane.u_writeback.refill
                   || u_lane.u_writeback.slot_write != 4'd0;
  assign load[4] = u_key_equation.syndrome_take || u_key_equation.update;
  assign load[5] = u_syndrome.consume || u_syndrome.slot_write != 4'd0;
  assign load[6] = u_chien_forney.push;
  assign load[7] = u_writeback.search_take || u_writeback.refill || u_writeback.slot_write != 4'd0;

  assign group[0] = GROUP_BITS'({u_lane.u_key_equation.delta, u_lane.u_key_equation.theta,
                                 u_lane.u_key_equation.scale, u_lane.u_key_equation.broadcast});
  assign group[1] = GROUP_BITS'({u_lane.u_syndrome.syndromes, u_lane.u_syndrome.slot_data});
  assign group[2] = GROUP_BITS'({u_lane.u_chien_forney.search_columns, u_lane.u_chien_forney.search_values});
  assign group[3] = GROUP_BITS'({u_lane.u_writeback.entry_columns, u_lane.u_writeback.entry_values,
                                 u_lane.u_writeback.slot_data});
  assign group[4] = GROUP_BITS'({u_key_equation.delta, u_key_equation.theta, u_key_equation.scale,
                                 u_key_equation.broadcast});
  assign group[5] = GROUP_BITS'({u_syndrome.syndromes, u_syndrome.slot_data});
  assign group[6] = GROUP_BITS'({u_chien_forney.search_columns, u_chien_forney.search_values});
  assign group[7] = GROUP_BITS'({u_writeback.entry_columns, u_writeback.entry_values, u_writeback.slot_data});

  always @(posedge u_lane.u_key_equation.array_clk) if (counting) edges[0]++;
  always @(posedge u_lane.u_syndrome.accumulator_clk) if (counting) edges[1]++;
  always @(posedge u_lane.u_chien_forney.list_clk) if (counting) edges[2]++;
  always @(posedge u_lane.u_writeback.entry_clk) if (counting) edges[3]++;
  always @(posedge u_key_equation.array_clk) if (counting) edges[4]++;
  always @(posedge u_syndrome.accumulator_clk) if (counting) edges[5]++;
  always @(posedge u_chien_forney.list_clk) if (counting) edges[6]++;
  always @(posedge u_writeback.entry_clk) if (counting) edges[7]++;

  always @(posedge clk) begin
    if (counting)
      for (int g = 0; g < GATES; g++)
        if (load[g])
          offered[g]++;
  end

  // ---------------------------------------------------------------------------
  // One row through each unit
  // ---------------------------------------------------------------------------

  task automatic read_row(input int row);
    while (!row_ready)
      @(negedge clk);
    row_valid = 1'b1;
    row_index = 7'(row);
    @(negedge clk);
    row_valid = 1'b0;
    while (!accumulated_valid)
      @(negedge clk);
    accumulated_take = 1'b1;
    @(negedge clk);
    accumulated_take = 1'b0;
  endtask

  task automatic solve_row(input int row);
    syndrome_valid = 1'b1;
    syndrome_row   = 7'(row);
    for (int j = 0; j < MAX_PARITY; j++)
      syndromes[j] = 8'($urandom_range(1, 255));
    @(negedge clk);
    syndrome_valid = 1'b0;
    while (!solved_valid)
      @(negedge clk);
    solved_take = 1'b1;
    @(negedge clk);
    solved_take = 1'b0;
  endtask

  // The locator is the product of (1 + alpha^(239-c) x) over the chosen
  // columns, so the search finds a root at each of them
  task automatic search_row_roots(input int row, input int columns [$]);
    lambda    = '0;
    lambda[0] = 8'd1;
    foreach (columns[n]) begin
      logic [7:0] root;
      root = alpha_power(COLUMNS - 1 - columns[n]);
      for (int i = MAX_PARITY; i > 0; i--)
        lambda[i] = lambda[i] ^ gf_mul(lambda[i - 1], root);
    end
    for (int i = 0; i < MAX_PARITY; i++)
      omega[i] = 8'($urandom_range(1, 255));
    key_valid  = 1'b1;
    key_row    = 7'(row);
    key_degree = 7'(columns.size());
    @(negedge clk);
    key_valid = 1'b0;
    while (!found_valid)
      @(negedge clk);
    found_take = 1'b1;
    @(negedge clk);
    found_take = 1'b0;
  endtask

  task automatic correct_row(input int row, input int columns [$]);
    search_valid   = 1'b1;
    search_row     = 7'(row);
    search_count   = 7'(columns.size());
    search_columns = '0;
    foreach (columns[n]) begin
      search_columns[n] = 8'(columns[n]);
      search_values[n]  = 8'($urandom_range(1, 255));
    end
    @(negedge clk);
    search_valid = 1'b0;
    while (!row_done)
      @(negedge clk);
  endtask

  task automatic run_units(input int row, input int roots [$]);
    fork
      read_row(row);
      solve_row(row);
      search_row_roots(row, roots);
      correct_row(row, roots);
    join
  endtask

  // Read returns for both of the lane's streams, and for the parser
  task automatic offer_returns(input int cycles);
    lane_row_valid = 1'b1;
    repeat (cycles) begin
      for (int b = 0; b < BANKS; b++) begin
        offer_valid[b] = 1'($urandom_range(1));
        offer_id[b]    = 3'($urandom_range(2));
        offer_tag[b]   = 2'($urandom);
        offer_data[b]  = $urandom;
      end
      @(negedge clk);
    end
    offer_valid    = '0;
    lane_row_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int errors;
    int closed;

    unit_open        = 1'b1;
    kcode            = 2'd3;
    gamma            = '0;
    gamma[0]         = 8'd1;
    row_valid        = 1'b0;
    row_index        = 7'd0;
    accumulated_take = 1'b0;
    syndrome_valid   = 1'b0;
    syndrome_row     = 7'd0;
    syndromes        = '0;
    solved_take      = 1'b0;
    key_valid        = 1'b0;
    key_row          = 7'd0;
    lambda           = '0;
    omega            = '0;
    key_degree       = 7'd0;
    found_take       = 1'b0;
    search_valid     = 1'b0;
    search_row       = 7'd0;
    search_count     = 7'd0;
    search_columns   = '0;
    search_values    = '0;
    lane_row_valid   = 1'b0;
    offer_valid      = '0;
    offer_id         = '0;
    offer_tag        = '0;
    offer_data       = '0;
    for (int g = 0; g < GATES; g++) begin
      offered[g] = 0;
      edges[g]   = 0;
    end

    for (int b = 0; b < BANKS; b++)
      for (int a = 0; a < 512; a++)
        u_banks.memory[b][a] = $urandom;

    // The lane's clocks are gated off in reset, so the reset must reach
    // the lane as an edge
    reset_n = 1'b0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    // A row through each unit with its phase open fills every group
    run_units(3, '{4, 61, 100, 150});
    repeat (4) @(negedge clk);

    unit_open = 1'b0;
    repeat (2) @(negedge clk);
    held     = group;
    counting = 1'b1;

    // Another row with the phase closed offers every load again
    if (offer_loads) begin
      fork
        run_units(40, '{2, 10, 33, 77, 120, 175});
        offer_returns(64);
      join
    end
    repeat (4) @(negedge clk);
    counting = 1'b0;

    errors = 0;
    closed = 0;
    for (int g = 0; g < GATES; g++) begin
      int changed;
      changed = $countones(group[g] ^ held[g]);
      if (edges[g] != 0 || changed != 0) begin
        $display("%s: %0d clock edges and %0d bits changed outside the phase", gate_names[g], edges[g], changed);
        errors++;
      end else begin
        $display("%s: %0d load cycles offered outside the phase, gate closed", gate_names[g], offered[g]);
        closed++;
      end
      if (reachable[g] && offered[g] == 0) begin
        $display("%s: no load offered outside the phase", gate_names[g]);
        errors++;
      end
    end
    $display("gates: %0d held closed, %0d opened", closed, GATES - closed);
    if (errors != 0)
      $fatal(1, "rs_closed_phase_tb: %0d errors", errors);
    $finish;
  end

endmodule
