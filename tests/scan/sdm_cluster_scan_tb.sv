module sdm_cluster_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;        // both clocks shift at 100 MHz

  logic        clk = 1'b0;
  logic [36:0] scan_in;
  logic [36:0] scan_out;
  logic        done;

  // Test mode keeps isolation off and the resets at their ports, so every clamp passes its tile's chains.
  sdm_cluster dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .eq_smp_valid (1'b0),
    .eq_smp       ('0),
    .eq_dec       (),
    .fec_llr_valid(),
    .fec_llr      (),
    .apb_clk      (clk),
    .apb_rst_n    (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .pm_pdn_req   (1'b0),
    .pm_pdn_ack   (),
    .pm_pwr_good  (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_flush #(.CHAINS(37)) flush (.clock(clk), .scan_in(scan_in), .scan_out(scan_out), .done(done));

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS * 5000);
    $error("scan flush: watchdog");
    $finish;
  end

endmodule
