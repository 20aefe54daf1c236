source [file dirname [info script]]/setup.tcl
source $flow_dir/macro_clock.tcl
source $flow_dir/clock_branches.tcl
read_corner_stage route
read_repair_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set limits [limit_violations]
  puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, capacitance and fanout violations with %s free" \
    $setup $hold $limits [join $::repair_free_ports {, }]]
  return [list $setup $hold $limits]
}

# ROUTED TIMING
extract_for_timing eco_before
set report $build_dir/eco_timing.rpt
puts "eco: before"
lassign [violations] setup hold limits
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# GATED BRANCHES
# Routed latencies judge the gated branches against their bound, which the clock stage's
# placement estimates foretell poorly: a branch that came out a few picoseconds over at the
# fast corner moved by up to 50 ps between the two.
set branch_nets [repair_gated_branches {slow fast} $gated_branch_margin 0]
set cfg_nets [repair_cfg_branch {slow fast} $gated_branch_margin 0]

# INCREMENTAL REPAIR
# Each repair runs only where routed timing has lost its margin, so that the round touches as
# few routed nets as it can.
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $limits > 0
    || [llength $branch_nets] > 0 || [llength $cfg_nets] > 0} {
  global_route -start_incremental
  set changed {}
  if {[llength $branch_nets] > 0} {
    set changed [concat $changed [repair_gated_branches {slow fast} $gated_branch_margin]]
  }
  if {[llength $cfg_nets] > 0} {
    set changed [concat $changed [repair_cfg_branch {slow fast} $gated_branch_margin]]
  }
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$limits > 0} {
    repair_design_all
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  check_spares "routed repair"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max \
    -verbose 1

  # Rerouted nets can break antenna rules again.
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/eco_drc.rpt \
      -bottom_routing_layer $signal_layer_min \
      -top_routing_layer $signal_layer_max \
      -verbose 1
    check_spares "antenna repair"
  }
  extract_for_timing eco_after
  puts "eco: after"
  violations
} else {
  puts "eco: routed timing and limits are met, the routed database is kept as it is"
}
save_stage eco
