// Clock-side control of the tiles: clock enable, reset hold, quiet and accept.
module sdm_tile_ctrl #(
  parameter int TILES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run_request,        // apb_clk domain
  input  logic             quiet_request,      // apb_clk domain
  output logic [TILES-1:0] tile_clock_enable,
  output logic [TILES-1:0] tile_reset_n,
  output logic             accept,             // distribution takes groups
  output logic             return_enable,      // return registers take tile outputs
  output logic             datapath_open,      // distribution and return registers clocked
  output logic             report_up,
  output logic             report_quiet,
  output logic             report_active,
  output logic             report_running
);

  // STATES
  localparam logic [1:0] STOP = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] HALT = 2'd3;

  // The reset is held for 18 tile clock edges in START. With the reset and request synchronizers
  // in front, this makes the group sampled at edge 24 after rst_n the first one accepted.
  localparam logic [4:0] HOLD_LAST = 5'd17;
  localparam logic [4:0] HALT_LAST = 5'd3;

  // Cycles from the last accepted group at the input register to its LLRs at the output register
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  logic       run_seen;
  logic       quiet_seen;
  logic [1:0] state_q;
  logic [1:0] state_next;
  logic [4:0] count_q;
  logic [4:0] count_next;
  logic [2:0] drain_q;
  logic [2:0] drain_next;
  logic       clock_enable_next;
  logic       reset_release_next;
  logic       accept_next;
  logic       return_enable_next;

  // REQUEST SYNCHRONIZERS
  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_run (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(run_request),
    .data_out(run_seen)
  );

  sdm_sync #(.RESET_VALUE(1'b1)) u_sync_quiet (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(quiet_request),
    .data_out(quiet_seen)
  );

  // SEQUENCE
  always_comb begin
    state_next = state_q;
    count_next = count_q;
    case (state_q)
      STOP: begin
        if (run_seen) begin
          state_next = START;
          count_next = '0;
        end
      end
      START: begin
        if (!run_seen) begin
          state_next = HALT;
          count_next = '0;
        end else if (count_q == HOLD_LAST) begin
          state_next = RUN;
        end else begin
          count_next = count_q + 5'd1;
        end
      end
      RUN: begin
        if (!run_seen) begin
          state_next = HALT;
          count_next = '0;
        end
      end
      default: begin
        if (count_q == HALT_LAST) begin
          state_next = STOP;
        end else begin
          count_next = count_q + 5'd1;
        end
      end
    endcase
  end

  assign clock_enable_next = (state_next != STOP);
  assign reset_release_next = (state_next == RUN);
  assign accept_next = reset_release_next && !quiet_seen;

  // Return registers stay open until the last accepted group has left them.
  always_comb begin
    drain_next = '0;
    return_enable_next = 1'b0;
    if (accept_next) begin
      drain_next = DRAIN_CYCLES;
      return_enable_next = 1'b1;
    end else if (reset_release_next && drain_q != '0) begin
      drain_next = drain_q - 3'd1;
      return_enable_next = 1'b1;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STOP;
      count_q <= '0;
      drain_q <= '0;
      tile_clock_enable <= '0;
      datapath_open <= 1'b0;
      tile_reset_n <= '0;
      accept <= 1'b0;
      return_enable <= 1'b0;
    end else begin
      state_q <= state_next;
      count_q <= count_next;
      drain_q <= drain_next;
      tile_clock_enable <= {TILES{clock_enable_next}};
      datapath_open <= clock_enable_next;
      tile_reset_n <= {TILES{reset_release_next}};
      accept <= accept_next;
      return_enable <= return_enable_next;
    end
  end

  // REPORTS TO THE SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_up <= 1'b0;
      report_quiet <= 1'b1;
      report_active <= 1'b0;
      report_running <= 1'b0;
    end else begin
      report_up <= reset_release_next;
      report_quiet <= !return_enable_next;
      report_active <= clock_enable_next;
      report_running <= accept_next;
    end
  end

endmodule
