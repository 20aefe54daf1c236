The drain stops merging in its last cycle, the one that sees the input drained, so a start that reaches the core there is held.
runs: +test=backpressure,+then=bist_count_merges

--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -53,7 +53,7 @@
 
   // A start that arrives while the input is still draining is merged with
   // the one already taken. During the test it waits for the next run.
-  assign take = bist_req && !bist_ack && (state == IDLE || state == DRAIN);
+  assign take = bist_req && !bist_ack && (state == IDLE || (state == DRAIN && !drained));
 
   // The distributor's drain test: the input was stopped, with every strip idle, in the cycle
   // before, and its ready is held low in this one. The strips' idle flags reach the state
