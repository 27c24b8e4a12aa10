// Power sequencer of the tile domain, on the APB clock.
module sdm_power_seq (
  input  logic       apb_clk,
  input  logic       rst_n,            // both resets asserted
  input  logic       scan_mode,
  input  logic       pm_pdn_req,
  input  logic       pm_pwr_good,
  input  logic       tiles_up,         // clk domain
  input  logic       tiles_quiet,      // clk domain
  input  logic       tiles_active,     // clk domain
  input  logic       tiles_running,    // clk domain
  output logic       clamp_enable,
  output logic       isolation_open,
  output logic       run_request,
  output logic       quiet_request,
  output logic       pm_pdn_ack,
  output logic [2:0] state,
  output logic       supply_seen,
  output logic       shut_entry,       // the sequencer enters SHUT at the next edge
  output logic       running_seen,
  output logic       status_enable     // tiles visible: not isolated and running
);

  // STATES
  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAKE = 3'd1;
  localparam logic [2:0] OPEN = 3'd2;
  localparam logic [2:0] ON = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] ISOLATE = 3'd5;
  localparam logic [2:0] SHUT = 3'd6;

  logic       pdn_req_seen;
  logic       pwr_good_seen;
  logic       up_seen;
  logic       quiet_seen;
  logic       active_seen;
  logic       supply_good;
  logic [2:0] state_q;
  logic [2:0] state_next;
  logic       isolation_open_q;

  // INPUT SYNCHRONIZERS
  sdm_sync #(.RESET_VALUE(1'b1)) u_sync_pdn_req (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(pm_pdn_req),
    .data_out(pdn_req_seen)
  );

  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_pwr_good (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(pm_pwr_good),
    .data_out(pwr_good_seen)
  );

  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_supply (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(supply_good),
    .data_out(supply_seen)
  );

  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_up (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(tiles_up),
    .data_out(up_seen)
  );

  sdm_sync #(.RESET_VALUE(1'b1)) u_sync_quiet (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(tiles_quiet),
    .data_out(quiet_seen)
  );

  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_active (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(tiles_active),
    .data_out(active_seen)
  );

  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_running (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(tiles_running),
    .data_out(running_seen)
  );

  // SUPPLY FAULT FLOP
  // A fall of pm_pwr_good clears it at once, with no clock, and it closes the clamps however
  // short the fall. It is set again only in OFF, so the tiles go through a full power-up first.
  always_ff @(posedge apb_clk or negedge pm_pwr_good) begin
    if (!pm_pwr_good) begin
      supply_good <= 1'b0;
    end else if (!rst_n) begin
      supply_good <= 1'b0;
    end else if (state_q == OFF && pwr_good_seen) begin
      supply_good <= 1'b1;
    end
  end

  // SEQUENCE
  always_comb begin
    state_next = state_q;
    if (!supply_seen && state_q != OFF && state_q != SHUT) begin
      state_next = SHUT;
    end else begin
      case (state_q)
        OFF: begin
          // The clock side must have stopped, so that no stale report starts the next power-up.
          if (supply_seen && pwr_good_seen && !pdn_req_seen && !active_seen) begin
            state_next = WAKE;
          end
        end
        WAKE: begin
          if (up_seen) begin
            state_next = OPEN;
          end
        end
        OPEN: begin
          if (!quiet_seen) begin
            state_next = ON;
          end
        end
        ON: begin
          if (pdn_req_seen) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (quiet_seen) begin
            state_next = ISOLATE;
          end
        end
        default: begin  // ISOLATE, SHUT
          if (!active_seen) begin
            state_next = OFF;
          end
        end
      endcase
    end
  end

  // REGISTERS
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state_q <= OFF;
      isolation_open_q <= 1'b0;
      run_request <= 1'b0;
      quiet_request <= 1'b1;
      pm_pdn_ack <= 1'b1;
    end else begin
      state_q <= state_next;
      isolation_open_q <= (state_next == OPEN || state_next == ON || state_next == DRAIN);
      run_request <= (state_next == WAKE || state_next == OPEN || state_next == ON || state_next == DRAIN);
      quiet_request <= !(state_next == OPEN || state_next == ON);
      pm_pdn_ack <= (state_next == OFF || state_next == WAKE || state_next == OPEN);
    end
  end

  // OUTPUTS
  assign clamp_enable = scan_mode || (isolation_open_q && supply_good);
  assign isolation_open = isolation_open_q;
  assign state = state_q;
  assign shut_entry = state_next == SHUT && state_q != SHUT;
  assign status_enable = isolation_open_q && supply_seen && running_seen;

endmodule
