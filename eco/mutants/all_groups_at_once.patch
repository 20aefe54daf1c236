--- a/rtl/masthead_enc.sv
+++ b/rtl/masthead_enc.sv
@@ -171,7 +171,7 @@
       .out_ready     (strip_out_ready[s]),
       .out_data      (strip_out_data[s]),
       .out_last      (strip_out_last[s]),
-      .bist_start    (group_start[s < STRIPS / 2 ? s : STRIPS - 1 - s]),
+      .bist_start    (|group_start),
       .bist_done     (strip_bist_done[s]),
       .bist_fail     (strip_bist_fail[s])
     );
