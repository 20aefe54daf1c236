# SPARE CELL GROUPS
# Each group holds one cell of every spare kind and the tie cells of its inputs. Groups are
# FIXED, and gates and ties are dont_touch. The flops stay free of dont_touch, since the tree
# builder cannot connect a leaf to a dont_touch flop (ODB-0370).

proc spare_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Boxes that no spare may touch, in dbu: every blockage, and every macro with its pin halo.
proc spare_keepouts {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set halo [to_dbu $::macro_pin_halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

# Only hard blockages keep cells out, so the partial ones stay in the area to be covered.
proc spare_hard_blockages {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Free spans of a row segment at height y, in dbu.
proc spare_free_spans {x0 x1 y0 y1 boxes} {
  set spans [list [list $x0 $x1]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span a b
      if {$bx1 <= $a || $bx0 >= $b} {
        lappend next $span
        continue
      }
      if {$a < $bx0} {
        lappend next [list $a $bx0]
      }
      if {$bx1 < $b} {
        lappend next [list $bx1 $b]
      }
    }
    set spans $next
  }
  return $spans
}

# GROUP LAYOUT
# The cells of a group are packed into three rows, widest first, each into the shortest row.
proc spare_group_cells {} {
  set cells {}
  foreach master $::spare_masters {
    lappend cells [list [string map {sg13g2_ {}} $master] $master]
  }
  for {set tie 0} {$tie < [spare_tie_count low]} {incr tie} {
    lappend cells [list tielo_$tie sg13g2_tielo]
  }
  for {set tie 0} {$tie < [spare_tie_count high]} {incr tie} {
    lappend cells [list tiehi_$tie sg13g2_tiehi]
  }
  return $cells
}

# Inputs of one group in tie order: the flop's reset first (tied high), then the rest, which
# fill the high tie to its fanout limit and go low after that. The clock gate's CLK must be low.
proc spare_tie_plan {} {
  set high {}
  set low {}
  set either {}
  foreach master $::spare_masters {
    set kind [string map {sg13g2_ {}} $master]
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      set pin [$mterm getName]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$master eq $::spare_flop_master} {
        switch -- $pin {
          RESET_B {lappend high [list $kind $pin]}
          D {lappend low [list $kind $pin]}
        }
        continue
      }
      if {$master eq $::spare_gate_master} {
        lappend low [list $kind $pin]
      } else {
        lappend either [list $kind $pin]
      }
    }
  }
  set room [expr {$::spare_tie_fanout - [llength $high] % $::spare_tie_fanout}]
  if {$room == $::spare_tie_fanout} {
    set room 0
  }
  set high [concat $high [lrange $either 0 [expr {$room - 1}]]]
  set low [concat [lrange $either $room end] $low]
  return [list $high $low]
}

