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
index 105836c..229ce2e 100644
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
+  assign shut_entry = rst_n && state_next == SHUT && state_q != SHUT;
   assign status_enable = isolation_open_q && supply_seen && running_seen;
 
 endmodule
