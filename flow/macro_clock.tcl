proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# Registers whose clock pins launch into the given input pins of a macro port.
proc launch_registers {name port inputs} {
  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && ![is_macro [$pin instance]]} {
      lappend launch $pin
    }
  }
  if {[llength $launch] == 0} {
    error "no register launches into $name port $port"
  }
  return $launch
}
