// ---------------------------------------------------------------------------
// bank_slice.sv : request queues, arbiter and port drive of a bank
// ---------------------------------------------------------------------------

module bank_slice
  import dmx_pkg::*;
#(
  parameter int LANES = 2,
  parameter int BANK  = 0
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset_n,

  input  logic                   w_req_valid,
  input  logic [3:0]             w_req_bank,
  input  logic [8:0]             w_req_addr,
  input  logic [1:0]             w_req_lane,
  input  logic [7:0]             w_req_data,
  output logic                   w_credit,

  input  logic                   p_req_valid,
  input  logic [3:0]             p_req_bank,
  input  logic [8:0]             p_req_addr,
  input  logic [1:0]             p_req_tag,
  output logic                   p_credit,

  input  logic [LANES-1:0]       rd_req_valid,
  input  logic [LANES-1:0][3:0]  rd_req_bank,
  input  logic [LANES-1:0][8:0]  rd_req_addr,
  input  logic [LANES-1:0][1:0]  rd_req_tag,
  output logic [LANES-1:0]       rd_credit,

  input  logic [LANES-1:0]       wb_req_valid,
  input  logic [LANES-1:0][3:0]  wb_req_bank,
  input  logic [LANES-1:0]       wb_req_write,
  input  logic [LANES-1:0][8:0]  wb_req_addr,
  input  logic [LANES-1:0][1:0]  wb_req_lane,
  input  logic [LANES-1:0][7:0]  wb_req_data,
  input  logic [LANES-1:0][1:0]  wb_req_tag,
  output logic [LANES-1:0]       wb_credit,

  output logic                   ret_valid,
  output logic [2:0]             ret_id,
  output logic [1:0]             ret_tag,
  output logic [31:0]            ret_data,

  output logic                   mem_clock_enable,
  output logic                   mem_select,
  output logic                   mem_write,
  output logic [3:0]             mem_mask,
  output logic [8:0]             mem_addr,
  output logic [31:0]            mem_wdata,
  input  logic [31:0]            mem_rdata
);

  // -------------------------------------------------------------------------
  // Requesters
  // -------------------------------------------------------------------------

  // Requester 0 is the writer and 1 the parser. Lane l reads at 2 + 2l and
  // writes back at 3 + 2l, so a requester's return identifier is its index
  // less one.
  localparam int RS_QUEUES  = 2 * LANES;
  localparam int REQUESTERS = 2 + RS_QUEUES;

  // The byte mask is formed at the queue input to keep it off the port path
  typedef struct packed {
    logic       write;
    logic [3:0] mask;
    logic [8:0] addr;
    logic [7:0] data;
    logic [1:0] tag;
  } request_t;

  logic     [REQUESTERS-1:0] push;
  request_t [REQUESTERS-1:0] incoming;

  function automatic logic [3:0] lane_mask(input logic [1:0] lane);
    return 4'b0001 << lane;
  endfunction

  always_comb begin
    push[0]     = w_req_valid && (w_req_bank == 4'(BANK));
    incoming[0] = '{write: 1'b1, mask: lane_mask(w_req_lane), addr: w_req_addr, data: w_req_data, tag: 2'd0};

    push[1]     = p_req_valid && (p_req_bank == 4'(BANK));
    incoming[1] = '{write: 1'b0, mask: 4'hF, addr: p_req_addr, data: 8'd0, tag: p_req_tag};

    for (int l = 0; l < LANES; l++) begin
      push[2 + 2*l]     = rd_req_valid[l] && (rd_req_bank[l] == 4'(BANK));
      incoming[2 + 2*l] = '{write: 1'b0, mask: 4'hF, addr: rd_req_addr[l], data: 8'd0, tag: rd_req_tag[l]};

      push[3 + 2*l]     = wb_req_valid[l] && (wb_req_bank[l] == 4'(BANK));
      incoming[3 + 2*l] = '{write: wb_req_write[l],
                            mask:  wb_req_write[l] ? lane_mask(wb_req_lane[l]) : 4'hF,
                            addr:  wb_req_addr[l],
                            data:  wb_req_data[l],
                            tag:   wb_req_tag[l]};
    end
  end

  // -------------------------------------------------------------------------
  // Two-entry queues
  // -------------------------------------------------------------------------

  // The head entry is a fixed register, so the port is driven from flops
  logic     [REQUESTERS-1:0] head_valid;
  logic     [REQUESTERS-1:0] tail_valid;
  request_t [REQUESTERS-1:0] head;
  request_t [REQUESTERS-1:0] tail;
  logic     [REQUESTERS-1:0] grant;
  logic     [REQUESTERS-1:0] load_head;
  logic     [REQUESTERS-1:0] load_tail;
  logic                      queue_clk;

  for (genvar i = 0; i < REQUESTERS; i++) begin : gen_queue
    assign load_head[i] = grant[i] || !head_valid[i];
    assign load_tail[i] = push[i] && head_valid[i] && !(grant[i] && !tail_valid[i]);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        head_valid[i] <= 1'b0;
        tail_valid[i] <= 1'b0;
      end else if (load_head[i]) begin
        head_valid[i] <= tail_valid[i] || push[i];
        tail_valid[i] <= tail_valid[i] && push[i];
      end else begin
        tail_valid[i] <= tail_valid[i] || push[i];
      end
    end

    always_ff @(posedge queue_clk) begin
      if (load_head[i] && tail_valid[i])
        head[i] <= tail[i];
      else if (load_head[i] && push[i])
        head[i] <= incoming[i];
      if (load_tail[i])
        tail[i] <= incoming[i];
    end

    // Credits keep at most two requests of one requester here
    always_ff @(posedge clk) begin
      if (reset_n)
        assert (!(push[i] && tail_valid[i] && !grant[i]))
          else $error("bank %0d: queue %0d overflow", BANK, i);
    end
  end

  // -------------------------------------------------------------------------
  // Lane merge
  // -------------------------------------------------------------------------

  // rs_mask holds the queues after the one granted last, which go first
  logic [RS_QUEUES-1:0] rs_request;
  logic [RS_QUEUES-1:0] rs_masked;
  logic [RS_QUEUES-1:0] rs_pick;
  logic [RS_QUEUES-1:0] rs_mask;
  logic [RS_QUEUES-1:0] rs_mask_next;
  logic                 rs_any;

  function automatic logic [RS_QUEUES-1:0] lowest_one(input logic [RS_QUEUES-1:0] bits);
    logic [RS_QUEUES-1:0] found;
    logic                 seen;
    found = '0;
    seen  = 1'b0;
    for (int m = 0; m < RS_QUEUES; m++) begin
      found[m] = bits[m] && !seen;
      seen     = seen || bits[m];
    end
    return found;
  endfunction

  assign rs_request = head_valid[REQUESTERS-1:2];
  assign rs_masked  = rs_request & rs_mask;
  assign rs_pick    = (rs_masked != '0) ? lowest_one(rs_masked) : lowest_one(rs_request);
  assign rs_any     = (rs_request != '0);

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int m = 0; m < RS_QUEUES; m++) begin
      rs_mask_next[m] = passed;
      passed          = passed || rs_pick[m];
    end
  end

  // -------------------------------------------------------------------------
  // Class arbiter
  // -------------------------------------------------------------------------

  // One-hot class granted last: bit 0 writer, bit 1 parser, bit 2 RS
  logic [2:0] last_class;
  logic [2:0] class_grant;
  logic       w_any;
  logic       p_any;

  assign w_any = head_valid[0];
  assign p_any = head_valid[1];

  always_comb begin
    class_grant = 3'b000;
    case (1'b1)
      last_class[0]: begin
        if (p_any)
          class_grant = 3'b010;
        else if (rs_any)
          class_grant = 3'b100;
        else if (w_any)
          class_grant = 3'b001;
      end
      last_class[1]: begin
        if (rs_any)
          class_grant = 3'b100;
        else if (w_any)
          class_grant = 3'b001;
        else if (p_any)
          class_grant = 3'b010;
      end
      default: begin
        if (w_any)
          class_grant = 3'b001;
        else if (p_any)
          class_grant = 3'b010;
        else if (rs_any)
          class_grant = 3'b100;
      end
    endcase
  end

  assign grant = {rs_pick & {RS_QUEUES{class_grant[2]}}, class_grant[1], class_grant[0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_class <= 3'b100;
      rs_mask    <= '0;
    end else begin
      if (class_grant != 3'b000)
        last_class <= class_grant;
      if (class_grant[2])
        rs_mask <= rs_mask_next;
    end
  end

  // -------------------------------------------------------------------------
  // Port drive
  // -------------------------------------------------------------------------

  request_t granted;

  always_comb begin
    granted = '0;
    for (int i = 0; i < REQUESTERS; i++)
      granted = granted | (head[i] & {$bits(request_t){grant[i]}});
  end

  assign mem_select = (grant != '0);
  assign mem_write  = granted.write;
  assign mem_mask   = granted.mask;
  assign mem_addr   = granted.addr;
  assign mem_wdata  = {4{granted.data}};

  // -------------------------------------------------------------------------
  // Credits
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      w_credit  <= 1'b0;
      p_credit  <= 1'b0;
      rd_credit <= '0;
      wb_credit <= '0;
    end else begin
      w_credit <= grant[0];
      p_credit <= grant[1];
      for (int l = 0; l < LANES; l++) begin
        rd_credit[l] <= grant[2 + 2*l];
        wb_credit[l] <= grant[3 + 2*l];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read return
  // -------------------------------------------------------------------------

  // Read data leaves the macro after the falling edge of the cycle after
  // the grant, so it is captured one edge after the request tag.
  logic       pending_valid;
  logic [2:0] pending_id;
  logic [1:0] pending_tag;
  logic [2:0] grant_id;

  always_comb begin
    grant_id = 3'd0;
    for (int i = 2; i < REQUESTERS; i++) begin
      if (grant[i])
        grant_id = 3'(i - 1);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      ret_valid     <= 1'b0;
    end else begin
      pending_valid <= mem_select && !mem_write;
      ret_valid     <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_select && !mem_write) begin
      pending_id  <= grant_id;
      pending_tag <= granted.tag;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (pending_valid) begin
      ret_id   <= pending_id;
      ret_tag  <= pending_tag;
      ret_data <= mem_rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Clocks of the queue entries, return data and bank
  // -------------------------------------------------------------------------

  // Queue entries load on a push or when a granted head takes its tail, and
  // the return registers when read data is due. The bank is clocked only
  // for an access, and the arbiter grants whenever a head is valid, so the
  // bank's enable is the OR of the head flags.
  logic queue_enable;

  assign queue_enable     = push != '0 || (grant & tail_valid) != '0 || pending_valid;
  assign mem_clock_enable = head_valid != '0;

  clock_gate u_queue_gate (
    .clock       (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clock (queue_clk)
  );

  // Checked on every edge: each clock runs exactly on the edges where its
  // registers or the bank may load
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (queue_enable == ((load_head & (tail_valid | push)) != '0 || load_tail != '0 || pending_valid))
        else $error("bank %0d: queue clock %0s its load", BANK, queue_enable ? "open without" : "closed for");
      assert (mem_clock_enable == mem_select)
        else $error("bank %0d: bank clock %0s its access", BANK, mem_clock_enable ? "open without" : "closed for");
    end
  end

endmodule
