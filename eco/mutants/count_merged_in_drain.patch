The count advances at every start that the sequencer takes, those merged in the drain included.
runs: +test=backpressure,+then=bist_count_merges

--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -154,7 +154,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       bist_count <= '0;
-    else if (take && state == IDLE)
+    else if (take)
       bist_count <= bist_count + 1'b1;
   end
 
@@ -184,8 +184,8 @@
   // The sampled reset stands in the antecedent, since a start that waited through a core reset
   // is seen at the edge that releases it, where the count is still held clear.
   count_advanced_at_idle_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    rst_n && take && state == IDLE |=> bist_count == $past(bist_count) + 2'd1);
+    rst_n && take |=> bist_count == $past(bist_count) + 2'd1);
   count_held_otherwise : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    !(rst_n && take && state == IDLE) |=> $stable(bist_count));
+    !(rst_n && take) |=> $stable(bist_count));
 
 endmodule
