source $::env(FLOW_DIR)/setup.tcl
source $::env(ECO_CHANGE)
set eco_dir $::env(ECO_FLOW)

read_corner_libraries
read_db $build_dir/final.odb
set build_dir $eco_dir
read_repair_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# START CELLS
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set change_rows {}
proc record {action class name master reason} {
  lappend ::change_rows [list $action $class [string map {\\ ""} $name] $master $reason]
}
proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# FREE SITES
# A site is free where fill stands outside the placement blockages, which keep the macros' pin
# channels open. A new cell takes the nearest free run of its width, and only the fill cells
# under it are taken out.
set segments [dict create]
set row_height_dbu 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_dbu [[$row getSite] getWidth]
  set row_height_dbu [[$row getSite] getHeight]
  dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * $site_dbu}] [$row getOrient]]
}
set line_y [lsort -integer [dict keys $segments]]
set line_of [dict create]
set index 0
foreach y $line_y {
  dict set line_of $y $index
  incr index
}
set line_count [llength $line_y]

proc build_free_sites {} {
  set ::placed [dict create]
  set ::free [dict create]
  set ::fill_at [dict create]
  for {set index 0} {$index < $::line_count} {incr index} {
    dict set ::free $index {}
    dict set ::fill_at $index {}
  }
  set blocked {}
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced] || ![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    set index [dict get $::line_of [$box yMin]]
    dict lappend ::fill_at $index [list [$box xMin] [$box xMax] [$inst getName]]
    set open 1
    foreach area $blocked {
      lassign $area bx0 by0 bx1 by1
      if {[$box xMin] < $bx1 && [$box xMax] > $bx0 && [$box yMin] < $by1 && [$box yMax] > $by0} {
        set open 0
        break
      }
    }
    if {$open} {
      dict lappend ::free $index [list [$box xMin] [$box xMax]]
    }
  }
}

# Free runs of a line of rows, as {x0 x1 site_origin orient} in database units: the fill cells
# next to each other, less what new cells took.
proc free_runs {index} {
  set runs {}
  set current {}
  foreach span [lsort -integer -index 0 [dict get $::free $index]] {
    lassign $span x0 x1
    if {[llength $current] > 0 && $x0 <= [lindex $current 1]} {
      lset current 1 [expr {max([lindex $current 1], $x1)}]
    } else {
      if {[llength $current] > 0} {
        lappend runs $current
      }
      set current [list $x0 $x1]
    }
  }
  if {[llength $current] > 0} {
    lappend runs $current
  }
  set result {}
  foreach run $runs {
    lassign $run x0 x1
    foreach segment [dict get $::segments [lindex $::line_y $index]] {
      lassign $segment start end orient
      if {$x0 >= $start && $x1 <= $end} {
        lappend result [list $x0 $x1 $start $orient]
      }
    }
  }
  return $result
}

proc take_span {index x0 x1} {
  set spans {}
  foreach span [dict get $::free $index] {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} {
      lappend spans $span
      continue
    }
    if {$a < $x0} {
      lappend spans [list $a $x0]
    }
    if {$b > $x1} {
      lappend spans [list $x1 $b]
    }
  }
  dict set ::free $index $spans
}

