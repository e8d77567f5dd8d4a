// ---------------------------------------------------------------------------
// deinterleaver.sv : frame writer, erasure flags and frame phase
// ---------------------------------------------------------------------------

module deinterleaver
  import dmx_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               div2_edge,
  input  logic               byte_offer,
  input  logic [7:0]         byte_data,
  input  logic               byte_erasure,
  input  logic               byte_block_end,
  input  logic               byte_ptype,
  output logic               byte_accept,
  output logic               cfg_valid,
  output logic [7:0]         cfg_data,
  output logic               cfg_last,
  input  logic [6:0]         next_rows,
  input  logic [1:0]         next_kcode,
  input  logic               next_rate,
  input  logic [63:0]        next_services,
  input  logic               next_new,
  output logic               new_taken,
  output logic               new_returned,
  input  logic               frame_start,
  output logic               w_req_valid,
  output logic [3:0]         w_req_bank,
  output logic [8:0]         w_req_addr,
  output logic [1:0]         w_req_lane,
  output logic [7:0]         w_req_data,
  input  logic [BANKS-1:0]   w_credit,
  input  logic               parse_busy,
  input  logic [7:0]         parse_column,
  output logic               decode_start,
  input  logic               decode_done,
  output logic [6:0]         frame_rows,
  output logic [1:0]         frame_kcode,
  output logic [63:0]        frame_services,
  output logic               frame_new,
  output logic [COLUMNS-1:0] erased_columns
);

  typedef enum logic [1:0] {
    FILL,
    PAD,
    DRAIN,
    DECODE
  } phase_t;

  localparam logic [9:0] LAST_INDEX_576 = 10'd575;
  localparam logic [9:0] LAST_INDEX_864 = 10'd863;
  localparam logic [7:0] END_COLUMN     = 8'(COLUMNS);

  phase_t     state;
  logic       aligned;
  logic       frame_begun;
  logic       frame_rate;

  // Frame position: row, column, and the bank and address of word (row, j)
  // with j = column / 4. word_bank and word_addr hold the same for row 0.
  logic [6:0] row;
  logic [7:0] column;
  logic [3:0] bank;
  logic [8:0] addr;
  logic [3:0] word_bank;
  logic [2:0] word_addr;

  logic [9:0] block_index;
  logic       block_over;

  logic [BANKS-1:0][1:0] credit;

  // -------------------------------------------------------------------------
  // Accept and write decisions
  // -------------------------------------------------------------------------

  logic offered;
  logic past_end;
  logic drop_data;
  logic has_credit;
  logic fence_open;
  logic write_open;
  logic accept;
  logic data_in;
  logic data_write;
  logic pad_write;
  logic write;
  logic first_byte;

  assign offered    = (byte_offer != byte_accept);
  assign past_end   = (column == END_COLUMN);
  assign drop_data  = !aligned || block_over || past_end;
  assign fence_open = !parse_busy || (column < parse_column);
  assign write_open = has_credit && fence_open;

  // A byte is taken only on an edge that does not raise clk_div2, and not
  // while a frame start is being applied.
  assign accept     = (state == FILL) && offered && !div2_edge && !frame_start
                      && (byte_ptype || drop_data || write_open);
  assign data_in    = accept && !byte_ptype;
  assign data_write = data_in && !drop_data;
  assign pad_write  = (state == PAD) && write_open;
  assign write      = data_write || pad_write;
  assign first_byte = data_write && !frame_begun;

  // -------------------------------------------------------------------------
  // Position step
  // -------------------------------------------------------------------------

  logic [6:0] rows_in_use;
  logic       last_row;
  logic [7:0] column_next;
  logic [6:0] row_next;
  logic [3:0] bank_next;
  logic [8:0] addr_next;
  logic [3:0] word_bank_next;
  logic [2:0] word_addr_next;
  logic       end_next;

  // The first byte of a frame steps with the descriptor it latches
  assign rows_in_use = frame_begun ? frame_rows : next_rows;
  assign last_row    = (row + 7'd1 == rows_in_use);

  always_comb begin
    row_next       = row;
    column_next    = column;
    bank_next      = bank;
    addr_next      = addr;
    word_bank_next = word_bank;
    word_addr_next = word_addr;

    if (write && !last_row) begin
      row_next  = row + 7'd1;
      bank_next = (bank == 4'd8) ? 4'd0 : bank + 4'd1;
      addr_next = addr + 9'd7;
    end else if (write) begin
      row_next    = 7'd0;
      column_next = column + 8'd1;
      if (column[1:0] == 2'd3) begin
        word_bank_next = (word_bank == 4'd8) ? 4'd0 : word_bank + 4'd1;
        word_addr_next = word_addr + 3'((word_bank == 4'd8) ? 1 : 0);
      end
      bank_next = word_bank_next;
      addr_next = {6'd0, word_addr_next};
    end
  end

  assign end_next = (column_next == END_COLUMN);

  // -------------------------------------------------------------------------
  // Block boundaries
  // -------------------------------------------------------------------------

  logic [9:0] last_index;
  logic       index_last;
  logic       block_done;
  logic       block_short;
  logic       block_step;

  assign last_index  = frame_rate ? LAST_INDEX_864 : LAST_INDEX_576;
  assign index_last  = (block_index == last_index);

  // A block ends on its block_end byte, or at the end of its padding. The
  // rest of a short block is padded unless the frame's last position has
  // been passed.
  always_comb begin
    block_done  = 1'b0;
    block_short = 1'b0;
    block_step  = 1'b0;
    if (data_in && aligned) begin
      if (byte_block_end && (index_last || block_over || end_next))
        block_done = 1'b1;
      else if (byte_block_end)
        block_short = 1'b1;
      else if (!block_over)
        block_step = 1'b1;
    end else if (pad_write) begin
      if (index_last || end_next)
        block_done = 1'b1;
      else
        block_step = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Frame phase and position registers
  // -------------------------------------------------------------------------

  logic credits_home;
  logic frame_reset;

  assign frame_reset = frame_start || (state == DECODE && decode_done);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state        <= FILL;
      aligned      <= 1'b0;
      frame_begun  <= 1'b0;
      decode_start <= 1'b0;
    end else begin
      decode_start <= 1'b0;

      if (frame_start)
        aligned <= 1'b1;

      if (frame_reset)
        frame_begun <= 1'b0;
      else if (first_byte)
        frame_begun <= 1'b1;

      case (state)
        FILL: begin
          if (block_done && end_next)
            state <= DRAIN;
          else if (block_short)
            state <= PAD;
        end
        PAD: begin
          if (block_done && end_next)
            state <= DRAIN;
          else if (block_done)
            state <= FILL;
        end
        DRAIN: begin
          if (credits_home) begin
            state        <= DECODE;
            decode_start <= 1'b1;
          end
        end
        default: begin
          if (decode_done)
            state <= FILL;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row         <= 7'd0;
      column      <= 8'd0;
      bank        <= 4'd0;
      addr        <= 9'd0;
      word_bank   <= 4'd0;
      word_addr   <= 3'd0;
      block_index <= 10'd0;
      block_over  <= 1'b0;
    end else if (frame_reset) begin
      row         <= 7'd0;
      column      <= 8'd0;
      bank        <= 4'd0;
      addr        <= 9'd0;
      word_bank   <= 4'd0;
      word_addr   <= 3'd0;
      block_index <= 10'd0;
      block_over  <= 1'b0;
    end else begin
      row       <= row_next;
      column    <= column_next;
      bank      <= bank_next;
      addr      <= addr_next;
      word_bank <= word_bank_next;
      word_addr <= word_addr_next;

      if (block_done) begin
        block_index <= 10'd0;
        block_over  <= 1'b0;
      end else if (block_step && index_last) begin
        block_over  <= 1'b1;
      end else if (block_step || block_short) begin
        block_index <= block_index + 10'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Frame descriptor
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_rows  <= 7'd72;
      frame_kcode <= 2'd0;
      frame_rate  <= 1'b0;
    end else if (first_byte) begin
      frame_rows  <= next_rows;
      frame_kcode <= next_kcode;
      frame_rate  <= next_rate;
    end
  end

  // New setup mark of the frame. The copy is set only in a begun frame and
  // cleared at the end of decode, when the parser takes it, so a frame start
  // that finds it set abandons a frame that is never parsed.
  assign new_taken    = first_byte;
  assign new_returned = frame_start && frame_new;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      frame_new <= 1'b0;
    else if (frame_reset)
      frame_new <= 1'b0;
    else if (first_byte)
      frame_new <= next_new;
  end

  // The service selection is latched a cycle after the first byte to keep
  // the accept logic off its 64 enables. No packet can commit in between.
  logic services_due;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      services_due <= 1'b0;
    else
      services_due <= first_byte;
  end

  always_ff @(posedge clk) begin
    if (services_due)
      frame_services <= next_services;
  end

  // -------------------------------------------------------------------------
  // Column erasure flags
  // -------------------------------------------------------------------------

  // A flag is set a cycle after its write, from registers, so the 240
  // flags stay off the accept logic. The flags are cleared when the writer
  // opens a new frame, after the lanes have finished with them, and need no
  // reset because every frame after a reset follows a frame start.
  logic       mark_valid;
  logic [7:0] mark_column;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      mark_valid <= 1'b0;
    else
      mark_valid <= pad_write || (data_write && byte_erasure);
  end

  always_ff @(posedge clk) begin
    mark_column <= column;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_erased
    always_ff @(posedge clk) begin
      if (frame_reset)
        erased_columns[c] <= 1'b0;
      else if (mark_valid && mark_column == 8'(c))
        erased_columns[c] <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Write requests and credits
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      w_req_valid <= 1'b0;
    else
      w_req_valid <= write;
  end

  // Loaded every cycle, and read only with w_req_valid
  always_ff @(posedge clk) begin
    w_req_bank <= bank;
    w_req_addr <= addr;
    w_req_lane <= column[1:0];
    w_req_data <= (state == PAD) ? 8'd0 : byte_data;
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_credit
    logic taken;

    assign taken = write && (bank == 4'(b));

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        credit[b] <= 2'd2;
      else if (taken && !w_credit[b])
        credit[b] <= credit[b] - 2'd1;
      else if (!taken && w_credit[b])
        credit[b] <= credit[b] + 2'd1;
    end
  end

  // Searched rather than indexed, so that bank codes 9 to 15 read as empty
  always_comb begin
    credits_home = 1'b1;
    has_credit   = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (credit[b] != 2'd2)
        credits_home = 1'b0;
      if (bank == 4'(b) && credit[b] != 2'd0)
        has_credit = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Byte accept and configuration bytes
  // -------------------------------------------------------------------------

  logic accept_next;

  assign accept_next = accept ? !byte_accept : byte_accept;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      byte_accept <= 1'b0;
      cfg_valid   <= 1'b0;
    end else begin
      byte_accept <= accept_next;
      cfg_valid   <= accept && byte_ptype;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && byte_ptype) begin
      cfg_data <= byte_data;
      cfg_last <= byte_block_end;
    end
  end

  // byte_accept is captured by clk_div2 registers, so it must not change
  // on an edge that raises clk_div2.
  always_ff @(posedge clk) begin
    if (reset_n)
      assert (!div2_edge || accept_next == byte_accept)
        else $error("byte_accept changed on a clk_div2 edge");
  end

endmodule
