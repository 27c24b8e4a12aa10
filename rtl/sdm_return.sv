// Decision and LLR output registers after the clamps.
module sdm_return (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,          // 0 while the tiles are quiet
  input  logic [7:0][49:0]   tile_dec,
  input  logic [7:0]         tile_llr_valid,
  input  logic [7:0][199:0]  tile_llr,
  output logic [399:0]       eq_dec,
  output logic               fec_llr_valid,
  output logic [1599:0]      fec_llr
);

  // Every tile gets the same valid groups, so an LLR word is valid when all eight deliver.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_dec <= '0;
      fec_llr_valid <= 1'b0;
      fec_llr <= '0;
    end else if (!enable) begin
      eq_dec <= '0;
      fec_llr_valid <= 1'b0;
      fec_llr <= '0;
    end else begin
      eq_dec <= tile_dec;
      fec_llr_valid <= &tile_llr_valid;
      fec_llr <= tile_llr;
    end
  end

endmodule
