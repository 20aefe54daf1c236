The register slave adds every BIST_START merged into its pending bit to the count, as a command of its own.
runs: +test=clear_midframe,+then=bist_count_pair

--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -80,6 +80,7 @@
   logic                core_running;
 
   logic [7:0]          status;
+  logic [1:0]          merged_starts;
 
   // WRITE CHANNEL
   // Ready is raised for one cycle once both valids are seen, so the address
@@ -166,6 +167,16 @@
     end
   end
 
+  // BIST starts merged into the pending one, added to the core's count
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      merged_starts <= '0;
+    else if (core_in_reset)
+      merged_starts <= '0;
+    else if (command_new[1] && command_pending[1] && !command_taken[1])
+      merged_starts <= merged_starts + 1'b1;
+  end
+
   assign clear_req = command_req[0];
   assign bist_req = command_req[1];
   assign error_clear_req = command_req[2];
@@ -190,7 +201,7 @@
       WORD_ID:          read_value = BLOCK_ID;
       WORD_CONTROL:     read_value = {{(32 - COMMANDS){1'b0}}, command_pending};
       WORD_STATUS:      read_value = {REVISION, 20'h0, status};
-      WORD_BIST_RESULT: read_value = {14'h0, bist_count, bist_result};
+      WORD_BIST_RESULT: read_value = {14'h0, bist_count + merged_starts, bist_result};
       WORD_FRAME_COUNT: read_value = frame_count;
       WORD_CLEAR_FRAME: read_value = clear_frame;
       WORD_ERROR_COUNT: read_value = error_count;
