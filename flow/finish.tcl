source [file dirname [info script]]/setup.tcl
read_corner_stage eco
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics

# FILL
# Plain fill cells only, since the decap cells break a Metal1 spacing rule of the kit.
filler_placement $fill_cells
global_connect
check_placement

# FINAL VIEWS
# The database and DEF are written before any extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v

# CHECKS
set antenna_nets [check_antennas -report_file $build_dir/final_antennas.rpt]
puts "finish: $antenna_nets antenna violations"

# TIMING ON EXTRACTED WIRES
extract_for_timing final
write_timing_report $build_dir/final_timing.rpt 10 10
report_design_area
