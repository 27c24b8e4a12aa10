// Sizes, reset values and table arithmetic shared by the demapper tile.
package sdm_pkg;

  // SIZES
  localparam int SAMPLE_WIDTH = 7;
  localparam int OWN_SYMBOLS = 25;
  localparam int SLICES = OWN_SYMBOLS + 1;          // the preceding symbol and the own symbols
  localparam int LEVELS = 4;
  localparam int LEVEL_INDEX_WIDTH = 2;
  localparam int BINS = 16;
  localparam int BIN_WIDTH = 4;
  localparam int METRIC_WIDTH = 6;
  localparam int COST_WIDTH = 7;
  localparam int LLR_WIDTH = 4;
  localparam int LLR_BYTE_WIDTH = 2 * LLR_WIDTH;
  localparam int SHIFT_WIDTH = 2;
  localparam int DEFAULT_CANDIDATES = 2;            // K, 2 or 3

  // METRICS AND LLRS
  localparam logic [METRIC_WIDTH-1:0] METRIC_MAX = 6'd63;
  localparam logic [COST_WIDTH-1:0] NO_PAIR = 7'd127;
  localparam logic signed [COST_WIDTH:0] LLR_MAX = 8'sd7;

  // TRACKER
  localparam int WINDOW_GROUPS = 41;
  localparam int LAST_GROUP_SYMBOLS = 24;           // own symbols counted in the last group of a window
  localparam int MIN_COUNT = 16;
  localparam int ERROR_MIN = 4;
  localparam int ERROR_MAX = 127;
  localparam int CHANGEOVER_DELAY = 512;
  localparam int TABLE_NUMERATOR = 333772;
  localparam int COUNT_WIDTH = 11;                  // up to 1,024 symbols a window
  localparam int SUM_WIDTH = 17;                    // up to 1,024 x 127
  localparam int VERSION_WIDTH = 4;
  localparam int STATUS_WIDTH = 32;

  // RESET STATE
  localparam logic [LEVELS-1:0][SAMPLE_WIDTH-1:0] INITIAL_LEVELS = {7'd112, 7'd80, 7'd48, 7'd16};
  localparam logic [SAMPLE_WIDTH-1:0] INITIAL_ERROR = 7'd16;

  // CANDIDATE STARTS
  function automatic int start_count(input int candidates);
    return LEVELS - candidates + 1;
  endfunction

  function automatic int start_width(input int candidates);
    return (start_count(candidates) > 2) ? 2 : 1;
  endfunction

  // TABLE ROW
  // Used for reset values only. The tracker builds the same row with a divider and running sums.
  function automatic logic [BINS-1:0][METRIC_WIDTH-1:0] table_row(input int error);
    int gain;
    int entry;
    logic [BINS-1:0][METRIC_WIDTH-1:0] row;
    gain = TABLE_NUMERATOR / (error * error);
    for (int bin = 0; bin < BINS; bin++) begin
      entry = ((4 * bin + 1) * (4 * bin + 1) * gain) / 65536;
      if (entry > 63) begin
        entry = 63;
      end
      row[bin] = METRIC_WIDTH'(entry);
    end
    return row;
  endfunction

  localparam logic [BINS-1:0][METRIC_WIDTH-1:0] INITIAL_ROW = table_row(int'(INITIAL_ERROR));

  // LLR SCALING
  function automatic logic [LLR_WIDTH-1:0] scale_llr(input logic signed [COST_WIDTH:0] difference,
                                                     input logic [SHIFT_WIDTH-1:0] shift);
    logic signed [COST_WIDTH:0] shifted;
    shifted = difference >>> shift;
    if (shifted > LLR_MAX) begin
      return LLR_WIDTH'(LLR_MAX);
    end
    if (shifted < -LLR_MAX) begin
      return LLR_WIDTH'(-LLR_MAX);
    end
    return shifted[LLR_WIDTH-1:0];
  endfunction

endpackage
