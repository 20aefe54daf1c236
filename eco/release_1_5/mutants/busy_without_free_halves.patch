The busy register leaves out the distributor's free halves, so BUSY can read 0 from the last band's commit until the strips leave idle.
runs: +test=workload,+then=status_busy

--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -167,7 +167,7 @@
     if (!rst_n)
       busy <= 1'b0;
     else
-      busy <= frame_open || !halves_free || !(&strip_idle) || bist_pending || bist_busy;
+      busy <= frame_open || !(&strip_idle) || bist_pending || bist_busy;
   end
 
   // SEQUENCE CHECKS
