// ---------------------------------------------------------------------------
// unit_fifo.sv : 512-word unit FIFO on one SRAM bank
// ---------------------------------------------------------------------------

module unit_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic        wr_ready,

  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_pop
);

  localparam int DEPTH = 512;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored;
  logic        read_pending;
  logic        spare_valid;
  logic [31:0] spare_data;

  logic        write_now;
  logic        read_want;
  logic        read_now;
  logic        pop_now;
  logic [1:0]  held;
  logic [9:0]  stored_next;
  logic [31:0] mem_rdata;

  // -------------------------------------------------------------------------
  // Port arbitration
  // -------------------------------------------------------------------------

  // Words held past the SRAM: head, spare and the read in flight
  assign held = 2'(rd_valid) + 2'(spare_valid) + 2'(read_pending);

  assign write_now = wr_valid && wr_ready;
  assign read_want = (stored != 10'd0) && (held < 2'd2);
  assign read_now  = read_want && !write_now;
  assign pop_now   = rd_pop && rd_valid;

  assign stored_next = stored + 10'(write_now) - 10'(read_now);

  // The SRAM is clocked only for an access: a write, or a wanted read that
  // no write holds off
  logic clock_enable;

  assign clock_enable = (wr_valid && wr_ready) || read_want;

  bank_sram u_sram (
    .clk          (clk),
    .clock_enable (clock_enable),
    .test_enable  (scan_en),
    .select       (write_now || read_now),
    .write        (write_now),
    .mask         (4'hF),
    .addr         (write_now ? write_pointer : read_pointer),
    .wdata        (wr_data),
    .rdata        (mem_rdata)
  );

  // -------------------------------------------------------------------------
  // Pointers and room
  // -------------------------------------------------------------------------

  // A write that keeps a wanted read off the port drops wr_ready for one
  // cycle, so the read side can never be starved by back-to-back writes.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      stored        <= 10'd0;
      read_pending  <= 1'b0;
      wr_ready      <= 1'b0;
    end else begin
      if (write_now)
        write_pointer <= write_pointer + 9'd1;
      if (read_now)
        read_pointer <= read_pointer + 9'd1;
      stored       <= stored_next;
      read_pending <= read_now;
      wr_ready     <= (stored_next < 10'(DEPTH)) && !(write_now && read_want);
    end
  end

  // -------------------------------------------------------------------------
  // Head and spare words
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rd_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!rd_valid || pop_now) begin
        rd_valid    <= spare_valid || read_pending;
        spare_valid <= spare_valid && read_pending;
      end else if (read_pending) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rd_valid || pop_now) begin
      if (spare_valid)
        rd_data <= spare_data;
      else if (read_pending)
        rd_data <= mem_rdata;
    end
    if (read_pending && (spare_valid || (rd_valid && !pop_now)))
      spare_data <= mem_rdata;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(rd_pop && !rd_valid));
      assert (!(write_now && stored == 10'(DEPTH)));
      assert (clock_enable == (write_now || read_now))
        else $error("unit_fifo: SRAM clock %0s its access", clock_enable ? "open without" : "closed for");
    end
  end

endmodule
