source flow/setup.tcl
read_stage final
set block [ord::get_db_block]
set pin_file [open $::env(PIN_DUMP) w]

# DIE
set die [$block getDieArea]
puts $pin_file [join [list die "" "" "" [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] \
  [to_um [$die yMax]]] \t]

# PINS
set shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        error "pin [$bterm getName] has a shape without a layer"
      }
      puts $pin_file [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]] \
        [$layer getName]] \t]
      incr shapes
    }
  }
}
close $pin_file
puts "[llength [$block getBTerms]] ports, $shapes pin shapes written to $::env(PIN_DUMP)"
