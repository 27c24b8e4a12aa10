// Reset synchronizer that releases on the second clock edge and asserts at once or on a later edge.
module sdm_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;
  logic synchronized;
  logic functional_mode;

  // STAGES
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // ASSERTION ON AN EDGE
  // A reset that reaches the D logic of registers outside its own domain must assert on a clock edge, so that
  // every register samples it on the same side of that edge. Its assertion then passes two more stages, while the
  // release still comes from the second stage.
  if (ASYNC_ASSERT) begin : gen_async
    assign synchronized = second_stage;
  end else begin : gen_clocked
    logic assert_first_stage;
    logic assert_second_stage;

    always_ff @(posedge clk) begin
      assert_first_stage <= second_stage;
      assert_second_stage <= assert_first_stage;
    end

    assign synchronized = second_stage || assert_second_stage;
  end

  // TEST BYPASS
  // In test the reset comes straight from its port, so scan capture controls it. Left to synthesis, the select
  // became an OA222 whose consensus term also read rst_in_n with scan_mode at 0, which gave the raw reset a timing
  // arc into every path of the synchronized reset. A kit AO22, kept as written, has no such term.
  assign functional_mode = !scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_in_n),
    .B1(functional_mode),
    .B2(synchronized),
    .Y(rst_out_n)
  );

endmodule
