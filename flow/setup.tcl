# LIBRARIES
set design masthead_enc
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]

# Sign-off reads the platform's technology LEF, whose via rules the grid's vias must name.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_rules $platform_dir/rcx_patterns.rules
set tile_buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set state_memory_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs [list \
  $kit_dir/libs.ref/sg13g2_sram/lef/$tile_buffer_master.lef \
  $kit_dir/libs.ref/sg13g2_sram/lef/$state_memory_master.lef]
# The cells' Liberty is the platform's copy, which sign-off times with. The kit's later
# revision reads 0.16 ns slower on a 13-stage port path at the slow corner.
set cell_lib_dir $platform_dir/lib
set slow_libs [list \
  $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/libs.ref/sg13g2_sram/lib/${tile_buffer_master}_slow_1p08V_125C.lib \
  $kit_dir/libs.ref/sg13g2_sram/lib/${state_memory_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/libs.ref/sg13g2_sram/lib/${tile_buffer_master}_fast_1p32V_m55C.lib \
  $kit_dir/libs.ref/sg13g2_sram/lib/${state_memory_master}_fast_1p32V_m55C.lib]

# The repair must never pick the bus keeper or a clock gate.
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# FLOORPLAN
set site CoreSite
set site_width 0.48
set row_height 3.78
# The outline is fixed at the RTL freeze, where the netlist sized it to 52% at 4.5:1. A later
# netlist keeps it, and the floorplan stops if that netlist would fill the core beyond the
# margin above the sizing target.
set target_utilization 0.52
set utilization_margin 0.015
set aspect_ratio 4.5
set core_width 4515.36
set core_height 1005.48
# Die margin around the core, on the signal track grid of both directions.
set core_margin_x 9.60
set core_margin_y 11.34
# First estimate of the core width, for which the macro x positions below were drawn.
set plan_core_width 4200.0

# TRACKS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACROS
set tile_buffer_x0 173.6
set state_memory_x0 316.7
set strip_pair_step 1050.0
# Back-to-back pairs keep this gap, since NWell and Metal2 of both macros reach the shared edge.
set pair_gap 2.0
set macro_halo 6.0
set macro_pin_halo 12.0
# Partial blockage in front of every macro pin edge, so that its pin escapes stay routable.
set pin_channel_depth 24.0
set pin_channel_density 0.5

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_window 240.0

# POWER GRID
set supply_voltage 1.2
# The dense run's estimate of 76 mW with 30% for routed wire, the tree's repairs and hold buffers.
set grid_power_mw 100.0
set grid_power_factor 1.25
set ir_drop_limit_pct 2.0
# Trunk widths from the core edge. A north memory keeps room for its VSS tie below the VDD
# trunk without moving, and the long-axis drop of each trunk's stripes stays near 1% at 1.25
# times the load.
set trunk_width_vdd 103.0
set trunk_width_vss 103.0
# Gap between a finger end and the other trunk, three times the TopMetal1 spacing.
set trunk_gap 5.0
# Trunk edge inside the die edge, to keep clear of the chip's own shapes there.
set trunk_edge_clearance 2.0
# A trunk is split into stripes along its length, each under the 30 um that TopMetal1 may span
# without a slit. The stripes take the band less the least gaps, and the gaps share the rest.
set trunk_stripe_count 4
set trunk_stripe_width_max 28.0
set slit_free_width 30.0
# Least gap between stripes, the width of a slit and above the TopMetal1 spacing.
set trunk_stripe_gap_min 2.8
# Bridges cross the gaps at both ends and at every finger of the rail, so the outer stripes
# feed the inner one.
set trunk_bridge_width 20.0
# Fingers alternate between the rails, so a row meets a stack of each rail every half pitch.
set finger_width 12.0
set finger_pitch 60.0
# First VDD finger from the core edge, so that the west rows meet both rails within 60 um.
set finger_offset 30.0
# Least distance from a trunk's finger gap to a kept row, for the landing of a rail stack.
set stack_landing 1.0
set rail_width 0.44
set tie_width 6.0
set tie_margin 2.0
set supply_pin_height 20.0
set supply_pin_depth 6.0
set supply_pins_per_end 3
# Distance from the die edge to a trunk, spanned by the pins' leads.
set supply_lead_length 24.0
# Cuts in a row on each level of a rail stack, few enough to keep Metal2 to Metal4 open.
set stack_max_columns 4

# SCAN
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 16
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
# Flops of the reset synchronizers, which no chain may end on.
set synchronizer_pattern {*sync*}

# PLACEMENT
set place_density 0.62
set port_buffer_cell sg13g2_buf_4
# Tied pins of one kind within a square this wide share a tie cell, up to the fanout limit.
set tie_share_bin 30.0
set tie_share_loads 8

# SPARE CELLS
# One of each kind in every group, for a fix in metal alone. The flop is the scan twin that
# the netlist's flops take, and the clock gate's clock pin is tied low.
set spare_masters {
  sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_mux2_2 sg13g2_xor2_1
  sg13g2_buf_2 sg13g2_buf_8 sg13g2_sdfrbpq_1 sg13g2_slgcp_1
}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_gate_master sg13g2_slgcp_1
set spare_clock_port clk_core
set spare_tie_fanout 8
# Every placed cell lies within this Manhattan distance of a group centre. The groups are
# chosen on points of every row at most 20 um apart, so a cell centre lies up to 10 um from
# the nearest point, hence the margin.
set spare_reach 300.0
set spare_reach_margin 10.0
set spare_point_rows 1
set spare_point_step 20.0
# Grids of candidate places, as a row step and an x step in um.
set spare_place_grids {2 5.0 3 5.0 4 5.0 3 10.0 4 10.0}

# Ports held by case analysis in func whose nets the repairs still buffer.
set repair_free_ports {test_mode}

# CLOCK TREE
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set clock_delay_cell sg13g2_dlygate4sd3_1
set cluster_size 8
set tree_max_skew 0.15
# No skew on purpose: setup has room to spare, and where the builder planned it, for the gated
# trees of trial spin_f, the clock stage came out 8,400 um2 larger than with balanced trees.
set tree_useful_skew 0
# A gated branch's registers lie within this much of the free registers of their tap, by
# mean latency, and the clk_cfg registers within it of the clk_core registers.
set gated_branch_bound_slow 0.125
set gated_branch_bound_fast 0.06
# The routed repair moves a gated branch that lies within this much of its bound.
set gated_branch_margin 0.005
# Feed cells in front of the clk_cfg gate, which the routed repair may size to bring the
# clk_cfg registers within the bound of the clk_core registers.
set cfg_feed_cells {clk_cfg_feed_1 clk_cfg_feed_0}
# Taps sit this far south of the lower tile buffer of their pair, clear of its pin channel.
set tap_clearance 20.0
set macro_buffer_clearance 8.0
# Hold into the SRAMs needs margin beyond the extracted figure.
set hold_margin 0.1
# The repairs keep this much setup slack at the slow corner, above the 0.10 ns that the speed
# grade holds back for crosstalk, since routing and sign-off's own extraction move it further.
set setup_margin 0.15

# ROUTING
set signal_layer_min Metal2
set signal_layer_max Metal5
# Metal3 keeps 60% of its tracks for the global route. At 55% the spin's layout with
# balanced trees ended one track short on one gcell edge of strip 0's coder, among its context
# registers (1,318 to 1,325 um east, 641 to 648 um north), where the fresh layout of release
# 1.3.1's RTL had ended short as well.
set routing_adjustments {Metal2 0.65 Metal3 0.40 Metal4 0.15 Metal5 0.15}
# The trunk nets, which reach no register, keep to the two upper signal layers.
set clock_layer_min Metal4
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Setup and hold at global route must lie within this share of the period.
set routing_slack_budget 0.05
# The routed ECO repairs hold to a smaller margin than the earlier stages, since it works on
# extracted wires. A margin of 0.1 ns there cost six hold buffers for each endpoint.
set eco_hold_margin 0.05
set eco_setup_margin 0.10

# FINISH
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# COMMON STEPS
source $flow_dir/spares.tcl

proc read_libraries {} {
  foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
}

# Both corners in one session, for the repairs after the tree.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_corner_stage {stage} {
  read_corner_libraries
  read_db $::build_dir/$stage.odb
}

