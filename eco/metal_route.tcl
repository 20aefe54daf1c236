source $::env(FLOW_DIR)/setup.tcl
set eco_dir $::env(ECO_FLOW)

# SCRATCH SESSION
# The router rips up and moves neighbouring wires, clock trunks included, whatever their wire type
# or dont_touch. So in this session every net whose pins the change leaves alone is made special,
# with its shapes as special wires, and the router sees only the changed nets. Their wiring is
# then spliced into the connected DEF, and the held nets keep their wiring there exactly.
read_libraries
read_def $eco_dir/connected.def
set block [ord::get_db_block]

set changed [dict create]
set in [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set changed $name 1
}
close $in

# HELD NETS
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco route: [llength $held] nets held as special wires ($held_shapes shapes), [dict size $changed] nets to route"

# ROUTE THE CHANGED NETS
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1

set drc_in [open $eco_dir/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc_in]]
close $drc_in
puts "eco route: $markers router markers left"

set antenna_nets [check_antennas -report_file $eco_dir/route_antennas.rpt]
puts "eco route: $antenna_nets antenna violations"

# Only the changed nets' wiring leaves this session. The held nets are written without theirs,
# since some of their shapes, such as pin patches, cannot stand as special wires in a DEF.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $eco_dir/scratch_routed.def