proc place_near {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e18
  set home [expr {int(round(($target_y - [lindex $::line_y 0]) / double($::row_height_dbu)))}]
  set home [expr {min(max($home, 0), $::line_count - 1)}]
  for {set step 0} {$step < $::line_count} {incr step} {
    if {$step * $::row_height_dbu > $best_cost + $::row_height_dbu} {
      break
    }
    foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      if {$index < 0 || $index >= $::line_count} {
        continue
      }
      set row_y [lindex $::line_y $index]
      set dy [expr {abs($row_y - $target_y)}]
      foreach run [free_runs $index] {
        lassign $run x0 x1 origin orient
        if {$x1 - $x0 < $width} {
          continue
        }
        # Two free sites are kept on each side where the run allows, so that new cells do not
        # abut and their pins stay reachable.
        set margin [expr {$x1 - $x0 >= $width + 4 * $::site_dbu ? 2 * $::site_dbu : 0}]
        set x [expr {min(max($target_x, $x0 + $margin), $x1 - $width - $margin)}]
        set x [expr {$origin + (($x - $origin) / $::site_dbu) * $::site_dbu}]
        if {$x < $x0 + $margin} {
          set x [expr {$x + $::site_dbu}]
        }
        if {$x + $width > $x1 - $margin} {
          continue
        }
        set cost [expr {abs($x - $target_x) + $dy + ($margin == 0 ? 4 * $::row_height_dbu : 0)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $x $orient]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName]"
  }
  lassign $best index x orient
  set row_y [lindex $::line_y $index]

  # fill under the new cell
  set kept {}
  foreach fill [dict get $::fill_at $index] {
    lassign $fill f0 f1 name
    if {$f0 < $x + $width && $f1 > $x} {
      set cell [$::block findInst $name]
      if {$cell ne "NULL"} {
        record removed fill $name [[$cell getMaster] getName] "fill under [$inst getName]"
        odb::dbInst_destroy $cell
      }
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_at $index $kept
  take_span $index $x [expr {$x + $width}]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  dict set ::placed [$inst getName] [list $index $x [expr {$x + $width}]]
}

proc unplace {inst} {
  set name [$inst getName]
  if {[dict exists $::placed $name]} {
    lassign [dict get $::placed $name] index x0 x1
    dict lappend ::free $index [list $x0 $x1]
    dict unset ::placed $name
  }
  $inst setPlacementStatus NONE
}

# True where a new cell still stands where it was put, at the width it was put with.
proc in_place {inst} {
  set name [$inst getName]
  if {![dict exists $::placed $name] || ![$inst isPlaced]} {
    return 0
  }
  lassign [dict get $::placed $name] index x0 x1
  set box [$inst getBBox]
  return [expr {[$box xMin] == $x0 && [$box xMax] == $x1 && [lindex $::line_y $index] == [$box yMin]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NETS
set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}
# The database keeps the brackets of a flattened name escaped, so that the netlist writer does
# not take the name for a bit of a bus.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc net_of {kind name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      error "net $name is not in the routed database"
    }
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  return $old
}
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# ROUTED EDITS
global_route -start_incremental

# NEW CELLS
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name output net_name source inputs
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend new_cells $inst
  record added logic $name $master_name "copy of $source of the patched synthesis"
}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] [db_name $name]]
  lappend new_registers $inst
  record added register $name [[$inst getMaster] getName] "new register of the patched synthesis, as its scan twin"
}

# CONNECTIONS
foreach cell $eco_cells {
  lassign $cell name master_name output net_name source inputs
  set inst [$block findInst $name]
  connect $inst $output [net_of new $net_name]
  foreach input $inputs {
    lassign $input pin kind value
    connect $inst $pin [net_of $kind $value]
  }
}
set register_peers [dict create]
foreach register $eco_registers {
  lassign $register name master_name pins
  set inst [$block findInst [db_name $name]]
  foreach entry $pins {
    lassign $entry pin kind value peers
    switch $kind {
      clock -
      reset {
        dict set register_peers [db_name $name] $pin $peers
      }
      default {
        connect $inst $pin [net_of $kind $value]
      }
    }
  }
}
set reconnected 0
set dropped_nets {}
foreach item $eco_reconnect {
  lassign $item inst_name pin kind value
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "endpoint $inst_name is not in the routed database"
  }
  set old [connect $inst $pin [net_of $kind $value]]
  if {$old ne "NULL"} {
    lappend dropped_nets [$old getName]
  }
  record reconnected pin $inst_name/$pin [[$inst getMaster] getName] "its function changed: now $value"
  incr reconnected
}
puts "eco: [llength $new_cells] logic cells and [llength $new_registers] registers added, $reconnected pins reconnected"

# DEAD CELLS
# A cell whose outputs no longer reach a load is removed, and its input nets are looked at in
# turn. Registers, macros, clock gates and ties stay.
proc sweep {} {
  set removed 0
  while {[llength $::dropped_nets] > 0} {
    set net [$::block findNet [lindex $::dropped_nets 0]]
    set ::dropped_nets [lrange $::dropped_nets 1 end]
    if {$net eq "NULL" || [llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0} {
        dict unset ::touched_nets [$net getName]
        odb::dbNet_destroy $net
      }
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set others 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr others [llength [loads [$iterm getNet]]]
      }
    }
    if {$others > 0} {
      continue
    }
    set driver_name [$driver getName]
    if {![dict exists $::start_cells $driver_name]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        if {[$iterm isInputSignal]} {
          lappend ::dropped_nets [$input getName]
          touch $input
        }
      }
    }
    record removed logic $driver_name [$master getName] "dead once the changed endpoints were reconnected"
    odb::dbInst_destroy $driver
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

set removed_logic [sweep]

