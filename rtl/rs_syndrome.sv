// ---------------------------------------------------------------------------
// rs_syndrome.sv : row read stream and syndrome accumulators
// ---------------------------------------------------------------------------

module rs_syndrome
  import dmx_pkg::*;
  import rs_pkg::*;
#(
  parameter logic [2:0] READ_ID = 3'd1
) (
  input  logic                           clk,
  input  logic                           core_clk,
  input  logic                           lane_open,
  input  logic                           scan_en,
  input  logic                           reset_n,

  // Row intake
  input  logic                           row_valid,
  input  logic [6:0]                     row_index,
  output logic                           row_ready,

  // Read stream
  output logic                           rd_req_valid,
  output logic [3:0]                     rd_req_bank,
  output logic [8:0]                     rd_req_addr,
  output logic [1:0]                     rd_req_tag,
  input  logic [BANKS-1:0]               rd_credit,
  input  logic [BANKS-1:0]               ret_valid,
  input  logic [BANKS-1:0][2:0]          ret_id,
  input  logic [BANKS-1:0][1:0]          ret_tag,
  input  logic [BANKS-1:0][31:0]         ret_data,

  // Syndromes to the key equation stage
  output logic                           syndrome_valid,
  output logic [6:0]                     syndrome_row,
  output logic [MAX_PARITY-1:0][7:0]     syndromes,
  input  logic                           syndrome_take
);

  localparam logic [5:0] ROW_WORDS = 6'(COLUMNS / 4);

  logic                   busy;
  logic [5:0]             issue_word;
  logic [3:0]             issue_bank;
  logic [3:0]             group_word;
  logic [8:0]             issue_address;
  logic [5:0]             consume_word;
  logic                   consume_half;
  logic [BANKS-1:0][1:0]  credit;
  logic [3:0]             slot_full;
  logic [3:0][31:0]       slot_data;
  logic [3:0]             tag_pending;

  logic                   accept;
  logic [BANKS-1:0]       has_credit;
  logic                   issue;
  logic                   consume;
  logic                   first_pair;
  logic [7:0]             upper_byte;
  logic [7:0]             lower_byte;
  logic [31:0]            consume_data;
  logic [BANKS-1:0]       ret_mine;
  logic [3:0]             slot_write;
  logic [3:0][31:0]       slot_value;

  assign row_ready      = !busy && !syndrome_valid;
  assign accept         = row_valid && row_ready;
  assign issue          = busy && issue_word != ROW_WORDS && (has_credit & BANKS'(1 << issue_bank)) != '0
                          && (issue_word - consume_word) < 6'd4;
  assign consume_data   = slot_data[consume_word[1:0]];
  assign consume        = busy && slot_full[consume_word[1:0]];
  assign first_pair     = consume_word == 6'd0 && !consume_half;
  assign upper_byte     = consume_half ? consume_data[23:16] : consume_data[7:0];
  assign lower_byte     = consume_half ? consume_data[31:24] : consume_data[15:8];

  // ---------------------------------------------------------------------------
  // Accumulator clock
  // ---------------------------------------------------------------------------

  // The reorder slots and the accumulators load only on a read return or
  // a consumed word. The gate hangs on clk_core in place of the lane's
  // phase gate, so its enable carries the phase condition too.
  logic accumulator_enable;
  logic accumulator_clk;

  assign accumulator_enable = lane_open && (consume || slot_write != 4'd0);

  clock_gate u_accumulator_gate (
    .clock       (core_clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clock (accumulator_clk)
  );

  // ---------------------------------------------------------------------------
  // Read returns into the reorder slots
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_credit[b] = credit[b] != 2'd0;
      ret_mine[b]   = ret_valid[b] && ret_id[b] == READ_ID;
    end
    for (int t = 0; t < 4; t++) begin
      slot_write[t] = 1'b0;
      slot_value[t] = 32'd0;
      for (int b = 0; b < BANKS; b++) begin
        if (ret_mine[b] && ret_tag[b] == 2'(t)) begin
          slot_write[t] = 1'b1;
          slot_value[t] = slot_value[t] | ret_data[b];
        end
      end
    end
  end

  always_ff @(posedge accumulator_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (slot_write[t])
        slot_data[t] <= slot_value[t];
    end
  end

  // ---------------------------------------------------------------------------
  // Row control, requests and credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy           <= 1'b0;
      syndrome_valid <= 1'b0;
      syndrome_row   <= 7'd0;
      issue_word     <= 6'd0;
      issue_bank     <= 4'd0;
      group_word     <= 4'd0;
      issue_address  <= 9'd0;
      consume_word   <= 6'd0;
      consume_half   <= 1'b0;
      slot_full      <= 4'd0;
      tag_pending    <= 4'd0;
      rd_req_valid   <= 1'b0;
      rd_req_bank    <= 4'd0;
      rd_req_addr    <= 9'd0;
      rd_req_tag     <= 2'd0;
      for (int b = 0; b < BANKS; b++)
        credit[b] <= 2'd2;
    end else begin
      if (accept) begin
        busy          <= 1'b1;
        syndrome_row  <= row_index;
        issue_word    <= 6'd0;
        issue_bank    <= word_bank(row_index, 6'd0);
        group_word    <= 4'd0;
        issue_address <= word_address(row_index, 6'd0);
        consume_word  <= 6'd0;
        consume_half  <= 1'b0;
      end

      if (syndrome_take)
        syndrome_valid <= 1'b0;

      // Word j goes to bank (r + j) mod 9 at address 7r + j div 9
      rd_req_valid <= issue;
      if (issue) begin
        rd_req_bank <= issue_bank;
        rd_req_addr <= issue_address;
        rd_req_tag  <= issue_word[1:0];
        issue_word  <= issue_word + 6'd1;
        issue_bank  <= issue_bank == 4'd8 ? 4'd0 : issue_bank + 4'd1;
        if (group_word == 4'd8) begin
          group_word    <= 4'd0;
          issue_address <= issue_address + 9'd1;
        end else begin
          group_word <= group_word + 4'd1;
        end
      end

      for (int b = 0; b < BANKS; b++)
        credit[b] <= credit[b] - 2'(issue && issue_bank == 4'(b)) + 2'(rd_credit[b]);

      for (int t = 0; t < 4; t++) begin
        if (consume && consume_half && consume_word[1:0] == 2'(t))
          slot_full[t] <= 1'b0;
        if (slot_write[t])
          slot_full[t] <= 1'b1;
        if (issue && issue_word[1:0] == 2'(t))
          tag_pending[t] <= 1'b1;
        else if (slot_write[t])
          tag_pending[t] <= 1'b0;
      end

      if (consume) begin
        consume_half <= !consume_half;
        if (consume_half) begin
          consume_word <= consume_word + 6'd1;
          if (consume_word == ROW_WORDS - 6'd1) begin
            busy           <= 1'b0;
            syndrome_valid <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Horner accumulators, two columns a cycle
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < MAX_PARITY; j++) begin : gen_syndrome
    localparam logic [7:0] ROOT = alpha_power(j);

    logic [7:0] previous;
    logic [7:0] partial;

    assign previous = first_pair ? 8'd0 : syndromes[j];
    assign partial  = gf_mul(previous, ROOT) ^ upper_byte;

    always_ff @(posedge accumulator_clk) begin
      if (consume)
        syndromes[j] <= gf_mul(partial, ROOT) ^ lower_byte;
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_n) begin
      if (issue)
        assert (!tag_pending[issue_word[1:0]])
          else $error("rs_syndrome: read tag %0d issued twice", issue_word[1:0]);
      for (int b = 0; b < BANKS; b++) begin
        if (issue && issue_bank == 4'(b))
          assert (credit[b] != 2'd0)
            else $error("rs_syndrome: read issued to bank %0d without a credit", b);
        if (rd_credit[b])
          assert (credit[b] != 2'd2)
            else $error("rs_syndrome: credit returned by bank %0d with none outstanding", b);
      end
      for (int t = 0; t < 4; t++) begin
        if (slot_write[t])
          assert (tag_pending[t])
            else $error("rs_syndrome: return on tag %0d with no read outstanding", t);
      end
    end
  end

  // Checked on every clk_core edge: the accumulator clock runs exactly on
  // the edges where a slot or an accumulator may load
  always_ff @(posedge core_clk) begin
    if (reset_n && lane_open) begin
      assert (accumulator_enable == ((busy && slot_full[consume_word[1:0]]) || (ret_mine != '0)))
        else $error("rs_syndrome: accumulator clock %0s its load", accumulator_enable ? "open without" : "closed for");
    end
  end

endmodule
