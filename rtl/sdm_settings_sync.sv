// Clock side of the settings handshake and the per-lane settings in use.
module sdm_settings_sync (
  input  logic            clk,
  input  logic            rst_n,             // both resets asserted
  input  logic            test_enable,
  input  logic            load_request,      // apb_clk domain
  input  logic [1:0][2:0] applied,           // apb_clk domain, held while a load is requested
  output logic            load_acknowledge,
  output logic [1:0]      lane_track_en,
  output logic [1:0][1:0] lane_llr_shift
);

  localparam logic [2:0] SETTINGS_RESET = 3'b011;   // llr_shift 1, track_en 1

  logic            request_seen;
  logic [1:0][2:0] settings_q;

  // REQUEST SYNCHRONIZER
  sdm_sync #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(load_request),
    .data_out(request_seen)
  );

  // FOUR-PHASE LOAD
  logic settings_load;
  logic settings_clk;

  assign settings_load = (request_seen && !load_acknowledge) || !rst_n;

  sdm_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      settings_q <= {SETTINGS_RESET, SETTINGS_RESET};
    end else begin
      settings_q <= applied;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_acknowledge <= 1'b0;
    end else if (request_seen && !load_acknowledge) begin
      load_acknowledge <= 1'b1;
    end else if (!request_seen && load_acknowledge) begin
      load_acknowledge <= 1'b0;
    end
  end

  // LANE SETTINGS
  for (genvar l = 0; l < 2; l++) begin : gen_lane
    assign lane_track_en[l] = settings_q[l][0];
    assign lane_llr_shift[l] = settings_q[l][2:1];
  end

endmodule
