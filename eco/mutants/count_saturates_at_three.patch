The count stops at 3, so a fourth take from idle leaves it there instead of wrapping to 0.
runs: +test=clear_midframe,+then=bist_count_pair

--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -154,7 +154,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       bist_count <= '0;
-    else if (take && state == IDLE)
+    else if (take && state == IDLE && bist_count != 2'd3)
       bist_count <= bist_count + 1'b1;
   end
 
@@ -184,8 +184,8 @@
   // The sampled reset stands in the antecedent, since a start that waited through a core reset
   // is seen at the edge that releases it, where the count is still held clear.
   count_advanced_at_idle_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    rst_n && take && state == IDLE |=> bist_count == $past(bist_count) + 2'd1);
+    rst_n && take && state == IDLE && bist_count != 2'd3 |=> bist_count == $past(bist_count) + 2'd1);
   count_held_otherwise : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    !(rst_n && take && state == IDLE) |=> $stable(bist_count));
+    !(rst_n && take && state == IDLE && bist_count != 2'd3) |=> $stable(bist_count));
 
 endmodule
