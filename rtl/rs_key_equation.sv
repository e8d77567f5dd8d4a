// ---------------------------------------------------------------------------
// rs_key_equation.sv : reformulated inversionless Berlekamp-Massey array
// ---------------------------------------------------------------------------

module rs_key_equation
  import dmx_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_clk,
  input  logic                           lane_open,
  input  logic                           scan_en,
  input  logic                           reset_n,

  // Frame constants
  input  logic [1:0]                     kcode,
  input  logic [7:0]                     erase_count,
  input  logic [MAX_PARITY:0][7:0]       gamma,

  // Syndromes from the syndrome stage
  input  logic                           syndrome_valid,
  input  logic [6:0]                     syndrome_row,
  input  logic [MAX_PARITY-1:0][7:0]     syndromes,
  output logic                           syndrome_take,

  // Locator and evaluator high part to the search stage
  output logic                           key_valid,
  output logic [6:0]                     key_row,
  output logic [MAX_PARITY:0][7:0]       lambda,
  output logic [MAX_PARITY-1:0][7:0]     omega,
  output logic [6:0]                     key_degree,
  output logic                           key_skip,
  output logic                           key_failed,
  input  logic                           key_take
);

  localparam int ELEMENTS = 2 * MAX_PARITY + 1;

  typedef enum logic [2:0] {
    IDLE,
    SEED,
    ITERATE,
    FINISH,
    HOLD
  } key_state_t;

  key_state_t                 state;
  logic [6:0]                 step;
  logic                       last_seed;
  logic                       swap;
  logic signed [7:0]          surplus;
  logic [7:0]                 scale;
  logic [7:0]                 broadcast;
  logic [ELEMENTS-1:0][7:0]   delta;
  logic [ELEMENTS-1:0][7:0]   theta;

  logic [6:0]                 parity;
  logic [7:0]                 marker;
  logic                       syndromes_zero;
  logic                       update;
  logic [ELEMENTS-1:0][7:0]   upper;
  logic [ELEMENTS-1:0][7:0]   delta_next;
  logic [7:0]                 next_coefficient;
  logic                       discrepancy_zero;
  logic                       over_capacity;

  assign parity           = parity_count(kcode);
  assign marker           = 8'(MAX_PARITY) + 8'(parity);
  assign syndrome_take    = state == IDLE && syndrome_valid;
  assign key_valid        = state == HOLD;
  assign update           = state == SEED || state == ITERATE;
  assign discrepancy_zero = delta_next[0] == 8'd0;
  assign over_capacity    = {1'b0, key_degree, 1'b0} > 9'(parity) + 9'(erase_count);

  for (genvar i = 0; i <= MAX_PARITY; i++) begin : gen_lambda
    assign lambda[i] = delta[MAX_PARITY + i];
  end

  for (genvar i = 0; i < MAX_PARITY; i++) begin : gen_omega
    assign omega[i] = delta[i];
  end

  always_comb begin
    syndromes_zero = 1'b1;
    for (int j = 0; j < MAX_PARITY; j++) begin
      if (7'(j) < parity && syndromes[j] != 8'd0)
        syndromes_zero = 1'b0;
    end
  end

  // Erasure locator coefficient for the next seeding cycle
  always_comb begin
    next_coefficient = 8'd0;
    for (int i = 0; i <= MAX_PARITY; i++) begin
      if (7'(i) == step + 7'd1)
        next_coefficient = gamma[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Array clock
  // ---------------------------------------------------------------------------

  // The array loads only while it takes syndromes, seeds or iterates. The
  // gate hangs on clk_core in place of the lane's phase gate, so its enable
  // carries the phase condition too.
  logic array_enable;
  logic array_clk;

  assign array_enable = lane_open && (syndrome_take || update);

  clock_gate u_array_gate (
    .clock       (core_clk),
    .enable      (array_enable),
    .test_enable (scan_en),
    .gated_clock (array_clk)
  );

  // ---------------------------------------------------------------------------
  // Processing elements
  // ---------------------------------------------------------------------------

  // Both operands of each multiplier come from registers, so the longest
  // path is one multiply, one add and the register select. The element's
  // own byte is the operand that gf_mul shifts, because shifting a shared
  // operand put three levels of XOR ahead of its fanout to 129 elements.
  for (genvar j = 0; j < ELEMENTS; j++) begin : gen_element
    if (j == ELEMENTS - 1) begin : gen_top
      assign upper[j] = 8'd0;
    end else begin : gen_inner
      assign upper[j] = delta[j + 1];
    end

    assign delta_next[j] = gf_mul(upper[j], scale) ^ gf_mul(theta[j], broadcast);

    always_ff @(posedge array_clk) begin
      if (syndrome_take) begin
        delta[j] <= 8'd0;
        if (j < MAX_PARITY && 7'(j) < parity)
          theta[j] <= syndromes[j];
        else if (8'(j) == marker)
          theta[j] <= 8'd1;
        else
          theta[j] <= 8'd0;
      end else if (update) begin
        delta[j] <= delta_next[j];
        if (last_seed)
          theta[j] <= delta_next[j];
        else if (swap)
          theta[j] <= upper[j];
      end
    end
  end

  // Shared operands: the erasure locator coefficients while seeding, then
  // the discrepancy, which is the value written to element 0.
  always_ff @(posedge array_clk) begin
    if (syndrome_take) begin
      scale     <= 8'd1;
      broadcast <= gamma[0];
    end else if (state == SEED && !last_seed) begin
      broadcast <= next_coefficient;
    end else if (update) begin
      broadcast <= delta_next[0];
      if (swap)
        scale <= broadcast;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // Every row with f <= n - k holds the stage for n - k + 3 cycles, also
  // with zero syndromes, so that a lane's rows stay in step.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state      <= IDLE;
      step       <= 7'd0;
      last_seed  <= 1'b0;
      swap       <= 1'b0;
      surplus    <= 8'sd0;
      key_row    <= 7'd0;
      key_degree <= 7'd0;
      key_skip   <= 1'b0;
      key_failed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (syndrome_valid) begin
            key_row   <= syndrome_row;
            step      <= 7'd0;
            last_seed <= erase_count == 8'd0;
            swap      <= 1'b0;
            surplus   <= 8'sd0;
            if (erase_count > 8'(parity)) begin
              state      <= HOLD;
              key_degree <= 7'd0;
              key_skip   <= 1'b1;
              key_failed <= !syndromes_zero;
            end else begin
              state      <= SEED;
              key_degree <= syndromes_zero ? 7'd0 : erase_count[6:0];
              key_skip   <= syndromes_zero;
              key_failed <= 1'b0;
            end
          end
        end

        // Seed cycle m takes gamma_m, and the last one (m = f) starts the
        // iterations at r = f.
        SEED: begin
          if (last_seed) begin
            last_seed <= 1'b0;
            swap      <= !discrepancy_zero;
            if (8'(step) == 8'(parity))
              state <= FINISH;
            else
              state <= ITERATE;
          end else begin
            step      <= step + 7'd1;
            last_seed <= 8'(step) + 8'd1 == erase_count;
          end
        end

        // Iteration r = step, with surplus = r + f - 2L, so that the new
        // length r + 1 + f - L is one sum of two registers
        ITERATE: begin
          if (swap) begin
            key_degree <= key_degree + 7'(surplus) + 7'd1;
            surplus    <= -surplus - 8'sd1;
          end else begin
            surplus <= surplus + 8'sd1;
          end
          // The next swap is formed from the value written to delta_0, so
          // that the select of every element comes from a register
          swap <= !discrepancy_zero && !swap && surplus >= -8'sd1;
          step <= step + 7'd1;
          if (step == parity - 7'd1)
            state <= FINISH;
        end

        FINISH: begin
          state      <= HOLD;
          swap       <= 1'b0;
          key_skip   <= key_skip || over_capacity;
          key_failed <= !key_skip && over_capacity;
        end

        HOLD: begin
          if (key_take)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Array gate check
  // ---------------------------------------------------------------------------

  // Checked on every clk_core edge: the array clock runs exactly on the
  // edges where an element, scale or broadcast may load
  always_ff @(posedge core_clk) begin
    if (reset_n && lane_open) begin
      assert (array_enable == ((state == IDLE && syndrome_valid) || state == SEED || state == ITERATE))
        else $error("rs_key_equation: array clock %0s its load", array_enable ? "open without" : "closed for");
    end
  end

endmodule
