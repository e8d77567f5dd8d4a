// ---------------------------------------------------------------------------
// frame_buffer_model.sv : frame banks as seen by the parser's reads
// ---------------------------------------------------------------------------

module frame_buffer_model (
  input  logic             clk,
  input  logic             reset_n,
  input  int               grant_percent,
  input  int               foreign_percent,
  input  logic             stray,

  input  logic             p_req_valid,
  input  logic [3:0]       p_req_bank,
  input  logic [8:0]       p_req_addr,
  input  logic [1:0]       p_req_tag,
  output logic [8:0]       p_credit,

  output logic [8:0]       ret_valid,
  output logic [8:0][2:0]  ret_id,
  output logic [8:0][1:0]  ret_tag,
  output logic [8:0][31:0] ret_data,

  output int               queue_overflows
);

  import frame_model::*;

  // Up to four waiting reads a bank, so that an overflow can be seen
  logic [8:0]  queue_addr [9][4];
  logic [1:0]  queue_tag  [9][4];
  int          queue_size [9];

  logic [8:0]       stage_valid;
  logic [8:0][1:0]  stage_tag;
  logic [8:0][31:0] stage_data;

  // A stray return (another requester's, with the parser's identifier) is
  // made only to show that the parser's check catches it.

  // Each bank grants its oldest request at random; the credit returns in
  // the next cycle and the data one cycle later, as a bank slice does.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      foreach (queue_size[b])
        queue_size[b] = 0;
      p_credit        <= '0;
      stage_valid     <= '0;
      ret_valid       <= '0;
      ret_id          <= '0;
      ret_tag         <= '0;
      ret_data        <= '0;
      queue_overflows <= 0;
    end else begin
      for (int b = 0; b < 9; b++) begin
        p_credit[b]    <= 1'b0;
        stage_valid[b] <= 1'b0;
        if (queue_size[b] > 0 && $urandom_range(1, 100) <= grant_percent) begin
          p_credit[b]    <= 1'b1;
          stage_valid[b] <= 1'b1;
          stage_tag[b]   <= queue_tag[b][0];
          stage_data[b]  <= frame_bank[b][queue_addr[b][0]];
          for (int i = 0; i < 3; i++) begin
            queue_addr[b][i] = queue_addr[b][i + 1];
            queue_tag[b][i]  = queue_tag[b][i + 1];
          end
          queue_size[b] = queue_size[b] - 1;
        end

        ret_valid[b] <= stage_valid[b];
        ret_id[b]    <= 3'd0;
        ret_tag[b]   <= stage_tag[b];
        ret_data[b]  <= stage_data[b];
        if (!stage_valid[b] && $urandom_range(1, 100) <= foreign_percent) begin
          ret_valid[b] <= 1'b1;
          ret_id[b]    <= stray ? 3'd0 : 3'($urandom_range(1, 6));
          ret_tag[b]   <= 2'($urandom);
          ret_data[b]  <= $urandom;
        end
      end

      if (p_req_valid) begin
        if (queue_size[p_req_bank] >= 2)
          queue_overflows <= queue_overflows + 1;
        if (queue_size[p_req_bank] < 4) begin
          queue_addr[p_req_bank][queue_size[p_req_bank]] = p_req_addr;
          queue_tag[p_req_bank][queue_size[p_req_bank]]  = p_req_tag;
          queue_size[p_req_bank] = queue_size[p_req_bank] + 1;
        end
      end
    end
  end

endmodule
