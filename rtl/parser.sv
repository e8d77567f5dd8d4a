// ---------------------------------------------------------------------------
// parser.sv : multiplex frame parser and unit extraction
// ---------------------------------------------------------------------------

module parser
  import dmx_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   start,
  input  logic [6:0]             rows,
  input  logic [1:0]             kcode,
  input  logic [63:0]            services,
  input  logic                   setup_new,
  input  logic [6:0]             rows_failed,
  input  logic [6:0]             rows_corrected,
  input  logic [7:0]             erase_count,
  input  logic [15:0]            decode_cycles,
  input  logic [15:0]            row_interval,

  output logic                   busy,
  output logic [7:0]             column,

  output logic                   p_req_valid,
  output logic [3:0]             p_req_bank,
  output logic [8:0]             p_req_addr,
  output logic [1:0]             p_req_tag,
  input  logic [BANKS-1:0]       p_credit,

  input  logic [BANKS-1:0]       ret_valid,
  input  logic [BANKS-1:0][2:0]  ret_id,
  input  logic [BANKS-1:0][1:0]  ret_tag,
  input  logic [BANKS-1:0][31:0] ret_data,

  output logic [2:0]             fifo_wr_valid,
  output logic [31:0]            fifo_wr_data,
  input  logic [2:0]             fifo_wr_ready
);

  // CRC-32/MPEG-2, one byte, most significant bit first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
    return value;
  endfunction

  typedef enum logic [4:0] {
    IDLE,
    FRAME_SEQUENCE,
    FRAME_COUNT,
    ENTRY_FIRST,
    ENTRY_HIGH,
    ENTRY_LOW,
    HEADER_CRC,
    FRAME_CHECK,
    SUB_NEXT,
    SUB_SELECT,
    SUB_START,
    SUB_COUNT,
    SUB_SIZE,
    SUB_CHECK,
    UNIT_NEXT,
    UNIT_START,
    UNIT_DATA,
    STATUS_HEADER,
    STATUS_FIRST,
    STATUS_SECOND,
    STATUS_DRAIN
  } state_t;

  state_t state;

  // -------------------------------------------------------------------------
  // Frame descriptor and status figures
  // -------------------------------------------------------------------------

  logic [6:0]  frame_rows;
  logic [1:0]  frame_kcode;
  logic [63:0] frame_services;
  logic [6:0]  status_failed;
  logic [6:0]  status_corrected;
  logic [7:0]  status_erased;
  logic [15:0] status_cycles;
  logic [15:0] status_interval;
  logic        status_new;
  logic [10:0] payload_blocks;

  always_ff @(posedge clk) begin
    if (start) begin
      frame_rows       <= rows;
      frame_kcode      <= kcode;
      frame_services   <= services;
      status_failed    <= rows_failed;
      status_corrected <= rows_corrected;
      status_erased    <= erase_count;
      status_cycles    <= decode_cycles;
      status_interval  <= row_interval;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      status_new <= 1'b0;
    else if (start)
      status_new <= setup_new;
  end

  // Payload size R k in units of 16 bytes (every k is a multiple of 16),
  // by shifts, ready long before the frame header check
  always_ff @(posedge clk) begin
    case (frame_kcode)
      2'd0:    payload_blocks <= (11'(frame_rows) << 4) - 11'(frame_rows);
      2'd1:    payload_blocks <= (11'(frame_rows) << 4) - (11'(frame_rows) << 1);
      2'd2:    payload_blocks <= (11'(frame_rows) << 3) + (11'(frame_rows) << 2);
      default: payload_blocks <= (11'(frame_rows) << 3) + (11'(frame_rows) << 1) + 11'(frame_rows);
    endcase
  end

  // -------------------------------------------------------------------------
  // Read position
  // -------------------------------------------------------------------------

  // Payload byte position as row, column, word column j = 9 jq + jm, and
  // the word's bank and address, all stepped without division.
  logic [6:0]  position_row;
  logic [7:0]  position_column;
  logic [3:0]  position_jm;
  logic [2:0]  position_jq;
  logic [3:0]  position_bank;
  logic [8:0]  position_addr;

  logic [15:0] read_left;
  logic [15:0] skip_left;

  logic        lane_last;
  logic        jm_wrap;
  logic [3:0]  jm_next;
  logic [2:0]  jq_next;
  logic [3:0]  bank_up;
  logic        row_wrap;
  logic        skip_column;
  logic [16:0] skip_less_rows;
  logic        skip_now;
  logic        issue_now;
  logic        row_step;

  assign lane_last = (position_column[1:0] == 2'd3);
  assign jm_wrap   = (position_jm == 4'd8);
  assign jm_next   = lane_last ? (jm_wrap ? 4'd0 : position_jm + 4'd1) : position_jm;
  assign jq_next   = (lane_last && jm_wrap) ? position_jq + 3'd1 : position_jq;
  assign bank_up   = (position_bank == 4'd8) ? 4'd0 : position_bank + 4'd1;
  assign row_wrap  = (position_row == frame_rows - 7'd1);

  // A skip of R bytes or more moves one column a cycle
  assign skip_now       = (skip_left != 16'd0);
  assign skip_less_rows = {1'b0, skip_left} - 17'(frame_rows);
  assign skip_column    = !skip_less_rows[16];
  assign row_step       = issue_now || (skip_now && !skip_column);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position_row    <= 7'd0;
      position_column <= 8'd0;
      position_jm     <= 4'd0;
      position_jq     <= 3'd0;
      position_bank   <= 4'd0;
      position_addr   <= 9'd0;
    end else if (start) begin
      position_row    <= 7'd0;
      position_column <= 8'd0;
      position_jm     <= 4'd0;
      position_jq     <= 3'd0;
      position_bank   <= 4'd0;
      position_addr   <= 9'd0;
    end else if (row_step) begin
      if (row_wrap) begin
        position_row    <= 7'd0;
        position_column <= position_column + 8'd1;
        position_jm     <= jm_next;
        position_jq     <= jq_next;
        position_bank   <= jm_next;
        position_addr   <= 9'(jq_next);
      end else begin
        position_row  <= position_row + 7'd1;
        position_bank <= bank_up;
        position_addr <= position_addr + 9'd7;
      end
    end else if (skip_now) begin
      position_column <= position_column + 8'd1;
      position_jm     <= jm_next;
      position_jq     <= jq_next;
      if (lane_last)
        position_bank <= bank_up;
      if (lane_last && jm_wrap)
        position_addr <= position_addr + 9'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Read requests and credits
  // -------------------------------------------------------------------------

  logic [BANKS-1:0][1:0] credit;
  logic [1:0]            issue_tag;
  logic [3:0]            tag_busy;
  logic [3:0]            tag_filled;
  logic [3:0][7:0]       tag_column;
  logic [3:0][7:0]       tag_byte;

  logic bank_credit;

  always_comb begin
    bank_credit = 1'b0;
    for (int bank = 0; bank < BANKS; bank++)
      if (position_bank == 4'(bank) && credit[bank] != 2'd0)
        bank_credit = 1'b1;
  end

  // A read waits until any skip before it has moved the position
  assign issue_now = !skip_now && (read_left != 16'd0) && !tag_busy[issue_tag] && bank_credit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      p_req_valid <= 1'b0;
      p_req_bank  <= 4'd0;
      p_req_addr  <= 9'd0;
      p_req_tag   <= 2'd0;
      issue_tag   <= 2'd0;
    end else begin
      p_req_valid <= issue_now;
      if (issue_now) begin
        p_req_bank <= position_bank;
        p_req_addr <= position_addr;
        p_req_tag  <= issue_tag;
        issue_tag  <= issue_tag + 2'd1;
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_credit
    logic taken;
    assign taken = issue_now && (position_bank == 4'(bank));

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        credit[bank] <= 2'd2;
      else if (taken && !p_credit[bank])
        credit[bank] <= credit[bank] - 2'd1;
      else if (p_credit[bank] && !taken)
        credit[bank] <= credit[bank] + 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Read returns, restored to issue order by tag
  // -------------------------------------------------------------------------

  logic [1:0] consume_tag;
  logic       take;

  for (genvar tag = 0; tag < 4; tag++) begin : gen_tag
    logic       hit;
    logic [7:0] value;

    always_comb begin
      hit   = 1'b0;
      value = 8'd0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (ret_valid[bank] && ret_id[bank] == ID_PARSER && ret_tag[bank] == 2'(tag)) begin
          hit   = 1'b1;
          value = value | ret_data[bank][8 * tag_column[tag][1:0] +: 8];
        end
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        tag_busy[tag]   <= 1'b0;
        tag_filled[tag] <= 1'b0;
      end else begin
        if (issue_now && issue_tag == 2'(tag))
          tag_busy[tag] <= 1'b1;
        else if (take && consume_tag == 2'(tag))
          tag_busy[tag] <= 1'b0;
        if (hit)
          tag_filled[tag] <= 1'b1;
        else if (take && consume_tag == 2'(tag))
          tag_filled[tag] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_now && issue_tag == 2'(tag))
        tag_column[tag] <= position_column;
      if (hit)
        tag_byte[tag] <= value;
    end
  end

  // -------------------------------------------------------------------------
  // Header and unit tables
  // -------------------------------------------------------------------------

  logic [5:0]  frame_service [15];
  logic [15:0] frame_length  [15];
  logic [1:0]  unit_type     [15];
  logic [15:0] unit_length   [15];

  logic [5:0]  indexed_service;
  logic [15:0] indexed_length;
  logic [1:0]  listed_type;
  logic [15:0] listed_length;

  logic        header_frame;
  logic [31:0] crc;
  logic [1:0]  crc_count;
  logic [3:0]  frame_count;
  logic [3:0]  entry_count;
  logic [3:0]  entry_index;
  logic [5:0]  header_size;
  logic [7:0]  entry_high;
  logic [15:0] last_length;
  logic        length_pending;
  logic [19:0] length_sum;

  logic        frame_invalid;
  logic [3:0]  invalid_count;
  logic [3:0]  sub_index;
  logic [15:0] sub_length;
  logic [5:0]  sub_service;
  logic        sub_selected;
  logic [15:0] sub_left;
  logic [3:0]  unit_index;
  logic [1:0]  current_type;
  logic [15:0] current_length;
  logic [15:0] unit_left;
  logic [23:0] pack;
  logic [1:0]  pack_count;

  logic [7:0]  data;
  logic [15:0] entry_length;
  logic        reader_idle;
  logic        consuming;
  logic        flush;
  logic        out_ready;
  logic [31:0] packed_word;

  assign data         = tag_byte[consume_tag];
  assign entry_length = {entry_high, data};
  assign reader_idle  = (read_left == 16'd0) && !skip_now;
  assign out_ready    = !(|fifo_wr_valid) || |(fifo_wr_valid & fifo_wr_ready);
  assign flush        = (pack_count == 2'd3) || (unit_left == 16'd1);
  assign packed_word  = {8'd0, pack} | (32'(data) << (8 * pack_count));

  always_comb begin
    case (state)
      FRAME_SEQUENCE,
      FRAME_COUNT,
      ENTRY_FIRST,
      ENTRY_HIGH,
      ENTRY_LOW,
      HEADER_CRC,
      SUB_COUNT: consuming = 1'b1;
      UNIT_DATA: consuming = !flush || out_ready;
      default:   consuming = 1'b0;
    endcase
  end

  assign take = consuming && tag_filled[consume_tag];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      consume_tag <= 2'd0;
    else if (take)
      consume_tag <= consume_tag + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (take && state == ENTRY_FIRST && header_frame)
      frame_service[entry_index] <= data[5:0];
    if (take && state == ENTRY_FIRST && !header_frame)
      unit_type[entry_index] <= data[1:0];
    if (take && state == ENTRY_LOW && header_frame)
      frame_length[entry_index] <= entry_length;
    if (take && state == ENTRY_LOW && !header_frame)
      unit_length[entry_index] <= entry_length;
  end

  // Table reads; index 15 reads zero
  always_comb begin
    indexed_service = 6'd0;
    indexed_length  = 16'd0;
    listed_type     = 2'd0;
    listed_length   = 16'd0;
    for (int entry = 0; entry < 15; entry++) begin
      if (sub_index == 4'(entry)) begin
        indexed_service = frame_service[entry];
        indexed_length  = frame_length[entry];
      end
      if (unit_index == 4'(entry)) begin
        listed_type   = unit_type[entry];
        listed_length = unit_length[entry];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Parse sequence
  // -------------------------------------------------------------------------

  logic        out_load;
  logic [1:0]  out_fifo;
  logic [31:0] out_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state          <= IDLE;
      busy           <= 1'b0;
      read_left      <= 16'd0;
      skip_left      <= 16'd0;
      header_frame   <= 1'b1;
      crc            <= 32'hFFFFFFFF;
      crc_count      <= 2'd0;
      frame_count    <= 4'd0;
      entry_count    <= 4'd0;
      entry_index    <= 4'd0;
      header_size    <= 6'd0;
      entry_high     <= 8'd0;
      last_length    <= 16'd0;
      length_pending <= 1'b0;
      length_sum     <= 20'd0;
      frame_invalid  <= 1'b0;
      invalid_count  <= 4'd0;
      sub_index      <= 4'd0;
      sub_length     <= 16'd0;
      sub_service    <= 6'd0;
      sub_selected   <= 1'b0;
      sub_left       <= 16'd0;
      unit_index     <= 4'd0;
      current_type   <= 2'd0;
      current_length <= 16'd0;
      unit_left      <= 16'd0;
      pack           <= 24'd0;
      pack_count     <= 2'd0;
    end else begin
      if (issue_now)
        read_left <= read_left - 16'd1;
      if (skip_now)
        skip_left <= skip_column ? skip_less_rows[15:0] : skip_left - 16'd1;

      if (take && state != UNIT_DATA)
        crc <= crc_byte(crc, data);

      // Each entry length is added a cycle after it is read, off the byte path
      length_pending <= 1'b0;
      if (length_pending)
        length_sum <= length_sum + 20'(last_length);

      unique case (state)
        IDLE: begin
          if (start) begin
            state         <= FRAME_SEQUENCE;
            busy          <= 1'b1;
            read_left     <= 16'd2;
            header_frame  <= 1'b1;
            crc           <= 32'hFFFFFFFF;
            frame_invalid <= 1'b0;
            invalid_count <= 4'd0;
          end
        end

        // Frame header
        FRAME_SEQUENCE: begin
          if (take)
            state <= FRAME_COUNT;
        end

        FRAME_COUNT: begin
          if (take) begin
            frame_count <= data[3:0];
            entry_count <= data[3:0];
            header_size <= 6'(data[3:0]) * 6'd3 + 6'd6;
            entry_index <= 4'd0;
            length_sum  <= 20'd0;
            crc_count   <= 2'd0;
            read_left   <= 16'(data[3:0]) * 16'd3 + 16'd4;
            state       <= (data[3:0] == 4'd0) ? HEADER_CRC : ENTRY_FIRST;
          end
        end

        // Index or unit entries, shared by both header kinds
        ENTRY_FIRST: begin
          if (take)
            state <= ENTRY_HIGH;
        end

        ENTRY_HIGH: begin
          if (take) begin
            entry_high <= data;
            state      <= ENTRY_LOW;
          end
        end

        ENTRY_LOW: begin
          if (take) begin
            last_length    <= entry_length;
            length_pending <= 1'b1;
            entry_index    <= entry_index + 4'd1;
            state          <= (entry_index + 4'd1 == entry_count) ? HEADER_CRC : ENTRY_FIRST;
          end
        end

        HEADER_CRC: begin
          if (take) begin
            crc_count <= crc_count + 2'd1;
            if (crc_count == 2'd3)
              state <= header_frame ? FRAME_CHECK : SUB_CHECK;
          end
        end

        FRAME_CHECK: begin
          sub_index <= 4'd0;
          if (crc != 32'd0 || 20'(header_size) + length_sum > {5'd0, payload_blocks, 4'd0}) begin
            frame_invalid <= 1'b1;
            state         <= STATUS_HEADER;
          end else begin
            state <= SUB_NEXT;
          end
        end

        // Sub-frames in index order
        SUB_NEXT: begin
          if (reader_idle && sub_index == frame_count) begin
            state <= STATUS_HEADER;
          end else if (reader_idle) begin
            sub_length  <= indexed_length;
            sub_service <= indexed_service;
            state       <= SUB_SELECT;
          end
        end

        SUB_SELECT: begin
          sub_selected <= frame_services[sub_service];
          state        <= SUB_START;
        end

        SUB_START: begin
          if (!sub_selected) begin
            skip_left <= sub_length;
            sub_index <= sub_index + 4'd1;
            state     <= SUB_NEXT;
          end else if (sub_length < 16'd5) begin
            skip_left     <= sub_length;
            invalid_count <= (invalid_count == 4'd15) ? invalid_count : invalid_count + 4'd1;
            sub_index     <= sub_index + 4'd1;
            state         <= SUB_NEXT;
          end else begin
            read_left    <= 16'd1;
            header_frame <= 1'b0;
            crc          <= 32'hFFFFFFFF;
            state        <= SUB_COUNT;
          end
        end

        SUB_COUNT: begin
          if (take) begin
            entry_count <= data[3:0];
            header_size <= 6'(data[3:0]) * 6'd3 + 6'd5;
            entry_index <= 4'd0;
            length_sum  <= 20'd0;
            crc_count   <= 2'd0;
            state       <= SUB_SIZE;
          end
        end

        // A header that cannot fit its sub-frame is not read further
        SUB_SIZE: begin
          sub_left <= sub_length - 16'(header_size);
          if (16'(header_size) > sub_length) begin
            skip_left     <= sub_length - 16'd1;
            invalid_count <= (invalid_count == 4'd15) ? invalid_count : invalid_count + 4'd1;
            sub_index     <= sub_index + 4'd1;
            state         <= SUB_NEXT;
          end else begin
            read_left <= 16'(header_size) - 16'd1;
            state     <= (entry_count == 4'd0) ? HEADER_CRC : ENTRY_FIRST;
          end
        end

        SUB_CHECK: begin
          unit_index <= 4'd0;
          if (crc != 32'd0 || 20'(header_size) + length_sum > 20'(sub_length)) begin
            skip_left     <= sub_left;
            invalid_count <= (invalid_count == 4'd15) ? invalid_count : invalid_count + 4'd1;
            sub_index     <= sub_index + 4'd1;
            state         <= SUB_NEXT;
          end else begin
            state <= UNIT_NEXT;
          end
        end

        // Units of a valid sub-frame
        UNIT_NEXT: begin
          if (reader_idle && unit_index == entry_count) begin
            skip_left <= sub_left;
            sub_index <= sub_index + 4'd1;
            state     <= SUB_NEXT;
          end else if (reader_idle) begin
            current_type   <= listed_type;
            current_length <= listed_length;
            state          <= UNIT_START;
          end
        end

        UNIT_START: begin
          if (current_type == 2'd3 || current_length == 16'd0) begin
            skip_left  <= current_length;
            sub_left   <= sub_left - current_length;
            unit_index <= unit_index + 4'd1;
            state      <= UNIT_NEXT;
          end else if (out_ready) begin
            read_left  <= current_length;
            unit_left  <= current_length;
            sub_left   <= sub_left - current_length;
            pack       <= 24'd0;
            pack_count <= 2'd0;
            state      <= UNIT_DATA;
          end
        end

        UNIT_DATA: begin
          if (take) begin
            unit_left  <= unit_left - 16'd1;
            pack_count <= pack_count + 2'd1;
            pack       <= flush ? 24'd0 : packed_word[23:0];
            if (unit_left == 16'd1) begin
              unit_index <= unit_index + 4'd1;
              state      <= UNIT_NEXT;
            end
          end
        end

        // Status unit
        STATUS_HEADER: begin
          if (out_ready)
            state <= STATUS_FIRST;
        end

        STATUS_FIRST: begin
          if (out_ready)
            state <= STATUS_SECOND;
        end

        STATUS_SECOND: begin
          if (out_ready)
            state <= STATUS_DRAIN;
        end

        STATUS_DRAIN: begin
          if (out_ready) begin
            busy  <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // FIFO word register
  // -------------------------------------------------------------------------

  always_comb begin
    out_load = 1'b0;
    out_fifo = current_type;
    out_word = packed_word;
    case (state)
      UNIT_START: begin
        out_load = (current_type != 2'd3) && (current_length != 16'd0) && out_ready;
        out_word = {8'd0, sub_service, current_type, current_length};
      end
      UNIT_DATA: begin
        out_load = take && flush;
      end
      STATUS_HEADER: begin
        out_load = out_ready;
        out_fifo = 2'd2;
        out_word = {8'd0, 6'd0, 2'd3, 16'd8};
      end
      STATUS_FIRST: begin
        out_load = out_ready;
        out_fifo = 2'd2;
        out_word = {invalid_count, frame_kcode, status_new, frame_invalid, status_erased, 1'b0, status_corrected, 1'b0, status_failed};
      end
      STATUS_SECOND: begin
        out_load = out_ready;
        out_fifo = 2'd2;
        out_word = {status_interval[7:0], status_interval[15:8], status_cycles[7:0], status_cycles[15:8]};
      end
      default: begin
        out_load = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_wr_valid <= 3'd0;
      fifo_wr_data  <= 32'd0;
    end else if (out_load) begin
      fifo_wr_valid <= 3'(1) << out_fifo;
      fifo_wr_data  <= out_word;
    end else if (out_ready) begin
      fifo_wr_valid <= 3'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Writer fence
  // -------------------------------------------------------------------------

  // The fence stops at 239 while busy, so the writer cannot complete the
  // next frame and raise another start before the status unit is stored.
  logic [7:0] fence;
  logic [1:0] fence_tag;

  always_comb begin
    fence = position_column;
    for (int age = 3; age >= 0; age--) begin
      fence_tag = consume_tag + 2'(age);
      if (tag_busy[fence_tag] && !tag_filled[fence_tag])
        fence = tag_column[fence_tag];
    end
    if (fence > 8'(COLUMNS - 1))
      fence = 8'(COLUMNS - 1);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      column <= 8'd0;
    else if (start)
      column <= 8'd0;
    else
      column <= fence;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(start && busy));
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!(p_credit[bank] && credit[bank] == 2'd2));
        if (ret_valid[bank] && ret_id[bank] == ID_PARSER)
          assert (tag_busy[ret_tag[bank]] && !tag_filled[ret_tag[bank]]);
      end
    end
  end

endmodule