# REMOVED REGISTERS
# What still reads a removed register's output is its scan chain, which is joined around it.
foreach name $eco_removed_registers {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "removed register $name is not in the routed database"
  }
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [loads $output] {
    set load [$iterm getInst]
    set load_master [[$load getMaster] getName]
    if {!([$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD") \
          && ![string match sg13g2_buf_* $load_master] && ![string match sg13g2_dlygate* $load_master]} {
      error "removed register $name still drives [$load getName]/[[$iterm getMTerm] getName]"
    }
    connect $load [[$iterm getMTerm] getName] $scan_in
    record reconnected pin [$load getName]/[[$iterm getMTerm] getName] $load_master "scan chain joined around $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend dropped_nets [[$iterm getNet] getName]
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  record removed register $name [[$inst getMaster] getName] "not in the patched synthesis"
  odb::dbInst_destroy $inst
}

set removed_logic [expr {$removed_logic + [sweep]}]
puts "eco: $removed_logic dead cells removed"

# PLACEMENT
# New registers go to the mean place of the cells on their nets, found in a few rounds in which
# the new cells move towards their neighbours, new ones included.
build_free_sites
set movable [concat $new_registers $new_cells]
set position [dict create]
set neighbours [dict create]
foreach inst $movable {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK RESET_B SCE SCD}} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > 24} {
      continue
    }
    foreach other $terms {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$other_inst isPlaced]} {
        lappend fixed [center $other_inst]
      } else {
        lappend moving [$other_inst getName]
      }
    }
  }
  dict set neighbours [$inst getName] [list $fixed $moving]
}
proc mean {points} {
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
set all_fixed {}
foreach name [dict keys $neighbours] {
  set all_fixed [concat $all_fixed [lindex [dict get $neighbours $name] 0]]
}
set fallback [mean $all_fixed]
foreach name [dict keys $neighbours] {
  set fixed [lindex [dict get $neighbours $name] 0]
  dict set position $name [expr {[llength $fixed] > 0 ? [mean $fixed] : $fallback}]
}
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  foreach name [dict keys $neighbours] {
    lassign [dict get $neighbours $name] fixed moving
    set points $fixed
    foreach other $moving {
      if {[dict exists $position $other]} {
        lappend points [dict get $position $other]
      }
    }
    dict set next $name [expr {[llength $points] > 0 ? [mean $points] : [dict get $position $name]}]
  }
  set position $next
}
foreach inst $new_registers {
  lassign [dict get $position [$inst getName]] x y
  place_near $inst $x $y
}

# Logic cells take their places from the same rounds, those with the most placed neighbours
# first. A cone then lies along the way from its sources to its register, where a cell at the
# mean place of its loads alone made a path cross the block several times.
set order {}
foreach inst $new_cells {
  lappend order [list $inst [llength [lindex [dict get $neighbours [$inst getName]] 0]]]
}
foreach entry [lsort -integer -decreasing -index 1 $order] {
  set inst [lindex $entry 0]
  lassign [dict get $position [$inst getName]] x y
  place_near $inst $x $y
}

# CLOCK, RESET AND SCAN ENABLE OF NEW REGISTERS
# Each joins the net of a register of its own clock and reset that passes nearest and has room
# under the kit's fanout limit of 8. These nets stay held in the repairs below, so that
# the trees are not rebuilt.
proc nearest_room {inst pin peers limit} {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e18
  foreach peer_name $peers {
    set peer [$::block findInst [db_name $peer_name]]
    if {$peer eq "NULL" || [$peer getMaster] ni [lmap m $::scan_masters {$::db findMaster $m}]} {
      continue
    }
    set net [[$peer findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [loads $net]] >= $limit} {
      continue
    }
    set distance 1e18
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] px py
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no net of [lindex $peers 0] and its peers has room for [$inst getName]/$pin"
  }
  return $best
}
set held_nets [dict create]
foreach inst $new_registers {
  set name [$inst getName]
  set peers [dict get $register_peers $name CLK]
  foreach {pin net} [list CLK [nearest_room $inst CLK $peers 8] \
      RESET_B [nearest_room $inst RESET_B [dict get $register_peers $name RESET_B] 8] \
      SCE [nearest_room $inst SCE $peers 8]] {
    connect $inst $pin $net
    dict set held_nets [$net getName] 1
  }
}

