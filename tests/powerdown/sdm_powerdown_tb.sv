// Power-down of the laid-out top with RTL or netlist tiles: tile outputs and state go unknown while isolated.
module sdm_powerdown_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ADDR_PWR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LANE0_CFG  = 12'h010;
  localparam logic [11:0] ADDR_LANE1_CFG  = 12'h014;
  localparam logic [11:0] ADDR_APPLY      = 12'h020;
  localparam logic [11:0] ADDR_TILE_STS   = 12'h040;
  localparam logic [11:0] ADDR_TILE_VER   = 12'h060;

  localparam logic [31:0] PWR_ON        = 32'h0000_0033;
  localparam logic [31:0] PWR_OFF       = 32'h0000_0110;
  localparam logic [31:0] PWR_OFF_UNPOWERED = 32'h0000_0100;
  localparam logic [31:0] SUPPLY_FAULT  = 32'h0000_0200;   // sticky, write 1 to clear
  localparam logic [31:0] STS_INITIAL   = 32'h7050_3010;   // levels 16, 48, 80, 112
  localparam logic [31:0] VER_RUNNING   = 32'h8000_0000;

  localparam int DEC_LATENCY  = 5;
  localparam int LLR_LATENCY  = 7;
  localparam int MAX_LINES    = 2400;
  localparam int OFF_CYCLES   = 600;    // clk cycles with the tiles unknown
  localparam int IDLE_CYCLES  = 100;    // clk cycles of idle inputs before the low-power window
  localparam int PRINT_LIMIT  = 20;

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

  // NETLIST REFERENCES
  // Generated from the netlists: every sequential cell of the top, the enable pin of every clamp, the isolation
  // signal, and the tile state.
  `include "top_state.svh"
  `include "clamp_enable.svh"
  `include "tile_state_count.svh"

  // CLOCKS
  // apb_clk starts 3.7 ns in, so that its edges never meet those of clk. With +clk_period_ps every edge is placed
  // on its own multiple of the half period, so that the mean period is exact although each edge is rounded to 1 ps.
  real clk_period = clock_period();
  int  clk_edges;

  function automatic real clock_period();
    real period_ps;
    if ($value$plusargs("clk_period_ps=%f", period_ps))
      return period_ps / 1000.0;
    return 0.0;
  endfunction

  always begin
    if (clk_period == 0.0)
      #0.47059 clk = ~clk;
    else begin
      clk_edges++;
      #(clk_edges * clk_period / 2.0 - $realtime) clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever #5 apb_clk = ~apb_clk;
  end

  int cyc;

  always @(posedge clk)
    cyc <= cyc + 1;

  int errors;

  // RUN OPTIONS
  string variant;
  string cases;
  string first_segment;
  string second_segment;
  bit    clamps_open;
  int    lowpower_cycles;
  string lowpower_samples;
  string activity_file;

  task automatic read_options();
    if (!$value$plusargs("variant=%s", variant))
      variant = "powerdown";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("before=%s", first_segment))
      first_segment = "short";
    if (!$value$plusargs("after=%s", second_segment))
      second_segment = "short";
    clamps_open = $test$plusargs("clamps_open");
    if (!$value$plusargs("lowpower_cycles=%d", lowpower_cycles))
      lowpower_cycles = 4000;
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "lowpower.vcd";
    if (!$value$plusargs("lowpower_samples=%s", lowpower_samples))
      lowpower_samples = "static";
    if (lowpower_samples != "static" && lowpower_samples != "toggling") begin
      $display("unknown lowpower_samples %s", lowpower_samples);
      errors++;
      finish_run();
    end
    if (variant != "powerdown" && variant != "fault" && variant != "lowpower") begin
      $display("unknown variant %s", variant);
      errors++;
      finish_run();
    end
  endtask

  // ERRORS
  function automatic void fail(input string what);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cyc, what);
    else if (errors == PRINT_LIMIT + 1)
      $display("ERROR (further errors not printed)");
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("POWERDOWN PASS (%s) at cycle %0d", variant, cyc);
    else
      $display("POWERDOWN FAIL (%s) at cycle %0d: %0d errors", variant, cyc, errors);
    $display("powerdown %s: %0d passed, %0d failed", variant, errors == 0, errors != 0);
    if (errors != 0)
      $error("power-down simulation failed");
    $finish;
  endtask

  // SEGMENT
  logic [1400:0] smp_mem [MAX_LINES];   // {eq_smp_valid, eq_smp}
  logic [399:0]  dec_mem [MAX_LINES];
  logic [1600:0] llr_mem [MAX_LINES];   // {fec_llr_valid, fec_llr}
  logic [35:0]   sts_mem [8];           // {sts_version, sts_word} once every changeover has passed
  string         seg_name;
  int            seg_lines;
  int            seg_track [2];
  int            seg_shift [2];
  int            seg_changes;
  int            seg_last_change;

  task automatic load_segment(input string name);
    string dir;
    string line;
    int fd;

    dir = {cases, "/", name, "/"};
    seg_name = name;
    seg_lines = 0;
    seg_changes = 0;
    seg_last_change = 0;
    fd = $fopen({dir, "meta.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %smeta.txt", dir));
      finish_run();
    end
    while ($fgets(line, fd) > 0) begin
      int tile;
      int window_end;
      int effective;
      void'($sscanf(line, "cycles %d", seg_lines));
      if ($sscanf(line, "tile %d window_end %d effective %d", tile, window_end, effective) == 3) begin
        seg_changes++;
        if (effective > seg_last_change)
          seg_last_change = effective;
      end
    end
    $fclose(fd);
    fd = $fopen({dir, "cfg.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d %d %d %d", seg_track[0], seg_shift[0], seg_track[1], seg_shift[1]) != 4
        || seg_lines <= 0 || seg_lines > MAX_LINES) begin
      fail($sformatf("segment %s: cfg.txt or meta.txt unreadable", name));
      finish_run();
    end
    $fclose(fd);

    for (int i = 0; i < MAX_LINES; i++) begin
      smp_mem[i] = 'x;
      llr_mem[i] = 'x;
      dec_mem[i] = 'x;
    end
    $readmemh({dir, "smp.hex"}, smp_mem, 0, seg_lines - 1);
    $readmemh({dir, "dec.hex"}, dec_mem, 0, seg_lines - 1);
    $readmemh({dir, "llr.hex"}, llr_mem, 0, seg_lines - 1);
    for (int t = 0; t < 8; t++)
      sts_mem[t] = 'x;
    $readmemh({dir, "sts.hex"}, sts_mem);
    if ($isunknown(smp_mem[seg_lines - 1]) || $isunknown(dec_mem[seg_lines - 1])
        || $isunknown(llr_mem[seg_lines - 1]) || $isunknown(sts_mem[7])) begin
      fail($sformatf("segment %s: vectors shorter than %0d lines or status of fewer than 8 tiles", name, seg_lines));
      finish_run();
    end
    if (seg_changes == 0) begin
      fail($sformatf("segment %s: no changeover in meta.txt", name));
      finish_run();
    end
    $display("LOAD segment %s: %0d cycles, %0d changeovers, the last in line %0d", name, seg_lines, seg_changes,
             seg_last_change);
  endtask

  // STREAM
  // At the falling edge of clk in cycle k the outputs of cycle k are compared, then line k - base goes on
  // eq_smp for the rising edge k + 1. Outside a segment random groups are sent, valid while traffic is on.
  bit  playing;
  int  play_base;
  bit  traffic;
  bit  inputs_idle;
  int  llr_matched;
  int  dec_matched;
  int  mismatches;
  logic [1407:0] junk;

  always @(negedge clk) begin
    int line;

    if (playing) begin
      line = cyc - play_base - DEC_LATENCY;
      if (line >= 0 && line < seg_lines) begin
        if (eq_dec === dec_mem[line])
          dec_matched++;
        else begin
          mismatches++;
          fail($sformatf("eq_dec differs from line %0d of the segment: %0d of 400 bits", line,
                         $countones(eq_dec ^ dec_mem[line])));
        end
      end
      line = cyc - play_base - LLR_LATENCY;
      if (line >= 0 && line < seg_lines) begin
        if ({fec_llr_valid, fec_llr} === llr_mem[line])
          llr_matched++;
        else begin
          mismatches++;
          fail($sformatf("fec_llr differs from line %0d of the segment: valid %b, %0d of 1600 bits", line,
                         fec_llr_valid, $countones(fec_llr ^ llr_mem[line][1599:0])));
        end
      end
    end

    line = cyc - play_base;
    if (playing && line >= 0 && line < seg_lines) begin
      eq_smp_valid = smp_mem[line][1400];
      eq_smp = smp_mem[line][1399:0];
    end else if (inputs_idle) begin
      eq_smp = '0;
      eq_smp_valid = 1'b0;
    end else begin
      for (int i = 0; i < 44; i++)
        junk[32*i +: 32] = $urandom();
      eq_smp = junk[1399:0];
      eq_smp_valid = traffic;
    end
  end

  task automatic play_segment(input string when);
    @(negedge clk);
    #0.1;
    llr_matched = 0;
    dec_matched = 0;
    mismatches = 0;
    play_base = cyc + 1;
    playing = 1'b1;
    while (cyc < play_base + seg_lines + LLR_LATENCY)
      @(negedge clk);
    #0.1;
    playing = 1'b0;
    $display("CHECK %s: %0d lines of %s, %0d LLR words and %0d decision words equal to the vectors, %0d differ",
             when, seg_lines, seg_name, llr_matched, dec_matched, mismatches);
    if (llr_matched != seg_lines || dec_matched != seg_lines)
      fail($sformatf("%s: %0d LLR and %0d decision words of %0d matched", when, llr_matched, dec_matched,
                     seg_lines));
  endtask

  // UNKNOWN VALUES
  // From the first power-up on, every falling edge of either clock checks the cluster outputs and the Q pin
  // of every register of the top. scan_out is checked only while the isolation signal is asserted: in functional
  // mode a tile netlist shows the last flop of each chain there, which may hold its power-up value until the
  // datapath writes it.
  bit watching;
  int samples;
  int isolated_samples;
  int unknown_outputs;
  int unknown_registers;

  function automatic void check_known(input string edge_name);
    logic [36:0] scan_seen;
    if (!watching)
      return;
    samples++;
    scan_seen = scan_out;
    if (isolation_open !== 1'b0)
      scan_seen = '0;
    else
      isolated_samples++;
    if ($isunknown({eq_dec, fec_llr_valid, fec_llr, apb_prdata, apb_pready, apb_pslverr, pm_pdn_ack, scan_seen})) begin
      unknown_outputs++;
      fail($sformatf("cluster output unknown at %s: eq_dec %0s fec_llr_valid %b fec_llr %0s apb_prdata %h apb_pready %b apb_pslverr %b pm_pdn_ack %b scan_out %h",
                     edge_name, $isunknown(eq_dec) ? "X" : "known", fec_llr_valid,
                     $isunknown(fec_llr) ? "X" : "known", apb_prdata, apb_pready, apb_pslverr, pm_pdn_ack,
                     scan_out));
    end
    if ($isunknown(top_state)) begin
      unknown_registers++;
      for (int i = 0; i < TOP_FLOPS; i++)
        if ($isunknown(top_state[i])) begin
          fail($sformatf("top register unknown at %s: %s", edge_name, top_flop_name[i]));
          break;
        end
    end
  endfunction

  always @(negedge clk)
    check_known("clk");

  always @(negedge apb_clk)
    check_known("apb_clk");

  // QUIET OUTPUTS
  // From isolation until the tiles run again, no decision or LLR word may leave the cluster.
  bit quiet_check;
  int quiet_cycles;

  always @(negedge clk)
    if (quiet_check) begin
      quiet_cycles++;
      if (eq_dec !== '0 || fec_llr_valid !== 1'b0 || fec_llr !== '0)
        fail($sformatf("output not quiet while the tiles are off: fec_llr_valid %b", fec_llr_valid));
    end

  // TILE SUPPLY
  // The tiles lose VDD_SW: every tile register is forced unknown until the supply is back, and keeps that value
  // after the release until the tile writes it again. Every tile output stays forced unknown until the isolation
  // signal opens the clamps again.
  bit outputs_forced;
  int clamp_checks;

  task automatic count_known_tile_state(output int known);
    `include "tile_state_probe.svh"
  endtask

  task automatic remove_tile_supply();
    int known;
    if (clamps_open) begin
      `include "clamp_open.svh"
      $display("BAD INPUT: every clamp enable forced open");
    end
    `include "tile_outputs_off.svh"
    `include "tile_state_off.svh"
    outputs_forced = 1'b1;
    #0.001;
    count_known_tile_state(known);
    if (known != 0)
      fail($sformatf("%0d of %0d tile registers are not wholly unknown under the force", known, TILE_STATE));
    $display("SUPPLY %0.3f ns: outputs and %0d registers of the tiles forced unknown", $realtime, TILE_STATE);
    fork
      release_outputs_at_open();
    join_none
  endtask

  task automatic release_outputs_at_open();
    wait (isolation_open === 1'b0);
    wait (isolation_open === 1'b1);
    `include "tile_outputs_on.svh"
    outputs_forced = 1'b0;
    $display("ISOLATION %0.3f ns: isolation signal open, tile output forces released", $realtime);
  endtask

  task automatic restore_tile_supply();
    int known;
    `include "tile_state_on.svh"
    #0.001;
    count_known_tile_state(known);
    if (known != 0)
      fail($sformatf("%0d of %0d tile registers lost their unknown value at the release", known, TILE_STATE));
    $display("SUPPLY %0.3f ns: tile register forces released", $realtime);
  endtask

  always @(negedge clk)
    if (outputs_forced && !clamps_open) begin
      clamp_checks++;
      if (clamp_enable !== '0)
        fail($sformatf("%0d clamp enables are not 0 while the tile outputs are unknown",
                       $countones(clamp_enable)));
    end

  // SUPPLY FAULT FLAG
  // Bit 9 of every PWR_STATUS read is compared with the flag that the sequence so far implies. While a fall or
  // a reset is under way the expected value is unknown and the read is only counted. Only the first wrong read is
  // an error, so that the explicit checks below stay within the printed errors; the CHECK line counts them all.
  logic fault_expected = 1'b0;
  int   fault_reads [2];
  int   fault_unchecked;
  int   fault_wrong;

  function automatic logic [31:0] flag_word();
    return {22'd0, fault_expected, 9'd0};
  endfunction

  always @(posedge apb_clk) begin
    #4;
    if (apb.psel === 1'b1 && apb.penable === 1'b1 && apb.pwrite === 1'b0 && apb.paddr === ADDR_PWR_STATUS) begin
      if (fault_expected === 1'bx)
        fault_unchecked++;
      else begin
        fault_reads[fault_expected]++;
        if (apb_prdata[9] !== fault_expected) begin
          fault_wrong++;
          if (fault_wrong == 1)
            fail($sformatf("PWR_STATUS read 0x%08h, supply_fault expected %b", apb_prdata, fault_expected));
        end
      end
    end
  end

  // APB
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic slverr;
    apb.transfer(1'b1, addr, data, unused, slverr);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string when);
    logic [31:0] data;
    logic slverr;
    apb.transfer(1'b0, addr, '0, data, slverr);
    if (data !== value || slverr !== 1'b0)
      fail($sformatf("%s: read of 0x%03h gave 0x%08h (pslverr %b), expected 0x%08h", when, addr, data, slverr,
                     value));
  endtask

  task automatic status_write(input logic [31:0] data, input string when);
    logic [31:0] unused;
    logic slverr;
    apb.transfer(1'b1, ADDR_PWR_STATUS, data, unused, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("%s: write of 0x%08h to PWR_STATUS gave pslverr %b", when, data, slverr));
  endtask

  task automatic status_read(output logic [31:0] data);
    logic slverr;
    apb.transfer(1'b0, ADDR_PWR_STATUS, '0, data, slverr);
  endtask

  // The poll waits for the state bits alone, so that a wrong supply_fault shows in the read after it and the run
  // goes on. That read is compared whole.
  logic [31:0] power_seen;

  task automatic wait_power(input logic [31:0] value, input string when);
    logic [31:0] data;
    bit found;
    apb.poll(ADDR_PWR_STATUS, ~SUPPLY_FAULT, value & ~SUPPLY_FAULT, 400, data, found);
    if (!found) begin
      fail($sformatf("%s: PWR_STATUS stayed 0x%08h, 0x%08h awaited", when, data, value));
      finish_run();
    end
    status_read(power_seen);
    if (power_seen !== value)
      fail($sformatf("%s: PWR_STATUS read 0x%08h, expected 0x%08h", when, power_seen, value));
  endtask

  task automatic apply_segment_settings();
    logic [31:0] data;
    bit found;
    reg_write(ADDR_LANE0_CFG, {29'd0, seg_shift[0][1:0], seg_track[0][0]});
    reg_write(ADDR_LANE1_CFG, {29'd0, seg_shift[1][1:0], seg_track[1][0]});
    reg_write(ADDR_APPLY, 32'd1);
    apb.poll(ADDR_APPLY, 32'h3, 32'h0, 40, data, found);
    if (!found)
      fail("apply did not complete");
  endtask

  // Every tile shows its initial status once running again.
  task automatic check_initial_status(input string when);
    logic [31:0] data;
    bit found;
    for (int t = 0; t < 8; t++) begin
      apb.poll(ADDR_TILE_VER + 12'(4 * t), 32'hFFFF_FFFF, VER_RUNNING, 8, data, found);
      if (!found)
        fail($sformatf("%s: TILE_VER[%0d] read 0x%08h", when, t, data));
      reg_expect(ADDR_TILE_STS + 12'(4 * t), STS_INITIAL, when);
    end
  endtask

  // Once the last changeover of the segment has passed, every tile shows the levels and version of sts.hex, so
  // each table rewrite of the segment has taken place.
  task automatic check_final_status(input string when);
    logic [31:0] data;
    bit found;
    while (cyc < play_base + seg_last_change + 4)
      @(negedge clk);
    for (int t = 0; t < 8; t++) begin
      apb.poll(ADDR_TILE_VER + 12'(4 * t), 32'hFFFF_FFFF, VER_RUNNING | 32'(sts_mem[t][35:32]), 8, data, found);
      if (!found)
        fail($sformatf("%s: TILE_VER[%0d] read 0x%08h, expected 0x%08h", when, t, data,
                       VER_RUNNING | 32'(sts_mem[t][35:32])));
      reg_expect(ADDR_TILE_STS + 12'(4 * t), sts_mem[t][31:0], when);
    end
    $display("CHECK %s: TILE_VER and TILE_STS of tiles 0 to 7 match sts.hex of %s, versions %0d to %0d",
             when, seg_name, sts_mem[0][35:32], sts_mem[7][35:32]);
  endtask

  // Status reads while the tiles are off: OFF with pm_pdn_ack and the expected supply_fault, and every tile reads
  // 0 and not running. The supply bit of PWR_STATUS is left out, since it follows pm_pwr_good through a
  // synchronizer.
  int off_reads;
  int off_flag_reads;

  task automatic read_while_off(input int rounds, input string when);
    logic [31:0] data;
    for (int round = 0; round < rounds; round++) begin
      status_read(data);
      off_reads++;
      if (data[9] === fault_expected)
        off_flag_reads++;
      if ((data & ~32'h10) !== (PWR_OFF_UNPOWERED | flag_word()))
        fail($sformatf("%s: PWR_STATUS read 0x%08h, expected 0x%08h", when, data, PWR_OFF_UNPOWERED | flag_word()));
      for (int t = 0; t < 8; t++) begin
        reg_expect(ADDR_TILE_STS + 12'(4 * t), '0, when);
        reg_expect(ADDR_TILE_VER + 12'(4 * t), '0, when);
      end
    end
  endtask

  task automatic hold_off(input string when);
    int last_cycle;
    last_cycle = cyc + OFF_CYCLES;
    off_reads = 0;
    off_flag_reads = 0;
    fork
      while (cyc < last_cycle)
        @(negedge clk);
      read_while_off(2, when);
    join
    $display("CHECK %s: %0d of %0d PWR_STATUS reads while the tiles were off show supply_fault %b", when,
             off_flag_reads, off_reads, fault_expected);
  endtask

  // SEQUENCES
  task automatic power_down();
    enter_off();
    hold_off("pm_pwr_good low in OFF");
    leave_off();
  endtask

  task automatic enter_off();
    int waited;

    traffic = 1'b1;
    repeat (50) @(negedge clk);
    pm_pdn_req = 1'b1;
    waited = 0;
    while (clamp_enable !== '0 && waited < 2000) begin
      @(clamp_enable);
      waited++;
    end
    if (clamp_enable !== '0) begin
      fail("isolation was never asserted after pm_pdn_req");
      finish_run();
    end
    remove_tile_supply();
    quiet_check = 1'b1;
    wait_power(PWR_OFF | flag_word(), "power-down");

    // The board removes VDD_SW once pm_pdn_ack is high. The sequencer stays in OFF, so supply_fault stays 0.
    @(posedge apb_clk);
    pm_pwr_good = 1'b0;
  endtask

  task automatic leave_off();
    traffic = 1'b0;
    pm_pwr_good = 1'b1;
    repeat (20) @(posedge apb_clk);
    restore_tile_supply();
    pm_pdn_req = 1'b0;
  endtask

  task automatic supply_fault(input string when);
    traffic = 1'b1;
    repeat (50) @(negedge clk);
    #0.2;
    fault_expected = 1'bx;
    pm_pwr_good = 1'b0;
    remove_tile_supply();
    repeat (2) @(negedge clk);
    #0.1;
    quiet_check = 1'b1;
    wait_power(PWR_OFF_UNPOWERED | SUPPLY_FAULT, when);
    $display("CHECK %s: PWR_STATUS 0x%08h in OFF, expected 0x%08h", when, power_seen,
             PWR_OFF_UNPOWERED | SUPPLY_FAULT);
    fault_expected = 1'b1;
    hold_off(when);

    traffic = 1'b0;
    pm_pwr_good = 1'b1;
    restore_tile_supply();
  endtask

  // LOW-POWER WINDOW
  // The module's low-power state: tiles off, both clocks running, the equalizer idle and no APB transfer. The
  // activity of the top's own nets is dumped over a whole number of clk cycles, from a falling edge to a falling
  // edge, and the run ends there so that nothing after the window reaches the file.
  task automatic hold_lowpower();
    logic [31:0] status;
    realtime first_edge;
    int first_cycle;
    // With toggling samples the equalizer keeps driving random groups without valid.
    traffic = 1'b0;
    inputs_idle = lowpower_samples == "static";
    status_read(status);
    if (status !== (PWR_OFF_UNPOWERED | flag_word()) || clamp_enable !== '0 || pm_pdn_ack !== 1'b1)
      fail($sformatf("low power: PWR_STATUS 0x%08h, %0d clamp enables open, pm_pdn_ack %b before the window",
                     status, $countones(clamp_enable), pm_pdn_ack));
    repeat (IDLE_CYCLES) @(negedge clk);
    $dumpfile(activity_file);
    $dumpvars(1, dut);
    first_edge = $realtime;
    first_cycle = cyc;
    repeat (lowpower_cycles) @(negedge clk);
    $dumpflush;
    $display("ACTIVITY %s: %0d clk cycles from %0.3f ns to %0.3f ns, clk period %0.5f ns", activity_file,
             cyc - first_cycle, first_edge, $realtime, ($realtime - first_edge) / (cyc - first_cycle));
  endtask

  // CLEARING WRITES
  // A write with every bit but 9 set leaves PWR_STATUS as it was. A write of bit 9 alone clears the flag, which
  // counts only when the read before it showed the flag set.
  task automatic check_fault_writes();
    logic [31:0] held;
    logic [31:0] cleared;
    status_write(~SUPPLY_FAULT, "supply_fault held");
    status_read(held);
    if (held !== (PWR_ON | SUPPLY_FAULT))
      fail($sformatf("write of 0x%08h to PWR_STATUS: read 0x%08h after it, expected 0x%08h", ~SUPPLY_FAULT, held,
                     PWR_ON | SUPPLY_FAULT));
    fault_expected = 1'b0;
    status_write(SUPPLY_FAULT, "supply_fault cleared");
    status_read(cleared);
    if (held[9] !== 1'b1 || cleared !== PWR_ON)
      fail($sformatf("write of 0x%08h to PWR_STATUS: read 0x%08h before it and 0x%08h after, expected 0x%08h and 0x%08h",
                     SUPPLY_FAULT, held, cleared, PWR_ON | SUPPLY_FAULT, PWR_ON));
    $display("CHECK writes to PWR_STATUS: 0x%08h left 0x%08h, then 0x%08h left 0x%08h", ~SUPPLY_FAULT, held,
             SUPPLY_FAULT, cleared);
  endtask

  // SECOND FAULT AND APB RESET
  // A second fall sets the flag again, and apb_rst_n alone, with rst_n high and the tiles running, clears it. The
  // power state is kept through that reset, so PWR_STATUS must then read ON with the flag clear.
  task automatic check_fault_reset();
    logic [31:0] set_status;
    logic [31:0] reset_status;
    supply_fault("second supply fault");
    wait_power(PWR_ON | SUPPLY_FAULT, "power-up after the second supply fault");
    quiet_check = 1'b0;
    set_status = power_seen;
    if (outputs_forced)
      fail("power-up after the second supply fault: the tile outputs are still forced");
    check_initial_status("power-up after the second supply fault");

    @(negedge apb_clk);
    fault_expected = 1'bx;
    apb_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    fault_expected = 1'b0;
    status_read(reset_status);
    if (set_status[9] !== 1'b1 || reset_status !== PWR_ON)
      fail($sformatf("apb_rst_n alone: PWR_STATUS 0x%08h before the pulse and 0x%08h after, expected 0x%08h and 0x%08h",
                     set_status, reset_status, PWR_ON | SUPPLY_FAULT, PWR_ON));
    $display("CHECK apb_rst_n alone: PWR_STATUS 0x%08h after the second supply fault and power-up, 0x%08h after a pulse of 4 apb_clk cycles",
             set_status, reset_status);
  endtask

  initial begin
    rst_n        = 1'b0;
    apb_rst_n    = 1'b0;
    pm_pwr_good  = 1'b1;
    pm_pdn_req   = 1'b0;
    traffic      = 1'b0;
    read_options();
    load_segment(first_segment);

    // FIRST POWER-UP
    repeat (6) @(posedge apb_clk);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    wait_power(PWR_ON, "first power-up");
    check_initial_status("first power-up");
    apply_segment_settings();
    repeat (4) @(negedge clk);
    if ($isunknown(top_state))
      for (int i = 0; i < TOP_FLOPS; i++)
        if ($isunknown(top_state[i]))
          fail($sformatf("top register unknown after the first power-up: %s", top_flop_name[i]));
    watching = 1'b1;
    play_segment({first_segment, " after the first power-up"});

    if (variant == "lowpower") begin
      enter_off();
      hold_off("pm_pwr_good low in OFF");
      hold_lowpower();
      $display("CHECK low power: %0d clk cycles quiet, %0d clamp checks, %0d samples of outputs and %0d registers, %0d unknown outputs, %0d unknown register samples",
               quiet_cycles, clamp_checks, samples, TOP_FLOPS, unknown_outputs, unknown_registers);
      finish_run();
    end

    // TILES OFF AND BACK
    if (variant == "fault")
      supply_fault("supply fault");
    else
      power_down();
    wait_power(PWR_ON | flag_word(), "power-up");
    $display("CHECK PWR_STATUS after the power-up: 0x%08h, expected 0x%08h", power_seen, PWR_ON | flag_word());
    quiet_check = 1'b0;
    if (outputs_forced)
      fail("power-up: the tile outputs are still forced, so the isolation signal never opened");
    check_initial_status("power-up");
    $display("CHECK tiles off: %0d clk cycles quiet, %0d clamp checks, %0d samples of outputs and %0d registers, %0d unknown outputs, %0d unknown register samples",
             quiet_cycles, clamp_checks, samples, TOP_FLOPS, unknown_outputs, unknown_registers);
    if (variant == "fault")
      check_fault_writes();
    load_segment(second_segment);
    apply_segment_settings();
    repeat (4) @(negedge clk);
    play_segment({second_segment, " after power-up"});
    check_final_status({second_segment, " after power-up"});
    if (variant == "fault")
      check_fault_reset();
    $display("CHECK supply_fault in every PWR_STATUS read: %0d with bit 9 expected 0, %0d expected 1, %0d unchecked while it changed, %0d wrong",
             fault_reads[0], fault_reads[1], fault_unchecked, fault_wrong);
    $display("CHECK unknown values: %0d samples in all, %0d of them with isolation asserted, %0d with an unknown output, %0d with an unknown register",
             samples, isolated_samples, unknown_outputs, unknown_registers);
    finish_run();
  end

  initial begin
    #200us;
    fail("watchdog");
    finish_run();
  end

endmodule