proc spare_tie_count {level} {
  lassign [spare_tie_plan] high low
  set pins [expr {$level eq "high" ? [llength $high] : [llength $low]}]
  return [expr {($pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
}

proc spare_group_layout {} {
  set db [ord::get_db]
  set widths {0 0 0}
  set layout {}
  set cells [lsort -decreasing -integer -index 2 [lmap cell [spare_group_cells] {
    list {*}$cell [[$db findMaster [lindex $cell 1]] getWidth]
  }]]
  foreach cell $cells {
    lassign $cell kind master width
    set row 0
    for {set i 1} {$i < 3} {incr i} {
      if {[lindex $widths $i] < [lindex $widths $row]} {
        set row $i
      }
    }
    lappend layout [list $kind $master $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  return [list $layout [tcl::mathfunc::max {*}$widths]]
}

# COVERAGE
# Points every few rows and every few microns stand for the area that can take cells. The
# groups are chosen from west to east: the first point left uncovered takes the candidate
# that reaches it and leaves the next uncovered point furthest east, then the one that
# covers most. A group that covers no point alone is dropped at the end.
proc spare_points {rows boxes row_step x_step} {
  set points {}
  set index 0
  foreach y [lsort -integer [dict keys $rows]] {
    if {$index % $row_step == 0} {
      set y1 [expr {$y + [to_dbu $::row_height]}]
      set centre_y [expr {($y + $y1) / 2}]
      foreach segment [dict get $rows $y] {
        lassign $segment x0 x1
        foreach span [spare_free_spans $x0 $x1 $y $y1 $boxes] {
          lassign $span a b
          set count [expr {max(1, int(ceil(double($b - $a) / $x_step)))}]
          for {set i 0} {$i <= $count} {incr i} {
            lappend points [list [expr {$a + ($b - $a) * $i / $count}] $centre_y]
          }
        }
      }
    }
    incr index
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $points]]
}

# Lower-left corners where a group fits on free sites of three rows, with the group centre.
proc spare_candidates {rows boxes width row_step x_step} {
  set candidates {}
  set ys [lsort -integer [dict keys $rows]]
  set row_pitch [to_dbu $::row_height]
  set site [to_dbu $::site_width]
  set origin [[[ord::get_db_block] getCoreArea] xMin]
  for {set index 0} {$index + 2 < [llength $ys]} {incr index $row_step} {
    set y [lindex $ys $index]
    set spans [list [list -1e12 1e12]]
    for {set row 0} {$row < 3} {incr row} {
      set row_y [expr {$y + $row * $row_pitch}]
      if {[lindex $ys [expr {$index + $row}]] != $row_y} {
        set spans {}
        break
      }
      set free {}
      foreach segment [dict get $rows $row_y] {
        lassign $segment x0 x1
        lappend free {*}[spare_free_spans $x0 $x1 $row_y [expr {$row_y + $row_pitch}] $boxes]
      }
      set spans [spare_intersect $spans $free]
    }
    foreach span $spans {
      lassign $span a b
      for {set x [expr {$a + $x_step / 2}]} {$x + $width <= $b} {incr x $x_step} {
        set site_x [expr {$origin + ($x - $origin + $site - 1) / $site * $site}]
        if {$site_x + $width <= $b} {
          lappend candidates [list $site_x $y [expr {$site_x + $width / 2}] [expr {$y + 3 * $row_pitch / 2}]]
        }
      }
    }
  }
  return $candidates
}

proc spare_intersect {spans others} {
  set result {}
  foreach span $spans {
    lassign $span a b
    foreach other $others {
      lassign $other c d
      set low [expr {max($a, $c)}]
      set high [expr {min($b, $d)}]
      if {$low < $high} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

proc spare_choose {points candidates reach bin} {
  set point_bins [dict create]
  set covered {}
  set index 0
  foreach point $points {
    dict lappend point_bins [expr {[lindex $point 0] / $bin}] $index
    lappend covered 0
    incr index
  }
  set candidate_bins [dict create]
  foreach candidate $candidates {
    dict lappend candidate_bins [expr {[lindex $candidate 2] / $bin}] $candidate
  }
  set span [expr {$reach / $bin + 1}]
  set chosen {}
  set first 0
  while {1} {
    while {$first < [llength $points] && [lindex $covered $first]} {
      incr first
    }
    if {$first == [llength $points]} {
      break
    }
    lassign [lindex $points $first] px py
    set best {}
    set best_front -1
    set best_gain -1
    set home [expr {$px / $bin}]
    for {set column [expr {$home - $span}]} {$column <= $home + $span} {incr column} {
      if {![dict exists $candidate_bins $column]} {
        continue
      }
      foreach candidate [dict get $candidate_bins $column] {
        lassign $candidate - - cx cy
        if {abs($cx - $px) + abs($cy - $py) > $reach} {
          continue
        }
        set k $first
        while {$k < [llength $points]} {
          lassign [lindex $points $k] qx qy
          if {![lindex $covered $k] && abs($cx - $qx) + abs($cy - $qy) > $reach} {
            break
          }
          incr k
        }
        set front [expr {$k < [llength $points] ? [lindex $points $k 0] : 1e12}]
        if {$front < $best_front} {
          continue
        }
        set gain 0
        foreach index [spare_points_near $point_bins $points $cx $cy $reach $bin] {
          if {![lindex $covered $index]} {
            incr gain
          }
        }
        if {$front > $best_front || $gain > $best_gain} {
          set best $candidate
          set best_front $front
          set best_gain $gain
        }
      }
    }
    if {$best eq {}} {
      error "spares: no group place reaches the point at [to_um $px] [to_um $py] um"
    }
    lappend chosen $best
    lassign $best - - cx cy
    foreach index [spare_points_near $point_bins $points $cx $cy $reach $bin] {
      lset covered $index 1
    }
  }

  # A group whose every point is reached by another group is dropped.
  set kept $chosen
  foreach candidate $chosen {
    lassign $candidate - - cx cy
    set others [lsearch -all -inline -not -exact $kept $candidate]
    set needed 0
    foreach index [spare_points_near $point_bins $points $cx $cy $reach $bin] {
      lassign [lindex $points $index] qx qy
      set reached 0
      foreach other $others {
        lassign $other - - ox oy
        if {abs($ox - $qx) + abs($oy - $qy) <= $reach} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set kept $others
    }
  }
  return $kept
}

proc spare_points_near {point_bins points cx cy reach bin} {
  set result {}
  set home [expr {$cx / $bin}]
  set span [expr {$reach / $bin + 1}]
  for {set column [expr {$home - $span}]} {$column <= $home + $span} {incr column} {
    if {![dict exists $point_bins $column]} {
      continue
    }
    foreach index [dict get $point_bins $column] {
      lassign [lindex $points $index] qx qy
      if {abs($cx - $qx) + abs($cy - $qy) <= $reach} {
        lappend result $index
      }
    }
  }
  return $result
}

# NEAREST UNIT
# Named by the nearest flop that carries a unit in its path (g_strip[N], u_distributor ...).
proc spare_units {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^g_strip\\?\[([0-9]+)\\?\]} $name -> strip]} {
      set unit "strip $strip"
    } elseif {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $unit]
  }
  return $flops
}

proc spare_nearest_unit {flops x y} {
  set best ""
  set distance 1e18
  foreach flop $flops {
    lassign $flop fx fy unit
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $unit
    }
  }
  return $best
}

# CREATION
proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [spare_rows $block]
  set keepouts [spare_keepouts $block]
  lassign [spare_group_layout] layout width
  set points [spare_points $rows [spare_hard_blockages $block] $::spare_point_rows [to_dbu $::spare_point_step]]
  set reach [to_dbu [expr {$::spare_reach - $::spare_reach_margin}]]

  # The sweep is greedy, and its count moves by a few groups with the grid of candidate
  # places, so every grid is tried and the first with the fewest groups is kept.
  set places {}
  foreach {row_step step} $::spare_place_grids {
    set candidates [spare_candidates $rows $keepouts $width $row_step [to_dbu $step]]
    set choice [spare_choose $points $candidates $reach [to_dbu 50.0]]
    puts "spares: places every $row_step rows and $step um, [llength $choice] groups"
    if {$places eq {} || [llength $choice] < [llength $places]} {
      set places $choice
    }
  }
  set places [lsort -integer -index 2 $places]
  puts "spares: [llength $points] points, [llength $places] groups"

  set clock_net [[$block findBTerm $::spare_clock_port] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: $::spare_clock_port or scan_en has no net"
  }
  lassign [spare_tie_plan] high_pins low_pins
  set flops [spare_units $block]
  set row_pitch [to_dbu $::row_height]
  set record [open $::build_dir/spares.tsv w]
  puts $record "group\tinstance\tmaster\tx\ty\torient\tunit"
  set touched {}
  set group 0
  foreach place $places {
    lassign $place x0 y0 cx cy
    set unit [spare_nearest_unit $flops $cx $cy]
    set cells [dict create]
    foreach item $layout {
      lassign $item kind master row offset
      set name spare_${group}_$kind
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set y [expr {$y0 + $row * $row_pitch}]
      set orient [lindex [dict get $rows $y] 0 2]
      $inst setOrient $orient
      $inst setLocation [expr {$x0 + $offset}] $y
      $inst setPlacementStatus FIRM
      dict set cells $kind $inst
      puts $record [join [list $group $name $master [to_um [expr {$x0 + $offset}]] [to_um $y] $orient $unit] \t]
      if {$master ne $::spare_flop_master} {
        lappend touched $name
      }
    }

    # Ties: each drives at most the fanout limit.
    foreach level {high low} pins [list $high_pins $low_pins] {
      set prefix [expr {$level eq "high" ? "tiehi" : "tielo"}]
      set pin_name [expr {$level eq "high" ? "L_HI" : "L_LO"}]
      for {set i 0} {$i < [llength $pins]} {incr i} {
        set tie [expr {$i / $::spare_tie_fanout}]
        set net_name spare_${group}_tie_${level}_$tie
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
          [[dict get $cells ${prefix}_$tie] findITerm $pin_name] connect $net
        }
        lassign [lindex $pins $i] kind pin
        [[dict get $cells $kind] findITerm $pin] connect $net
      }
    }

    # The flop is clocked and scan enabled like any other. SCD waits for the stitch.
    set flop [dict get $cells [string map {sg13g2_ {}} $::spare_flop_master]]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $enable_net
    incr group
  }
  close $record
  global_connect
  set_dont_touch [get_cells $touched]
  puts "spares: $group groups of [llength $layout] cells, [llength $touched] dont_touch"
  check_spares placement
}

# CHECK
# Every spare must keep its master, place and orientation, gates and ties their dont_touch
# and tie nets. Called after each step that may resize, move or remove cells.
proc check_spares {stage} {
  set file $::build_dir/spares.tsv
  if {![file readable $file]} {
    error "spares: no record $file"
  }
  set block [ord::get_db_block]
  set stream [open $file]
  gets $stream
  set count 0
  set errors {}
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] group name master x y orient
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend errors "$name is gone"
      continue
    }
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $master} {
      lappend errors "$name is [[$inst getMaster] getName], not $master"
    }
    if {abs([to_um $ix] - $x) > 0.001 || abs([to_um $iy] - $y) > 0.001 || [$inst getOrient] ne $orient} {
      lappend errors "$name moved to [to_um $ix] [to_um $iy] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend errors "$name is [$inst getPlacementStatus]"
    }
    if {$master eq $::spare_flop_master} {
      foreach pin {CLK SCE SCD} {
        if {$stage ne "placement" && [[$inst findITerm $pin] getNet] eq "NULL"} {
          lappend errors "$name $pin is open"
        }
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend errors "$name lost its dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match spare_${group}_tie* [[$driver getInst] getName]]} {
        lappend errors "$name [$mterm getName] is not tied in its group"
      }
    }
  }
  close $stream
  if {$count == 0} {
    error "spares: $file lists no spare"
  }
  foreach message [lrange $errors 0 9] {
    puts "spares: $message"
  }
  if {[llength $errors]} {
    error "spares: [llength $errors] changes after $stage"
  }
  puts "spares: $count cells unchanged after $stage"
}
