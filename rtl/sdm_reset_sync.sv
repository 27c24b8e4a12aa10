// Reset synchronizer that asserts at once and releases on the second clock edge.
module sdm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test the reset comes straight from its port, so scan capture controls it.
  assign rst_out_n = scan_mode ? rst_in_n : second_stage;

endmodule
