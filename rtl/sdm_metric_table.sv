// Live and shadow metric tables with the candidate read ports of every slice.
module sdm_metric_table
  import sdm_pkg::*;
#(
  parameter int CANDIDATES = sdm_pkg::DEFAULT_CANDIDATES,
  localparam int STARTS = start_count(CANDIDATES),
  localparam int START_WIDTH = start_width(CANDIDATES)
) (
  input  logic                                                    clk,
  input  logic                                                    rst_n,
  input  logic                                                    test_enable,
  input  logic                                                    write_enable,
  input  logic [LEVEL_INDEX_WIDTH-1:0]                            write_level,
  input  logic [BIN_WIDTH-1:0]                                    write_bin,
  input  logic [METRIC_WIDTH-1:0]                                 write_metric,
  input  logic                                                    copy,
  input  logic [SLICES-1:0][START_WIDTH-1:0]                      start,
  input  logic [SLICES-1:0][CANDIDATES-1:0][BIN_WIDTH-1:0]        bin,
  output logic [SLICES-1:0][CANDIDATES-1:0][METRIC_WIDTH-1:0]     metric_q
);

  logic [LEVELS-1:0][BINS-1:0][METRIC_WIDTH-1:0] live_q;
  logic [LEVELS-1:0][BINS-1:0][METRIC_WIDTH-1:0] shadow;
  logic [SLICES-1:0][CANDIDATES-1:0][METRIC_WIDTH-1:0] metric;

  // SHADOW TABLE
  // Each level is clocked only in the cycles that write one of its bins. Every rewrite fills all 64 entries
  // before the copy, so the shadow needs no reset.
  generate
    for (genvar j = 0; j < LEVELS; j++) begin : g_level
      logic                                 row_write;
      logic                                 row_clk;
      logic [BINS-1:0][METRIC_WIDTH-1:0]    row_q;

      assign row_write = write_enable && write_level == LEVEL_INDEX_WIDTH'(j);

      sdm_clock_gate u_gate_shadow (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        for (int b = 0; b < BINS; b++) begin
          if (write_bin == BIN_WIDTH'(b)) begin
            row_q[b] <= write_metric;
          end
        end
      end

      assign shadow[j] = row_q;
    end
  endgenerate

  // LIVE TABLE
  // Clocked on the copy and while rst_n is asserted. The reset term comes straight from the pin, since a
  // registered one would let the first edge after reset load the shadow, which is unknown after power-up.
  logic live_load;
  logic live_clk;

  assign live_load = copy || !rst_n;

  sdm_clock_gate u_gate_live (
    .clk         (clk),
    .enable      (live_load),
    .test_enable (test_enable),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (!rst_n) begin
      live_q <= {LEVELS{INITIAL_ROW}};
    end else begin
      live_q <= shadow;
    end
  end

  // READ PORTS
  // Port k of a slice reads level start + k, so it only sees the STARTS rows that it can reach.
  generate
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      for (genvar k = 0; k < CANDIDATES; k++) begin : g_port
        logic [STARTS-1:0][METRIC_WIDTH-1:0] entry;

        always_comb begin
          for (int s = 0; s < STARTS; s++) begin
            entry[s] = live_q[s+k][bin[slice][k]];
          end
        end

        always_comb begin
          metric[slice][k] = entry[STARTS-1];
          for (int s = 0; s < STARTS - 1; s++) begin
            if (start[slice] == START_WIDTH'(s)) begin
              metric[slice][k] = entry[s];
            end
          end
        end
      end
    end
  endgenerate

  // METRIC LOOKUP REGISTER
  always_ff @(posedge clk) begin
    metric_q <= metric;
  end

endmodule