# SCAN CHAINS
# A new register goes into the chain just ahead of the nearest scan flop of its clock, which
# keeps every chain in one clock domain, its ends and its ports.
set chained {}
foreach inst $new_registers {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e18
  foreach peer_name [dict get $register_peers [$inst getName] CLK] {
    set peer [$block findInst [db_name $peer_name]]
    if {$peer eq "NULL" || $peer in $new_registers || [[$peer getMaster] getName] ni $scan_masters} {
      continue
    }
    set scan_net [[$peer findITerm SCD] getNet]
    if {$scan_net eq "NULL" || [llength [$scan_net getBTerms]] > 0} {
      continue
    }
    lassign [center $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $peer
    }
  }
  set scan_net [[$best findITerm SCD] getNet]
  connect $inst SCD $scan_net
  connect $best SCD [[$inst findITerm Q] getNet]
  record reconnected pin [$best getName]/SCD [[$best getMaster] getName] "scan chain passes [$inst getName] first"
  lappend chained [list [$inst getName] [$best getName]]
}
foreach link $chained {
  puts "eco: [lindex $link 0] stitched ahead of [lindex $link 1]"
}

# LOADS OF START CELLS
# Where new cells read a start cell's net far from its driver, a buffer beside the driver takes
# the new loads, so that the start cell, which the repairs may not resize, drives one short
# wire more. The repairs then size the buffer and its net.
set reused {}
foreach cell $eco_cells {
  foreach input [lindex $cell 5] {
    lassign $input pin kind value
    if {$kind eq "net"} {
      lappend reused $value
    }
  }
}
foreach register $eco_registers {
  foreach entry [lindex $register 2] {
    lassign $entry pin kind value
    if {$kind eq "net"} {
      lappend reused $value
    }
  }
}
set isolation_distance [expr {40 * $dbu}]
set isolated 0
foreach name [lsort -unique $reused] {
  set net [net_of net $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![dict exists $start_cells [$driver getName]]} {
    continue
  }
  lassign [center $driver] dx dy
  set far 0
  set new_loads {}
  foreach iterm [loads $net] {
    set load [$iterm getInst]
    if {[dict exists $start_cells [$load getName]]} {
      continue
    }
    lappend new_loads $iterm
    lassign [center $load] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $isolation_distance} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  incr isolated
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_bist_isolation_$isolated]
  set buffered [odb::dbNet_create $block eco_bist_isolation_net_$isolated]
  connect $buffer A $net
  connect $buffer X $buffered
  foreach iterm $new_loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $buffered
  }
  place_near $buffer $dx $dy
  record added "repair buffer" [$buffer getName] sg13g2_buf_4 "takes the new loads off [$driver getName]"
}
puts "eco: $isolated start cell nets buffered for their new loads"

global_connect

# WIRES OF CHANGED NETS
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched_nets] nets touched by the change"

# REPAIR OF THE CHANGED PATHS
# The first repairs work on global routes, whose estimates read the sequencer's new long nets
# 0.9 ns better than their routed wires did (+0.62 against -0.26 ns), so setup repair aims 1.0
# ns beyond zero there. The stage's own routed slack read up to 65 ps better than sign-off's
# (+0.142 against +0.077 ns in release 1.3), so the routed rounds go on until it reaches the
# +0.10 ns target plus that, and aim 35 ps beyond that screen.
# Cells stay where they are in the repairs on global routes, since a start cell may not move
# and a new cell must go on fill sites; those that a repair adds or resizes are put on free
# sites after it, and a second round mends what that cost.
set eco_global_setup_margin 1.0
set eco_routed_setup_screen 0.165
set eco_routed_setup_margin 0.20
# The repairs reach a few hundred cells, so area weighs next to nothing against slack.
set_opt_config -area_per_period 30 -effort high

