--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -95,7 +95,7 @@
 
         DRAIN: begin
           if (drained) begin
-            state <= CLEAR_WAIT;
+            state <= RUN;
             group_start <= 4'b0001;
             bist_pending <= 1'b0;
             bist_busy <= 1'b1;
@@ -115,7 +115,7 @@
               bist_restart <= 1'b1;
               bist_result <= strip_bist_fail;
             end else begin
-              state <= CLEAR_WAIT;
+              state <= RUN;
               group <= group + 1'b1;
               group_start <= 4'b0001 << (group + 1'b1);
             end
