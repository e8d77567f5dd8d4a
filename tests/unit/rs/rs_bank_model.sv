// ---------------------------------------------------------------------------
// rs_bank_model.sv : frame banks with random arbitration, lane side only
// ---------------------------------------------------------------------------

module rs_bank_model
  import dmx_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  int                           stall_percent,
  input  logic                         break_credit,
  input  logic                         break_tag,
  input  logic                         break_writeback,

  input  logic [LANES-1:0]             rd_req_valid,
  input  logic [LANES-1:0][3:0]        rd_req_bank,
  input  logic [LANES-1:0][8:0]        rd_req_addr,
  input  logic [LANES-1:0][1:0]        rd_req_tag,
  output logic [LANES-1:0][BANKS-1:0]  rd_credit,

  input  logic [LANES-1:0]             wb_req_valid,
  input  logic [LANES-1:0][3:0]        wb_req_bank,
  input  logic [LANES-1:0]             wb_req_write,
  input  logic [LANES-1:0][8:0]        wb_req_addr,
  input  logic [LANES-1:0][1:0]        wb_req_lane,
  input  logic [LANES-1:0][7:0]        wb_req_data,
  input  logic [LANES-1:0][1:0]        wb_req_tag,
  output logic [LANES-1:0][BANKS-1:0]  wb_credit,

  output logic [BANKS-1:0]             ret_valid,
  output logic [BANKS-1:0][2:0]        ret_id,
  output logic [BANKS-1:0][1:0]        ret_tag,
  output logic [BANKS-1:0][31:0]       ret_data
);

  localparam int REQUESTERS = 2 * LANES;

  // Requester q: lane q/2, read stream when q is even
  typedef struct packed {
    logic       write;
    logic [8:0] address;
    logic [1:0] lane;
    logic [7:0] data;
    logic [1:0] tag;
  } request_t;

  logic [31:0] memory [BANKS][512];

  request_t queue [BANKS][REQUESTERS][2];
  int       queue_size [BANKS][REQUESTERS];

  logic [BANKS-1:0]       read_valid;
  logic [BANKS-1:0][2:0]  read_id;
  logic [BANKS-1:0][1:0]  read_tag;
  logic [BANKS-1:0][31:0] read_data;
  logic                   extra_credit_sent;
  logic                   bad_tag_sent;

  task automatic enqueue(input int bank, input int requester, input request_t request);
    if (queue_size[bank][requester] == 2) begin
      $error("bank model: queue overflow at bank %0d, requester %0d", bank, requester);
    end else begin
      queue[bank][requester][queue_size[bank][requester]] = request;
      queue_size[bank][requester]++;
    end
  endtask

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rd_credit         <= '0;
      wb_credit         <= '0;
      read_valid        <= '0;
      ret_valid         <= '0;
      extra_credit_sent <= 1'b0;
      bad_tag_sent      <= 1'b0;
      for (int b = 0; b < BANKS; b++)
        for (int q = 0; q < REQUESTERS; q++)
          queue_size[b][q] = 0;
    end else begin
      rd_credit <= '0;
      wb_credit <= '0;
      ret_valid <= read_valid;
      ret_id    <= read_id;
      ret_tag   <= read_tag;
      ret_data  <= read_data;
      read_valid <= '0;

      // One random grant per bank, with random stalls
      for (int b = 0; b < BANKS; b++) begin
        int       candidates [$];
        int       chosen;
        request_t head;
        candidates.delete();
        for (int q = 0; q < REQUESTERS; q++)
          if (queue_size[b][q] != 0)
            candidates.push_back(q);
        if (candidates.size() != 0 && $urandom_range(99) >= stall_percent) begin
          chosen = candidates[$urandom_range(candidates.size() - 1)];
          head   = queue[b][chosen][0];
          queue[b][chosen][0] = queue[b][chosen][1];
          queue_size[b][chosen]--;
          if (chosen % 2 == 0)
            rd_credit[chosen / 2][b] <= 1'b1;
          else
            wb_credit[chosen / 2][b] <= 1'b1;
          if (head.write) begin
            memory[b][head.address][8 * head.lane +: 8] <= head.data;
          end else begin
            read_valid[b] <= 1'b1;
            read_id[b]    <= chosen % 2 == 0 ? id_lane_read(chosen / 2) : id_lane_writeback(chosen / 2);
            read_tag[b]   <= head.tag;
            read_data[b]  <= memory[b][head.address];
            if (break_tag && !bad_tag_sent && chosen == int'(break_writeback)) begin
              read_tag[b]  <= head.tag + 2'd1;
              bad_tag_sent <= 1'b1;
            end
          end
        end else if (break_credit && !extra_credit_sent && b == 0) begin
          if (break_writeback)
            wb_credit[0][0] <= 1'b1;
          else
            rd_credit[0][0] <= 1'b1;
          extra_credit_sent <= 1'b1;
        end
      end

      // Requests join the queues after the grants, so none is granted in
      // the cycle in which it arrives.
      for (int l = 0; l < LANES; l++) begin
        if (rd_req_valid[l])
          enqueue(int'(rd_req_bank[l]), 2 * l, {1'b0, rd_req_addr[l], 2'd0, 8'd0, rd_req_tag[l]});
        if (wb_req_valid[l])
          enqueue(int'(wb_req_bank[l]), 2 * l + 1,
                  {wb_req_write[l], wb_req_addr[l], wb_req_lane[l], wb_req_data[l], wb_req_tag[l]});
      end
    end
  end

endmodule
