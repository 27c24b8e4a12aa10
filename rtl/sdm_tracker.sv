// Decision-directed tracker: window statistics, serial level and table update, changeover and status.
module sdm_tracker
  import sdm_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_enable,
  input  logic                                          group_valid,          // group in the tile input register
  input  logic                                          track_enable,
  input  logic [OWN_SYMBOLS-1:0][LEVEL_INDEX_WIDTH-1:0] decision,             // distance stage
  input  logic [OWN_SYMBOLS-1:0][SAMPLE_WIDTH-1:0]      sample,
  input  logic [OWN_SYMBOLS-1:0][SAMPLE_WIDTH-1:0]      decided_distance,
  output logic [LEVELS-1:0][SAMPLE_WIDTH-1:0]           level_q,
  output logic                                          table_write_enable,
  output logic [LEVEL_INDEX_WIDTH-1:0]                  table_write_level,
  output logic [BIN_WIDTH-1:0]                          table_write_bin,
  output logic [METRIC_WIDTH-1:0]                       table_write_metric,
  output logic                                          table_copy_q,
  output logic [STATUS_WIDTH-1:0]                       status_word,
  output logic [VERSION_WIDTH-1:0]                      version_q,
  output logic                                          toggle_q
);

  localparam int WINDOW_COUNT_WIDTH = 6;
  localparam int DELAY_WIDTH = 9;
  localparam int GROUP_COUNT_WIDTH = 5;
  localparam int GROUP_SUM_WIDTH = 12;
  localparam int DIVIDEND_WIDTH = 19;
  localparam int DIVISOR_WIDTH = 11;
  localparam int REMAINDER_WIDTH = 10;              // below the largest divisor, 1,024
  localparam int DIVIDE_STEP_WIDTH = 5;
  localparam int GAIN_WIDTH = 15;
  localparam int ROW_VALUE_WIDTH = 27;
  localparam int ROW_STEP_WIDTH = 21;
  localparam int METRIC_SHIFT = 16;

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_ENTRY,
    UPDATE_MEAN,
    UPDATE_SCALE,
    UPDATE_GAIN,
    UPDATE_GAIN_AGAIN,
    UPDATE_ROW
  } update_step_t;

  // WINDOW CONTROL
  logic [WINDOW_COUNT_WIDTH-1:0] window_groups_q;
  logic                          waiting_q;          // window closed, new version not yet in use
  logic [DELAY_WIDTH-1:0]        changeover_count_q;
  logic                          group_taken;
  logic                          group_first;
  logic                          group_last;
  logic                          changeover;

  assign group_taken = group_valid && track_enable && !waiting_q;
  assign group_first = window_groups_q == '0;
  assign group_last = window_groups_q == WINDOW_COUNT_WIDTH'(WINDOW_GROUPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_groups_q <= '0;
    end else if (group_valid && !waiting_q) begin
      if (!track_enable || group_last) begin
        window_groups_q <= '0;
      end else begin
        window_groups_q <= window_groups_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
    end else if (group_taken && group_last) begin
      waiting_q <= 1'b1;
    end else if (changeover) begin
      waiting_q <= 1'b0;
    end
  end

  // The count is 1 one edge after the last group entered the input register, so the
  // changeover edge comes CHANGEOVER_DELAY edges after that group's own edge.
  always_ff @(posedge clk) begin
    if (group_taken && group_last) begin
      changeover_count_q <= DELAY_WIDTH'(1);
    end else if (waiting_q) begin
      changeover_count_q <= changeover_count_q + 1'b1;
    end
  end

  assign changeover = waiting_q && changeover_count_q == DELAY_WIDTH'(CHANGEOVER_DELAY - 1);

  // DISTANCE STAGE FLAGS
  logic take_q;
  logic first_q;
  logic last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= group_taken;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= group_first;
    last_q <= group_last;
  end

  // GROUP SUMS
  logic [OWN_SYMBOLS-1:0]                    counted;
  logic [LEVELS-1:0][OWN_SYMBOLS-1:0]        hit;
  logic [LEVELS-1:0][GROUP_COUNT_WIDTH-1:0]  group_count;
  logic [LEVELS-1:0][GROUP_SUM_WIDTH-1:0]    group_sum;
  logic [LEVELS-1:0][GROUP_SUM_WIDTH-1:0]    group_error;

  always_comb begin
    for (int i = 0; i < OWN_SYMBOLS; i++) begin
      counted[i] = take_q && !(last_q && i == LAST_GROUP_SYMBOLS);
    end
  end

  always_comb begin
    for (int j = 0; j < LEVELS; j++) begin
      for (int i = 0; i < OWN_SYMBOLS; i++) begin
        hit[j][i] = counted[i] && decision[i] == LEVEL_INDEX_WIDTH'(j);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LEVELS; j++) begin
      group_count[j] = '0;
      group_sum[j] = '0;
      group_error[j] = '0;
      for (int i = 0; i < OWN_SYMBOLS; i++) begin
        group_count[j] = group_count[j] + GROUP_COUNT_WIDTH'(hit[j][i]);
        group_sum[j] = group_sum[j] + (GROUP_SUM_WIDTH'(sample[i]) & {GROUP_SUM_WIDTH{hit[j][i]}});
        group_error[j] = group_error[j] + (GROUP_SUM_WIDTH'(decided_distance[i]) & {GROUP_SUM_WIDTH{hit[j][i]}});
      end
    end
  end

  logic                                      group_take_q;
  logic                                      group_first_q;
  logic                                      group_last_q;
  logic [LEVELS-1:0][GROUP_COUNT_WIDTH-1:0]  group_count_q;
  logic [LEVELS-1:0][GROUP_SUM_WIDTH-1:0]    group_sum_q;
  logic [LEVELS-1:0][GROUP_SUM_WIDTH-1:0]    group_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_take_q <= 1'b0;
    end else begin
      group_take_q <= take_q;
    end
  end

  // These capture the tile's longest paths, from the slices' distance stage, so they stay on the free clock.
  always_ff @(posedge clk) begin
    group_first_q <= first_q;
    group_last_q <= last_q;
    group_count_q <= group_count;
    group_sum_q <= group_sum;
    group_error_q <= group_error;
  end

  // WINDOW ACCUMULATORS
  // The first group of a window overwrites them, so a dropped window needs no clear.
  logic [LEVELS-1:0][COUNT_WIDTH-1:0] count_q;
  logic [LEVELS-1:0][SUM_WIDTH-1:0]   sum_q;
  logic [LEVELS-1:0][SUM_WIDTH-1:0]   error_sum_q;
  logic                               update_start;
  logic                               window_clk;

  sdm_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (group_take_q),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < LEVELS; j++) begin
      if (group_first_q) begin
        count_q[j] <= COUNT_WIDTH'(group_count_q[j]);
        sum_q[j] <= SUM_WIDTH'(group_sum_q[j]);
        error_sum_q[j] <= SUM_WIDTH'(group_error_q[j]);
      end else begin
        count_q[j] <= count_q[j] + COUNT_WIDTH'(group_count_q[j]);
        sum_q[j] <= sum_q[j] + SUM_WIDTH'(group_sum_q[j]);
        error_sum_q[j] <= error_sum_q[j] + SUM_WIDTH'(group_error_q[j]);
      end
    end
  end

  assign update_start = group_take_q && group_last_q;

  // UPDATE STATE
  update_step_t update_step_q;

  // SHARED DIVIDER
  // Restoring division, one quotient bit an edge. The dividend shifts out of quotient_q as the
  // quotient bits shift in, and the result stands there in the cycle that divide_done_q is set.
  logic                          divide_start;
  logic [DIVIDEND_WIDTH-1:0]     divide_dividend;
  logic [DIVISOR_WIDTH-1:0]      divide_divisor;
  logic                          divide_busy_q;
  logic                          divide_done_q;
  logic [DIVIDE_STEP_WIDTH-1:0]  divide_step_q;
  logic [DIVIDEND_WIDTH-1:0]     quotient_q;
  logic [REMAINDER_WIDTH-1:0]    remainder_q;
  logic [DIVISOR_WIDTH-1:0]      divisor_q;
  logic [DIVISOR_WIDTH-1:0]      partial;
  logic [DIVISOR_WIDTH:0]        trial;
  logic                          divide_last_step;

  assign partial = {remainder_q, quotient_q[DIVIDEND_WIDTH-1]};
  assign trial = {1'b0, partial} - {1'b0, divisor_q};
  assign divide_last_step = divide_busy_q && divide_step_q == DIVIDE_STEP_WIDTH'(DIVIDEND_WIDTH - 1);

  // Clocked while a division runs and in the cycles that can start one.
  logic divide_load;
  logic divide_clk;

  assign divide_load = divide_busy_q || divide_done_q || update_step_q == UPDATE_ENTRY;

  sdm_clock_gate u_gate_divide (
    .clk         (clk),
    .enable      (divide_load),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (divide_start) begin
      quotient_q <= divide_dividend;
      remainder_q <= '0;
      divisor_q <= divide_divisor;
      divide_step_q <= '0;
    end else if (divide_busy_q) begin
      divide_step_q <= divide_step_q + 1'b1;
      if (trial[DIVISOR_WIDTH]) begin
        remainder_q <= partial[REMAINDER_WIDTH-1:0];
        quotient_q <= {quotient_q[DIVIDEND_WIDTH-2:0], 1'b0};
      end else begin
        remainder_q <= trial[REMAINDER_WIDTH-1:0];
        quotient_q <= {quotient_q[DIVIDEND_WIDTH-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy_q <= 1'b0;
      divide_done_q <= 1'b0;
    end else begin
      divide_done_q <= divide_last_step;
      if (divide_start) begin
        divide_busy_q <= 1'b1;
      end else if (divide_last_step) begin
        divide_busy_q <= 1'b0;
      end
    end
  end

  // UPDATE SEQUENCE
  // Levels 0 to 3 in turn: mean, mean absolute error, gain G = 333772 / A / A, then the row.
  logic [LEVEL_INDEX_WIDTH-1:0]         update_level_q;
  logic [LEVELS-1:0][SAMPLE_WIDTH-1:0]  level_next_q;
  logic [LEVELS-1:0][SAMPLE_WIDTH-1:0]  error_q;            // mean absolute error A, quarter LSB
  logic [GAIN_WIDTH-1:0]                gain_q;
  logic [ROW_VALUE_WIDTH-1:0]           row_value_q;        // (4b + 1)^2 x G
  logic [ROW_STEP_WIDTH-1:0]            row_step_q;         // (4b + 3) x G, an eighth of the step
  logic [BIN_WIDTH-1:0]                 row_bin_q;
  logic [COUNT_WIDTH-1:0]               level_count;
  logic [SUM_WIDTH-1:0]                 level_sum;
  logic [SUM_WIDTH-1:0]                 level_error_sum;
  logic [SAMPLE_WIDTH-1:0]              level_error;
  logic                                 enough;
  logic [SAMPLE_WIDTH-1:0]              error_limited;
  logic                                 row_last;

  assign level_count = count_q[update_level_q];
  assign level_sum = sum_q[update_level_q];
  assign level_error_sum = error_sum_q[update_level_q];
  assign level_error = error_q[update_level_q];
  assign enough = level_count >= COUNT_WIDTH'(MIN_COUNT);
  assign row_last = row_bin_q == BIN_WIDTH'(BINS - 1);

  always_comb begin
    if (quotient_q > DIVIDEND_WIDTH'(ERROR_MAX)) begin
      error_limited = SAMPLE_WIDTH'(ERROR_MAX);
    end else if (quotient_q < DIVIDEND_WIDTH'(ERROR_MIN)) begin
      error_limited = SAMPLE_WIDTH'(ERROR_MIN);
    end else begin
      error_limited = quotient_q[SAMPLE_WIDTH-1:0];
    end
  end

  // divider operands
  always_comb begin
    divide_start = 1'b0;
    divide_dividend = DIVIDEND_WIDTH'(TABLE_NUMERATOR);
    divide_divisor = DIVISOR_WIDTH'(level_error);
    case (update_step_q)
      UPDATE_ENTRY: begin
        divide_start = 1'b1;
        if (enough) begin
          divide_dividend = DIVIDEND_WIDTH'(level_sum) + DIVIDEND_WIDTH'(level_count[COUNT_WIDTH-1:1]);
          divide_divisor = level_count;
        end
      end
      UPDATE_MEAN: begin
        divide_start = divide_done_q;
        divide_dividend = {level_error_sum, 2'b00};
        divide_divisor = level_count;
      end
      UPDATE_SCALE: begin
        divide_start = divide_done_q;
        divide_divisor = DIVISOR_WIDTH'(error_limited);
      end
      UPDATE_GAIN: begin
        divide_start = divide_done_q;
        divide_dividend = quotient_q;
      end
      default: begin
        divide_start = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_step_q <= UPDATE_IDLE;
    end else begin
      case (update_step_q)
        UPDATE_IDLE: begin
          if (update_start) begin
            update_step_q <= UPDATE_ENTRY;
          end
        end
        UPDATE_ENTRY: begin
          update_step_q <= enough ? UPDATE_MEAN : UPDATE_GAIN;
        end
        UPDATE_MEAN: begin
          if (divide_done_q) begin
            update_step_q <= UPDATE_SCALE;
          end
        end
        UPDATE_SCALE: begin
          if (divide_done_q) begin
            update_step_q <= UPDATE_GAIN;
          end
        end
        UPDATE_GAIN: begin
          if (divide_done_q) begin
            update_step_q <= UPDATE_GAIN_AGAIN;
          end
        end
        UPDATE_GAIN_AGAIN: begin
          if (divide_done_q) begin
            update_step_q <= UPDATE_ROW;
          end
        end
        UPDATE_ROW: begin
          if (row_last) begin
            update_step_q <= (update_level_q == LEVEL_INDEX_WIDTH'(LEVELS - 1)) ? UPDATE_IDLE : UPDATE_ENTRY;
          end
        end
        default: begin
          update_step_q <= UPDATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (update_step_q == UPDATE_IDLE) begin
      update_level_q <= '0;
    end else if (update_step_q == UPDATE_ROW && row_last) begin
      update_level_q <= update_level_q + 1'b1;
    end
  end

  // RESULT AND ROW CLOCKS
  // Results load only at an entry or when a division ends, the row registers only then and while the row is
  // written. error_q has a reset, which is taken from the pin and not from a register.
  logic result_load;
  logic result_clk;
  logic row_load;
  logic row_clk;

  assign result_load = update_step_q == UPDATE_ENTRY || divide_done_q || !rst_n;
  assign row_load = update_step_q == UPDATE_ROW || divide_done_q;

  sdm_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  sdm_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  // new levels and errors
  always_ff @(posedge result_clk) begin
    if (update_step_q == UPDATE_ENTRY && !enough) begin
      level_next_q[update_level_q] <= level_q[update_level_q];
    end else if (update_step_q == UPDATE_MEAN && divide_done_q) begin
      level_next_q[update_level_q] <= quotient_q[SAMPLE_WIDTH-1:0];
    end
  end

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      error_q <= {LEVELS{INITIAL_ERROR}};
    end else if (update_step_q == UPDATE_SCALE && divide_done_q) begin
      error_q[update_level_q] <= error_limited;
    end
  end

  always_ff @(posedge result_clk) begin
    if (update_step_q == UPDATE_GAIN_AGAIN && divide_done_q) begin
      gain_q <= quotient_q[GAIN_WIDTH-1:0];
    end
  end

  // table row by running sums
  // (4(b+1) + 1)^2 - (4b + 1)^2 = 8 x (4b + 3), so the step is kept in eighths and grows by 4G a bin.
  always_ff @(posedge row_clk) begin
    if (update_step_q == UPDATE_GAIN_AGAIN && divide_done_q) begin
      row_value_q <= ROW_VALUE_WIDTH'(quotient_q[GAIN_WIDTH-1:0]);
      row_step_q <= (ROW_STEP_WIDTH'(quotient_q[GAIN_WIDTH-1:0]) << 1) + ROW_STEP_WIDTH'(quotient_q[GAIN_WIDTH-1:0]);
      row_bin_q <= '0;
    end else if (update_step_q == UPDATE_ROW) begin
      row_value_q <= row_value_q + (ROW_VALUE_WIDTH'(row_step_q) << 3);
      row_step_q <= row_step_q + (ROW_STEP_WIDTH'(gain_q) << 2);
      row_bin_q <= row_bin_q + 1'b1;
    end
  end

  // SHADOW TABLE WRITE
  assign table_write_enable = update_step_q == UPDATE_ROW;
  assign table_write_level = update_level_q;
  assign table_write_bin = row_bin_q;
  assign table_write_metric = (row_value_q[ROW_VALUE_WIDTH-1:METRIC_SHIFT+METRIC_WIDTH] != '0) ? METRIC_MAX : row_value_q[METRIC_SHIFT+:METRIC_WIDTH];

  // CHANGEOVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= INITIAL_LEVELS;
      version_q <= '0;
      table_copy_q <= 1'b0;
    end else begin
      table_copy_q <= changeover;
      if (changeover) begin
        level_q <= level_next_q;
        version_q <= version_q + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // CHANGEOVER CHECK
  // Gate-level runs start from all ones or random values, so the check starts when the first reset ends.
  bit          reset_seen = 1'b0;
  bit          reset_done = 1'b0;
  int unsigned window_end_age = 0;       // edges since the last group of a window was taken

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      reset_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    window_end_age <= (group_taken && group_last) ? 1 : window_end_age + 1;
  end

  // The changeover edge comes CHANGEOVER_DELAY edges after the last group's own edge, with the update finished.
  changeover_on_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    changeover |-> window_end_age == CHANGEOVER_DELAY - 1 && update_step_q == UPDATE_IDLE);
`endif

  // STATUS
  // The toggle also changes on the first edge out of reset, so that the initial status is captured.
  logic status_started_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_started_q <= 1'b0;
      toggle_q <= 1'b0;
    end else begin
      status_started_q <= 1'b1;
      if (!status_started_q || changeover) begin
        toggle_q <= !toggle_q;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LEVELS; j++) begin
      status_word[8*j+:8] = {1'b0, level_q[j]};
    end
  end

endmodule
