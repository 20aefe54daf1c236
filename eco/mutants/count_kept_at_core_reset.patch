The count is cleared by the register port's reset instead of the core's, so a core reset leaves it and a register reset alone clears it.
runs: +test=backpressure,+then=bist_count_merges +test=clear_midframe,+then=bist_count_pair

--- a/rtl/masthead_enc.sv
+++ b/rtl/masthead_enc.sv
@@ -202,6 +202,7 @@
   mbist_control u_mbist_control (
     .clk             (clk_core),
     .rst_n           (core_rst_n),
+    .count_rst_n     (cfg_rst_n),
     .bist_req        (bist_req),
     .bist_ack        (bist_ack),
     .bist_hold       (bist_hold),
--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -2,6 +2,7 @@
 module mbist_control (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            count_rst_n,       // the register port's reset, for the count read there
 
   input  logic            bist_req,
   output logic            bist_ack,
@@ -151,8 +152,8 @@
   // Every BIST that runs begins with one take from idle, and a start merged anywhere, in the
   // register slave or in the drain, gets no take from idle of its own. Counting these takes
   // lets software tell two starts that ran as one BIST (one count) from a held pair (two).
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
+  always_ff @(posedge clk or negedge count_rst_n) begin
+    if (!count_rst_n)
       bist_count <= '0;
     else if (take && state == IDLE)
       bist_count <= bist_count + 1'b1;
@@ -183,9 +184,9 @@
   // COMMAND COUNT CHECKS
   // The sampled reset stands in the antecedent, since a start that waited through a core reset
   // is seen at the edge that releases it, where the count is still held clear.
-  count_advanced_at_idle_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  count_advanced_at_idle_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || count_rst_n !== 1'b1)
     rst_n && take && state == IDLE |=> bist_count == $past(bist_count) + 2'd1);
-  count_held_otherwise : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+  count_held_otherwise : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || count_rst_n !== 1'b1)
     !(rst_n && take && state == IDLE) |=> $stable(bist_count));
 
 endmodule
