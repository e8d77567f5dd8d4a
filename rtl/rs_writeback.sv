// ---------------------------------------------------------------------------
// rs_writeback.sv : byte corrections by read-modify-write
// ---------------------------------------------------------------------------

module rs_writeback
  import dmx_pkg::*;
  import rs_pkg::*;
#(
  parameter logic [2:0] WRITEBACK_ID = 3'd2
) (
  input  logic                           clk,
  input  logic                           core_clk,
  input  logic                           lane_open,
  input  logic                           scan_en,
  input  logic                           reset_n,

  // Corrections from the search stage
  input  logic                           search_valid,
  input  logic [6:0]                     search_row,
  input  logic                           search_failed,
  input  logic                           search_corrected,
  input  logic [6:0]                     search_count,
  input  logic [MAX_PARITY-1:0][7:0]     search_columns,
  input  logic [MAX_PARITY-1:0][7:0]     search_values,
  output logic                           search_take,

  // Write-back stream
  output logic                           wb_req_valid,
  output logic [3:0]                     wb_req_bank,
  output logic                           wb_req_write,
  output logic [8:0]                     wb_req_addr,
  output logic [1:0]                     wb_req_lane,
  output logic [7:0]                     wb_req_data,
  output logic [1:0]                     wb_req_tag,
  input  logic [BANKS-1:0]               wb_credit,
  input  logic [BANKS-1:0]               ret_valid,
  input  logic [BANKS-1:0][2:0]          ret_id,
  input  logic [BANKS-1:0][1:0]          ret_tag,
  input  logic [BANKS-1:0][31:0]         ret_data,

  // Row completion
  output logic                           row_done,
  output logic                           row_failed,
  output logic                           row_corrected
);

  // Completion is held to a fixed slot after the take, so that row
  // completions keep the search stage's pace whatever the correction count.
  localparam logic [7:0] COMPLETION_SLOT = 8'd232;

  logic                       busy;
  logic [7:0]                 elapsed;
  logic [8:0]                 row_address;
  logic [3:0]                 row_bank;
  logic                       failed;
  logic                       corrected;
  logic [6:0]                 remaining;
  logic [MAX_PARITY-1:0][7:0] entry_columns;
  logic [MAX_PARITY-1:0][7:0] entry_values;

  logic                       next_valid;
  logic [3:0]                 next_bank;
  logic [8:0]                 next_address;
  logic [1:0]                 next_lane;
  logic [7:0]                 next_value;

  logic [3:0]                 slot_used;
  logic [3:0]                 slot_ready;
  logic [3:0][3:0]            slot_bank;
  logic [3:0][8:0]            slot_address;
  logic [3:0][1:0]            slot_lane;
  logic [3:0][7:0]            slot_value;
  logic [3:0][31:0]           slot_data;
  logic [1:0]                 read_tag;
  logic [1:0]                 write_tag;
  logic [BANKS-1:0][1:0]      credit;

  logic [BANKS-1:0]           has_credit;
  logic                       write_go;
  logic                       read_go;
  logic                       refill;
  logic                       credits_home;
  logic                       finish;
  logic [5:0]                 head_word;
  logic [4:0]                 head_bank;
  logic [31:0]                write_word;
  logic [7:0]                 write_byte;
  logic [BANKS-1:0]           ret_mine;
  logic [3:0]                 slot_write;
  logic [3:0][31:0]           slot_return;

  assign search_take  = search_valid && !busy;
  assign head_word    = entry_columns[0][7:2];
  assign head_bank    = 5'(row_bank) + 5'(head_word % 6'd9);
  assign write_go     = slot_ready[write_tag] && (has_credit & BANKS'(1 << slot_bank[write_tag])) != '0;
  assign read_go      = !write_go && next_valid && !slot_used[read_tag]
                        && (has_credit & BANKS'(1 << next_bank)) != '0;
  assign refill       = busy && remaining != 7'd0 && (!next_valid || read_go);
  assign write_word   = slot_data[write_tag];
  assign write_byte   = write_word[8 * slot_lane[write_tag] +: 8];

  always_comb begin
    credits_home = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      has_credit[b] = credit[b] != 2'd0;
      if (credit[b] != 2'd2)
        credits_home = 1'b0;
    end
  end

  assign finish = busy && remaining == 7'd0 && !next_valid && slot_used == 4'd0 && credits_home
                  && elapsed == COMPLETION_SLOT;

  // ---------------------------------------------------------------------------
  // Read returns
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      ret_mine[b] = ret_valid[b] && ret_id[b] == WRITEBACK_ID;
    for (int t = 0; t < 4; t++) begin
      slot_write[t]  = 1'b0;
      slot_return[t] = 32'd0;
      for (int b = 0; b < BANKS; b++) begin
        if (ret_mine[b] && ret_tag[b] == 2'(t)) begin
          slot_write[t]  = 1'b1;
          slot_return[t] = slot_return[t] | ret_data[b];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Correction list and slot data
  // ---------------------------------------------------------------------------

  // The list and the slot data load only when a row is taken, an entry
  // leaves the list or a read returns. The gate hangs on clk_core in place
  // of the lane's phase gate, so its enable carries the phase condition too.
  logic entry_enable;
  logic entry_clk;

  assign entry_enable = lane_open && (search_take || refill || slot_write != 4'd0);

  clock_gate u_entry_gate (
    .clock       (core_clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clock (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (search_take) begin
      entry_columns <= search_columns;
      entry_values  <= search_values;
    end else if (refill) begin
      for (int i = 0; i < MAX_PARITY - 1; i++) begin
        entry_columns[i] <= entry_columns[i + 1];
        entry_values[i]  <= entry_values[i + 1];
      end
    end

    for (int t = 0; t < 4; t++) begin
      if (slot_write[t])
        slot_data[t] <= slot_return[t];
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      next_bank    <= 4'(head_bank >= 5'd9 ? head_bank - 5'd9 : head_bank);
      next_address <= row_address + 9'(head_word / 6'd9);
      next_lane    <= entry_columns[0][1:0];
      next_value   <= entry_values[0];
    end

    for (int t = 0; t < 4; t++) begin
      if (read_go && read_tag == 2'(t)) begin
        slot_bank[t]    <= next_bank;
        slot_address[t] <= next_address;
        slot_lane[t]    <= next_lane;
        slot_value[t]   <= next_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control, requests and credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy          <= 1'b0;
      elapsed       <= 8'd0;
      row_address   <= 9'd0;
      row_bank      <= 4'd0;
      failed        <= 1'b0;
      corrected     <= 1'b0;
      remaining     <= 7'd0;
      next_valid    <= 1'b0;
      slot_used     <= 4'd0;
      slot_ready    <= 4'd0;
      read_tag      <= 2'd0;
      write_tag     <= 2'd0;
      row_done      <= 1'b0;
      row_failed    <= 1'b0;
      row_corrected <= 1'b0;
      wb_req_valid  <= 1'b0;
      wb_req_bank   <= 4'd0;
      wb_req_write  <= 1'b0;
      wb_req_addr   <= 9'd0;
      wb_req_lane   <= 2'd0;
      wb_req_data   <= 8'd0;
      wb_req_tag    <= 2'd0;
      for (int b = 0; b < BANKS; b++)
        credit[b] <= 2'd2;
    end else begin
      row_done <= finish;
      if (finish) begin
        busy          <= 1'b0;
        row_failed    <= failed;
        row_corrected <= corrected;
      end

      if (busy && elapsed != COMPLETION_SLOT)
        elapsed <= elapsed + 8'd1;

      // A failed row is left as received
      if (search_take) begin
        busy        <= 1'b1;
        elapsed     <= 8'd0;
        row_address <= word_address(search_row, 6'd0);
        row_bank    <= word_bank(search_row, 6'd0);
        failed      <= search_failed;
        corrected   <= search_corrected;
        remaining   <= search_failed ? 7'd0 : search_count;
      end else if (refill) begin
        remaining <= remaining - 7'd1;
      end

      if (refill)
        next_valid <= 1'b1;
      else if (read_go)
        next_valid <= 1'b0;

      wb_req_valid <= write_go || read_go;
      if (write_go) begin
        wb_req_bank  <= slot_bank[write_tag];
        wb_req_write <= 1'b1;
        wb_req_addr  <= slot_address[write_tag];
        wb_req_lane  <= slot_lane[write_tag];
        wb_req_data  <= write_byte ^ slot_value[write_tag];
        wb_req_tag   <= write_tag;
        write_tag    <= write_tag + 2'd1;
      end else if (read_go) begin
        wb_req_bank  <= next_bank;
        wb_req_write <= 1'b0;
        wb_req_addr  <= next_address;
        wb_req_lane  <= next_lane;
        wb_req_data  <= 8'd0;
        wb_req_tag   <= read_tag;
        read_tag     <= read_tag + 2'd1;
      end

      for (int t = 0; t < 4; t++) begin
        if (read_go && read_tag == 2'(t))
          slot_used[t] <= 1'b1;
        else if (write_go && write_tag == 2'(t))
          slot_used[t] <= 1'b0;
        if (slot_write[t])
          slot_ready[t] <= 1'b1;
        else if (write_go && write_tag == 2'(t))
          slot_ready[t] <= 1'b0;
      end

      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b]
                   - 2'((write_go && slot_bank[write_tag] == 4'(b)) || (read_go && next_bank == 4'(b)))
                   + 2'(wb_credit[b]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      if (read_go)
        assert (!slot_used[read_tag])
          else $error("rs_writeback: read tag %0d issued twice", read_tag);
      for (int b = 0; b < BANKS; b++) begin
        if ((write_go && slot_bank[write_tag] == 4'(b)) || (read_go && next_bank == 4'(b)))
          assert (credit[b] != 2'd0)
            else $error("rs_writeback: request issued to bank %0d without a credit", b);
        if (wb_credit[b])
          assert (credit[b] != 2'd2)
            else $error("rs_writeback: credit returned by bank %0d with none outstanding", b);
      end
      for (int t = 0; t < 4; t++) begin
        if (slot_write[t])
          assert (slot_used[t] && !slot_ready[t])
            else $error("rs_writeback: return on tag %0d with no read outstanding", t);
      end
    end
  end

  // Checked on every clk_core edge: the entry clock runs exactly on the
  // edges where the list or a slot's data may load
  always_ff @(posedge core_clk) begin
    if (reset_n && lane_open) begin
      assert (entry_enable == ((search_valid && !busy) || (busy && remaining != 7'd0 && (!next_valid || read_go))
                               || ret_mine != '0))
        else $error("rs_writeback: entry clock %0s its load", entry_enable ? "open without" : "closed for");
    end
  end

endmodule
