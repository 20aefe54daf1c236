source [file dirname [info script]]/setup.tcl
read_stage floorplan
read_sdc $::env(FUNC_SDC)
set_wire_parasitics
set_dont_use $dont_use_cells

# FIRST PLACEMENT
# Synthesis chose its 1,630 buffers before the cells had places; the repairs after placement
# buffer the nets anew, which left 2,400 um2 less area at placement.
remove_buffers
global_placement -density $place_density -skip_io
source $flow_dir/pins.tcl

# SPARE CELLS
place_spares

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
global_connect

# PORT BUFFERS
# Every switching port gets a buffer of its own between the pin and its register.
# buffer_ports leaves out the inputs under case analysis, which get theirs here. The clock
# ports get theirs with the tree.
buffer_ports
set block [ord::get_db_block]
set db [ord::get_db]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set added_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set name "port_buffer_[$bterm getName]"
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] [string map {[ _ ] _} $name]]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "[$buffer getName]_net"]
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  incr added_port_buffers
}
puts "place: $added_port_buffers port buffers beside those of buffer_ports"
puts "place: [name_port_nets $block] port nets renamed after their ports"
global_connect

# PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -incremental
check_spares "incremental placement"

# RESET TREES
source $flow_dir/reset_tree.tcl
estimate_parasitics -placement
build_reset_trees

# PLACED REPAIR
# Clocks stay ideal until the tree is built.
estimate_parasitics -placement
repair_design_all
source $flow_dir/tie_share.tcl
share_ties $tie_share_bin $tie_share_loads
detailed_placement
check_spares "design repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_design_all
detailed_placement
check_spares "timing repair"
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
