--- a/rtl/distributor.sv
+++ b/rtl/distributor.sv
@@ -26,6 +26,7 @@
   output logic             error_clear_ack,
   input  logic             bist_hold,
   output logic             input_stopped,
+  output logic             input_drained,
   input  logic             bist_restart,
   output logic             frame_open,
   output logic             clear_pending,
@@ -637,6 +638,12 @@
     end
   end
 
+  // The drain test of the BIST sequencer. input_stopped tells of the cycle before; hold_stop
+  // tells that the ready is low in this cycle, so that no beat can arrive between the sample and
+  // the BIST start. Without it, the cycle in which a hold is released and taken again (a start
+  // held during a BIST) could take a frame's first beat while input_stopped still reads 1.
+  assign input_drained = input_stopped & hold_stop;
+
   // PROTOCOL CHECKS
   logic [7:0] release_of_free_half;
 
@@ -649,5 +656,7 @@
   write_to_free_half : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !write || target_free);
   release_of_committed_half : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) release_of_free_half == 8'd0);
   ready_only_with_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(s_axis_tready && skid_valid));
+  drained_input_is_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    input_drained |-> !accept && !$past(accept) && !head_valid && !skid_valid && !frame_open && !input_frame_open);
 
 endmodule
--- a/rtl/masthead_enc.sv
+++ b/rtl/masthead_enc.sv
@@ -74,6 +74,7 @@
   // BIST
   logic                    bist_hold;
   logic                    input_stopped;
+  logic                    input_drained;
   logic [STRIPS/2-1:0]     group_start;      // BIST start of strips g and 7 - g
   logic                    bist_restart;
   logic [STRIPS-1:0]       strip_bist_done;
@@ -138,6 +139,7 @@
     .error_clear_ack     (error_clear_ack),
     .bist_hold           (bist_hold),
     .input_stopped       (input_stopped),
+    .input_drained       (input_drained),
     .bist_restart        (bist_restart),
     .frame_open          (frame_open),
     .clear_pending       (clear_pending),
@@ -200,7 +202,7 @@
     .bist_req        (bist_req),
     .bist_ack        (bist_ack),
     .bist_hold       (bist_hold),
-    .input_stopped   (input_stopped),
+    .input_drained   (input_drained),
     .frame_open      (frame_open),
     .strip_idle      (strip_idle),
     .group_start     (group_start),
--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -7,7 +7,7 @@
   output logic            bist_ack,
 
   output logic            bist_hold,
-  input  logic            input_stopped,
+  input  logic            input_drained,
   input  logic            frame_open,
   input  logic [7:0]      strip_idle,
 
@@ -53,7 +53,10 @@
   // the one already taken. During the test it waits for the next run.
   assign take = bist_req && !bist_ack && (state == IDLE || state == DRAIN);
 
-  assign drained = input_stopped && (&strip_idle);
+  // The distributor's drain test: the input was stopped, with every strip idle, in the cycle
+  // before, and its ready is held low in this one. The strips' idle flags reach the state
+  // through that register only; no strip can leave idle while the input stays stopped.
+  assign drained = input_drained;
 
   // HANDSHAKE
   always_ff @(posedge clk or negedge rst_n) begin
@@ -147,6 +150,8 @@
   // SEQUENCE CHECKS
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|group_start) || (&strip_idle));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(group_start));
+  // the first group starts only from the drain test, whose input side the distributor asserts
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) group_start[0] |-> $past(drained));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_pending && bist_busy));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_pending || bist_busy) || bist_hold);
 
