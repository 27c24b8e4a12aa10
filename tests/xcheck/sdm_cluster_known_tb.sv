// Control outputs and register reads of the top after each reset, in four states.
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
  localparam logic [31:0] ID_VALUE        = 32'h5D40_0002;
  localparam logic [31:0] INITIAL_LEVELS  = 32'h7050_3010;  // 16, 48, 80 and 112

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

  // VERDICT
  int passed = 0;
  int failed = 0;

  task automatic check(input bit good, input string message);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $error("known outputs: %s", message);
    end
  endtask

  function automatic void verdict();
    $display("known-outputs: %0d passed, %0d failed", passed, failed);
  endfunction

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
    check((data & mask) === value, $sformatf("read %h gave %h, expected %h under %h", addr, data, value, mask));
  endtask

  task automatic wait_power(input logic [31:0] value);
    logic [31:0] data;
    bit          found;
    apb.poll(ADDR_PWR_STATUS, 32'hFFFF_FFFF, value, 400, data, found);
    check(found, $sformatf("PWR_STATUS stayed at %h, %h awaited", data, value));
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
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);

    // Tile 0 has had 27 valid groups, too few for a window, so it still shows the levels of its reset.
    groups(40);
    expect_read(ADDR_TILE_STS, 32'hFFFF_FFFF, INITIAL_LEVELS);
    apb.transfer(1'b1, ADDR_LANE0_CFG, 32'h0000_0005, data, error);
    apb.transfer(1'b1, ADDR_APPLY, 32'h0000_0001, data, error);
    apb.transfer(1'b0, ADDR_UNMAPPED, '0, data, error);
    check(error === 1'b1, $sformatf("an unmapped read gave pslverr %b", error));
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
    check(unknown == 0, $sformatf("%0d samples of control outputs were unknown after reset", unknown));
    check(words >= 100, $sformatf("only %0d LLR words left the cluster", words));
    verdict();
    $finish;
  end

  initial begin
    #100us;
    check(1'b0, "watchdog");
    verdict();
    $finish;
  end

endmodule
