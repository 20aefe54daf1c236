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
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option [list {Heat Maps/Placement Density} [expr {!$routed}]] \
  $::env(PICTURE_PNG)
