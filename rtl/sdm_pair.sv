// Pair combiner: max-log over adjacent-symbol hypotheses and the two LLRs of one symbol.
module sdm_pair
  import sdm_pkg::*;
#(
  parameter int CANDIDATES = sdm_pkg::DEFAULT_CANDIDATES
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [CANDIDATES-1:0][METRIC_WIDTH-1:0]    previous_metric,
  input  logic [CANDIDATES-1:0][METRIC_WIDTH-1:0]    current_metric,
  input  logic [LEVEL_INDEX_WIDTH-1:0]               rotation,        // sum of both candidate starts, mod 4
  input  logic                                       cost_valid,
  input  logic [SHIFT_WIDTH-1:0]                     llr_shift,
  output logic [LLR_BYTE_WIDTH-1:0]                  llr_q
);

  logic [CANDIDATES-1:0][CANDIDATES-1:0][COST_WIDTH-1:0] pair_sum;
  logic [LEVELS-1:0][COST_WIDTH-1:0] relative_cost;
  wire  [LEVELS-1:0][COST_WIDTH-1:0] relative_cost_q;
  logic [LEVEL_INDEX_WIDTH-1:0] rotation_q;
  logic found;
  logic [LEVELS-1:0][COST_WIDTH-1:0] adjacent_min;
  logic signed [COST_WIDTH:0] upper_minus_lower;
  logic signed [COST_WIDTH:0] lower_minus_upper;
  logic signed [COST_WIDTH:0] middle_minus_outer;
  logic signed [COST_WIDTH:0] outer_minus_middle;
  logic signed [COST_WIDTH:0] difference1;
  logic signed [COST_WIDTH:0] difference0;
  logic [LLR_BYTE_WIDTH-1:0] llr;

  // PAIR SUMS
  always_comb begin
    for (int a = 0; a < CANDIDATES; a++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        pair_sum[a][c] = {1'b0, previous_metric[a]} + {1'b0, current_metric[c]};
      end
    end
  end

  // COST PER RELATIVE HYPOTHESIS
  // Relative hypothesis r collects the pairs whose candidate offsets add to r mod 4. The data
  // hypothesis is v = r + rotation, which the next stage applies after the minima.
  always_comb begin
    for (int r = 0; r < LEVELS; r++) begin
      relative_cost[r] = NO_PAIR;
      found = 1'b0;
      for (int a = 0; a < CANDIDATES; a++) begin
        for (int c = 0; c < CANDIDATES; c++) begin
          if ((a + c) % LEVELS == r) begin
            if (!found || pair_sum[a][c] < relative_cost[r]) begin
              relative_cost[r] = pair_sum[a][c];
            end
            found = 1'b1;
          end
        end
      end
    end
  end

  // PAIR STAGE REGISTER
  // With two candidates no pair reaches r = 3, so that cost stays a constant and gets no register.
  generate
    for (genvar r = 0; r < LEVELS; r++) begin : g_cost
      if (r <= 2 * (CANDIDATES - 1)) begin : g_pair
        logic [COST_WIDTH-1:0] cost_q;
        always_ff @(posedge clk) begin
          cost_q <= relative_cost[r];
        end
        assign relative_cost_q[r] = cost_q;
      end else begin : g_no_pair
        assign relative_cost_q[r] = NO_PAIR;
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    rotation_q <= rotation;
  end

  // GRAY BIT MINIMA
  // Each Gray bit splits the data hypotheses into two adjacent pairs, {2, 3} against {0, 1} for
  // bit 1 and {1, 2} against {3, 0} for bit 0, so only minima of adjacent relative costs are needed.
  always_comb begin
    for (int r = 0; r < LEVELS; r++) begin
      if (relative_cost_q[(r+1)%LEVELS] < relative_cost_q[r]) begin
        adjacent_min[r] = relative_cost_q[(r+1)%LEVELS];
      end else begin
        adjacent_min[r] = relative_cost_q[r];
      end
    end
  end

  // DIFFERENCES
  // Rotating the hypotheses by one moves each Gray bit onto the other pair family, and by two
  // swaps ones and zeros, so both differences come from the same four subtractions.
  assign upper_minus_lower = {1'b0, adjacent_min[2]} - {1'b0, adjacent_min[0]};
  assign lower_minus_upper = {1'b0, adjacent_min[0]} - {1'b0, adjacent_min[2]};
  assign middle_minus_outer = {1'b0, adjacent_min[1]} - {1'b0, adjacent_min[3]};
  assign outer_minus_middle = {1'b0, adjacent_min[3]} - {1'b0, adjacent_min[1]};

  always_comb begin
    case (rotation_q)
      2'd0: begin
        difference1 = upper_minus_lower;
        difference0 = middle_minus_outer;
      end
      2'd1: begin
        difference1 = middle_minus_outer;
        difference0 = lower_minus_upper;
      end
      2'd2: begin
        difference1 = lower_minus_upper;
        difference0 = outer_minus_middle;
      end
      default: begin
        difference1 = outer_minus_middle;
        difference0 = upper_minus_lower;
      end
    endcase
  end

  // SCALING
  assign llr = {scale_llr(difference1, llr_shift), scale_llr(difference0, llr_shift)};

  // LLR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_q <= '0;
    end else if (cost_valid) begin
      llr_q <= llr;
    end else begin
      llr_q <= '0;
    end
  end

endmodule
