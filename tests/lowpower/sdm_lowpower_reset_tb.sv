// Datapath clock of the top in the low-power state, with rst_n held low and released.
module sdm_lowpower_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_CYCLES = 2000;
  localparam int RESET_EDGES = 3;          // datapath edges that a reset of rst_n alone passes

  logic          clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          apb_rst_n = 1'b0;
  logic [399:0]  eq_dec;
  logic          fec_llr_valid;
  logic [1599:0] fec_llr;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          pm_pdn_ack;
  logic [36:0]   scan_out;

  always #0.47059 clk = !clk;
  always #5 apb_clk = !apb_clk;

  // The power manager keeps the tiles off throughout.
  sdm_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .eq_smp_valid (1'b0),
    .eq_smp       ('0),
    .eq_dec       (eq_dec),
    .fec_llr_valid(fec_llr_valid),
    .fec_llr      (fec_llr),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .pm_pdn_req   (1'b1),
    .pm_pdn_ack   (pm_pdn_ack),
    .pm_pwr_good  (1'b0),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // EDGE COUNTS
  int datapath_edges = 0;
  int errors = 0;

  always @(posedge dut.datapath_clk) begin
    datapath_edges++;
  end

  // OUTPUTS
  // The return registers are reset and then stopped, so they must read 0 throughout.
  always @(negedge clk) begin
    if (rst_n && apb_rst_n && (fec_llr_valid !== 1'b0 || eq_dec !== '0 || fec_llr !== '0)) begin
      $error("return registers not held at 0: valid %b", fec_llr_valid);
      errors++;
    end
  end

  task automatic window(input string name, input int most);
    int first;
    first = datapath_edges;
    repeat (WINDOW_CYCLES) @(posedge clk);
    $display("%-44s %5d clk edges, %5d datapath edges (at most %0d)", name, WINDOW_CYCLES,
             datapath_edges - first, most);
    if (datapath_edges - first > most) begin
      $error("%s: the datapath clock ran %0d edges", name, datapath_edges - first);
      errors++;
    end
  endtask

  initial begin
    repeat (40) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (10) @(posedge apb_clk);
    if (pm_pdn_ack !== 1'b1) begin
      $error("the sequencer is not in its low-power state: pm_pdn_ack %b", pm_pdn_ack);
      errors++;
    end
    window("low power, both resets released", 0);
    @(negedge clk);
    rst_n = 1'b0;
    window("low power, rst_n held low", RESET_EDGES);
    @(negedge clk);
    rst_n = 1'b1;
    window("low power, rst_n released again", 0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
