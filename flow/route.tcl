source [file dirname [info script]]/setup.tcl
read_corner_stage clock
read_repair_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

# GLOBAL ROUTE
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set congestion_report $build_dir/route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose

# The router writes the congestion report only where gcells end over their capacity.
if {[file exists $congestion_report]} {
  error "global route overflows, see $congestion_report"
}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
puts "route: $antenna_nets antenna violations left on the global routes"

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
set global_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set global_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
write_timing_report $build_dir/groute_timing.rpt 10 5
save_stage groute

# Detailed routing starts only from a global route that is nearly met: the placed budget
# of 5% of the period, for setup and hold alike.
set clock_period [get_property [get_clocks clk_core] period]
set route_floor [expr {-$routing_slack_budget * $clock_period}]
if {$global_wns < $route_floor || $global_hold < $route_floor} {
  error [format "global route misses timing (setup %.3f ns, hold %.3f ns, floor %.3f ns)" \
    $global_wns $global_hold $route_floor]
}

# HOLD AT GLOBAL ROUTE
# Hold is repaired again on the global routes, so that the routed ECO has little left to do.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1
save_stage route

# The markers left are reported here and judged by sign-off.
set drc_in [open $build_dir/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc_in]]
close $drc_in
puts "route: $markers router markers left"