# The repairs after the tree keep func and capture. Capture times scan_en and the clk_cfg
# registers at clk_core's rate, which func holds by case analysis, so its hold needs a repair
# of its own.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_mode capture
  define_scene capture_slow -mode capture -liberty $::slow_libs
  define_scene capture_fast -mode capture -liberty $::fast_libs
  read_sdc $::env(CAPTURE_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# The extraction reaches the timer through a SPEF, written and read back.
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}

# DESIGN REPAIR
# test_mode is held by case analysis in every mode, so the repairs take its nets for constants
# and leave them unbuffered, though it reaches every SRAM wrapper; sign-off checks their slew
# all the same. The repair runs with it free, and the case analysis is put back after. The
# timing repairs size its cells back down, since they carry a constant there, so each stage
# runs this repair again after them.
proc repair_design_all {} {
  set held [get_ports $::repair_free_ports]
  unset_case_analysis $held
  repair_design -case_ports
  set_case_analysis 0 $held
}

# Slew, capacitance and fanout violations with the same ports free.
proc limit_violations {} {
  set held [get_ports $::repair_free_ports]
  unset_case_analysis $held
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set_case_analysis 0 $held
  return $count
}

proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
}

# Span in y, in the master's own frame, that every Metal4 shape of a supply pin covers.
proc pin_band {master_name pin_name} {
  set master [[ord::get_db] findMaster $master_name]
  set low -1e9
  set high 1e9
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      set low [expr {max($low, [to_um [$box yMin]])}]
      set high [expr {min($high, [to_um [$box yMax]])}]
    }
  }
  if {$low >= $high} {
    error "$master_name $pin_name has no common span"
  }
  return [list $low $high]
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Rounded to the 5 nm manufacturing grid.
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron] / 5.0) * 5}]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Each port's net carries the port's name, and a net that a buffer split off a port is renamed,
# so that readers which join nets by name never take a buffer's input for its port.
proc name_port_nets {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      $other rename "${name}_inner"
    }
    $net rename $name
    incr renamed
  }
  return $renamed
}

# Worst slacks, total negative slack, the worst paths and the limit violations of a stage,
# written to its report and summed up on the console.
proc write_timing_report {report setup_paths hold_paths {with_skew 0}} {
  report_worst_slack -max -digits 3 > $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -digits 3 >> $report
  if {$with_skew} {
    report_clock_skew -digits 3 >> $report
  }
  report_checks -path_delay max -group_path_count $setup_paths -format full_clock_expanded -digits 3 >> $report
  report_checks -path_delay min -group_path_count $hold_paths -format full_clock_expanded -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
