source [file dirname [info script]]/setup.tcl
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A placed design is drawn as a density map, since at this width a cell is under a pixel tall.
# A routed one shows its signal wires instead. The rails and the TopMetal1 comb are left out.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# SPARE GROUPS
# Highlights need the GUI, so each group is marked by an obstruction on TopMetal2, which the
# design leaves empty. The marks exist only in this session.
set block [ord::get_db_block]
set mark_layer [[ord::get_db_tech] findLayer TopMetal2]
set mark_half [to_dbu 45.0]
set marked {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group] || $group in $marked} {
    continue
  }
  lappend marked $group
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbObstruction_create $block $mark_layer [expr {$x - $mark_half}] [expr {$y - $mark_half}] \
    [expr {$x + $mark_half}] [expr {$y + $mark_half}]
}
puts "picture: [llength $marked] spare groups marked"
# The map of the spare groups (PICTURE_SPARES=1) leaves the signal wires out, so that the marks
# stand out against the cells and macros.
set options [list -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} \
  -display_option [list {Heat Maps/Placement Density} [expr {!$routed}]]]
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
