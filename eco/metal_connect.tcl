source $::env(FLOW_DIR)/setup.tcl
source $::env(ECO_CHANGE)
set eco_dir $::env(ECO_FLOW)

# The database holds the dont_touch marks, which a DEF does not carry. Make has checked that its
# DEF is release 1.4's.
read_libraries
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# BASE LAYERS
# Every cell of the start keeps its master, place and orientation, so the stage only records them
# here and compares them again before it writes the DEF.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [cell_places $block]
set start_dont_touch {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend start_dont_touch [$inst getName]
  }
}

# DONT_TOUCH
# Lifted on the spares that the change uses, and on no other cell.
foreach name $eco_used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "used spare $name is no spare of the start layout"
  }
  $inst setDoNotTouch false
}

# CONNECTIONS
# Each pin moves from its net to the one that the change table gives. Both nets change, so both
# lose their wiring and are routed again.
set changed_nets [dict create]
set new_nets {}
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name kind
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name in the start layout"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      error "net $net_name of $inst_name/$pin_name is not in the start layout"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend new_nets $net_name
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets $net_name 1
}

# WIRES OF THE CHANGED NETS
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    puts "eco connect: net $name keeps only its driver"
  }
}

foreach name $start_dont_touch {
  if {$name ni $eco_used_spares && ![[$block findInst $name] isDoNotTouch]} {
    error "dont_touch was lifted on $name, which the change does not use"
  }
}

# CELLS UNCHANGED
set end_places [cell_places $block]
if {$end_places ne $start_places} {
  error "a cell changed master, place or orientation"
}

set out [open $eco_dir/changed_nets.txt w]
puts $out [join [lsort [dict keys $changed_nets]] \n]
close $out
write_def $eco_dir/connected.def
puts "eco connect: [llength $eco_connections] pins, [dict size $changed_nets] nets changed, [llength $new_nets] new nets,\
  dont_touch lifted on [llength $eco_used_spares] of [llength $start_dont_touch] dont_touch cells"
