// West input register and the split of each lane into the tiles' sample groups.
module sdm_distribution (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 accept,
  input  logic                 eq_smp_valid,
  input  logic [1399:0]        eq_smp,
  output logic                 tile_smp_valid,
  output logic [7:0][181:0]    tile_smp
);

  logic [1399:0]   sample_q;
  logic [1:0][6:0] symbol_99_q;   // last symbol of the previous accepted group, per lane

  // INPUT REGISTER
  // Samples load every cycle with no enable, so that the first flop sits right at its pin.
  always_ff @(posedge clk) begin
    sample_q <= eq_smp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_smp_valid <= 1'b0;
    end else begin
      tile_smp_valid <= eq_smp_valid && accept;
    end
  end

  // PRECEDING SYMBOL OF QUARTER 0
  // Cleared while no group is accepted, so the first group after a reset or a power-up always pairs with 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_99_q <= '0;
    end else if (!accept) begin
      symbol_99_q <= '0;
    end else if (tile_smp_valid) begin
      symbol_99_q[0] <= sample_q[7*99 +: 7];
      symbol_99_q[1] <= sample_q[7*199 +: 7];
    end
  end

  // TILE GROUPS
  // Tile t = 4 x lane + quarter owns symbols 25t to 25t+24 of the 200, plus the one before.
  for (genvar t = 0; t < 8; t++) begin : gen_tile
    assign tile_smp[t][181:7] = sample_q[175*t +: 175];
    if (t % 4 == 0) begin : gen_first_quarter
      assign tile_smp[t][6:0] = symbol_99_q[t/4];
    end else begin : gen_other_quarter
      assign tile_smp[t][6:0] = sample_q[175*t-7 +: 7];
    end
  end

endmodule
