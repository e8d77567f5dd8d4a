// ---------------------------------------------------------------------------
// weathervane_dmx_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------

module weathervane_dmx_tb;

  // -------------------------------------------------------------------------
  // Limits and sizes
  // -------------------------------------------------------------------------

  localparam int  FILE_WORDS       = 262144;
  localparam int  RESET_CYCLES     = 8;
  localparam int  READY_LOW_LIMIT  = 20000;
  localparam int  ROW_CYCLES_LIMIT = 256;
  localparam int  WATCHDOG_CYCLES  = 60000;
  localparam int  QUIET_CYCLES     = 4096;
  localparam int  HOLD_CYCLES      = 2000;
  localparam real TOLERANCE_NS     = 0.002;

  localparam logic [11:0] INPUT_END  = 12'hFFF;
  localparam logic [11:0] INPUT_IDLE = 12'h800;
  localparam logic [11:0] INPUT_FILL = 12'hEEE;
  localparam logic [17:0] EXPECT_END  = 18'h3FFFF;
  localparam logic [17:0] EXPECT_FILL = 18'h20000;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic        clk_core;
  logic        rst_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire         ldpc_clk;
  logic [7:0]  ldpc_data;
  logic        ldpc_valid;
  logic        ldpc_erasure;
  logic        ldpc_block_end;
  logic        ldpc_ptype;
  wire         ldpc_ready;
  wire         tp_clk;
  wire  [7:0]  tp_data;
  wire         tp_valid;
  wire         tp_start;
  wire  [1:0]  tp_type;
  wire  [5:0]  tp_service;
  logic        tp_ready;

  weathervane_dmx dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ldpc_clk       (ldpc_clk),
    .ldpc_data      (ldpc_data),
    .ldpc_valid     (ldpc_valid),
    .ldpc_erasure   (ldpc_erasure),
    .ldpc_block_end (ldpc_block_end),
    .ldpc_ptype     (ldpc_ptype),
    .ldpc_ready     (ldpc_ready),
    .tp_clk         (tp_clk),
    .tp_data        (tp_data),
    .tp_valid       (tp_valid),
    .tp_start       (tp_start),
    .tp_type        (tp_type),
    .tp_service     (tp_service),
    .tp_ready       (tp_ready)
  );

  // -------------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------------

  string       test_name    = "workload";
  string       case_root    = "tests/cases";
  real         period_ns    = 9.259;
  real         high_ns      = 4.629;
  real         low_ns       = 4.630;
  real         quarter_ns   = 2.315;
  int unsigned seed         = 1;
  longint      max_cycles   = 0;
  int          error_limit  = 10;

  int          ready_mode   = 1;
  int          idle_chance  = 0;
  bit          measure_run  = 0;
  bit          row_limit    = 0;
  bit          mid_reset    = 0;
  bit          phase_resets = 0;
  bit          hold_ready   = 0;

  int unsigned input_random   = 1;
  int unsigned ready_random   = 1;
  int unsigned control_random = 1;

  function automatic int unsigned draw(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned name_hash(string text);
    int unsigned hash = 32'h811C9DC5;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ text[i]) * 32'h01000193;
    return hash;
  endfunction

  // -------------------------------------------------------------------------
  // Port state
  // -------------------------------------------------------------------------

  bit          running       = 0;
  int          input_segment = 0;
  int          input_index   = 0;
  int          shown_index   = -1;
  bit          driving       = 0;
  bit          idle_line     = 0;
  bit          input_done    = 0;
  longint      input_beats   = 0;
  longint      input_cycle   = 0;
  bit          holding       = 0;
  logic [17:0] held          = '0;
  int          stretch       = 0;

  // -------------------------------------------------------------------------
  // Verdict
  // -------------------------------------------------------------------------

  int errors   = 0;
  bit finished = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // A simulator may run on to the end of the time step after $finish, so
  // later messages are suppressed and no pass can follow a failure.
  task automatic finish_fail(string message);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL: %s (test %s, %0d errors)", message, test_name, errors);
    $finish;
  endtask

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR at %s: %s", now_text(), message);
    if (errors >= error_limit)
      finish_fail("error limit reached");
  endtask

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  logic [11:0] input_one  [FILE_WORDS];
  logic [11:0] input_two  [FILE_WORDS];
  logic [17:0] expect_one [FILE_WORDS];
  logic [17:0] expect_two [FILE_WORDS];
  int          input_length  [2];
  int          expect_length [2];
  bit          second_segment = 0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic logic [11:0] input_at(int segment, int index);
    return segment == 0 ? input_one[index] : input_two[index];
  endfunction

  function automatic logic [17:0] expect_at(int segment, int index);
    return segment == 0 ? expect_one[index] : expect_two[index];
  endfunction

  task automatic load_case();
    string folder;
    string names [4];
    folder   = {case_root, "/", test_name};
    names[0] = {folder, "/input.hex"};
    names[1] = {folder, "/expect.hex"};
    names[2] = {folder, "/input2.hex"};
    names[3] = {folder, "/expect2.hex"};

    for (int i = 0; i < FILE_WORDS; i++) begin
      input_one[i]  = INPUT_FILL;
      input_two[i]  = INPUT_FILL;
      expect_one[i] = EXPECT_FILL;
      expect_two[i] = EXPECT_FILL;
    end

    for (int i = 0; i < 2; i++)
      if (!file_exists(names[i]))
        finish_fail({"cannot read ", names[i]});
    second_segment = file_exists(names[2]);
    if (second_segment != file_exists(names[3]))
      finish_fail({"a second segment needs both ", names[2], " and ", names[3]});
    if (mid_reset && !second_segment)
      finish_fail({"the mid-traffic reset run needs ", names[2]});

    $readmemh(names[0], input_one);
    $readmemh(names[1], expect_one);
    if (second_segment) begin
      $readmemh(names[2], input_two);
      $readmemh(names[3], expect_two);
    end

    for (int segment = 0; segment < (second_segment ? 2 : 1); segment++) begin
      input_length[segment] = -1;
      for (int i = 0; i < FILE_WORDS && input_length[segment] < 0; i++) begin
        logic [11:0] word;
        word = input_at(segment, i);
        if (word == INPUT_END)
          input_length[segment] = i;
        else if (word[11] && word != INPUT_IDLE)
          finish_fail($sformatf("%s line %0d: %h is neither a beat, an idle line nor the end", names[2 * segment], i + 1, word));
      end
      if (input_length[segment] < 0)
        finish_fail({names[2 * segment], " has no end line FFF"});

      expect_length[segment] = -1;
      for (int i = 0; i < FILE_WORDS && expect_length[segment] < 0; i++) begin
        logic [17:0] word;
        word = expect_at(segment, i);
        if (word == EXPECT_END)
          expect_length[segment] = i;
        else if (word[17] && word[15:14] != 2'd3)
          finish_fail($sformatf("%s line %0d: %h is cut off or marks a byte of type %0d as don't-care", names[2 * segment + 1], i + 1, word, word[15:14]));
      end
      if (expect_length[segment] < 0)
        finish_fail({names[2 * segment + 1], " has no end line 3FFFF"});
    end
  endtask

  // -------------------------------------------------------------------------
  // Expected units, one stream for each unit FIFO
  // -------------------------------------------------------------------------

  // Status units share the data FIFO, so types 2 and 3 form one stream.
  // Three plain queues are kept because an array of queues is mishandled by
  // the open simulator.
  logic [17:0] expected_video [$];
  logic [17:0] expected_audio [$];
  logic [17:0] expected_data  [$];
  int          expected_position [3];
  int          units_seen [3];
  int          bytes_seen [3];

  bit          unit_open   = 0;
  int          unit_stream = 0;
  int          unit_left   = 0;
  int          unit_byte   = 0;
  logic [15:0] status_word = '0;

  int          pass_bytes      = 0;
  longint      output_total    = 0;
  longint      status_units    = 0;
  int          row_cycles_max  = 0;
  int          decode_max      = 0;

  function automatic int stream_of(logic [1:0] kind);
    return kind == 2'd3 ? 2 : int'(kind);
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      0:       return "video";
      1:       return "audio";
      default: return "data and status";
    endcase
  endfunction

  function automatic int expected_size(int stream);
    case (stream)
      0:       return expected_video.size();
      1:       return expected_audio.size();
      default: return expected_data.size();
    endcase
  endfunction

  function automatic logic [17:0] expected_word(int stream, int position);
    case (stream)
      0:       return expected_video[position];
      1:       return expected_audio[position];
      default: return expected_data[position];
    endcase
  endfunction

  task automatic load_expected(int segment);
    expected_video.delete();
    expected_audio.delete();
    expected_data.delete();
    for (int stream = 0; stream < 3; stream++) begin
      expected_position[stream] = 0;
      units_seen[stream]        = 0;
      bytes_seen[stream]        = 0;
    end
    for (int i = 0; i < expect_length[segment]; i++) begin
      logic [17:0] word;
      int          stream;
      word   = expect_at(segment, i);
      stream = stream_of(word[15:14]);
      case (stream)
        0:       expected_video.push_back(word);
        1:       expected_audio.push_back(word);
        default: expected_data.push_back(word);
      endcase
    end
    for (int stream = 0; stream < 3; stream++)
      if (expected_size(stream) > 0 && !expected_word(stream, 0)[16])
        finish_fail($sformatf("expect file: the %s stream does not begin with tp_start", stream_name(stream)));
    unit_open  = 0;
    pass_bytes = 0;
  endtask

  function automatic int unit_length(int stream);
    int position;
    position = expected_position[stream] + 1;
    while (position < expected_size(stream) && !expected_word(stream, position)[16])
      position++;
    return position - expected_position[stream];
  endfunction

  function automatic bit output_complete();
    if (unit_open)
      return 0;
    for (int stream = 0; stream < 3; stream++)
      if (expected_position[stream] < expected_size(stream))
        return 0;
    return 1;
  endfunction

  function automatic string output_progress();
    string text;
    text = "";
    for (int stream = 0; stream < 3; stream++)
      text = {text, stream == 0 ? "" : ", ", $sformatf("%s %0d of %0d bytes", stream_name(stream),
                              expected_position[stream], expected_size(stream))};
    return text;
  endfunction

  task automatic take_output_byte(logic start, logic [1:0] kind, logic [5:0] service, logic [7:0] data);
    logic [17:0] got;
    logic [17:0] want;
    logic [17:0] mask;
    got = {1'b0, start, kind, service, data};
    output_total++;
    pass_bytes++;

    // Unit boundaries
    if (!unit_open) begin
      if (!start) begin
        fail($sformatf("byte %h of type %0d service %0d without tp_start outside a unit", data, kind, service));
        return;
      end
      unit_stream = stream_of(kind);
      if (expected_position[unit_stream] >= expected_size(unit_stream)) begin
        fail($sformatf("extra unit of type %0d service %0d; the %s stream is complete", kind, service, stream_name(unit_stream)));
        return;
      end
      unit_left = unit_length(unit_stream);
      unit_byte = 0;
      unit_open = 1;
      units_seen[unit_stream]++;
    end else if (start) begin
      fail($sformatf("unit of type %0d service %0d starts while %s unit %0d has %0d bytes to go",
                     kind, service, stream_name(unit_stream), units_seen[unit_stream], unit_left));
    end

    // Byte compare
    want = expected_word(unit_stream, expected_position[unit_stream]);
    mask = want[17] ? 18'h1FF00 : 18'h1FFFF;
    if ((got & mask) != (want & mask))
      fail($sformatf("%s byte %0d (unit %0d, byte %0d): expected start %b type %0d service %0d data %s, got start %b type %0d service %0d data %h",
                     stream_name(unit_stream), expected_position[unit_stream], units_seen[unit_stream], unit_byte,
                     want[16], want[15:14], want[13:8], want[17] ? "any" : $sformatf("%h", want[7:0]),
                     start, kind, service, data));

    // Status unit figures
    if (want[15:14] == 2'd3) begin
      if (unit_byte == 4 || unit_byte == 6)
        status_word[15:8] = data;
      if (unit_byte == 5 || unit_byte == 7)
        status_word[7:0] = data;
      if (unit_byte == 5 && int'(status_word) > decode_max)
        decode_max = int'(status_word);
      if (unit_byte == 7) begin
        status_units++;
        if (int'(status_word) > row_cycles_max)
          row_cycles_max = int'(status_word);
      end
    end

    expected_position[unit_stream]++;
    bytes_seen[unit_stream]++;
    unit_byte++;
    unit_left--;
    if (unit_left == 0)
      unit_open = 0;
  endtask

  // -------------------------------------------------------------------------
  // Samples, taken at the falling edge of clk_core
  // -------------------------------------------------------------------------

  // Every port changes on a rising edge of clk_core or a quarter period after
  // it, so values sampled half a period later are free of races and are the
  // values that the next rising edge captures.
  logic        sample_ldpc_ready  = 1'b0;
  logic        sample_tp_valid    = 1'b0;
  logic        sample_tp_start    = 1'b0;
  logic [1:0]  sample_tp_type     = '0;
  logic [5:0]  sample_tp_service  = '0;
  logic [7:0]  sample_tp_data     = '0;
  logic        sample_tp_ready    = 1'b0;
  logic        sample_rst_n       = 1'b0;

  longint      cycle              = 0;
  longint      progress_cycle     = 0;
  longint      ready_low_total    = 0;

  // -------------------------------------------------------------------------
  // Edges of clk_core and reset counts
  // -------------------------------------------------------------------------

  realtime core_rise_time = -1.0;
  realtime core_fall_time = -1.0;
  realtime release_time   = -1.0;

  int      edges_in_reset    = 0;
  int      edges_since_reset = 0;
  int      edges_since_tp    = 0;
  bit      reset_done        = 0;
  bit      restart_pending   = 0;
  bit      rise_allowed      = 0;
  int      resets_sent       = 0;

  always @(posedge rst_n)
    release_time = $realtime;

  // -------------------------------------------------------------------------
  // Forwarded clock waveform
  // -------------------------------------------------------------------------

  // Index 0 is ldpc_clk (clk_div2) and index 1 is tp_clk (clk_div4). Each is
  // high for exactly one clk_core high phase, from a rising edge of clk_core
  // to the falling edge after it, and low for the rest of its period. Only
  // a reset may lengthen a low time.
  localparam int FORWARDED_DIVIDE [2] = '{2, 4};

  bit      clocks_armed         = 0;
  realtime rise_time        [2] = '{-1.0, -1.0};
  realtime fall_time        [2] = '{-1.0, -1.0};
  bit      reset_touched    [2] = '{1'b1, 1'b1};
  bit      reset_edge_pulse [2] = '{1'b0, 1'b0};
  int      last_reset_edge      = 0;
  int      reset_edge_pulses    = 0;
  int      restarts_checked     = 0;

  function automatic string clock_name(int index);
    return index == 0 ? "ldpc_clk" : "tp_clk";
  endfunction

  task automatic note_forwarded_rise(int index, logic level);
    realtime low;
    realtime nominal;
    string   name;
    name = clock_name(index);

    if (clocks_armed) begin
      if ($isunknown(level))
        fail($sformatf("%s went from 0 to %b", name, level));
      if ($realtime != core_rise_time)
        fail($sformatf("%s rose at %0.3f ns, off the clk_core rising edge at %0.3f ns", name, $realtime, core_rise_time));

      // No rise while the internal reset is low
      if (!rise_allowed) begin
        if (!rst_n)
          fail($sformatf("%s rose on clk_core edge %0d after rst_n fell; none may rise from edge 3 of a reset", name, edges_in_reset));
        else
          fail($sformatf("%s rose on clk_core edge %0d after rst_n rose; the first rise is on edge 3", name, edges_since_reset));
      end
      if (!rst_n && edges_in_reset > last_reset_edge)
        last_reset_edge = edges_in_reset;
      reset_edge_pulse[index] = !rst_n && edges_in_reset == 2;

      // Low time of the period that this edge ends
      if (fall_time[index] >= 0) begin
        low     = $realtime - fall_time[index];
        nominal = FORWARDED_DIVIDE[index] * period_ns - high_ns;
        if (low < nominal - TOLERANCE_NS)
          fail($sformatf("%s low for %0.3f ns, shorter than %0d clk_core periods less one high phase (%0.3f ns)",
                         name, low, FORWARDED_DIVIDE[index], nominal));
        else if (low > nominal + TOLERANCE_NS && !reset_touched[index])
          fail($sformatf("%s low for %0.3f ns, not %0.3f ns, with no reset in between", name, low, nominal));
      end
    end

    rise_time[index] = $realtime;
    if (rst_n)
      reset_touched[index] = 1'b0;
  endtask

  task automatic note_forwarded_fall(int index);
    string name;
    name = clock_name(index);

    if (clocks_armed && rise_time[index] >= 0) begin
      if ($realtime != core_fall_time || rise_time[index] != core_rise_time)
        fail($sformatf("%s high from %0.3f to %0.3f ns, not for the clk_core high phase from %0.3f to %0.3f ns",
                       name, rise_time[index], $realtime, core_rise_time, core_fall_time));
      else if (reset_edge_pulse[index])
        reset_edge_pulses++;
    end
    reset_edge_pulse[index] = 1'b0;
    fall_time[index] = $realtime;
  endtask

  always @(posedge ldpc_clk) note_forwarded_rise(0, ldpc_clk);
  always @(negedge ldpc_clk) note_forwarded_fall(0);
  always @(posedge tp_clk)   note_forwarded_rise(1, tp_clk);
  always @(negedge tp_clk)   note_forwarded_fall(1);

  always @(negedge rst_n) begin
    reset_touched[0] = 1'b1;
    reset_touched[1] = 1'b1;
  end

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // Edge times and reset counts are noted just before clk_core moves, so
  // that every block woken by the edge, the forwarded clocks' included,
  // sees them for that edge. rst_n never changes on an edge.
  task automatic note_core_rise();
    core_rise_time = $realtime;
    if (!rst_n) begin
      edges_in_reset++;
      edges_since_reset = 0;
    end else begin
      edges_in_reset = 0;
      if (edges_since_reset < 1000)
        edges_since_reset++;
    end
    rise_allowed = rst_n ? edges_since_reset >= 3 : edges_in_reset < 3;

    // Checks start on the third edge of the first reset, when the
    // internal reset has closed both gates from any start state
    if (!rst_n && edges_in_reset >= 3 && !clocks_armed) begin
      clocks_armed = 1'b1;
      rise_time    = '{-1.0, -1.0};
      fall_time    = '{-1.0, -1.0};
    end

    // Both forwarded clocks are low at the end of every clk_core low phase
    if (clocks_armed && {ldpc_clk, tp_clk} !== 2'b00)
      fail($sformatf("ldpc_clk %b tp_clk %b at the end of a clk_core low phase, not low", ldpc_clk, tp_clk));
  endtask

  task automatic run_core_clock();
    forever begin
      #(low_ns);
      note_core_rise();
      clk_core = 1'b1;
      #(high_ns);
      core_fall_time = $realtime;
      clk_core = 1'b0;
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      #20.0 scan_clk = 1'b1;
      #20.0 scan_clk = 1'b0;
    end
  endtask

  // -------------------------------------------------------------------------
  // Cycle monitor
  // -------------------------------------------------------------------------

  always @(negedge clk_core) begin
    logic        changed_ldpc;
    logic        changed_tp;
    bit          in_reset;

    cycle++;

    // tp_clk rises only together with ldpc_clk
    if (clocks_armed && rise_time[1] == core_rise_time && rise_time[0] != core_rise_time)
      fail($sformatf("tp_clk rose at %0.3f ns with no ldpc_clk rising edge", rise_time[1]));
    edges_since_tp = rise_time[1] == core_rise_time ? 0 : edges_since_tp + 1;

    // Outputs change only on their forwarded clock, outside reset
    changed_ldpc = ldpc_ready !== sample_ldpc_ready;
    changed_tp   = {tp_valid, tp_start, tp_type, tp_service, tp_data} !==
                   {sample_tp_valid, sample_tp_start, sample_tp_type, sample_tp_service, sample_tp_data};
    if (reset_done && rst_n && sample_rst_n) begin
      if (changed_ldpc && rise_time[0] != core_rise_time)
        fail("ldpc_ready changed without a rising edge of ldpc_clk");
      if (changed_tp && rise_time[1] != core_rise_time)
        fail("a transport output changed without a rising edge of tp_clk");
    end

    sample_ldpc_ready = ldpc_ready;
    sample_tp_valid   = tp_valid;
    sample_tp_start   = tp_start;
    sample_tp_type    = tp_type;
    sample_tp_service = tp_service;
    sample_tp_data    = tp_data;
    sample_tp_ready   = tp_ready;
    sample_rst_n      = rst_n;

    if (!rst_n)
      holding = 0;

    // Reset has acted three edges after rst_n falls
    if (!rst_n && edges_in_reset >= 3 && !reset_done) begin
      reset_done = 1'b1;
      $asserton;
      $display("reset has acted at %s", now_text());
    end

    // Outputs in reset
    in_reset = (!rst_n && edges_in_reset >= 3) || (rst_n && reset_done && edges_since_reset < 3);
    if (in_reset) begin
      if (ldpc_ready !== 1'b0)
        fail($sformatf("ldpc_ready is %b in reset", ldpc_ready));
      if ({tp_valid, tp_start} !== 2'b00 || {tp_type, tp_service, tp_data} !== '0)
        fail($sformatf("transport outputs are valid %b start %b type %b service %b data %b in reset, not 0",
                       tp_valid, tp_start, tp_type, tp_service, tp_data));
    end

    // First forwarded edge after reset, on the third clk_core edge. Rises on
    // the first two are refused where they happen.
    if (!rst_n)
      restart_pending = reset_done;
    if (restart_pending && rst_n && edges_since_reset >= 3) begin
      restart_pending = 1'b0;
      restarts_checked++;
      for (int index = 0; index < 2; index++)
        if (rise_time[index] != core_rise_time || rise_time[index] < release_time)
          fail($sformatf("%s did not first rise on the third clk_core edge after rst_n rose at %0.3f ns (last rise %0.3f ns)",
                         clock_name(index), release_time, rise_time[index]));
    end

    // No unknown outputs once reset has acted
    if (reset_done) begin
      if ($isunknown({ldpc_ready, tp_valid, tp_start}))
        fail($sformatf("control output unknown: ldpc_ready %b tp_valid %b tp_start %b", ldpc_ready, tp_valid, tp_start));
      if (tp_valid === 1'b1 && $isunknown({tp_type, tp_service, tp_data}))
        fail($sformatf("tp_valid with unknown type %b service %b data %b", tp_type, tp_service, tp_data));
    end

    // Throughput, watchdog and time-out
    if (running && rst_n && edges_since_reset >= 3) begin
      if (!sample_ldpc_ready)
        ready_low_total++;
      if (sample_tp_valid && !sample_tp_ready)
        progress_cycle = cycle;
      if (cycle - progress_cycle > WATCHDOG_CYCLES)
        finish_fail($sformatf("hang: no transfer on either port for %0d cycles; input beat %0d of %0d in segment %0d; output %s",
                              WATCHDOG_CYCLES, input_index, input_length[input_segment], input_segment + 1, output_progress()));
    end
    if (max_cycles > 0 && cycle > max_cycles)
      finish_fail($sformatf("time-out after %0d clk_core cycles; input beat %0d of %0d; output %s",
                            max_cycles, input_index, input_length[input_segment], output_progress()));
  end

  // -------------------------------------------------------------------------
  // Frame tracking on the input stream
  // -------------------------------------------------------------------------

  // The bench follows the configuration packets and block ends as the writer
  // does, to find each frame's first data byte for the ready-low figure.
  logic [7:0]  packet [$];
  bit          aligned        = 0;
  bit          frame_open     = 0;
  int          pending_rows   = 72;
  int          pending_rate   = 0;
  int          frame_blocks   = 0;
  int          block_count    = 0;
  longint      frames_started = 0;
  longint      frame_cycle    [$];
  longint      frame_low      [$];
  int          frame_pass     [$];
  int          pass_number    = 0;

  task automatic note_packet();
    int k;
    if (packet.size() == 1 && packet[0] == 8'h02) begin
      aligned    = 1;
      frame_open = 0;
    end else if (packet.size() == 12 && packet[0] == 8'h01) begin
      k = packet[2];
      if (packet[1] >= 1 && packet[1] <= 72 && (k == 240 || k == 224 || k == 192 || k == 176) && packet[3] <= 1) begin
        pending_rows = packet[1];
        pending_rate = packet[3];
      end
    end
    packet.delete();
  endtask

  task automatic note_input_beat(logic [11:0] word);
    int block_size;
    if (word[10]) begin
      packet.push_back(word[7:0]);
      if (word[8])
        note_packet();
      return;
    end
    if (!aligned)
      return;
    if (!frame_open) begin
      block_size   = pending_rate == 1 ? 864 : 576;
      frame_blocks = (240 * pending_rows + block_size - 1) / block_size;
      block_count  = 0;
      frame_open   = 1;
      frames_started++;
      frame_cycle.push_back(cycle);
      frame_low.push_back(ready_low_total);
      frame_pass.push_back(pass_number);
    end
    if (word[8]) begin
      block_count++;
      if (block_count == frame_blocks)
        frame_open = 0;
    end
  endtask

  // -------------------------------------------------------------------------
  // LDPC port driver
  // -------------------------------------------------------------------------

  task automatic show_junk();
    int unsigned junk;
    junk           = draw(input_random);
    ldpc_valid     = 1'b0;
    ldpc_data      = junk[7:0];
    ldpc_block_end = junk[8];
    ldpc_erasure   = junk[9];
    ldpc_ptype     = junk[10];
  endtask

  task automatic show_beat();
    logic [11:0] word;
    word      = input_at(input_segment, input_index);
    idle_line = 0;
    if (ldpc_valid && shown_index == input_index)
      return;
    if (word == INPUT_END) begin
      input_done = 1;
      show_junk();
      return;
    end
    if (word[11]) begin
      idle_line = 1;
      show_junk();
      return;
    end
    if (idle_chance > 0 && draw(input_random) % 256 < idle_chance) begin
      show_junk();
      return;
    end
    ldpc_valid     = 1'b1;
    ldpc_ptype     = word[10];
    ldpc_erasure   = word[9];
    ldpc_block_end = word[8];
    ldpc_data      = word[7:0];
    shown_index    = input_index;
  endtask

  always @(posedge ldpc_clk) begin
    if (driving) begin
      if (ldpc_valid && sample_ldpc_ready) begin
        note_input_beat(input_at(input_segment, input_index));
        input_index++;
        input_beats++;
        input_cycle    = cycle;
        progress_cycle = cycle;
      end else if (idle_line) begin
        input_index++;
      end
      #(quarter_ns);
      if (driving)
        show_beat();
    end
  end

  // -------------------------------------------------------------------------
  // Transport port monitor and tp_ready driver
  // -------------------------------------------------------------------------

  always @(posedge tp_clk) begin
    if (running) begin
      if (holding && {sample_tp_valid, sample_tp_start, sample_tp_type, sample_tp_service, sample_tp_data} != held)
        fail($sformatf("outputs changed while tp_valid was 1 and tp_ready 0: held %h, now %h", held,
                       {sample_tp_valid, sample_tp_start, sample_tp_type, sample_tp_service, sample_tp_data}));
      holding = sample_tp_valid && !sample_tp_ready && sample_rst_n;
      held    = {sample_tp_valid, sample_tp_start, sample_tp_type, sample_tp_service, sample_tp_data};
      if (sample_tp_valid && sample_tp_ready) begin
        take_output_byte(sample_tp_start, sample_tp_type, sample_tp_service, sample_tp_data);
        progress_cycle = cycle;
      end
    end
  end

  function automatic logic next_ready();
    if (hold_ready)
      return 1'b0;
    if (stretch > 0) begin
      stretch--;
      return tp_ready;
    end
    case (ready_mode)
      0: return 1'b1;
      1: begin
        if (draw(ready_random) % 16 != 0)
          return 1'b1;
        stretch = draw(ready_random) % 8;
        return 1'b0;
      end
      2: begin
        // Stretches in tp_clk cycles: high 100 to 800, low 250 to 1,250
        if (tp_ready) begin
          stretch = 250 + draw(ready_random) % 1000;
          return 1'b0;
        end
        stretch = 100 + draw(ready_random) % 700;
        return 1'b1;
      end
      default: begin
        // High in about one tp_clk cycle of four, with low stretches of
        // 200 to 600 cycles, so the parser stops and starts on a full FIFO
        if (draw(ready_random) % 1024 == 0) begin
          stretch = 200 + draw(ready_random) % 400;
          return 1'b0;
        end
        return draw(ready_random) % 4 == 0;
      end
    endcase
  endfunction

  always @(posedge tp_clk) begin
    #(quarter_ns);
    tp_ready = next_ready();
  end

  // tp_ready is held low from the start until the input has stalled for
  // HOLD_CYCLES. The parser is then waiting on a full F2 after the first
  // frame, and the writer must have stopped inside the second frame, short
  // of its last column.
  always @(negedge clk_core) begin
    if (hold_ready && running && rst_n && (input_done || (frames_started >= 2 && cycle - input_cycle > HOLD_CYCLES))) begin
      hold_ready = 0;
      $display("tp_ready released at cycle %0d, input beat %0d, in frame %0d", cycle, input_index, frames_started);
      if (frames_started != 2 || !frame_open)
        fail($sformatf("with tp_ready held low the input stopped in frame %0d (open %0d), not inside frame 2",
                       frames_started, frame_open));
    end
  end

  // -------------------------------------------------------------------------
  // Scenario
  // -------------------------------------------------------------------------

  task automatic start_segment(int segment);
    pass_number++;
    input_segment = segment;
    input_index   = 0;
    shown_index   = -1;
    input_done    = 0;
    aligned       = 0;
    frame_open    = 0;
    pending_rows  = 72;
    pending_rate  = 0;
    packet.delete();
    load_expected(segment);
    ldpc_valid    = 1'b0;
    show_beat();
    driving       = 1;
    running       = 1;
    progress_cycle = cycle;
    $display("pass %0d: segment %0d, %0d input lines, %0d output bytes to come, at %s",
             pass_number, segment + 1, input_length[segment], expect_length[segment], now_text());
  endtask

  // Reset of the given length, called a quarter period after a falling edge
  task automatic pulse_reset(int cycles);
    resets_sent++;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    #(quarter_ns);
    rst_n   = 1'b1;
    driving = 0;
  endtask

  // Waits for mid-traffic: part of the input taken and some output seen
  task automatic wait_for_traffic(int input_share, int output_bytes);
    longint since;
    since = cycle;
    forever begin
      @(negedge clk_core);
      if (input_index * 16 >= input_length[input_segment] * input_share && pass_bytes >= output_bytes)
        break;
      if (input_done && cycle - since > 30000)
        break;
    end
  endtask

  task automatic report_pass(bit complete);
    string state;
    state = "cut by reset";
    if (complete)
      state = "complete";
    $display("pass %0d %s: %0d bytes out (%s), %0d input beats, cycle %0d",
             pass_number, state, pass_bytes, output_progress(), input_index, cycle);
  endtask

  task automatic finish_run();
    longint low_cycles;
    longint ready_low_max;
    int     intervals;

    // Nothing more may arrive
    repeat (QUIET_CYCLES) @(negedge clk_core);
    report_pass(1);
    if (!output_complete())
      fail({"output incomplete: ", output_progress()});

    // Throughput figures
    ready_low_max = 0;
    intervals     = 0;
    for (int i = 1; i < frame_cycle.size(); i++)
      if (frame_pass[i] == frame_pass[i - 1]) begin
        low_cycles = frame_low[i] - frame_low[i - 1];
        intervals++;
        if (low_cycles > ready_low_max)
          ready_low_max = low_cycles;
      end
    $display("frames started %0d, frame intervals %0d, ldpc_ready low at most %0d cycles in one, status units %0d, decode cycles at most %0d, row interval at most %0d",
             frames_started, intervals, ready_low_max, status_units, decode_max, row_cycles_max);
    if (measure_run) begin
      $display("FIGURE ready_low_cycles %0d", ready_low_max);
      $display("FIGURE row_cycles %0d", row_cycles_max);
      $display("FIGURE decode_cycles %0d", decode_max);
      if (intervals == 0)
        fail("fewer than two frames arrived in one pass, so ready_low_cycles was not measured");
      if (ready_low_max > READY_LOW_LIMIT)
        fail($sformatf("ldpc_ready was low for %0d cycles in one frame interval, over %0d", ready_low_max, READY_LOW_LIMIT));
    end
    if (row_limit) begin
      if (status_units == 0)
        fail("no status unit arrived, so the row interval was not measured");
      if (row_cycles_max > ROW_CYCLES_LIMIT)
        fail($sformatf("a lane took %0d cycles between row completions, over %0d", row_cycles_max, ROW_CYCLES_LIMIT));
    end

    // Forwarded clocks across the resets
    $display("forwarded clocks: latest rise in reset on edge %0d after rst_n fell (0 for none), %0d pulses begun on edge 2 of a reset and completed, restart checked after %0d of %0d resets",
             last_reset_edge, reset_edge_pulses, restarts_checked, resets_sent);
    if (phase_resets && reset_edge_pulses == 0)
      fail("no reset met a forwarded clock pulse on the edge at which the internal reset falls");

    $display("%0d clk_core cycles, %0d input beats, %0d output bytes", cycle, input_beats, output_total);
    if (errors > 0)
      finish_fail("see the errors above");
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic wait_for_completion();
    do
      @(negedge clk_core);
    while (!(input_done && output_complete()));
  endtask

  initial begin
    int unsigned plus_seed;

    // The design's own assertions judge nothing before reset has acted,
    // since a random or unknown start state means nothing there
    $assertoff;

    // Plusargs
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    seed = name_hash(test_name);
    if ($value$plusargs("seed=%d", plus_seed))
      seed = plus_seed ^ 32'h9E3779B9;
    if (seed == 0)
      seed = 1;
    input_random   = seed;
    ready_random   = seed * 3 + 1;
    control_random = seed * 7 + 5;
    void'(draw(input_random));
    void'(draw(ready_random));
    void'(draw(control_random));

    high_ns    = $floor(period_ns * 500.0) / 1000.0;
    low_ns     = period_ns - high_ns;
    quarter_ns = period_ns / 4.0;

    // Behaviour of each run
    case (test_name)
      "workload": begin
        ready_mode  = 0;
        measure_run = 1;
        row_limit   = 1;
      end
      "worst_rows":   row_limit    = 1;
      "stalls":       ready_mode   = 2;
      "short_frames": ready_mode   = 3;
      "mid_reset":    mid_reset    = 1;
      "reset_phases": phase_resets = 1;
      "protocol":     hold_ready   = 1;
      default:        ;
    endcase
    if (test_name == "reconfigure" || test_name == "blocks" || test_name == "headers" ||
        test_name == "no_parity_and_rate" || test_name == "mid_reset")
      idle_chance = 16;
    if (test_name == "stalls")
      idle_chance = 8;

    // Ports at rest
    clk_core       = 1'b0;
    scan_clk       = 1'b0;
    rst_n          = 1'b1;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    tp_ready       = ready_mode < 2 && !hold_ready;
    ldpc_valid     = 1'b0;
    ldpc_data      = '0;
    ldpc_erasure   = 1'b0;
    ldpc_block_end = 1'b0;
    ldpc_ptype     = 1'b0;

    load_case();
    if (max_cycles == 0)
      max_cycles = 300000 + 8 * longint'(input_length[0] + input_length[1]) * (phase_resets ? 5 : 1)
                 + (ready_mode >= 2 ? 48 : 8) * longint'(expect_length[0] + expect_length[1]) * (phase_resets ? 5 : 1);
    $display("test %s, seed %0d, clk_core period %0.3f ns, case %s/%s, limit %0d cycles",
             test_name, seed, period_ns, case_root, test_name, max_cycles);

    fork
      run_core_clock();
      run_scan_clock();
    join_none

    // Reset at the minimum length. rst_n starts high for one clk_core edge so
    // that the synchronized reset falls from any start state, because registers
    // on the stopped divided clocks are cleared only by that falling edge.
    @(negedge clk_core);
    #(quarter_ns);
    pulse_reset(RESET_CYCLES);
    start_segment(0);

    // Resets in mid-traffic, in each clk_core phase of a tp_clk period
    if (phase_resets) begin
      for (int phase = 0; phase < 4; phase++) begin
        wait_for_traffic(4 + 2 * phase, 1 + 5 * phase);
        do begin
          @(negedge clk_core);
          #(quarter_ns);
        end while (edges_since_tp != phase);
        report_pass(0);
        $display("reset %0d clk_core edges after a tp_clk rising edge, for %0d cycles", phase, RESET_CYCLES);
        pulse_reset(RESET_CYCLES);
        start_segment(phase == 3 && second_segment ? 1 : 0);
      end
    end

    // Reset in mid-traffic halfway through the first segment's output, then
    // the second segment
    if (mid_reset) begin
      int length;
      wait_for_traffic(8, expect_length[0] / 2);
      length = RESET_CYCLES + draw(control_random) % 9;
      report_pass(0);
      $display("reset for %0d cycles with input beat %0d of %0d", length, input_index, input_length[0]);
      #(quarter_ns);
      pulse_reset(length);
      start_segment(1);
    end

    wait_for_completion();
    finish_run();
  end

endmodule
