// ---------------------------------------------------------------------------
// dmx_pkg.sv : shared constants and GF(256) arithmetic
// ---------------------------------------------------------------------------

package dmx_pkg;

  // Frame buffer
  localparam int BANKS       = 9;
  localparam int COLUMNS     = 240;
  localparam int MAX_ROWS    = 72;
  localparam int MAX_PARITY  = 64;

  // Requester identifiers on the read return bus
  localparam logic [2:0] ID_PARSER = 3'd0;

  function automatic logic [2:0] id_lane_read(input int lane);
    return 3'(1 + 2 * lane);
  endfunction

  function automatic logic [2:0] id_lane_writeback(input int lane);
    return 3'(2 + 2 * lane);
  endfunction

  // Code size: k code to parity byte count (n - k)
  function automatic logic [6:0] parity_count(input logic [1:0] kcode);
    case (kcode)
      2'd0:    return 7'd0;
      2'd1:    return 7'd16;
      2'd2:    return 7'd48;
      default: return 7'd64;
    endcase
  endfunction

  function automatic logic [7:0] data_columns(input logic [1:0] kcode);
    case (kcode)
      2'd0:    return 8'd240;
      2'd1:    return 8'd224;
      2'd2:    return 8'd192;
      default: return 8'd176;
    endcase
  endfunction

  // GF(256), field polynomial x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

endpackage
