// APB-side copy of one tile's status, captured on a change of the clock-side copy's toggle.
module sdm_status_capture (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        enable,            // tile not isolated and running
  input  logic [31:0] word_in,           // clk domain, held copy
  input  logic [3:0]  version_in,        // clk domain, held copy
  input  logic        start_in,          // clk domain, held copy
  input  logic        toggle_in,         // clk domain
  output logic [31:0] word,
  output logic [3:0]  version,
  output logic        armed,
  output logic        acknowledge        // to the copy, which holds until it follows the toggle
);

  logic toggle_seen;
  logic reference_q;
  logic arrival;
  logic last_start_q;
  logic start_q;

  // TOGGLE SYNCHRONIZER
  // Three stages, so that a load made as the clamps close at a supply fault arrives after the synchronized supply
  // flag has lowered the enable.
  sdm_sync #(.RESET_VALUE(1'b0), .STAGES(3)) u_sync_toggle (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(toggle_in),
    .data_out(toggle_seen)
  );

  // CAPTURE
  // Every load of the copy arrives here once, in order, because the copy makes no other load until the reference
  // has followed its toggle. A capture arms only on a load that starts the tile, and then takes only loads of the
  // same start, so a tile that restarts before the enable falls shows its old status until the clear.
  assign arrival = toggle_seen != reference_q;
  assign acknowledge = reference_q;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      reference_q <= 1'b0;
      last_start_q <= 1'b0;
    end else begin
      reference_q <= toggle_seen;
      if (arrival) begin
        last_start_q <= start_in;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!rst_n || !enable) begin
      armed <= 1'b0;
      start_q <= 1'b0;
      word <= '0;
      version <= '0;
    end else if (arrival) begin
      if (!armed) begin
        if (start_in != last_start_q) begin
          armed <= 1'b1;
          start_q <= start_in;
          word <= word_in;
          version <= version_in;
        end
      end else if (start_in == start_q) begin
        word <= word_in;
        version <= version_in;
      end
    end
  end

endmodule
