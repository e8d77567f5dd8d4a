// ---------------------------------------------------------------------------
// transport_port.sv : unit selection and transport output registers
// ---------------------------------------------------------------------------

module transport_port (
  input  logic            clk,
  input  logic            clk_div4,
  input  logic            reset_n,
  input  logic            div4_edge,

  input  logic [2:0]      fifo_rd_valid,
  input  logic [2:0][31:0] fifo_rd_data,
  output logic [2:0]      fifo_rd_pop,

  output logic [7:0]      tp_data,
  output logic            tp_valid,
  output logic            tp_start,
  output logic [1:0]      tp_type,
  output logic [5:0]      tp_service,
  input  logic            tp_ready
);

  // -------------------------------------------------------------------------
  // Unit selection (clk)
  // -------------------------------------------------------------------------

  // One-hot FIFO of the unit in progress, or of the last one served
  logic        active;
  logic [2:0]  serving;
  logic [15:0] remaining;
  logic [1:0]  byte_index;
  logic        first_byte;
  logic [1:0]  unit_type;
  logic [5:0]  unit_service;

  logic        pick_valid;
  logic [2:0]  after_one;
  logic [2:0]  after_two;
  logic [2:0]  pick;
  logic [23:0] header;

  // Round robin over the FIFO heads, starting after the last one served
  assign after_one  = {serving[1:0], serving[2]};
  assign after_two  = {serving[0], serving[2:1]};
  assign pick_valid = |fifo_rd_valid;

  always_comb begin
    if (|(fifo_rd_valid & after_one))
      pick = after_one;
    else if (|(fifo_rd_valid & after_two))
      pick = after_two;
    else
      pick = serving;
  end

  always_comb begin
    header = 24'd0;
    for (int fifo = 0; fifo < 3; fifo++)
      if (pick[fifo])
        header = header | fifo_rd_data[fifo][23:0];
  end

  // -------------------------------------------------------------------------
  // Byte offer (clk, read by clk_div4)
  // -------------------------------------------------------------------------

  logic        offer_toggle;
  logic [7:0]  offer_data;
  logic        offer_start;
  logic [1:0]  offer_type;
  logic [5:0]  offer_service;
  logic        accept_toggle;

  logic        offer_load;
  logic        header_pop;
  logic [31:0] word;
  logic        word_valid;
  logic        last_byte;

  always_comb begin
    word = 32'd0;
    for (int fifo = 0; fifo < 3; fifo++)
      if (serving[fifo])
        word = word | fifo_rd_data[fifo];
  end

  assign word_valid = |(fifo_rd_valid & serving);
  assign last_byte  = (remaining == 16'd1);
  assign header_pop = !active && pick_valid;

  // The offer registers are captured by clk_div4, so they load only in a
  // cycle whose closing edge does not raise clk_div4.
  assign offer_load = active && word_valid && (offer_toggle == accept_toggle) && !div4_edge;

  always_comb begin
    fifo_rd_pop = 3'd0;
    if (header_pop)
      fifo_rd_pop = pick;
    if (offer_load && (byte_index == 2'd3 || last_byte))
      fifo_rd_pop = serving;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active       <= 1'b0;
      serving      <= 3'b100;
      remaining    <= 16'd0;
      byte_index   <= 2'd0;
      first_byte   <= 1'b0;
      unit_type    <= 2'd0;
      unit_service <= 6'd0;
    end else if (header_pop) begin
      active       <= (header[15:0] != 16'd0);
      serving      <= pick;
      remaining    <= header[15:0];
      byte_index   <= 2'd0;
      first_byte   <= 1'b1;
      unit_type    <= header[17:16];
      unit_service <= header[23:18];
    end else if (offer_load) begin
      active     <= !last_byte;
      remaining  <= remaining - 16'd1;
      byte_index <= byte_index + 2'd1;
      first_byte <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      offer_toggle  <= 1'b0;
      offer_data    <= 8'd0;
      offer_start   <= 1'b0;
      offer_type    <= 2'd0;
      offer_service <= 6'd0;
    end else if (offer_load) begin
      offer_toggle  <= !offer_toggle;
      offer_data    <= word[8 * byte_index +: 8];
      offer_start   <= first_byte;
      offer_type    <= unit_type;
      offer_service <= unit_service;
    end
  end

  // -------------------------------------------------------------------------
  // Output registers (clk_div4)
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_div4 or negedge reset_n) begin
    if (!reset_n) begin
      accept_toggle <= 1'b0;
      tp_data       <= 8'd0;
      tp_valid      <= 1'b0;
      tp_start      <= 1'b0;
      tp_type       <= 2'd0;
      tp_service    <= 6'd0;
    end else if (!tp_valid || tp_ready) begin
      if (offer_toggle != accept_toggle) begin
        accept_toggle <= offer_toggle;
        tp_data       <= offer_data;
        tp_valid      <= 1'b1;
        tp_start      <= offer_start;
        tp_type       <= offer_type;
        tp_service    <= offer_service;
      end else begin
        tp_valid <= 1'b0;
        tp_start <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n && div4_edge)
      assert (!offer_load);
  end

endmodule
