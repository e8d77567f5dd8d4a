// ---------------------------------------------------------------------------
// rs_chien_forney.sv : root search, error values, correction buffer
// ---------------------------------------------------------------------------

module rs_chien_forney
  import dmx_pkg::*;
  import rs_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_clk,
  input  logic                           lane_open,
  input  logic                           scan_en,
  input  logic                           reset_n,
  input  logic [1:0]                     kcode,

  // Locator and evaluator high part from the key equation stage
  input  logic                           key_valid,
  input  logic [6:0]                     key_row,
  input  logic [MAX_PARITY:0][7:0]       lambda,
  input  logic [MAX_PARITY-1:0][7:0]     omega,
  input  logic [6:0]                     key_degree,
  input  logic                           key_skip,
  input  logic                           key_failed,
  output logic                           key_take,

  // Corrections to the write-back stage
  output logic                           search_valid,
  output logic [6:0]                     search_row,
  output logic                           search_failed,
  output logic                           search_corrected,
  output logic [6:0]                     search_count,
  output logic [MAX_PARITY-1:0][7:0]     search_columns,
  output logic [MAX_PARITY-1:0][7:0]     search_values,
  input  logic                           search_take
);

  localparam logic [7:0] LAST_STEP = 8'(COLUMNS - 1);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    DECIDE,
    HOLD
  } search_state_t;

  search_state_t              state;
  logic [7:0]                 step;
  logic [6:0]                 degree;
  logic                       skip;
  logic [6:0]                 root_count;
  logic [MAX_PARITY:0][7:0]   lambda_term;
  logic [MAX_PARITY-1:0][7:0] omega_term;
  logic [7:0]                 factor;

  logic                       evaluate_valid;
  logic [7:0]                 evaluate_column;
  logic [7:0]                 even_sum;
  logic [7:0]                 odd_sum;
  logic [7:0]                 omega_sum;
  logic [7:0]                 factor_sum;

  logic                       divide_valid;
  logic [7:0]                 divide_column;
  logic                       divide_root;
  logic [7:0]                 divide_inverse;
  logic [7:0]                 divide_omega;

  logic                       load;
  logic                       evaluate;
  logic                       push;
  logic [7:0]                 error_value;
  logic [7:0]                 even_next;
  logic [7:0]                 odd_next;
  logic [7:0]                 omega_next;
  logic [7:0]                 factor_step;

  // Rows that need no search still take the full 240 steps, so the stage
  // paces the lane at one row per search and a short row never opens a gap.
  assign load         = key_valid && (state == IDLE || (state == HOLD && search_take));
  assign key_take     = load;
  assign search_valid = state == HOLD;
  assign evaluate     = state == SEARCH && step <= LAST_STEP;
  assign error_value  = gf_mul(divide_omega, divide_inverse);
  assign push         = divide_valid && divide_root && !skip && divide_column < data_columns(kcode);

  always_comb begin
    case (kcode)
      2'd1:    factor_step = alpha_power(-16);
      2'd2:    factor_step = alpha_power(-48);
      default: factor_step = alpha_power(-64);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Term registers and sums
  // ---------------------------------------------------------------------------

  // Columns are searched from 239 down to 0, at x = alpha^-(239-c), so the
  // terms start as the coefficients themselves and step by alpha^-i.
  for (genvar i = 0; i <= MAX_PARITY; i++) begin : gen_lambda
    localparam logic [7:0] STEP = alpha_power(-i);

    always_ff @(posedge clk) begin
      if (load)
        lambda_term[i] <= lambda[i];
      else if (evaluate)
        lambda_term[i] <= gf_mul(lambda_term[i], STEP);
    end
  end

  for (genvar i = 0; i < MAX_PARITY; i++) begin : gen_omega
    localparam logic [7:0] STEP = alpha_power(-i);

    always_ff @(posedge clk) begin
      if (load)
        omega_term[i] <= omega[i];
      else if (evaluate)
        omega_term[i] <= gf_mul(omega_term[i], STEP);
    end
  end

  // The evaluator is the high part of the locator-syndrome product, which
  // equals the Forney evaluator times x^(n-k) at every root. The factor
  // alpha^(-(n-k) s) of step s undoes it.
  always_ff @(posedge clk) begin
    if (load)
      factor <= 8'd1;
    else if (evaluate)
      factor <= gf_mul(factor, factor_step);
  end

  always_comb begin
    logic [7:0][MAX_PARITY/2:0]   even_bits;
    logic [7:0][MAX_PARITY/2-1:0] odd_bits;
    logic [7:0][MAX_PARITY-1:0]   omega_bits;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i <= MAX_PARITY / 2; i++)
        even_bits[b][i] = lambda_term[2 * i][b];
      for (int i = 0; i < MAX_PARITY / 2; i++)
        odd_bits[b][i] = lambda_term[2 * i + 1][b];
      for (int i = 0; i < MAX_PARITY; i++)
        omega_bits[b][i] = omega_term[i][b];
      even_next[b]  = ^even_bits[b];
      odd_next[b]   = ^odd_bits[b];
      omega_next[b] = ^omega_bits[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Evaluation, division and correction pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    evaluate_column <= LAST_STEP - step;
    even_sum        <= even_next;
    odd_sum         <= odd_next;
    omega_sum       <= omega_next;
    factor_sum      <= factor;
    divide_column   <= evaluate_column;
    divide_root     <= even_sum == odd_sum;
    divide_inverse  <= gf_inverse(odd_sum);
    divide_omega    <= gf_mul(omega_sum, factor_sum);
  end

  always_ff @(posedge clk) begin
    if (load)
      search_row <= key_row;
  end

  // ---------------------------------------------------------------------------
  // Correction buffer clock
  // ---------------------------------------------------------------------------

  // The correction list shifts only where a root is pushed. The gate hangs
  // on clk_core in place of the lane's phase gate, so its enable carries
  // the phase condition too.
  logic list_enable;
  logic list_clk;

  assign list_enable = lane_open && push;

  clock_gate u_list_gate (
    .clock       (core_clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clock (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (push) begin
      search_columns[0] <= divide_column;
      search_values[0]  <= error_value;
      for (int i = 1; i < MAX_PARITY; i++) begin
        search_columns[i] <= search_columns[i - 1];
        search_values[i]  <= search_values[i - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state            <= IDLE;
      step             <= 8'd0;
      degree           <= 7'd0;
      skip             <= 1'b0;
      root_count       <= 7'd0;
      evaluate_valid   <= 1'b0;
      divide_valid     <= 1'b0;
      search_failed    <= 1'b0;
      search_corrected <= 1'b0;
      search_count     <= 7'd0;
    end else begin
      evaluate_valid <= evaluate;
      divide_valid   <= evaluate_valid;

      if (divide_valid && divide_root)
        root_count <= root_count + 7'd1;
      if (push)
        search_count <= search_count + 7'd1;

      case (state)
        IDLE, HOLD: begin
          if (load) begin
            step             <= 8'd0;
            degree           <= key_degree;
            skip             <= key_skip;
            root_count       <= 7'd0;
            search_count     <= 7'd0;
            search_failed    <= key_failed;
            search_corrected <= 1'b0;
            state            <= SEARCH;
          end else if (search_take) begin
            state <= IDLE;
          end
        end

        SEARCH: begin
          step <= step + 8'd1;
          if (step == LAST_STEP + 8'd2)
            state <= DECIDE;
        end

        DECIDE: begin
          state <= HOLD;
          if (!skip) begin
            search_failed    <= root_count != degree;
            search_corrected <= root_count == degree && degree != 7'd0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && push)
      assert (search_count != 7'(MAX_PARITY))
        else $error("rs_chien_forney: correction buffer overflow");
  end

  // Checked on every clk_core edge: the list clock runs exactly on the
  // edges where a root of a data column is found in a row that is searched
  always_ff @(posedge core_clk) begin
    if (reset_n && lane_open) begin
      assert (list_enable == (divide_valid && divide_root && !skip && divide_column < data_columns(kcode)))
        else $error("rs_chien_forney: list clock %0s its load", list_enable ? "open without" : "closed for");
    end
  end

endmodule
