// Branch-metric slice: distances, bins, candidate levels and hard decision of one sample.
module sdm_slice
  import sdm_pkg::*;
#(
  parameter int CANDIDATES = sdm_pkg::DEFAULT_CANDIDATES,
  localparam int STARTS = start_count(CANDIDATES),
  localparam int START_WIDTH = start_width(CANDIDATES)
) (
  input  logic                                        clk,
  input  logic [SAMPLE_WIDTH-1:0]                     sample,
  input  logic [LEVELS-1:0][SAMPLE_WIDTH-1:0]         level,
  output logic [CANDIDATES-1:0][BIN_WIDTH-1:0]        bin_q,
  output logic [START_WIDTH-1:0]                      start_q,
  output logic [LEVEL_INDEX_WIDTH-1:0]                decision_q,
  output logic [SAMPLE_WIDTH-1:0]                     decided_distance_q,
  output logic [SAMPLE_WIDTH-1:0]                     sample_q
);

  logic [START_WIDTH-1:0]                  start;
  logic [CANDIDATES-1:0][SAMPLE_WIDTH-1:0] candidate_level;
  logic [CANDIDATES-1:0][SAMPLE_WIDTH-1:0] candidate_distance;
  logic [CANDIDATES-1:0][BIN_WIDTH-1:0]    bin;
  logic [LEVEL_INDEX_WIDTH-1:0]            best;
  logic [SAMPLE_WIDTH-1:0]                 best_distance;
  logic [LEVEL_INDEX_WIDTH-1:0]            decision;

  // CANDIDATE START
  generate
    if (CANDIDATES == 2) begin : g_start_two
      always_comb begin
        if (sample < level[1]) begin
          start = 2'd0;
        end else if (sample < level[2]) begin
          start = 2'd1;
        end else begin
          start = 2'd2;
        end
      end
    end else begin : g_start_three
      logic [SAMPLE_WIDTH:0] double_sample;
      logic [SAMPLE_WIDTH:0] outer_sum;
      assign double_sample = {sample, 1'b0};
      assign outer_sum = {1'b0, level[0]} + {1'b0, level[LEVELS-1]};
      assign start = (double_sample < outer_sum) ? 1'b0 : 1'b1;
    end
  endgenerate

  // CANDIDATE DISTANCES AND BINS
  // Only the K candidate levels are selected and measured.
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_level[k] = level[STARTS-1+k];
      for (int s = 0; s < STARTS - 1; s++) begin
        if (start == START_WIDTH'(s)) begin
          candidate_level[k] = level[s+k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      if (sample >= candidate_level[k]) begin
        candidate_distance[k] = sample - candidate_level[k];
      end else begin
        candidate_distance[k] = candidate_level[k] - sample;
      end
      if (candidate_distance[k][SAMPLE_WIDTH-1:BIN_WIDTH+1] != '0) begin
        bin[k] = BIN_WIDTH'(BINS - 1);
      end else begin
        bin[k] = candidate_distance[k][BIN_WIDTH:1];
      end
    end
  end

  // HARD DECISION
  // A later candidate wins only when strictly nearer, so ties go to the lower level.
  always_comb begin
    best = '0;
    best_distance = candidate_distance[0];
    for (int k = 1; k < CANDIDATES; k++) begin
      if (candidate_distance[k] < best_distance) begin
        best = LEVEL_INDEX_WIDTH'(k);
        best_distance = candidate_distance[k];
      end
    end
  end

  assign decision = LEVEL_INDEX_WIDTH'(start) + best;

  // DISTANCE STAGE REGISTER
  always_ff @(posedge clk) begin
    bin_q <= bin;
    start_q <= start;
    decision_q <= decision;
    decided_distance_q <= best_distance;
    sample_q <= sample;
  end

endmodule
