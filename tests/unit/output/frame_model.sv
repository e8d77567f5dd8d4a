// ---------------------------------------------------------------------------
// frame_model.sv : random multiplex frames and their expected units
// ---------------------------------------------------------------------------

package frame_model;

  // -------------------------------------------------------------------------
  // Frame buffer and the frame in it
  // -------------------------------------------------------------------------

  logic [31:0]  frame_bank [9][512];

  int           rows;
  int           kcode;
  int           payload_size;
  logic [63:0]  services;
  byte unsigned payload [];

  // Expected FIFO words, byte reads and header faults of the frame. Three
  // queues rather than an array of queues, which the simulator mishandles.
  logic [31:0]  expect_video [$];
  logic [31:0]  expect_audio [$];
  logic [31:0]  expect_data [$];
  int           expect_reads;
  int           expect_frame_invalid;
  int           expect_sub_invalid;

  // Status figures and new setup mark offered with the start pulse
  logic         setup_new;
  logic [6:0]   status_failed;
  logic [6:0]   status_corrected;
  logic [7:0]   status_erased;
  logic [15:0]  status_cycles;
  logic [15:0]  status_interval;

  // What the generator produced, for the end-of-run summary
  int           made_frames;
  int           made_bad_frame_crc;
  int           made_bad_frame_sum;
  int           made_bad_sub_crc;
  int           made_bad_sub_sum;
  int           made_short_sub;
  int           made_wide_sub;
  int           made_empty_units;
  int           made_status_units;
  int           made_long_units;
  int           made_kcodes [4];
  int           made_new_setups;
  int           made_invalid_nonzero_k;
  int           emitted_units;
  int           emitted_long_units;

  function automatic int columns_of(input int code);
    case (code)
      0:       return 240;
      1:       return 224;
      2:       return 192;
      default: return 176;
    endcase
  endfunction

  function automatic logic [31:0] crc32(input byte unsigned data [$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[i])
      for (int bit_index = 7; bit_index >= 0; bit_index--)
        crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i][bit_index]) ? 32'h04C11DB7 : 32'h0);
    return crc;
  endfunction

  function automatic void push_crc(ref byte unsigned data [$]);
    logic [31:0] crc;
    crc = crc32(data);
    data.push_back(crc[31:24]);
    data.push_back(crc[23:16]);
    data.push_back(crc[15:8]);
    data.push_back(crc[7:0]);
  endfunction

  // -------------------------------------------------------------------------
  // Frame generator
  // -------------------------------------------------------------------------

  // One sub-frame of at most budget bytes. Returns its bytes; the length
  // written into the frame index may differ when fault is set.
  function automatic void make_sub_frame(input int budget, input bit long_units,
                                         output byte unsigned body [$], output int index_length);
    int          units;
    int          lengths [16];
    int          types [16];
    int          total;
    int          fault;
    int          padding;
    byte unsigned header [$];

    body.delete();
    fault = $urandom_range(0, 19);

    // Short sub-frame: its length cannot hold a header
    if (fault == 0 || budget < 5) begin
      index_length = $urandom_range(0, (budget < 4) ? budget : 4);
      for (int i = 0; i < index_length; i++)
        body.push_back(8'($urandom));
      made_short_sub++;
      return;
    end

    units = $urandom_range(0, 15);
    while (units > 0 && 5 + 3 * units > budget)
      units--;
    total = 5 + 3 * units;
    for (int u = 0; u < units; u++) begin
      types[u] = $urandom_range(0, 3);
      case ($urandom_range(0, 9))
        0:       lengths[u] = 0;
        1:       lengths[u] = long_units ? $urandom_range(2049, 4200) : $urandom_range(1, 300);
        2, 3:    lengths[u] = $urandom_range(1, 8);
        default: lengths[u] = $urandom_range(1, 120);
      endcase
      // Out of room: the unit list ends here
      if (total + lengths[u] > budget) begin
        total -= 3 * (units - u);
        units = u;
        break;
      end
      total += lengths[u];
      if (lengths[u] == 0)
        made_empty_units++;
      if (types[u] == 3)
        made_status_units++;
      if (lengths[u] > 2048)
        made_long_units++;
    end

    header.push_back(8'({4'($urandom), 4'(units)}));
    for (int u = 0; u < units; u++) begin
      header.push_back(8'({6'($urandom), 2'(types[u])}));
      header.push_back(8'(lengths[u] >> 8));
      header.push_back(8'(lengths[u]));
    end
    push_crc(header);

    // Sub-frame header faults
    if (fault == 1) begin
      header[$urandom_range(0, header.size() - 1)] ^= 8'(1 << $urandom_range(0, 7));
      made_bad_sub_crc++;
    end

    body = header;
    for (int u = 0; u < units; u++)
      for (int i = 0; i < lengths[u]; i++)
        body.push_back(8'($urandom));
    padding = (budget > total) ? $urandom_range(0, (budget - total > 20) ? 20 : budget - total) : 0;
    for (int i = 0; i < padding; i++)
      body.push_back(8'($urandom));
    index_length = body.size();

    if (fault == 2 && total > 5 + 3 * units) begin
      index_length = total - 1;
      while (body.size() > index_length)
        void'(body.pop_back());
      made_bad_sub_sum++;
    end
    if (fault == 3 && units > 0) begin
      index_length = $urandom_range(1, 4 + 3 * units);
      while (body.size() > index_length)
        void'(body.pop_back());
      made_wide_sub++;
    end
  endfunction

  // Cleared only to show that the invalid-header count is checked
  bit           header_faults = 1'b1;

  // A frame of the given rows and k code. Style 0: small frame, many
  // sub-frames; 1: any size; 2: full frame with units over 2,048 bytes.
  function automatic void make_frame(input int style);
    int           count;
    int           room;
    int           used;
    int           budget;
    int           index_length [16];
    int           service [16];
    byte unsigned frame_header [$];
    byte unsigned body [$];
    byte unsigned content [$];
    int           fault;

    case (style)
      0:       rows = $urandom_range(1, 6);
      1:       rows = $urandom_range(1, 72);
      default: rows = $urandom_range(60, 72);
    endcase
    kcode = $urandom_range(0, 3);
    payload_size = rows * columns_of(kcode);
    payload = new [payload_size];
    foreach (payload[i])
      payload[i] = 8'($urandom);

    case ($urandom_range(0, 3))
      0:       services = 64'd0;
      1:       services = ~64'd0;
      default: services = {$urandom, $urandom} & {$urandom, $urandom};
    endcase

    count = $urandom_range(0, 15);
    room = payload_size - 6 - 3 * count;
    used = 0;
    for (int m = 0; m < count; m++) begin
      service[m] = $urandom_range(0, 63);
      budget = (room - used) / (count - m);
      if (style == 2)
        budget = (room - used) / 2 > budget ? (room - used) / 2 : budget;
      make_sub_frame(budget, style == 2, body, index_length[m]);
      foreach (body[i])
        content.push_back(body[i]);
      while (content.size() < used + index_length[m])
        content.push_back(8'($urandom));
      used += index_length[m];
    end

    frame_header.push_back(8'($urandom));
    frame_header.push_back(8'({4'($urandom), 4'(count)}));
    for (int m = 0; m < count; m++) begin
      frame_header.push_back(8'({2'($urandom), 6'(service[m])}));
      frame_header.push_back(8'(index_length[m] >> 8));
      frame_header.push_back(8'(index_length[m]));
    end

    // Frame header faults
    fault = $urandom_range(0, 15);
    if (!header_faults)
      fault = 15;
    if (fault == 0 && count > 0) begin
      index_length[count - 1] += room - used + 1 + $urandom_range(0, 3);
      frame_header[3 * count] = 8'(index_length[count - 1] >> 8);
      frame_header[3 * count + 1] = 8'(index_length[count - 1]);
      made_bad_frame_sum++;
    end
    push_crc(frame_header);
    if (fault == 1) begin
      frame_header[$urandom_range(0, frame_header.size() - 1)] ^= 8'(1 << $urandom_range(0, 7));
      made_bad_frame_crc++;
    end

    foreach (frame_header[i])
      payload[i] = frame_header[i];
    foreach (content[i])
      if (frame_header.size() + i < payload_size)
        payload[frame_header.size() + i] = content[i];

    status_failed    = 7'($urandom);
    status_corrected = 7'($urandom);
    status_erased    = 8'($urandom);
    status_cycles    = 16'($urandom);
    status_interval  = 16'($urandom);
    setup_new        = 1'($urandom);
    made_frames++;
    made_kcodes[kcode]++;
    if (setup_new)
      made_new_setups++;
  endfunction

  // Frame bytes into the banks; every word outside the payload is random
  function automatic void load_banks();
    int row;
    int column;
    int bank;
    int addr;
    foreach (frame_bank[b, a])
      frame_bank[b][a] = $urandom;
    foreach (payload[q]) begin
      row = q % rows;
      column = q / rows;
      bank = (row + column / 4) % 9;
      addr = 7 * row + (column / 4) / 9;
      frame_bank[bank][addr][8 * (column % 4) +: 8] = payload[q];
    end
  endfunction

  // -------------------------------------------------------------------------
  // Expected units, read from the payload as the parser must
  // -------------------------------------------------------------------------

  function automatic void expect_push(input int fifo, input logic [31:0] word);
    case (fifo)
      0:       expect_video.push_back(word);
      1:       expect_audio.push_back(word);
      default: expect_data.push_back(word);
    endcase
  endfunction

  function automatic int expect_size(input int fifo);
    case (fifo)
      0:       return expect_video.size();
      1:       return expect_audio.size();
      default: return expect_data.size();
    endcase
  endfunction

  function automatic logic [31:0] expect_pop(input int fifo);
    case (fifo)
      0:       return expect_video.pop_front();
      1:       return expect_audio.pop_front();
      default: return expect_data.pop_front();
    endcase
  endfunction

  function automatic int field16(input int offset);
    return {payload[offset], payload[offset + 1]};
  endfunction

  function automatic logic [31:0] stored_crc(input int offset);
    return {payload[offset], payload[offset + 1], payload[offset + 2], payload[offset + 3]};
  endfunction

  function automatic void emit_unit(input int fifo, input int unit_type, input int service, input int offset, input int length);
    logic [31:0] word;
    emitted_units++;
    if (length > 2048)
      emitted_long_units++;
    expect_push(fifo, {8'd0, 6'(service), 2'(unit_type), 16'(length)});
    word = 32'd0;
    for (int i = 0; i < length; i++) begin
      word[8 * (i % 4) +: 8] = payload[offset + i];
      if (i % 4 == 3 || i == length - 1) begin
        expect_push(fifo, word);
        word = 32'd0;
      end
    end
  endfunction

  function automatic void expect_frame();
    int           count;
    int           index_sum;
    int           position;
    int           sub_service;
    int           sub_length;
    int           units;
    int           unit_sum;
    int           unit_position;
    bit           valid;
    byte unsigned covered [$];

    expect_video.delete();
    expect_audio.delete();
    expect_data.delete();
    expect_frame_invalid = 0;
    expect_sub_invalid = 0;

    count = payload[1] % 16;
    index_sum = 0;
    for (int m = 0; m < count; m++)
      index_sum += field16(3 + 3 * m);
    covered.delete();
    for (int i = 0; i < 2 + 3 * count; i++)
      covered.push_back(payload[i]);
    expect_reads = 6 + 3 * count;
    valid = (crc32(covered) == stored_crc(2 + 3 * count)) && (6 + 3 * count + index_sum <= payload_size);
    expect_frame_invalid = !valid;

    position = 6 + 3 * count;
    for (int m = 0; valid && m < count; m++) begin
      sub_service = payload[2 + 3 * m] % 64;
      sub_length = field16(3 + 3 * m);
      if (services[sub_service]) begin
        if (sub_length < 5) begin
          expect_sub_invalid++;
        end else begin
          units = payload[position] % 16;
          expect_reads += 1;
          if (5 + 3 * units > sub_length) begin
            expect_sub_invalid++;
          end else begin
            expect_reads += 3 * units + 4;
            covered.delete();
            unit_sum = 0;
            for (int i = 0; i < 1 + 3 * units; i++)
              covered.push_back(payload[position + i]);
            for (int u = 0; u < units; u++)
              unit_sum += field16(position + 2 + 3 * u);
            if (crc32(covered) != stored_crc(position + 1 + 3 * units) || 5 + 3 * units + unit_sum > sub_length) begin
              expect_sub_invalid++;
            end else begin
              unit_position = position + 5 + 3 * units;
              for (int u = 0; u < units; u++) begin
                int unit_type;
                int unit_length;
                unit_type = payload[position + 1 + 3 * u] % 4;
                unit_length = field16(position + 2 + 3 * u);
                if (unit_type != 3 && unit_length > 0) begin
                  emit_unit(unit_type, unit_type, sub_service, unit_position, unit_length);
                  expect_reads += unit_length;
                end
                unit_position += unit_length;
              end
            end
          end
        end
      end
      position += sub_length;
    end

    // Status unit. The k code is the frame's own, also under an invalid header.
    if (expect_frame_invalid && kcode != 0)
      made_invalid_nonzero_k++;
    expect_push(2, 32'h0003_0008);
    expect_push(2, {4'(expect_sub_invalid > 15 ? 15 : expect_sub_invalid), 2'(kcode), 1'(setup_new),
                    1'(expect_frame_invalid), status_erased, 1'b0, status_corrected, 1'b0, status_failed});
    expect_push(2, {status_interval[7:0], status_interval[15:8], status_cycles[7:0], status_cycles[15:8]});
  endfunction

endpackage
