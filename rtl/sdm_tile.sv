// Demapper tile: 25 symbols of one lane quarter to decisions, LLRs and tracked levels.
module sdm_tile
  import sdm_pkg::*;
#(
  parameter int CANDIDATES = sdm_pkg::DEFAULT_CANDIDATES,
  localparam int START_WIDTH = start_width(CANDIDATES)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  smp_valid,
  input  logic [SLICES*SAMPLE_WIDTH-1:0]        smp,
  output logic [OWN_SYMBOLS*2-1:0]              dec,
  output logic                                  llr_valid,
  output logic [OWN_SYMBOLS*LLR_BYTE_WIDTH-1:0] llr,
  input  logic                                  cfg_track_en,
  input  logic [SHIFT_WIDTH-1:0]                cfg_llr_shift,
  output logic [STATUS_WIDTH-1:0]               sts_word,
  output logic [VERSION_WIDTH-1:0]              sts_version,
  output logic                                  sts_toggle,
  input  logic                                  scan_en,
  input  logic [3:0]                            scan_in,
  output logic [3:0]                            scan_out
);

  // TILE INPUT REGISTER
  logic [SLICES-1:0][SAMPLE_WIDTH-1:0] sample_q;
  logic                                input_valid_q;

  always_ff @(posedge clk) begin
    sample_q <= smp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= smp_valid;
    end
  end

  // SLICES
  logic [LEVELS-1:0][SAMPLE_WIDTH-1:0]                 level;
  logic [SLICES-1:0][CANDIDATES-1:0][BIN_WIDTH-1:0]    slice_bin;
  logic [SLICES-1:0][START_WIDTH-1:0]                  slice_start;
  logic [SLICES-1:0][LEVEL_INDEX_WIDTH-1:0]            slice_decision;
  logic [SLICES-1:0][SAMPLE_WIDTH-1:0]                 slice_distance;
  logic [SLICES-1:0][SAMPLE_WIDTH-1:0]                 slice_sample;
  logic                                                distance_valid_q;

  generate
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      sdm_slice #(
        .CANDIDATES         (CANDIDATES)
      ) u_slice (
        .clk                (clk),
        .sample             (sample_q[slice]),
        .level              (level),
        .bin_q              (slice_bin[slice]),
        .start_q            (slice_start[slice]),
        .decision_q         (slice_decision[slice]),
        .decided_distance_q (slice_distance[slice]),
        .sample_q           (slice_sample[slice])
      );
    end
  endgenerate

  // The preceding symbol only feeds the pair combiner of own symbol 0.
  logic preceding_unused;
  assign preceding_unused = ^{slice_decision[0], slice_distance[0], slice_sample[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_valid_q <= 1'b0;
    end else begin
      distance_valid_q <= input_valid_q;
    end
  end

  // TRACKER
  logic                         table_write_enable;
  logic [LEVEL_INDEX_WIDTH-1:0] table_write_level;
  logic [BIN_WIDTH-1:0]         table_write_bin;
  logic [METRIC_WIDTH-1:0]      table_write_metric;
  logic                         table_copy;

  sdm_tracker u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .group_valid        (input_valid_q),
    .track_enable       (cfg_track_en),
    .decision           (slice_decision[SLICES-1:1]),
    .sample             (slice_sample[SLICES-1:1]),
    .decided_distance   (slice_distance[SLICES-1:1]),
    .level_q            (level),
    .table_write_enable (table_write_enable),
    .table_write_level  (table_write_level),
    .table_write_bin    (table_write_bin),
    .table_write_metric (table_write_metric),
    .table_copy_q       (table_copy),
    .status_word        (sts_word),
    .version_q          (sts_version),
    .toggle_q           (sts_toggle)
  );

  // METRIC TABLE
  logic [SLICES-1:0][CANDIDATES-1:0][METRIC_WIDTH-1:0] metric;

  sdm_metric_table #(
    .CANDIDATES   (CANDIDATES)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (table_write_enable),
    .write_level  (table_write_level),
    .write_bin    (table_write_bin),
    .write_metric (table_write_metric),
    .copy         (table_copy),
    .start        (slice_start),
    .bin          (slice_bin),
    .metric_q     (metric)
  );

  // DECISION REGISTER
  logic [OWN_SYMBOLS-1:0][LEVEL_INDEX_WIDTH-1:0] decision_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_q <= '0;
    end else if (distance_valid_q) begin
      decision_q <= slice_decision[SLICES-1:1];
    end else begin
      decision_q <= '0;
    end
  end

  assign dec = decision_q;

  // PAIR ROTATION
  // Offsets from both candidate starts, so the combiner can index its hypotheses.
  logic [OWN_SYMBOLS-1:0][LEVEL_INDEX_WIDTH-1:0] rotation_q;
  logic                                          lookup_valid_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < OWN_SYMBOLS; i++) begin
      rotation_q[i] <= LEVEL_INDEX_WIDTH'(slice_start[i]) + LEVEL_INDEX_WIDTH'(slice_start[i+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= distance_valid_q;
    end
  end

  // PAIR COMBINERS
  logic [OWN_SYMBOLS-1:0][LLR_BYTE_WIDTH-1:0] symbol_llr;
  logic                                       pair_valid_q;
  logic                                       llr_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      llr_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= lookup_valid_q;
      llr_valid_q <= pair_valid_q;
    end
  end

  generate
    for (genvar i = 0; i < OWN_SYMBOLS; i++) begin : g_pair
      sdm_pair #(
        .CANDIDATES      (CANDIDATES)
      ) u_pair (
        .clk             (clk),
        .rst_n           (rst_n),
        .previous_metric (metric[i]),
        .current_metric  (metric[i+1]),
        .rotation        (rotation_q[i]),
        .cost_valid      (pair_valid_q),
        .llr_shift       (cfg_llr_shift),
        .llr_q           (symbol_llr[i])
      );
    end
  endgenerate

  assign llr = symbol_llr;
  assign llr_valid = llr_valid_q;

  // SCAN
  // Chains are stitched in the layout, so the RTL only ties the outputs low. The clock gates take scan_en.
  logic scan_unused;
  assign scan_unused = ^scan_in;
  assign scan_out = '0;

endmodule
