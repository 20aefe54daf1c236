STATUS bit 0 leaves out frame_open, so at a frame start BUSY follows FRAME_OPEN one cycle late.
runs: +test=workload,+then=status_busy

--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -177,7 +177,7 @@
   assign core_running = !core_in_reset;
 
   // busy is registered from frame_open, so frame_open itself covers the first cycle of a frame
-  assign status[0] = busy || frame_open || ((|command_pending) && core_running);
+  assign status[0] = busy || ((|command_pending) && core_running);
   assign status[1] = clear_pending || (command_pending[0] && core_running);
   assign status[2] = bist_pending || (command_pending[1] && core_running);
   assign status[3] = bist_busy;
