// Clock-side copy of one tile's status, loaded only while the tile runs unclamped.
module sdm_status_copy (
  input  logic        clk,
  input  logic        acknowledge_clk,   // clk, gated while no copy holds a load
  input  logic        rst_n,             // both resets asserted
  input  logic        test_enable,
  input  logic        running,           // tile out of reset
  input  logic        isolation_open,    // synchronized to clk
  input  logic [31:0] word_in,           // after the clamp
  input  logic [3:0]  version_in,        // after the clamp
  input  logic        toggle_in,         // after the clamp
  input  logic        acknowledge,       // apb_clk domain, follows the toggle once the capture has seen it
  output logic [31:0] word,
  output logic [3:0]  version,
  output logic        toggle,
  output logic        start,              // changes with the first load after each start
  output logic        active,             // needs its clock
  output logic        held               // waits for the acknowledge
);

  logic live_q;
  logic reference_q;
  logic restart_q;
  logic acknowledge_seen;
  logic load;

  // ACKNOWLEDGE SYNCHRONIZER
  // The acknowledge changes only after the toggle has, so the synchronizer needs edges only while a load is held.
  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_acknowledge (
    .clk(acknowledge_clk),
    .rst_n(rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // LOAD
  // While the tile is in reset or clamped its status may change at any edge, so the copy holds and follows only
  // the toggle. The first edge after it runs unclamped again loads the status whatever the toggle, and marks the
  // load as a new start. A load is held until the APB side acknowledges it, so the capture never takes a copy whose
  // toggle is still in its synchronizer. A change that comes meanwhile is loaded after the acknowledge.
  assign held = acknowledge_seen != toggle;
  assign load = live_q && !held && (restart_q || toggle_in != reference_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= 1'b0;
      reference_q <= 1'b0;
      restart_q <= 1'b1;
      toggle <= 1'b0;
      start <= 1'b0;
    end else begin
      live_q <= running && isolation_open;
      if (!live_q) begin
        reference_q <= toggle_in;
        restart_q <= 1'b1;
      end else if (load) begin
        reference_q <= toggle_in;
        restart_q <= 1'b0;
        toggle <= !toggle;
        if (restart_q) begin
          start <= !start;
        end
      end
    end
  end

  assign active = live_q || !restart_q || held;

  // HELD WORD
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = load || !rst_n;

  sdm_clock_gate u_gate_copy (
    .clk(clk),
    .enable(copy_enable),
    .test_enable(test_enable),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      word <= '0;
      version <= '0;
    end else begin
      word <= word_in;
      version <= version_in;
    end
  end

endmodule
