--- a/flow/setup.tcl
+++ b/flow/setup.tcl
@@ -151,10 +151,9 @@
 # ROUTING
 set signal_layer_min Metal2
 set signal_layer_max Metal5
-# Metal3 keeps 55% of its tracks for the global route, since the mouth of a tile buffer's
-# pin channel, where its write bus and read address enter from the west, ended one track
-# short at 50%.
-set routing_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.15}
+# Metal3 keeps 60% of its tracks for the global route. At 55% the layout of the grouped BIST's
+# netlist ended one track short in one gcell of strip 0's coder, among its context registers.
+set routing_adjustments {Metal2 0.65 Metal3 0.40 Metal4 0.15 Metal5 0.15}
 # The trunk nets, which reach no register, keep to the two upper signal layers.
 set clock_layer_min Metal4
 set antenna_cell sg13g2_antennanp
