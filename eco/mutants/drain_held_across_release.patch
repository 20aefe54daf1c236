--- a/rtl/distributor.sv
+++ b/rtl/distributor.sv
@@ -642,7 +642,7 @@
   // tells that the ready is low in this cycle, so that no beat can arrive between the sample and
   // the BIST start. Without it, the cycle in which a hold is released and taken again (a start
   // held during a BIST) could take a frame's first beat while input_stopped still reads 1.
-  assign input_drained = input_stopped & hold_stop;
+  assign input_drained = input_stopped;
 
   // PROTOCOL CHECKS
   logic [7:0] release_of_free_half;
