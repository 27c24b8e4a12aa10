module sdm_tile_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;        // shift clock, 100 MHz

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       done;

  sdm_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .smp_valid    (1'b0),
    .smp          ('0),
    .dec          (),
    .llr_valid    (),
    .llr          (),
    .cfg_track_en (1'b0),
    .cfg_llr_shift(2'b00),
    .sts_word     (),
    .sts_version  (),
    .sts_toggle   (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_flush #(.CHAINS(4)) flush (.clock(clk), .scan_in(scan_in), .scan_out(scan_out), .done(done));

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS * 5000);
    $error("scan flush: watchdog");
    $finish;
  end

endmodule
