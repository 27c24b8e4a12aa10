module sdm_cluster_known_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 0.94118;
  localparam real APB_NS = 10.0;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_PWR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LANE0_CFG  = 12'h010;
  localparam logic [11:0] ADDR_APPLY      = 12'h020;
  localparam logic [11:0] ADDR_TILE_STS   = 12'h040;
  localparam logic [11:0] ADDR_UNMAPPED   = 12'h7F0;
  localparam logic [31:0] PWR_ON          = 32'h0000_0033;
  localparam logic [31:0] PWR_OFF         = 32'h0000_0110;

  // PORTS
  logic          clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          rst_n;
  logic          apb_rst_n;
  logic          eq_smp_valid;
  logic [1399:0] eq_smp;
  logic [399:0]  eq_dec;
  logic          fec_llr_valid;
  logic [1599:0] fec_llr;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          pm_pdn_req;
  logic          pm_pdn_ack;
  logic          pm_pwr_good;
  logic [36:0]   scan_out;

  sdm_apb_bfm apb (.apb_clk(apb_clk));

  sdm_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .eq_smp_valid (eq_smp_valid),
    .eq_smp       (eq_smp),
    .eq_dec       (eq_dec),
    .fec_llr_valid(fec_llr_valid),
    .fec_llr      (fec_llr),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb.psel),
    .apb_penable  (apb.penable),
    .apb_pwrite   (apb.pwrite),
    .apb_paddr    (apb.paddr),
    .apb_pwdata   (apb.pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .pm_pdn_req   (pm_pdn_req),
    .pm_pdn_ack   (pm_pdn_ack),
    .pm_pwr_good  (pm_pwr_good),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  assign apb.prdata  = apb_prdata;
  assign apb.pready  = apb_pready;
  assign apb.pslverr = apb_pslverr;

  always #(CLK_NS / 2) clk = ~clk;
  always #(APB_NS / 2) apb_clk = ~apb_clk;

  // MONITOR
  // Outputs are sampled on the falling edge of their own clock, away from the edges that change them.
  bit watching = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic judge(input string name, input logic [31:0] value, input bit bad);
    if (watching) begin
      samples++;
      if (bad) begin
        unknown++;
        if (unknown <= 10)
          $display("known outputs: %s is %h at %0t ps", name, value, $time);
      end
    end
  endtask

  int words = 0;

  always @(negedge clk) begin
    judge("fec_llr_valid", fec_llr_valid, $isunknown(fec_llr_valid));
    words += fec_llr_valid === 1'b1;
  end

  always @(negedge apb_clk) begin
    judge("pm_pdn_ack", pm_pdn_ack, $isunknown(pm_pdn_ack));
    judge("apb_pready", apb_pready, $isunknown(apb_pready));
    judge("apb_pslverr", apb_pslverr, $isunknown(apb_pslverr));
    judge("apb_prdata", apb_prdata, $isunknown(apb_prdata));
  end

  // STIMULUS
  task automatic groups(input int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(posedge clk);
      eq_smp_valid <= cycle % 3 != 2;
      for (int word = 0; word < 1400 / 32 + 1; word++)
        eq_smp[word * 32 +: 32] <= $urandom;
    end
    @(posedge clk);
    eq_smp_valid <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb.transfer(1'b0, addr, '0, data, error);
    if ((data & mask) !== value)
      $display("known outputs: read %h gave %h, expected %h under %h", addr, data, value, mask);
  endtask

  task automatic wait_power(input logic [31:0] value);
    logic [31:0] data;
    bit          found;
    apb.poll(ADDR_PWR_STATUS, 32'hFFFF_FFFF, value, 400, data, found);
    if (!found)
      $error("known outputs: PWR_STATUS stayed at %h, %h awaited", data, value);
  endtask

  logic [31:0] data;
  logic        error;

  initial begin
    rst_n        = 1'b0;
    apb_rst_n    = 1'b0;
    pm_pwr_good  = 1'b1;
    pm_pdn_req   = 1'b0;
    eq_smp_valid = 1'b0;
    eq_smp       = '0;

    // Both resets together, long enough for every synchronizer.
    repeat (4) @(posedge apb_clk);
    watching = 1'b1;
    repeat (2) @(posedge apb_clk);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;

    // POWER-UP AND TRAFFIC
    wait_power(PWR_ON);
    expect_read(ADDR_ID, 32'hFFFF_FFFF, 32'h5D40_0001);
    groups(40);
    expect_read(ADDR_TILE_STS, 32'h0000_0000, 32'h0000_0000);
    apb.transfer(1'b1, ADDR_LANE0_CFG, 32'h0000_0005, data, error);
    apb.transfer(1'b1, ADDR_APPLY, 32'h0000_0001, data, error);
    apb.transfer(1'b0, ADDR_UNMAPPED, '0, data, error);
    if (error !== 1'b1)
      $error("known outputs: an unmapped read gave pslverr %b", error);
    groups(40);

    // EACH RESET ALONE, IN TRAFFIC
    fork
      groups(60);
      begin
        repeat (10) @(posedge clk);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    fork
      groups(60);
      begin
        @(posedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge apb_clk);
    expect_read(ADDR_PWR_STATUS, 32'hFFFF_FFFF, PWR_ON);

    // POWER-DOWN AND UP AGAIN
    pm_pdn_req = 1'b1;
    wait_power(PWR_OFF);
    repeat (20) @(posedge apb_clk);
    pm_pdn_req = 1'b0;
    wait_power(PWR_ON);
    groups(30);
    repeat (20) @(posedge clk);

    // A run in which no LLR word left has not exercised the return path.
    $display("known outputs: %0d samples up to %0t ps, %0d unknown, %0d LLR words", samples, $time, unknown, words);
    if (unknown != 0)
      $error("known outputs: %0d samples of control outputs were unknown after reset", unknown);
    if (words < 100)
      $error("known outputs: only %0d LLR words left the cluster", words);
    $display("known-outputs: %0d passed, %0d failed", unknown == 0 && words >= 100, unknown != 0 || words < 100);
    $finish;
  end

  initial begin
    #100us;
    $error("known outputs: watchdog");
    $finish;
  end

endmodule
