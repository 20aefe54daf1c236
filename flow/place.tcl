source [file dirname [info script]]/setup.tcl
read_stage floorplan
read_sdc $::env(FUNC_SDC)
set_wire_parasitics
set_dont_use $dont_use_cells

# FIRST PLACEMENT
global_placement -density $place_density -skip_io
source $flow_dir/pins.tcl

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
global_connect

# PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -incremental

# PLACED REPAIR
# Clocks stay ideal until the tree is built.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

save_stage place
write_verilog $build_dir/place.v

# REPORTS
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# CONGESTION ESTIMATE
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build_dir/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place_congestion.rpt
