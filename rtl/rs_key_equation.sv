// ---------------------------------------------------------------------------
// rs_key_equation.sv : Berlekamp-Massey with erasures, evaluator polynomial
// ---------------------------------------------------------------------------

module rs_key_equation
  import dmx_pkg::*;
(
  input  logic                           clk,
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

  // Locator and evaluator to the search stage
  output logic                           key_valid,
  output logic [6:0]                     key_row,
  output logic [MAX_PARITY:0][7:0]       lambda,
  output logic [MAX_PARITY-1:0][7:0]     omega,
  output logic [6:0]                     key_degree,
  output logic                           key_skip,
  output logic                           key_failed,
  input  logic                           key_take
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ADVANCE,
    DISCREPANCY,
    UPDATE,
    EVALUATOR,
    HOLD
  } key_state_t;

  key_state_t                 state;
  logic [6:0]                 step;
  logic [7:0]                 scale;
  logic [7:0]                 delta;
  logic                       swap_allowed;
  logic [MAX_PARITY-1:0][7:0] queue;
  logic [MAX_PARITY:0][7:0]   window;
  logic [MAX_PARITY:0][7:0]   auxiliary;

  logic [6:0]                 parity;
  logic [MAX_PARITY:0][7:0]   product;
  logic [7:0]                 dot;
  logic                       syndromes_zero;
  logic                       shift;
  logic                       last_step;
  logic                       swap;
  logic                       over_capacity;
  logic                       capacity_exceeded;

  assign parity        = parity_count(kcode);
  assign syndrome_take = state == IDLE && syndrome_valid;
  assign key_valid     = state == HOLD;
  assign last_step     = step == parity - 7'd1;
  assign swap          = delta != 8'd0 && swap_allowed;
  assign over_capacity = {1'b0, key_degree, 1'b0} - {1'b0, erase_count} > 9'(parity);

  // Every iteration but the last shifts the next syndrome in, so the queue
  // has turned exactly once when the evaluator starts.
  assign shift = state == ADVANCE
              || (state == UPDATE && !last_step)
              || (state == EVALUATOR && step < parity);

  for (genvar i = 0; i < MAX_PARITY; i++) begin : gen_omega
    assign omega[i] = auxiliary[i];
  end

  // ---------------------------------------------------------------------------
  // Discrepancy and evaluator coefficient
  // ---------------------------------------------------------------------------

  // One multiplier per coefficient serves both cycles of an iteration: it
  // forms lambda_i S_(r-i) for the discrepancy, with the window holding
  // S_(r-i) at i, and scale lambda_i for the update.
  for (genvar i = 0; i <= MAX_PARITY; i++) begin : gen_product
    assign product[i] = gf_mul(lambda[i], state == UPDATE ? scale : window[i]);
  end

  always_comb begin
    logic [7:0][MAX_PARITY:0] product_bits;
    for (int i = 0; i <= MAX_PARITY; i++)
      for (int b = 0; b < 8; b++)
        product_bits[b][i] = product[i][b];
    for (int b = 0; b < 8; b++)
      dot[b] = ^product_bits[b];
  end

  always_comb begin
    syndromes_zero = 1'b1;
    for (int j = 0; j < MAX_PARITY; j++) begin
      if (7'(j) < parity && queue[j] != 8'd0)
        syndromes_zero = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state        <= IDLE;
      step         <= 7'd0;
      key_row      <= 7'd0;
      key_degree   <= 7'd0;
      key_skip     <= 1'b0;
      key_failed   <= 1'b0;
      scale        <= 8'd0;
      swap_allowed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (syndrome_valid) begin
            state      <= CHECK;
            key_row    <= syndrome_row;
            key_degree <= erase_count[6:0];
            key_skip   <= 1'b0;
            key_failed <= 1'b0;
            scale      <= 8'd1;
            step       <= 7'd0;
          end
        end

        // A row with zero syndromes still runs the iterations, with key_skip
        // set, so that every row of a frame holds the stage equally long. A
        // short first row let the search start early, and the lane's next
        // row then reached the search late.
        CHECK: begin
          if (erase_count > 8'(parity)) begin
            state      <= HOLD;
            key_skip   <= 1'b1;
            key_failed <= !syndromes_zero;
            if (syndromes_zero)
              key_degree <= 7'd0;
          end else begin
            key_skip <= syndromes_zero;
            if (syndromes_zero)
              key_degree <= 7'd0;
            if (erase_count == 8'(parity))
              state <= EVALUATOR;
            else
              state <= ADVANCE;
          end
        end

        // Shift S_0 to S_f in before the first iteration r = f
        ADVANCE: begin
          if (8'(step) == erase_count)
            state <= DISCREPANCY;
          else
            step <= step + 7'd1;
        end

        DISCREPANCY: begin
          state        <= UPDATE;
          swap_allowed <= {key_degree, 1'b0} <= 8'(step) + erase_count;
        end

        UPDATE: begin
          if (swap) begin
            key_degree <= 7'(8'(step) + 8'd1 + erase_count - 8'(key_degree));
            scale      <= delta;
          end
          if (last_step) begin
            state <= EVALUATOR;
            step  <= 7'd0;
          end else begin
            state <= DISCREPANCY;
            step  <= step + 7'd1;
          end
        end

        EVALUATOR: begin
          step <= step + 7'd1;
          if (step == parity + 7'd1) begin
            state      <= HOLD;
            key_skip   <= key_skip || capacity_exceeded;
            key_failed <= !key_skip && capacity_exceeded;
          end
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
  // Polynomial registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == DISCREPANCY || state == EVALUATOR)
      delta <= dot;
  end

  // The degree is final once the evaluator starts, which takes at least two
  // cycles, so the capacity check is registered to keep its adder off the
  // state update.
  always_ff @(posedge clk) begin
    capacity_exceeded <= over_capacity;
  end

  // Syndrome queue turns over the first n-k entries
  always_ff @(posedge clk) begin
    if (syndrome_take) begin
      queue <= syndromes;
    end else if (shift) begin
      for (int j = 0; j < MAX_PARITY - 1; j++)
        queue[j] <= 7'(j) == parity - 7'd1 ? queue[0] : queue[j + 1];
      queue[MAX_PARITY - 1] <= queue[0];
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_take || (state == UPDATE && last_step)) begin
      for (int i = 0; i <= MAX_PARITY; i++)
        window[i] <= 8'd0;
    end else if (shift) begin
      window[0] <= queue[0];
      for (int i = 1; i <= MAX_PARITY; i++)
        window[i] <= window[i - 1];
    end
  end

  // Inversionless update: lambda = scale lambda + delta x B
  always_ff @(posedge clk) begin
    if (syndrome_take) begin
      lambda <= gamma;
    end else if (state == UPDATE) begin
      lambda[0] <= product[0];
      for (int i = 1; i <= MAX_PARITY; i++)
        lambda[i] <= product[i] ^ gf_mul(delta, auxiliary[i - 1]);
    end
  end

  // B, and the evaluator once the iterations are over: omega_i enters at
  // n-k-1 and moves down, so omega_0 ends at entry 0.
  always_ff @(posedge clk) begin
    if (syndrome_take) begin
      auxiliary <= gamma;
    end else if (state == UPDATE) begin
      if (swap) begin
        auxiliary <= lambda;
      end else begin
        auxiliary[0] <= 8'd0;
        for (int i = 1; i <= MAX_PARITY; i++)
          auxiliary[i] <= auxiliary[i - 1];
      end
    end else if (state == EVALUATOR && step >= 7'd2) begin
      for (int i = 0; i < MAX_PARITY; i++) begin
        if (7'(i) == parity - 7'd1)
          auxiliary[i] <= delta;
        else if (7'(i) < parity - 7'd1)
          auxiliary[i] <= auxiliary[i + 1];
        else
          auxiliary[i] <= 8'd0;
      end
      auxiliary[MAX_PARITY] <= 8'd0;
    end
  end

endmodule
