source [file dirname [info script]]/setup.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# The core is sized for the netlist as it will be after the scan swap.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set twin_area [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}

# CORE OUTLINE
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: standard cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, utilization %.3f" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height $utilization]
if {$utilization > $target_utilization + $utilization_margin} {
  error [format "the netlist fills %.1f%% of the fixed core, above the %.1f%% that it allows" \
    [expr {100.0 * $utilization}] [expr {100.0 * ($target_utilization + $utilization_margin)}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# MACROS, PINS, SCAN FLOPS, GRID
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/grid.tcl

save_stage floorplan
