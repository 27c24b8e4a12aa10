diff --git a/rtl/sdm_apb_regs.sv b/rtl/sdm_apb_regs.sv
index 603b7a3..5c78473 100644
--- a/rtl/sdm_apb_regs.sv
+++ b/rtl/sdm_apb_regs.sv
@@ -13,6 +13,7 @@ module sdm_apb_regs (
   output logic             apb_pslverr,
   input  logic [2:0]       power_state,
   input  logic             supply_seen,
+  input  logic             shut_entry,
   input  logic             running_seen,
   input  logic             pdn_ack,
   input  logic [7:0][31:0] status_word,
@@ -33,7 +34,7 @@ module sdm_apb_regs (
   localparam logic [9:0] ADDR_TILE_STS = 10'h010;    // eight words
   localparam logic [9:0] ADDR_TILE_VER = 10'h018;    // eight words
 
-  localparam logic [31:0] ID_VALUE = 32'h5D40_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5D40_0002;
   localparam logic [2:0]  SETTINGS_RESET = 3'b011;   // llr_shift 1, track_en 1
 
   logic [9:0]      word_address;
@@ -49,6 +50,8 @@ module sdm_apb_regs (
   logic            apply_write;
   logic            start_apply;
   logic            start_reload;
+  logic            supply_fault_q;
+  logic            fault_clear;
 
   // ACKNOWLEDGE SYNCHRONIZER
   sdm_sync #(.RESET_VALUE(1'b0)) u_sync_acknowledge (
@@ -68,7 +71,8 @@ module sdm_apb_regs (
     read_value = '0;
     case (word_address)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_PWR_STATUS: read_value = {23'd0, pdn_ack, 2'd0, running_seen, supply_seen, 1'b0, power_state};
+      ADDR_PWR_STATUS: read_value = {22'd0, supply_fault_q, pdn_ack, 2'd0, running_seen, supply_seen, 1'b0,
+                                     power_state};
       ADDR_LANE0_CFG: read_value = {29'd0, written_q[0]};
       ADDR_LANE1_CFG: read_value = {29'd0, written_q[1]};
       ADDR_LANE0_APPLIED: read_value = {29'd0, applied[0]};
@@ -102,6 +106,21 @@ module sdm_apb_regs (
     end
   end
 
+  // SUPPLY FAULT FLAG
+  // Always-on and sticky: every entry into SHUT sets it, and it survives the tile power-down and the next power-up.
+  // Only a write of 1 to bit 9 or apb_rst_n clears it, and a set in the same cycle wins over the write.
+  assign fault_clear = write_access && word_address == ADDR_PWR_STATUS && apb_pwdata[9];
+
+  always_ff @(posedge apb_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      supply_fault_q <= 1'b0;
+    end else if (shut_entry) begin
+      supply_fault_q <= 1'b1;
+    end else if (fault_clear) begin
+      supply_fault_q <= 1'b0;
+    end
+  end
+
   // APPLY
   // A pending apply waits until the clock side has dropped its acknowledge, so the applied
   // copy changes only while nothing reads it. After apb_rst_n one load repeats the applied
diff --git a/rtl/sdm_cluster.sv b/rtl/sdm_cluster.sv
index ba2475c..044b7d7 100644
--- a/rtl/sdm_cluster.sv
+++ b/rtl/sdm_cluster.sv
@@ -39,6 +39,7 @@ module sdm_cluster (
   logic       quiet_request;
   logic [2:0] power_state;
   logic       supply_seen;
+  logic       shut_entry;
   logic       running_seen;
   logic       status_enable;
   logic [7:0] tile_clock_enable;
@@ -131,6 +132,7 @@ module sdm_cluster (
     .pm_pdn_ack(pm_pdn_ack),
     .state(power_state),
     .supply_seen(supply_seen),
+    .shut_entry(shut_entry),
     .running_seen(running_seen),
     .status_enable(status_enable)
   );
@@ -166,6 +168,7 @@ module sdm_cluster (
     .apb_pslverr(apb_pslverr),
     .power_state(power_state),
     .supply_seen(supply_seen),
+    .shut_entry(shut_entry),
     .running_seen(running_seen),
     .pdn_ack(pm_pdn_ack),
     .status_word(status_word),
diff --git a/rtl/sdm_power_seq.sv b/rtl/sdm_power_seq.sv
index 105836c..dd086d2 100644
--- a/rtl/sdm_power_seq.sv
+++ b/rtl/sdm_power_seq.sv
@@ -15,6 +15,7 @@ module sdm_power_seq (
   output logic       pm_pdn_ack,
   output logic [2:0] state,
   output logic       supply_seen,
+  output logic       shut_entry,       // the sequencer enters SHUT at the next edge
   output logic       running_seen,
   output logic       status_enable     // tiles visible: not isolated and running
 );
@@ -163,6 +164,7 @@ module sdm_power_seq (
   // OUTPUTS
   assign clamp_enable = scan_mode || (isolation_open_q && supply_good);
   assign state = state_q;
+  assign shut_entry = state_next == SHUT && state_q != SHUT;
   assign status_enable = isolation_open_q && supply_seen && running_seen;
 
 endmodule
diff --git a/tb/sdm_cluster_tb.sv b/tb/sdm_cluster_tb.sv
index cec04ca..b5c0401 100644
--- a/tb/sdm_cluster_tb.sv
+++ b/tb/sdm_cluster_tb.sv
@@ -13,22 +13,32 @@ module sdm_cluster_tb;
   localparam logic [11:0] ADDR_TILE_STS      = 12'h040;
   localparam logic [11:0] ADDR_TILE_VER      = 12'h060;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5D40_0001;
+  localparam logic [31:0] ID_VALUE    = 32'h5D40_0002;
   localparam logic [31:0] CFG_DEFAULT = 32'h0000_0003;
   localparam logic [31:0] STS_INITIAL = 32'h7050_3010;   // levels 16, 48, 80, 112
   localparam logic [31:0] VER_RUNNING = 32'h8000_0000;
 
-  // PWR_STATUS words: state, power good (bit 4), running (bit 5), pm_pdn_ack (bit 8)
+  // PWR_STATUS words: state, power good (bit 4), running (bit 5), pm_pdn_ack (bit 8), supply_fault (bit 9)
   localparam logic [31:0] PWR_OFF         = 32'h0000_0110;
   localparam logic [31:0] PWR_OFF_FAULT   = 32'h0000_0100;
   localparam logic [31:0] PWR_WAKE        = 32'h0000_0111;
   localparam logic [31:0] PWR_ON          = 32'h0000_0033;
   localparam logic [31:0] PWR_ON_IN_RESET = 32'h0000_0013;
   localparam logic [31:0] PWR_ISOLATE     = 32'h0000_0015;
+  localparam logic [31:0] SUPPLY_FAULT    = 32'h0000_0200;
   localparam logic [2:0]  STATE_WAKE      = 3'd1;
+  localparam logic [2:0]  STATE_OPEN      = 3'd2;
   localparam logic [2:0]  STATE_DRAIN     = 3'd4;
+  localparam logic [2:0]  STATE_ISOLATE   = 3'd5;
   localparam logic [2:0]  STATE_SHUT      = 3'd6;
 
+  // The fall clears the supply fault flop at once and its two-flop synchronizer passes it on at edge 2, so the
+  // sequencer enters SHUT at the third rising edge of apb_clk after the fall.
+  localparam int SHUT_EDGE = 3;
+
+  // apb_rst_n rises 3 ns after this edge in the sweep of the entry into SHUT
+  localparam int RELEASE_EDGE = 4;
+
   localparam int DEC_LATENCY = 5;
   localparam int LLR_LATENCY = 7;
   localparam int MAX_LINES   = 2400;
@@ -731,6 +741,77 @@ module sdm_cluster_tb;
     reg_expect(ADDR_PWR_STATUS, PWR_ON, when);
   endtask
 
+  task automatic power_up_expect(input logic [31:0] status, input string when);
+    pm_pdn_req = 1'b0;
+    wait_ack(1'b0, 200, when);
+    wait_apb(4);
+    reg_expect(ADDR_PWR_STATUS, status, when);
+  endtask
+
+  // SUPPLY FAULT FLAG
+  task automatic clear_fault(input logic [31:0] status, input string when);
+    reg_write(ADDR_PWR_STATUS, SUPPLY_FAULT);
+    reg_expect(ADDR_PWR_STATUS, status, {"supply_fault cleared ", when});
+  endtask
+
+  // Drops pm_pwr_good 2 ns after a rising edge of apb_clk and runs one transfer to PWR_STATUS whose access phase
+  // ends at the given rising edge after the fall (2 or later)
+  task automatic fall_with_access(input int end_edge, input logic write, input logic [31:0] wdata,
+                                  output logic [31:0] rdata);
+    logic slverr;
+    @(negedge apb_clk);
+    fork
+      begin
+        repeat (end_edge - 2) @(posedge apb_clk);
+        apb.transfer(write, ADDR_PWR_STATUS, wdata, rdata, slverr);
+      end
+      begin
+        @(posedge apb_clk);
+        #2;
+        pm_pwr_good = 1'b0;
+      end
+    join
+    if (slverr !== 1'b0)
+      fail($sformatf("transfer ending at edge %0d after a pm_pwr_good fall gave apb_pslverr", end_edge));
+  endtask
+
+  // From a fall in ON: OFF with the given flag, then power good again and back to ON
+  task automatic recover_from_fall(input logic [31:0] flag, input string when);
+    wait_ack(1'b1, 300, when);
+    wait_apb(4);
+    reg_expect(ADDR_PWR_STATUS, PWR_OFF_FAULT | flag, when);
+    pm_pwr_good = 1'b1;
+    wait_ack(1'b0, 300, {"power-up after ", when});
+    wait_apb(4);
+    reg_expect(ADDR_PWR_STATUS, PWR_ON | flag, {"power-up after ", when});
+  endtask
+
+  // Fall in a state that a stopped clk holds, then clk again and recovery to ON with the flag set
+  task automatic fall_in_held_state(input logic [2:0] held, input string name);
+    logic [31:0] state;
+    bit found;
+
+    reg_read(ADDR_PWR_STATUS, state);
+    if (state[2:0] !== held || state[9] !== 1'b0)
+      fatal($sformatf("before the fall in %s: PWR_STATUS 0x%08h, expected state %0d with supply_fault 0", name, state,
+                      held));
+    @(posedge apb_clk);
+    #2;
+    pm_pwr_good = 1'b0;
+    apb.poll(ADDR_PWR_STATUS, 32'h7, 32'(STATE_SHUT), 10, state, found);
+    if (!found)
+      fatal($sformatf("fall in %s: PWR_STATUS 0x%08h, expected SHUT", name, state));
+    for (int i = 0; i < apb.history_count; i++)
+      if ((apb.history[i][2:0] !== held && apb.history[i][2:0] !== STATE_SHUT)
+          || apb.history[i][9] !== (apb.history[i][2:0] == STATE_SHUT))
+        fail($sformatf("fall in %s: PWR_STATUS read 0x%08h, state or supply_fault wrong", name, apb.history[i]));
+    pm_pdn_req = 1'b0;
+    clk_run = 1'b1;
+    recover_from_fall(SUPPLY_FAULT, {"the fall in ", name});
+    $display("CHECK pm_pwr_good fell in %s held by a stopped clk: supply_fault set with SHUT after %0d reads, kept through OFF and the power-up",
+             name, apb.history_count);
+  endtask
+
   task automatic start_segment(input string name);
     load_segment(name);
     apply_segment_settings();
@@ -1095,7 +1176,7 @@ module sdm_cluster_tb;
     end_play();
     junk_valid = 1'b1;
     wait_apb(4);
-    reg_expect(ADDR_PWR_STATUS, PWR_OFF_FAULT, "pm_pwr_good low");
+    reg_expect(ADDR_PWR_STATUS, PWR_OFF_FAULT | SUPPLY_FAULT, "pm_pwr_good low");
     reg_expect(ADDR_TILE_VER, 32'd0, "pm_pwr_good low");
     wait_apb(20);
     junk_valid = 1'b0;
@@ -1104,7 +1185,8 @@ module sdm_cluster_tb;
     pm_pwr_good = 1'b1;
     wait_ack(1'b0, 300, "power-up after the fall");
     wait_apb(4);
-    reg_expect(ADDR_PWR_STATUS, PWR_ON, "after the fall");
+    reg_expect(ADDR_PWR_STATUS, PWR_ON | SUPPLY_FAULT, "after the fall");
+    clear_fault(PWR_ON, "after the fall");
 
     // 6 NS GLITCH BETWEEN TWO APB_CLK EDGES
     load_segment("short");
@@ -1135,7 +1217,8 @@ module sdm_cluster_tb;
       fail("glitch: the sequencer did not go once through OFF and back to ON");
     end_play();
     wait_apb(2);
-    reg_expect(ADDR_PWR_STATUS, PWR_ON, "after the glitch");
+    reg_expect(ADDR_PWR_STATUS, PWR_ON | SUPPLY_FAULT, "after the glitch");
+    clear_fault(PWR_ON, "after the glitch");
     play_segment("short after the glitch");
 
     // FALL DURING POWER-UP
@@ -1154,14 +1237,19 @@ module sdm_cluster_tb;
     join
     if (!found)
       fatal($sformatf("power-up: WAKE not seen, PWR_STATUS 0x%08h", state));
-    apb.poll(ADDR_PWR_STATUS, 32'hFFFF_FFFF, PWR_OFF_FAULT, 30, state, found);
+    apb.poll(ADDR_PWR_STATUS, 32'hFFFF_FFFF, PWR_OFF_FAULT | SUPPLY_FAULT, 30, state, found);
     if (!found)
-      fail($sformatf("fall during power-up: PWR_STATUS 0x%08h, expected OFF without power good", state));
+      fail($sformatf("fall during power-up: PWR_STATUS 0x%08h, expected OFF without power good and supply_fault set",
+                     state));
     states = "";
+    // WAKE reads before SHUT show supply_fault clear, SHUT and OFF show it set
     for (int i = 0; i < apb.history_count; i++) begin
       states = {states, $sformatf(" %0d", apb.history[i][2:0])};
       if (apb.history[i][2:0] inside {3'd2, 3'd3, 3'd4, 3'd5} || apb.history[i][5])
         fail($sformatf("fall during power-up: PWR_STATUS read 0x%08h after the fall", apb.history[i]));
+      if (apb.history[i][9] !== (apb.history[i][2:0] inside {3'd0, STATE_SHUT}))
+        fail($sformatf("fall during power-up: PWR_STATUS read 0x%08h, supply_fault wrong for the state",
+                       apb.history[i]));
     end
     $display("CHECK pm_pwr_good fell in WAKE: states read after the fall%s, tiles never running", states);
     wait_apb(10);
@@ -1172,6 +1260,7 @@ module sdm_cluster_tb;
     wait_play_done();
     report_play("first 100 lines of short after the fall in WAKE", 1'b1);
     end_play();
+    clear_fault(PWR_ON, "after the fall in WAKE");
 
     // FALL IN TEST MODE WITH CLK STOPPED
     // scan_mode = 1 holds the clamps open, so only the clk side can drop the groups in flight. A reset of clk
@@ -1193,6 +1282,8 @@ module sdm_cluster_tb;
     apb.poll(ADDR_PWR_STATUS, 32'h7, 32'(STATE_SHUT), 20, state, found);
     if (!found)
       fatal($sformatf("fall in test mode with clk stopped: PWR_STATUS 0x%08h, expected SHUT", state));
+    if (state[9] !== 1'b1)
+      fail($sformatf("fall in test mode with clk stopped: PWR_STATUS 0x%08h in SHUT, supply_fault not set", state));
     clk_run = 1'b1;
     wait_ack(1'b1, 300, "fall in test mode");
     wait_cycles(LLR_LATENCY + 2);
@@ -1212,6 +1303,283 @@ module sdm_cluster_tb;
     end_play();
   endtask
 
+  task automatic test_supply_fault();
+    int assert_cycle;
+    int release_cycle;
+    int edge_offset [3];
+    logic [31:0] flag_after [3];
+    logic [31:0] state;
+    logic [31:0] first_read;
+    logic [31:0] shut_flag;
+    bit found;
+
+    reset_all(1'b1);
+    wait_apb(10);
+    reg_expect(ADDR_PWR_STATUS, PWR_OFF, "supply_fault after both resets");
+
+    // FALL IN OFF
+    pm_pwr_good = 1'b0;
+    wait_apb(6);
+    for (int i = 0; i < 4; i++)
+      reg_expect(ADDR_PWR_STATUS, PWR_OFF_FAULT, "pm_pwr_good low in OFF");
+    reg_write(ADDR_PWR_STATUS, SUPPLY_FAULT);
+    reg_expect(ADDR_PWR_STATUS, PWR_OFF_FAULT, "supply_fault cleared while clear, in OFF");
+    pm_pwr_good = 1'b1;
+    wait_apb(6);
+    reg_expect(ADDR_PWR_STATUS, PWR_OFF, "pm_pwr_good back in OFF");
+    power_up("power-up after the fall in OFF");
+    $display("CHECK pm_pwr_good fell in OFF: supply_fault stays 0 through the fall, the power-up and a clearing write");
+
+    // ENTRY INTO SHUT
+    // A read ending at edge 3 shows the state before that edge and one ending at edge 4 the state after it
+    fall_with_access(SHUT_EDGE, 1'b0, 32'd0, apb_data);
+    if ((apb_data & (SUPPLY_FAULT | 32'h7)) !== 32'(3'd3))
+      fail($sformatf("read ending at edge %0d after a fall in ON: PWR_STATUS 0x%08h, expected ON with supply_fault 0",
+                     SHUT_EDGE, apb_data));
+    recover_from_fall(SUPPLY_FAULT, "the fall in ON read at its edge 3");
+    clear_fault(PWR_ON, "after the fall in ON");
+    fall_with_access(SHUT_EDGE + 1, 1'b0, 32'd0, state);
+    if ((state & (SUPPLY_FAULT | 32'h7)) !== (SUPPLY_FAULT | 32'(STATE_SHUT)))
+      fail($sformatf("read ending at edge %0d after a fall in ON: PWR_STATUS 0x%08h, expected SHUT with supply_fault 1",
+                     SHUT_EDGE + 1, state));
+    recover_from_fall(SUPPLY_FAULT, "the fall in ON read at its edge 4");
+    $display("CHECK pm_pwr_good fell in ON: PWR_STATUS 0x%08h ending at edge %0d, 0x%08h at edge %0d, supply_fault held through OFF and the power-up",
+             apb_data, SHUT_EDGE, state, SHUT_EDGE + 1);
+
+    // WRITES TO PWR_STATUS
+    reg_write(ADDR_PWR_STATUS, ~SUPPLY_FAULT);
+    reg_expect(ADDR_PWR_STATUS, PWR_ON | SUPPLY_FAULT, "write with bit 9 at 0");
+    reg_write(ADDR_PWR_STATUS, 32'd0);
+    reg_expect(ADDR_PWR_STATUS, PWR_ON | SUPPLY_FAULT, "write of 0");
+    reg_write(ADDR_PWR_STATUS, 32'hFFFF_FFFF);
+    reg_expect(ADDR_PWR_STATUS, PWR_ON, "write of all ones");
+    reg_write(ADDR_PWR_STATUS, SUPPLY_FAULT);
+    reg_expect(ADDR_PWR_STATUS, PWR_ON, "clearing write while clear");
+    $display("CHECK writes to PWR_STATUS: bit 9 at 0 changes nothing, 1 clears supply_fault, a clear while clear keeps 0, other bits read-only");
+
+    // CLEAR AND SET IN ONE CYCLE
+    // The clearing write's access phase ends one edge after, one edge before, and at the entry into SHUT; only
+    // the first of them can follow the set. The flag of the last is kept for the steps below.
+    edge_offset = '{1, -1, 0};
+    flag_after = '{32'd0, SUPPLY_FAULT, SUPPLY_FAULT};
+    for (int i = 0; i < 3; i++) begin
+      fall_with_access(SHUT_EDGE + edge_offset[i], 1'b1, SUPPLY_FAULT, apb_data);
+      recover_from_fall(flag_after[i], $sformatf("the fall in ON with a clearing write ending at its edge %0d",
+                                                 SHUT_EDGE + edge_offset[i]));
+      if (i == 1)
+        clear_fault(PWR_ON, "after the fall with a clearing write");
+    end
+    $display("CHECK clearing writes ending at edges %0d, %0d and %0d after a fall in ON: supply_fault 0, 1 and 1, the set wins over a clear in its own cycle",
+             SHUT_EDGE + 1, SHUT_EDGE - 1, SHUT_EDGE);
+
+    // POWER-DOWN AND POWER-UP WITH THE FLAG SET
+    pm_pdn_req = 1'b1;
+    wait_ack(1'b1, 300, "power-down with supply_fault set");
+    wait_apb(4);
+    reg_expect(ADDR_PWR_STATUS, PWR_OFF | SUPPLY_FAULT, "power-down with supply_fault set");
+    pm_pdn_req = 1'b0;
+    wait_ack(1'b0, 300, "power-up with supply_fault set");
+    wait_apb(4);
+    reg_expect(ADDR_PWR_STATUS, PWR_ON | SUPPLY_FAULT, "power-up with supply_fault set");
+    $display("CHECK supply_fault kept through a requested power-down and power-up");
+
+    // APB_RST_N ALONE IN MID-TRAFFIC
+    start_segment("short");
+    tick();
+    play(seg_lines);
+    wait_cycles(60);
+    apb_reset_pulse_start();
+    transfer_across_release(3, 1'b0, ADDR_PWR_STATUS, 32'd0);
+    if (apb_data !== PWR_ON || apb_error !== 1'b0)
+      fail($sformatf("read ending at edge 3 after apb_rst_n: PWR_STATUS 0x%08h, pslverr %0d, expected 0x%08h",
+                     apb_data, apb_error, PWR_ON));
+    wait_play_done();
+    report_play("short through apb_rst_n alone", 1'b1);
+    end_play();
+    $display("CHECK apb_rst_n alone clears supply_fault: the first read after it gives PWR_STATUS 0x%08h", apb_data);
+
+    // BOTH RESETS, RST_N RELEASED FIRST
+    // The sequencer leaves its reset with rst_n and powers up while apb_rst_n still holds the flag clear
+    pm_pwr_good = 1'b0;
+    recover_from_fall(SUPPLY_FAULT, "the fall in ON before both resets");
+    rst_n = 1'b0;
+    apb_rst_n = 1'b0;
+    wait_apb(4);
+    if (pm_pdn_ack !== 1'b1)
+      fail("both resets: pm_pdn_ack not 1");
+    tick();
+    rst_n = 1'b1;
+    wait_ack(1'b0, 300, "power-up with apb_rst_n still asserted");
+    transfer_across_release(3, 1'b0, ADDR_PWR_STATUS, 32'd0);
+    if (apb_data !== PWR_ON)
+      fail($sformatf("both resets, rst_n released first: PWR_STATUS 0x%08h after apb_rst_n, expected 0x%08h", apb_data,
+                     PWR_ON));
+
+    // BOTH RESETS, APB_RST_N RELEASED FIRST
+    pm_pwr_good = 1'b0;
+    recover_from_fall(SUPPLY_FAULT, "the second fall in ON before both resets");
+    rst_n = 1'b0;
+    apb_rst_n = 1'b0;
+    wait_apb(4);
+    transfer_across_release(3, 1'b0, ADDR_PWR_STATUS, 32'd0);
+    if (apb_data[9] !== 1'b0)
+      fail($sformatf("both resets, apb_rst_n released first: PWR_STATUS 0x%08h after apb_rst_n, supply_fault set",
+                     apb_data));
+    wait_apb(10);
+    reg_expect(ADDR_PWR_STATUS, PWR_WAKE, "both resets, apb_rst_n released first");
+    tick();
+    rst_n = 1'b1;
+    wait_ack(1'b0, 300, "power-up after both resets");
+    wait_apb(4);
+    reg_expect(ADDR_PWR_STATUS, PWR_ON, "both resets, then rst_n released");
+    $display("CHECK both resets with supply_fault set: cleared in either release order, the sequencer waits in WAKE until rst_n");
+
+    // FALL DURING APB_RST_N ALONE
+    // The sequencer keeps its state through apb_rst_n alone and goes through SHUT, but the flag is held clear, so
+    // the fault is not recorded.
+    apb_reset_pulse_start();
+    @(posedge apb_clk);
+    #2;
+    pm_pwr_good = 1'b0;
+    wait_ack(1'b1, 300, "fall during apb_rst_n alone");
+    transfer_across_release(3, 1'b0, ADDR_PWR_STATUS, 32'd0);
+    if (apb_data !== PWR_OFF_FAULT || apb_error !== 1'b0)
+      fail($sformatf("fall during apb_rst_n alone: PWR_STATUS 0x%08h after the release, expected 0x%08h", apb_data,
+                     PWR_OFF_FAULT));
+    pm_pwr_good = 1'b1;
+    power_up("power-up after the fall during apb_rst_n");
+    $display("CHECK pm_pwr_good fell during apb_rst_n alone: the tiles went through SHUT to OFF, supply_fault reads 0 after the release and the power-up");
+
+    // ENTRY INTO SHUT AROUND THE RELEASE OF APB_RST_N
+    // Rising edges of apb_clk are counted from one falling edge. apb_rst_n rises 3 ns after edge 4, so the register
+    // file is still in reset at edge 6 and out of it from there on. pm_pwr_good falls 2 ns after edge 3 + offset, so
+    // the sequencer enters SHUT at edge 6 + offset. clk is stopped, so SHUT holds until it is read. The first read
+    // that the register file takes ends at edge 7 and shows SHUT for offsets up to 0, and ON for later ones.
+    for (int offset = -2; offset <= 2; offset++) begin
+      tick();
+      clk_run = 1'b0;
+      apb_reset_pulse_start();
+      @(negedge apb_clk);
+      fork
+        begin
+          repeat (RELEASE_EDGE) @(posedge apb_clk);
+          #3;
+          apb_rst_n = 1'b1;
+        end
+        begin
+          repeat (RELEASE_EDGE + 2 + offset - SHUT_EDGE) @(posedge apb_clk);
+          #2;
+          pm_pwr_good = 1'b0;
+        end
+        begin
+          repeat (RELEASE_EDGE) @(posedge apb_clk);
+          apb.transfer(1'b0, ADDR_PWR_STATUS, 32'd0, first_read, apb_error);
+        end
+      join
+      shut_flag = offset > 0 ? SUPPLY_FAULT : 32'd0;
+      if (apb_error !== 1'b0 || first_read[9] !== 1'b0
+          || first_read[2:0] !== (offset > 0 ? 3'd3 : STATE_SHUT))
+        fail($sformatf("entry into SHUT %0d edges after the release of the register file: PWR_STATUS 0x%08h, pslverr %0d at edge 7, expected %s with supply_fault 0",
+                       offset, first_read, apb_error, offset > 0 ? "ON" : "SHUT"));
+      apb.poll(ADDR_PWR_STATUS, 32'h7, 32'(STATE_SHUT), 10, state, found);
+      if (!found)
+        fatal($sformatf("entry into SHUT %0d edges after the release of the register file: PWR_STATUS 0x%08h, expected SHUT",
+                        offset, state));
+      if ((state & SUPPLY_FAULT) !== shut_flag)
+        fail($sformatf("entry into SHUT %0d edges after the release of the register file: PWR_STATUS 0x%08h in SHUT, expected supply_fault %0d",
+                       offset, state, shut_flag[9]));
+      clk_run = 1'b1;
+      recover_from_fall(shut_flag, $sformatf("the entry into SHUT %0d edges after the release of the register file",
+                                             offset));
+      if (shut_flag[9])
+        clear_fault(PWR_ON, $sformatf("after the entry into SHUT %0d edges after the release", offset));
+    end
+    $display("CHECK entries into SHUT 2 and 1 edges before, at, and 1 and 2 edges after the last edge of apb_rst_n in the register file: supply_fault 0, 0, 0, 1 and 1");
+
+    // FALL IN DRAIN
+    // With clk stopped the sequencer holds DRAIN, so the fall is sure to meet it there
+    tick();
+    clk_run = 1'b0;
+    pm_pdn_req = 1'b1;
+    wait_apb(8);
+    reg_read(ADDR_PWR_STATUS, apb_data);
+    if (apb_data[2:0] !== STATE_DRAIN || apb_data[9] !== 1'b0 || pm_pdn_ack !== 1'b0)
+      fatal($sformatf("power-down with clk stopped: PWR_STATUS 0x%08h, expected DRAIN with supply_fault 0", apb_data));
+    @(posedge apb_clk);
+    #2;
+    pm_pwr_good = 1'b0;
+    apb.poll(ADDR_PWR_STATUS, 32'h7, 32'(STATE_SHUT), 10, state, found);
+    if (!found)
+      fatal($sformatf("fall in DRAIN: PWR_STATUS 0x%08h, expected SHUT", state));
+    for (int i = 0; i < apb.history_count; i++)
+      if (apb.history[i][9] !== (apb.history[i][2:0] == STATE_SHUT))
+        fail($sformatf("fall in DRAIN: PWR_STATUS read 0x%08h, supply_fault wrong for the state", apb.history[i]));
+    clk_run = 1'b1;
+    wait_ack(1'b1, 300, "fall in DRAIN");
+    wait_apb(4);
+    reg_expect(ADDR_PWR_STATUS, PWR_OFF_FAULT | SUPPLY_FAULT, "fall in DRAIN");
+    pm_pwr_good = 1'b1;
+    wait_apb(8);
+    reg_expect(ADDR_PWR_STATUS, PWR_OFF | SUPPLY_FAULT, "power good again with the request held");
+    power_up_expect(PWR_ON | SUPPLY_FAULT, "power-up after the fall in DRAIN");
+    $display("CHECK pm_pwr_good fell in DRAIN: supply_fault set with SHUT after %0d reads, kept through OFF and the power-up",
+             apb.history_count);
+
+    // RST_N ALONE IN MID-TRAFFIC
+    start_segment("short");
+    tick();
+    play(seg_lines);
+    wait_cycles(100);
+    assert_cycle = cyc;
+    rst_n = 1'b0;
+    present_end = assert_cycle - play_base + 1;
+    junk_valid = 1'b1;
+    quiet_ok = 1'b1;
+    quiet_by = assert_cycle + 1;
+    wait_apb(5);
+    reg_expect(ADDR_PWR_STATUS, PWR_ON_IN_RESET | SUPPLY_FAULT, "during rst_n alone");
+    tick();
+    release_cycle = cyc;
+    rst_n = 1'b1;
+    play_at(release_cycle + 23, seg_lines);
+    wait_play_done();
+    junk_valid = 1'b0;
+    report_play("short again after rst_n alone", 1'b1);
+    end_play();
+    reg_expect(ADDR_PWR_STATUS, PWR_ON | SUPPLY_FAULT, "after rst_n alone");
+    $display("CHECK rst_n alone from cycle %0d to cycle %0d keeps supply_fault", assert_cycle, release_cycle);
+
+    // FALL IN OPEN
+    // 30 edges of clk release the tile reset (about 21 edges after the run request) and stop long before the quiet
+    // release of OPEN can cross, so the sequencer waits in OPEN.
+    clear_fault(PWR_ON, "after rst_n alone");
+    pm_pdn_req = 1'b1;
+    wait_ack(1'b1, 300, "power-down before the fall in OPEN");
+    tick();
+    clk_run = 1'b0;
+    pm_pdn_req = 1'b0;
+    wait_apb(8);
+    reg_expect(ADDR_PWR_STATUS, PWR_WAKE, "power-up with clk stopped");
+    clk_burst(30);
+    wait_apb(8);
+    fall_in_held_state(STATE_OPEN, "OPEN");
+    clear_fault(PWR_ON, "after the fall in OPEN");
+
+    // FALL IN ISOLATE
+    // 16 edges let the return registers drain (about 9 edges after the quiet request) and stop before the stop
+    // request of ISOLATE can cross, so the sequencer waits in ISOLATE.
+    tick();
+    clk_run = 1'b0;
+    pm_pdn_req = 1'b1;
+    wait_apb(8);
+    reg_read(ADDR_PWR_STATUS, apb_data);
+    if (apb_data[2:0] !== STATE_DRAIN)
+      fatal($sformatf("power-down with clk stopped: PWR_STATUS 0x%08h, expected DRAIN", apb_data));
+    clk_burst(16);
+    wait_apb(8);
+    fall_in_held_state(STATE_ISOLATE, "ISOLATE");
+  endtask
+
   task automatic test_clk_stop();
     int edges;
 
@@ -1417,7 +1785,11 @@ module sdm_cluster_tb;
       "rst_main":   test_rst_main();
       "rst_apb":    test_rst_apb();
       "power":      test_power();
-      "fault":      test_fault();
+      "fault": begin
+        test_fault();
+        test_supply_fault();
+      end
+      "supply_fault": test_supply_fault();
       "clk_stop":   test_clk_stop();
       "regs":       test_regs();
       default:      fail($sformatf("unknown test %s", test));
