set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set x_scale [expr {$core_width / $plan_core_width}]

proc snap_to_site {x} {
  return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

# FIND MACROS
# Each macro is found by its master, and its strip by the index in its instance path.
set tile_buffers [dict create]
set state_memories [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $tile_buffer_master && $master ne $state_memory_master} {
    continue
  }
  if {![regexp {strip[^0-9]*([0-9]+)} [$inst getName] -> strip]} {
    error "macro [$inst getName] has no strip index in its path"
  }
  if {$master eq $tile_buffer_master} {
    set group tile_buffers
  } else {
    set group state_memories
  }
  if {[dict exists [set $group] $strip]} {
    error "strip $strip has two $master instances"
  }
  dict set $group $strip $inst
}
foreach group {tile_buffers state_memories} {
  if {[lsort -integer [dict keys [set $group]]] ne {0 1 2 3 4 5 6 7}} {
    error "$group found for strips [lsort -integer [dict keys [set $group]]], expected 0 to 7"
  }
}

# PLACE MACROS
set tile_height [to_um [[[dict get $tile_buffers 0] getMaster] getHeight]]
set state_height [to_um [[[dict get $state_memories 0] getMaster] getHeight]]

# The south memories face north (MX), so their VDDARRAY pins lie in their lowest part. They sit
# high enough for a VDD Metal5 tie to cross those pins above the VSS trunk.
set state_array_top [expr {$state_height - [lindex [pin_band $state_memory_master VDDARRAY!] 0]}]
set south_lift [expr {$trunk_width_vss + $trunk_gap + $tie_width + 2 * $tie_margin - $state_array_top}]
if {$south_lift < 0} {
  set south_lift 0.0
}
set south_lift [expr {ceil($south_lift / $row_height) * $row_height}]

# The north memories face south (R0) and take their VSS tie low, below the VDD trunk.
set north_lift [expr {$trunk_width_vdd + $trunk_gap + $tie_width + 2 * $tie_margin - $state_height}]
if {$north_lift < 0} {
  set north_lift 0.0
}
set north_lift [expr {ceil($north_lift / $row_height) * $row_height}]

dict for {strip inst} $tile_buffers {
  set pair [expr {$strip / 2}]
  set x [snap_to_site [expr {$core_x0 + ($tile_buffer_x0 + $pair * $strip_pair_step) * $x_scale}]]
  if {$strip % 2 == 0} {
    set y [expr {$core_centre_y - $pair_gap / 2.0 - $tile_height}]
    set orient R0
  } else {
    set y [expr {$core_centre_y + $pair_gap / 2.0}]
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

dict for {strip inst} $state_memories {
  set pair [expr {$strip / 2}]
  set x [snap_to_site [expr {$core_x0 + ($state_memory_x0 + $pair * $strip_pair_step) * $x_scale}]]
  if {$strip % 2 == 0} {
    set y [expr {$core_y0 + $south_lift}]
    set orient MX
  } else {
    set y [expr {$core_y1 - $state_height - $north_lift}]
    set orient R0
  }
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

foreach inst [concat [dict values $tile_buffers] [dict values $state_memories]] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-2s at %9.2f %8.2f" [$inst getName] [$inst getOrient] \
    [to_um [$box xMin]] [to_um [$box yMin]]]
}

# KEEP-OUTS
# Each macro keeps a halo, wider on its pin edge, and a half-density channel beyond that edge.
foreach inst [concat [dict values $tile_buffers] [dict values $state_memories]] {
  set box [$inst getBBox]
  set x0 [expr {[to_um [$box xMin]] - $macro_halo}]
  set x1 [expr {[to_um [$box xMax]] + $macro_halo}]
  set y0 [expr {[to_um [$box yMin]] - $macro_halo}]
  set y1 [expr {[to_um [$box yMax]] + $macro_halo}]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[to_um [$box yMin]] - $macro_pin_halo}]
    set channel [list $x0 [expr {$y0 - $pin_channel_depth}] $x1 $y0]
  } else {
    set y1 [expr {[to_um [$box yMax]] + $macro_pin_halo}]
    set channel [list $x0 $y1 $x1 [expr {$y1 + $pin_channel_depth}]]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
  create_blockage -region $channel -max_density [expr {int($pin_channel_density * 100)}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
