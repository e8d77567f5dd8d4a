// ---------------------------------------------------------------------------
// ldpc_port.sv : LDPC input skid buffer and byte offer
// ---------------------------------------------------------------------------

module ldpc_port (
  input  logic       clk_div2,
  input  logic       reset_n,
  input  logic [7:0] ldpc_data,
  input  logic       ldpc_valid,
  input  logic       ldpc_erasure,
  input  logic       ldpc_block_end,
  input  logic       ldpc_ptype,
  output logic       ldpc_ready,
  output logic       byte_offer,
  output logic [7:0] byte_data,
  output logic       byte_erasure,
  output logic       byte_block_end,
  output logic       byte_ptype,
  input  logic       byte_accept
);

  // -------------------------------------------------------------------------
  // Buffer state
  // -------------------------------------------------------------------------

  // The offer registers are the head entry and hold a byte while
  // byte_offer differs from byte_accept. The skid entry takes the byte that
  // arrives while the head waits, because ldpc_ready is a register.
  logic        take;
  logic        head_free;
  logic        skid_full;
  logic        skid_full_next;
  logic [10:0] skid;
  logic [10:0] incoming;

  assign take      = ldpc_valid && ldpc_ready;
  assign head_free = (byte_offer == byte_accept);
  assign incoming  = {ldpc_ptype, ldpc_block_end, ldpc_erasure, ldpc_data};

  always_comb begin
    if (head_free)
      skid_full_next = skid_full && take;
    else
      skid_full_next = skid_full || take;
  end

  // -------------------------------------------------------------------------
  // Skid entry
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_div2 or negedge reset_n) begin
    if (!reset_n) begin
      skid_full  <= 1'b0;
      ldpc_ready <= 1'b0;
    end else begin
      skid_full  <= skid_full_next;
      ldpc_ready <= !skid_full_next;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (take)
      skid <= incoming;
  end

  // -------------------------------------------------------------------------
  // Head entry and offer toggle
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_div2 or negedge reset_n) begin
    if (!reset_n) begin
      byte_offer     <= 1'b0;
      byte_ptype     <= 1'b0;
      byte_block_end <= 1'b0;
      byte_erasure   <= 1'b0;
      byte_data      <= 8'd0;
    end else if (head_free && skid_full) begin
      byte_offer <= !byte_offer;
      {byte_ptype, byte_block_end, byte_erasure, byte_data} <= skid;
    end else if (head_free && take) begin
      byte_offer <= !byte_offer;
      {byte_ptype, byte_block_end, byte_erasure, byte_data} <= incoming;
    end
  end

endmodule
