--- a/rtl/masthead_enc.sv
+++ b/rtl/masthead_enc.sv
@@ -74,7 +74,7 @@
   // BIST
   logic                    bist_hold;
   logic                    input_stopped;
-  logic                    bist_start;
+  logic [STRIPS/2-1:0]     group_start;      // BIST start of strips g and 7 - g
   logic                    bist_restart;
   logic [STRIPS-1:0]       strip_bist_done;
   logic [STRIPS-1:0][1:0]  strip_bist_fail;
@@ -171,7 +171,7 @@
       .out_ready     (strip_out_ready[s]),
       .out_data      (strip_out_data[s]),
       .out_last      (strip_out_last[s]),
-      .bist_start    (bist_start),
+      .bist_start    (group_start[s < STRIPS / 2 ? s : STRIPS - 1 - s]),
       .bist_done     (strip_bist_done[s]),
       .bist_fail     (strip_bist_fail[s])
     );
@@ -203,7 +203,7 @@
     .input_stopped   (input_stopped),
     .frame_open      (frame_open),
     .strip_idle      (strip_idle),
-    .bist_start      (bist_start),
+    .group_start     (group_start),
     .strip_bist_done (strip_bist_done),
     .strip_bist_fail (strip_bist_fail),
     .bist_restart    (bist_restart),
--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -1,4 +1,4 @@
-// Memory BIST sequencer that drains the input and runs every strip's engine.
+// Memory BIST sequencer that drains the input and runs the strips' engines in groups.
 module mbist_control (
   input  logic            clk,
   input  logic            rst_n,
@@ -11,7 +11,7 @@
   input  logic            frame_open,
   input  logic [7:0]      strip_idle,
 
-  output logic            bist_start,
+  output logic [3:0]      group_start,
   input  logic [7:0]      strip_bist_done,
   input  logic [7:0][1:0] strip_bist_fail,
   output logic            bist_restart,
@@ -35,6 +35,20 @@
   logic   take;
   logic   drained;
 
+  // GROUPS
+  // Group g holds strips g and 7 - g, one from each half of the block, so that each group draws
+  // its current evenly from both ends. Group 0 runs first.
+  localparam logic [1:0] LAST_GROUP = 2'd3;
+
+  logic [1:0] group;
+  logic [7:0] group_strips;
+  logic       group_cleared;
+  logic       group_finished;
+
+  assign group_strips = (8'b0000_0001 << group) | (8'b1000_0000 >> group);
+  assign group_cleared = !(|(strip_bist_done & group_strips));
+  assign group_finished = &(strip_bist_done | ~group_strips);
+
   // A start that arrives while the input is still draining is merged with
   // the one already taken. During the test it waits for the next run.
   assign take = bist_req && !bist_ack && (state == IDLE || state == DRAIN);
@@ -55,21 +69,23 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
+      group <= '0;
       bist_hold <= 1'b0;
-      bist_start <= 1'b0;
+      group_start <= '0;
       bist_restart <= 1'b0;
       bist_pending <= 1'b0;
       bist_busy <= 1'b0;
       bist_done <= 1'b0;
       bist_result <= '0;
     end else begin
-      bist_start <= 1'b0;
+      group_start <= '0;
       bist_restart <= 1'b0;
 
       case (state)
         IDLE: begin
           if (take) begin
             state <= DRAIN;
+            group <= '0;
             bist_hold <= 1'b1;
             bist_pending <= 1'b1;
             bist_done <= 1'b0;
@@ -80,23 +96,29 @@
         DRAIN: begin
           if (drained) begin
             state <= CLEAR_WAIT;
-            bist_start <= 1'b1;
+            group_start <= 4'b0001;
             bist_pending <= 1'b0;
             bist_busy <= 1'b1;
           end
         end
 
-        // done flags of the previous run fall after the start pulse
+        // done flags of the group's previous run fall after its start pulse
         CLEAR_WAIT: begin
-          if (!(|strip_bist_done))
+          if (group_cleared)
             state <= RUN;
         end
 
         RUN: begin
-          if (&strip_bist_done) begin
-            state <= FINISH;
-            bist_restart <= 1'b1;
-            bist_result <= strip_bist_fail;
+          if (group_finished) begin
+            if (group == LAST_GROUP) begin
+              state <= FINISH;
+              bist_restart <= 1'b1;
+              bist_result <= strip_bist_fail;
+            end else begin
+              state <= CLEAR_WAIT;
+              group <= group + 1'b1;
+              group_start <= 4'b0001 << (group + 1'b1);
+            end
           end
         end
 
@@ -123,7 +145,8 @@
   end
 
   // SEQUENCE CHECKS
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !bist_start || (&strip_idle));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|group_start) || (&strip_idle));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(group_start));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_pending && bist_busy));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_pending || bist_busy) || bist_hold);
 