# Every start cell and every untouched net is held in each round, and the start cells are
# locked in place, so that the repairs reach only the paths through the change.
estimate_parasitics -global_routing
report_checks -path_delay max -slack_max 0 -group_path_count 10 -format full_clock_expanded -digits 3 -fields {fanout cap slew} > $eco_dir/placed_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $eco_dir/placed_timing.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[catch {check_placement -verbose -report_file_name $eco_dir/placed_check.rpt} message]} {
  error "eco: placement check after the change: $message, see $eco_dir/placed_check.rpt"
}
proc new_insts {} {
  set result {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}
proc classify_new {class reason} {
  foreach inst [new_insts] {
    set name [$inst getName]
    if {![dict exists $::classified $name]} {
      dict set ::classified $name 1
      record added $class $name [[$inst getMaster] getName] $reason
    }
  }
}
set classified [dict create]
foreach inst [new_insts] {
  dict set classified [$inst getName] 1
}

proc repair_round {round estimate} {
  # held: start cells and untouched nets
  set open_nets $::touched_nets
  foreach inst [new_insts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
      if {![is_fill $inst]} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $open_nets [$net getName]] || [dict exists $::held_nets [$net getName]] \
          || [$net getSigType] ne "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }

  global_route -start_incremental
  if {$estimate} {
    estimate_parasitics -global_routing
  }
  repair_design
  classify_new "repair buffer" "slew, load or fanout of a changed net"
  # On routed wires a few new cells may move towards their paths, and are put on free sites
  # again below; on global routes their moves were too many to keep.
  if {$estimate} {
    repair_timing -setup -setup_margin $::eco_global_setup_margin -skip_cell_moves -skip_placing_again
  } else {
    repair_timing -setup -setup_margin $::eco_routed_setup_margin -skip_placing_again
  }
  classify_new "repair buffer" "setup of a changed path"
  repair_timing -hold -hold_margin $::eco_hold_margin -skip_cell_moves -skip_placing_again
  classify_new "hold buffer" "hold of a changed path"
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }

  # cells that a repair added or resized
  set moved {}
  foreach inst [new_insts] {
    if {![in_place $inst]} {
      unplace $inst
      lappend moved $inst
    }
  }
  foreach inst $moved {
    lassign [center $inst] x y
    place_near $inst $x $y
  }
  puts "eco: repair round $round put [llength $moved] added or resized cells on free sites"
  if {[catch {check_placement -verbose -report_file_name $::eco_dir/repaired_check.rpt} message]} {
    error "eco: placement check after repair round $round: $message, see $::eco_dir/repaired_check.rpt"
  }
  global_connect
  global_route -end_incremental
  if {$estimate} {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
}

repair_round 1 1
repair_round 2 1
estimate_parasitics -global_routing
report_checks -path_delay max -slack_max 0 -group_path_count 10 -format full_clock_expanded -digits 3 \
  -fields {fanout cap slew} > $eco_dir/repaired_timing.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DETAILED ROUTE
detailed_route -output_drc $eco_dir/eco_drc.rpt \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1
# ROUTED REPAIR
# The global routes' estimates read the sequencer's long nets up to 0.5 ns better than the
# routed wires, so the changed paths are repaired once more on the extracted wires, and the
# nets that this changes are routed again. Each corner is extracted with sign-off's wire
# capacitance for it (flow/corners.tcl).
source $flow_dir/corners.tcl
proc extract_corners {name} {
  foreach corner {slow fast} {
    set rules $::eco_dir/rcx_$corner.rules
    write_corner_rules $rules [dict get $::wire_cap_scale $corner]
    extract_parasitics -ext_model_file $rules
    write_spef $::eco_dir/${name}_$corner.spef
    read_spef -corner $corner $::eco_dir/${name}_$corner.spef
  }
}
extract_corners eco_routed
write_timing_report $eco_dir/routed_timing.rpt 10 10

# Rounds go on while setup is short of the screen and the last round gained.
set round 3
set last_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
while {$round <= 5 && $last_setup < $eco_routed_setup_screen} {
  repair_round $round 0
  detailed_route -output_drc $eco_dir/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max \
    -verbose 1
  extract_corners eco_routed
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco: routed round %d, setup %.3f ns" $round $setup]
  if {$setup < $last_setup + 0.01} {
    break
  }
  set last_setup $setup
  incr round
}

set antenna_nets [check_antennas -report_file $eco_dir/eco_antennas.rpt]
puts "eco: $antenna_nets antenna violations after routing"
classify_new "antenna diode" "antenna rule on a new wire"

# FILL
# The sites left free under removed fill are filled again.
filler_placement -prefix ECO_FILL_ $fill_cells
classify_new fill "put back beside a new cell"
global_connect
check_placement

# CHECKS OF THE FROZEN PLACEMENT
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr moved
  }
}

# VIEWS
save_stage final
write_verilog -remove_cells $fill_cells $eco_dir/final.v
set out [open $eco_dir/rerouted_nets.txt w]
puts $out "# Generated by eco/eco_stage.tcl: the nets whose pins the change or its repairs changed."
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out
set out [open $eco_dir/changes.tsv w]
puts $out "# Generated by eco/eco_stage.tcl: every cell added or removed and every pin reconnected."
puts $out "action\tclass\tinstance\tmaster\treason"
foreach row $change_rows {
  # a buffer that one repair added and a later one took out again is no change
  if {[lindex $row 0] eq "added" && [$block findInst [db_name [lindex $row 2]]] eq "NULL"} {
    continue
  }
  puts $out [join $row "\t"]
}
close $out

extract_corners final
write_timing_report $eco_dir/final_timing.rpt 10 10
