// APB-side copy of one tile's status, captured on a change of its toggle.
module sdm_status_capture (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        enable,            // tile not isolated and running
  input  logic [31:0] word_in,           // clk domain, after the clamp
  input  logic [3:0]  version_in,        // clk domain, after the clamp
  input  logic        toggle_in,         // clk domain, after the clamp
  output logic [31:0] word,
  output logic [3:0]  version
);

  logic toggle_seen;
  logic reference_q;
  logic armed_q;

  // TOGGLE SYNCHRONIZER
  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_toggle (
    .clk(apb_clk),
    .rst_n(rst_n),
    .data_in(toggle_in),
    .data_out(toggle_seen)
  );

  // CAPTURE
  // The first cycle after a clear takes the word whatever the toggle's parity. A word caught
  // while it changes is taken again when its toggle reaches the synchronizer.
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      reference_q <= 1'b0;
      word <= '0;
      version <= '0;
    end else if (!enable) begin
      armed_q <= 1'b0;
      reference_q <= 1'b0;
      word <= '0;
      version <= '0;
    end else if (!armed_q || toggle_seen != reference_q) begin
      armed_q <= 1'b1;
      reference_q <= toggle_seen;
      word <= word_in;
      version <= version_in;
    end
  end

endmodule
