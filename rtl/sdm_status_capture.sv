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
  output logic        armed
);

  logic toggle_seen;
  logic reference_q;
  logic start_q;

  // TOGGLE SYNCHRONIZER
  // Three stages, so that a toggle caused by the clamps closing at a supply fault arrives after the synchronized
  // supply flag has lowered the enable.
  sdm_sync #(.RESET_VALUE(1'b0), .STAGES(3)) u_sync_toggle (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(toggle_in),
    .data_out(toggle_seen)
  );

  // CAPTURE
  // The first cycle after a clear takes the copy whatever the toggle's parity. After that only loads of the same
  // start are taken, so a tile that restarts before the enable falls shows its old status until the clear.
  always_ff @(posedge apb_clk) begin
    if (!rst_n || !enable) begin
      armed <= 1'b0;
      reference_q <= 1'b0;
      start_q <= 1'b0;
      word <= '0;
      version <= '0;
    end else if (!armed) begin
      armed <= 1'b1;
      reference_q <= toggle_seen;
      start_q <= start_in;
      word <= word_in;
      version <= version_in;
    end else if (toggle_seen != reference_q) begin
      reference_q <= toggle_seen;
      if (start_in == start_q) begin
        word <= word_in;
        version <= version_in;
      end
    end
  end

endmodule
