diff -ru a/rtl/sdm_apb_regs.sv b/rtl/sdm_apb_regs.sv
--- a/rtl/sdm_apb_regs.sv
+++ b/rtl/sdm_apb_regs.sv
@@ -33,7 +33,7 @@
   localparam logic [9:0] ADDR_TILE_STS = 10'h010;    // eight words
   localparam logic [9:0] ADDR_TILE_VER = 10'h018;    // eight words
 
-  localparam logic [31:0] ID_VALUE = 32'h5D40_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5D40_0002;
   localparam logic [2:0]  SETTINGS_RESET = 3'b011;   // llr_shift 1, track_en 1
 
   logic [9:0]      word_address;
diff -ru a/tb/sdm_cluster_tb.sv b/tb/sdm_cluster_tb.sv
--- a/tb/sdm_cluster_tb.sv
+++ b/tb/sdm_cluster_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] ADDR_TILE_STS      = 12'h040;
   localparam logic [11:0] ADDR_TILE_VER      = 12'h060;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5D40_0001;
+  localparam logic [31:0] ID_VALUE    = 32'h5D40_0002;
   localparam logic [31:0] CFG_DEFAULT = 32'h0000_0003;
   localparam logic [31:0] STS_INITIAL = 32'h7050_3010;   // levels 16, 48, 80, 112
   localparam logic [31:0] VER_RUNNING = 32'h8000_0000;
