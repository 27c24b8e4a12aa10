// Two- or three-flop synchronizer for a level from another clock domain.
module sdm_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter int   STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  if (STAGES == 3) begin : gen_third
    logic third_stage;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        third_stage <= RESET_VALUE;
      end else begin
        third_stage <= second_stage;
      end
    end

    assign data_out = third_stage;
  end else begin : gen_second
    assign data_out = second_stage;
  end

endmodule
