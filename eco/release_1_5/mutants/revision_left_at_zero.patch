STATUS bits 31:28 keep release 1.4's revision, 0.
runs: +test=backpressure,+then=bist_count_merges

--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -58,7 +58,7 @@
   localparam logic [31:0] BLOCK_ID = 32'h4D45_4E43;
   // Layout revision in STATUS bits 31:28: 0 on release 1.4, 1 on its metal-only ECO 1.4.1,
   // 2 on release 1.5.
-  localparam logic [3:0]  REVISION = 4'h2;
+  localparam logic [3:0]  REVISION = 4'h0;
 
   // command bits: 0 STATS_CLEAR, 1 BIST_START, 2 ERROR_CLEAR
   localparam int COMMANDS = 3;
