source $::env(FLOW_DIR)/setup.tcl
set eco_dir $::env(ECO_FLOW)

read_corner_libraries
read_def $eco_dir/final.def
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics

# FINAL VIEWS
write_db $eco_dir/final.odb
write_verilog -remove_cells $fill_cells $eco_dir/final.v

# CHECKS
set antenna_nets [check_antennas -report_file $eco_dir/final_antennas.rpt]
puts "eco finish: $antenna_nets antenna violations"
check_placement

# TIMING ON EXTRACTED WIRES
set build_dir $eco_dir
extract_for_timing final
write_timing_report $eco_dir/final_timing.rpt 10 10
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
