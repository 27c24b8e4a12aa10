// Isolation clamp on tile outputs, one kit AND gate per bit.
module sdm_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,    // 0 forces every output bit low
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(data_in[i]),
      .B(enable),
      .Y(data_out[i])
    );
  end

endmodule
