// ---------------------------------------------------------------------------
// config_regs.sv : configuration packet decoder
// ---------------------------------------------------------------------------

module config_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_data,
  input  logic        cfg_last,
  output logic [6:0]  next_rows,
  output logic [1:0]  next_kcode,
  output logic        next_rate,
  output logic [63:0] next_services,
  output logic        next_new,
  input  logic        new_taken,
  input  logic        new_returned,
  output logic        frame_start
);

  // -------------------------------------------------------------------------
  // Commands and field checks
  // -------------------------------------------------------------------------

  localparam logic [7:0] CMD_SETUP = 8'h01;
  localparam logic [7:0] CMD_START = 8'h02;

  localparam logic [3:0] SETUP_LAST = 4'd11;
  localparam logic [3:0] INDEX_OVER = 4'd12;

  logic [3:0] index;
  logic       is_setup;
  logic       field_bad;
  logic       bad;
  logic [1:0] kcode;

  always_comb begin
    field_bad = 1'b0;
    kcode     = 2'd0;
    case (index)
      4'd0: begin
        field_bad = (cfg_data != CMD_SETUP) && (cfg_data != CMD_START);
      end
      4'd1: begin
        field_bad = (cfg_data == 8'd0) || (cfg_data > 8'd72);
      end
      4'd2: begin
        case (cfg_data)
          8'd240:  kcode = 2'd0;
          8'd224:  kcode = 2'd1;
          8'd192:  kcode = 2'd2;
          8'd176:  kcode = 2'd3;
          default: field_bad = 1'b1;
        endcase
      end
      4'd3: begin
        field_bad = (cfg_data > 8'd1);
      end
      INDEX_OVER: begin
        field_bad = 1'b1;
      end
      default: begin
        field_bad = 1'b0;
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Packet position
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      index    <= 4'd0;
      is_setup <= 1'b0;
      bad      <= 1'b0;
    end else if (cfg_valid) begin
      if (cfg_last)
        index <= 4'd0;
      else if (index != INDEX_OVER)
        index <= index + 4'd1;

      if (index == 4'd0) begin
        is_setup <= (cfg_data == CMD_SETUP);
        bad      <= field_bad;
      end else begin
        bad      <= bad || field_bad;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pending fields
  // -------------------------------------------------------------------------

  // Written by every setup packet before it can be committed, so no reset.
  // The last service byte is taken straight from cfg_data at the commit.
  logic [6:0]  rows_field;
  logic [1:0]  kcode_field;
  logic        rate_field;
  logic [55:0] services_field;

  always_ff @(posedge clk) begin
    if (cfg_valid && index == 4'd1)
      rows_field <= cfg_data[6:0];
    if (cfg_valid && index == 4'd2)
      kcode_field <= kcode;
    if (cfg_valid && index == 4'd3)
      rate_field <= cfg_data[0];
  end

  for (genvar n = 0; n < 7; n++) begin : gen_service_byte
    always_ff @(posedge clk) begin
      if (cfg_valid && index == 4'(4 + n))
        services_field[8*n +: 8] <= cfg_data;
    end
  end

  // -------------------------------------------------------------------------
  // Commit
  // -------------------------------------------------------------------------

  logic setup_done;
  logic start_done;

  assign setup_done = cfg_valid && cfg_last && index == SETUP_LAST && is_setup && !bad && !field_bad;
  assign start_done = cfg_valid && cfg_last && index == 4'd0 && cfg_data == CMD_START;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_rows     <= 7'd72;
      next_kcode    <= 2'd0;
      next_rate     <= 1'b0;
      next_services <= 64'd0;
      frame_start   <= 1'b0;
    end else begin
      frame_start <= start_done;
      if (setup_done) begin
        next_rows     <= rows_field;
        next_kcode    <= kcode_field;
        next_rate     <= rate_field;
        next_services <= {cfg_data, services_field[55:0]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // New setup mark
  // -------------------------------------------------------------------------

  // Reset counts as a setup
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      next_new <= 1'b1;
    else if (setup_done || new_returned)
      next_new <= 1'b1;
    else if (new_taken)
      next_new <= 1'b0;
  end

endmodule
