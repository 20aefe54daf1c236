source [file dirname [info script]]/setup.tcl
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn as a density map, since at this width they are under a pixel tall. The rails
# and the TopMetal1 comb are left out.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
