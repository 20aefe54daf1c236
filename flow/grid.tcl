set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die_x1 [to_um [[$block getDieArea] xMax]]
set die_y1 [to_um [[$block getDieArea] yMax]]

# IR ESTIMATE
# Each trunk carries the whole current from both ends, each strap the share of its pitch.
set sheet [[$tech findLayer TopMetal1] getResistance]
set current [expr {$grid_power_mw * $grid_power_factor / 1000.0 / $supply_voltage}]
set strap_current [expr {$current * $strap_pitch / ($core_x1 - $core_x0)}]
foreach {rail width other} [list VDD $trunk_width_vdd $trunk_width_vss VSS $trunk_width_vss $trunk_width_vdd] {
  set trunk_drop [expr {$sheet * $current * $die_x1 / (8.0 * $width)}]
  set strap_length [expr {$core_y1 - $core_y0 - $other - $trunk_gap}]
  set strap_drop [expr {$sheet / $strap_width * $strap_current * $strap_length / 2.0}]
  set drop_pct [expr {100.0 * ($trunk_drop + $strap_drop) / $supply_voltage}]
  puts [format "grid: %s estimate at %.0f mA, trunk %.1f mV, strap %.1f mV, %.2f%% of the supply" \
    $rail [expr {$current * 1000.0}] [expr {$trunk_drop * 1000.0}] [expr {$strap_drop * 1000.0}] $drop_pct]
  if {$drop_pct > $ir_drop_limit_pct} {
    error "$rail drop estimate of [format %.2f $drop_pct]% is over $ir_drop_limit_pct%"
  }
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TRUNK BANDS
# VDD straps stop short of the VSS trunk band and VSS straps short of the VDD trunk band.
set vss_band_top [expr {$core_y0 + $trunk_width_vss + $trunk_gap}]
set vdd_band_bottom [expr {$core_y1 - $trunk_width_vdd - $trunk_gap}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_max_columns

# MACRO TIES
# Each macro gets a VDD tie across its VDD pins, one across its VDDARRAY pins and a VSS tie,
# placed where straps of the same rail pass over it.
proc mirror_band {band height} {
  return [list [expr {$height - [lindex $band 1]}] [expr {$height - [lindex $band 0]}]]
}

proc clip_band {band low high} {
  return [list [expr {max([lindex $band 0], $low)}] [expr {min([lindex $band 1], $high)}]]
}

proc tie_centre {band name} {
  set room [expr {[lindex $band 1] - [lindex $band 0]}]
  if {$room < $::tie_width + 2 * $::tie_margin} {
    error "no room for the $name tie in [format {%.2f %.2f} {*}$band]"
  }
  return [expr {round(([lindex $band 0] + [lindex $band 1]) * 50.0) / 100.0}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set height [to_um [$master getHeight]]
  set bottom [to_um [[$inst getBBox] yMin]]
  set bands {}
  foreach pin {VDD! VDDARRAY! VSS!} {
    set band [pin_band [$master getName] $pin]
    if {[$inst getOrient] eq "MX"} {
      set band [mirror_band $band $height]
    }
    dict set bands $pin [list [expr {$bottom + [lindex $band 0]}] [expr {$bottom + [lindex $band 1]}]]
  }
  set vdd_centre [tie_centre [clip_band [dict get $bands VDD!] $vss_band_top 1e9] "$name VDD"]
  set array_centre [tie_centre [clip_band [dict get $bands VDDARRAY!] $vss_band_top 1e9] "$name VDDARRAY"]

  # The VSS tie takes the widest free span left between the two VDD ties.
  set vss_band [clip_band [dict get $bands VSS!] -1e9 $vdd_band_bottom]
  set clearance [expr {$tie_width / 2.0 + $tie_margin + $tie_width / 2.0}]
  set lower_tie [expr {min($vdd_centre, $array_centre)}]
  set upper_tie [expr {max($vdd_centre, $array_centre)}]
  set best {}
  set best_room 0
  foreach {low high} [list [lindex $vss_band 0] [expr {$lower_tie - $clearance}] \
                        [expr {$lower_tie + $clearance}] [expr {$upper_tie - $clearance}] \
                        [expr {$upper_tie + $clearance}] [lindex $vss_band 1]] {
    lassign [clip_band [list $low $high] {*}$vss_band] low high
    if {$high - $low > $best_room} {
      set best_room [expr {$high - $low}]
      set best [list $low $high]
    }
  }
  if {$best eq ""} {
    error "no room for the $name VSS tie"
  }
  set vss_centre [tie_centre $best "$name VSS"]

  # The grid command matches instance names as patterns, so the escapes are escaped again.
  set grid "ties_[$inst getId]"
  set pattern [string map {\\ \\\\ [ \\[ ] \\]} $name]
  define_pdn_grid -macro -name $grid -instances [list $pattern] -grid_over_boundary
  foreach {net centre} [list VDD $vdd_centre VDD $array_centre VSS $vss_centre] {
    add_pdn_stripe -grid $grid -layer Metal5 -width $tie_width -nets $net -number_of_straps 1 \
      -offset [expr {round(($centre - $bottom) * 100.0) / 100.0}] -pitch [expr {2 * $height}]
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# COMB
# A trimmed strap keeps its stacks to Metal4 in the other trunk's band, and a Metal4 extension
# joins them to the strap, so that the rows under each trunk get both rails.
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

proc trim_strap {box keep_low keep_high} {
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [expr {max([$box yMin], [to_dbu $keep_low])}]
  set y1 [expr {min([$box yMax], [to_dbu $keep_high])}]
  set swire [$box getSWire]
  set layer [$box getTechLayer]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  return [list $x0 $x1]
}

proc extend_to_rails {net strap cut_low cut_high} {
  lassign $strap x0 x1
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre_x < $x0 || $centre_x > $x1} {
        continue
      }
      set layers [via_layers $box]
      set inside [expr {$centre_y >= [to_dbu $cut_low] && $centre_y <= [to_dbu $cut_high]}]
      if {$inside && $layers in {Metal4-Metal5 Metal5-TopMetal1}} {
        odb::dbSBox_destroy $box
      } elseif {$layers eq "Metal3-Metal4"} {
        lappend stacks [list $centre_y [$box xMin] [$box xMax] [$box yMin] [$box yMax] $inside]
      }
    }
  }
  set stacks [lsort -integer -index 0 $stacks]

  # Stacks on rows that follow each other form a run. The stacks of a run in the band, and the
  # full stack next to them, are joined with Metal4.
  set step_limit [to_dbu [expr {2 * $::row_height + 0.01}]]
  set runs {}
  set run {}
  foreach stack $stacks {
    if {$run ne {} && [lindex $stack 0] - [lindex $run end 0] > $step_limit} {
      lappend runs $run
      set run {}
    }
    lappend run $stack
  }
  lappend runs $run
  set layer [$::tech findLayer Metal4]
  set swire [lindex [$net getSWires] 0]
  set extensions 0
  foreach run $runs {
    set inside [lsearch -all -exact -index 5 $run 1]
    if {$inside eq {}} {
      continue
    }
    set first [expr {max([lindex $inside 0] - 1, 0)}]
    set last [expr {min([lindex $inside end] + 1, [llength $run] - 1)}]
    set joined [lrange $run $first $last]
    if {[llength $joined] < 2} {
      continue
    }
    odb::dbSBox_create $swire $layer \
      [tcl::mathfunc::min {*}[lmap stack $joined {lindex $stack 1}]] \
      [tcl::mathfunc::min {*}[lmap stack $joined {lindex $stack 3}]] \
      [tcl::mathfunc::max {*}[lmap stack $joined {lindex $stack 2}]] \
      [tcl::mathfunc::max {*}[lmap stack $joined {lindex $stack 4}]] STRIPE
    incr extensions
  }
  return $extensions
}

# OVERLAPPING TOP VIAS
# Where a Metal5 tie runs under a strap beside its macro, the rail stacks of the rows there
# put their TopVia1 cuts into the tie's own via array and break the cut spacing. The tie
# joins those rails on Metal5 already, so the smaller array of each such pair is removed.
proc via_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set via_spacing [to_dbu 1.0]
set removed_vias 0
foreach net_name {VDD VSS} {
  set by_strap [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [via_layers $box] eq "Metal5-TopMetal1"} {
        dict lappend by_strap [$box xMin] $box
      }
    }
  }
  dict for {strap_x boxes} $by_strap {
    set doomed [dict create]
    set sorted [lsort -integer -index 1 [lmap box $boxes {list $box [$box yMin]}]]
    for {set i 0} {$i < [llength $sorted]} {incr i} {
      set first [lindex $sorted $i 0]
      lassign [via_rect $first] ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
        set second [lindex $sorted $j 0]
        lassign [via_rect $second] bx0 by0 bx1 by1
        if {$by0 > $ay1 + $via_spacing} {
          break
        }
        if {$bx0 > $ax1 + $via_spacing || $bx1 < $ax0 - $via_spacing} {
          continue
        }
        set area_a [expr {($ax1 - $ax0) * ($ay1 - $ay0)}]
        set area_b [expr {($bx1 - $bx0) * ($by1 - $by0)}]
        dict set doomed [expr {$area_a < $area_b ? $first : $second}] 1
      }
    }
    foreach box [dict keys $doomed] {
      odb::dbSBox_destroy $box
      incr removed_vias
    }
  }
}
puts "grid: $removed_vias rail stack TopVia1 arrays removed under Metal5 ties"

set trimmed 0
set extensions 0
foreach {net_name keep_low keep_high cut_low cut_high} [list \
    VSS -1e9 $vdd_band_bottom $vdd_band_bottom 1e9 \
    VDD $vss_band_top 1e9 -1e9 $vss_band_top] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps $box
      }
    }
  }
  foreach box $straps {
    set strap [trim_strap $box $keep_low $keep_high]
    incr extensions [extend_to_rails $net $strap $cut_low $cut_high]
    incr trimmed
  }
}
puts "grid: $trimmed straps trimmed, $extensions Metal4 extensions"

# TRUNKS AND SUPPLY PINS
# The trunks run the whole width, and each end of a trunk holds its rail's three pins.
set edge_clearance 2.0
set trunks [list \
  VDD [expr {$core_y1 - $trunk_width_vdd}] [expr {$die_y1 - $edge_clearance}] POWER \
  VSS $edge_clearance [expr {$core_y0 + $trunk_width_vss}] GROUND]
set layer [$tech findLayer TopMetal1]
foreach {net_name low high type} $trunks {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $layer 0 [to_dbu $low] [to_dbu $die_x1] [to_dbu $high] STRIPE

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set step [expr {($high - $low) / double($supply_pins_per_end)}]
  for {set i 0} {$i < $supply_pins_per_end} {incr i} {
    set centre [expr {$low + ($i + 0.5) * $step}]
    set pin_y0 [to_dbu [expr {$centre - $supply_pin_height / 2.0}]]
    set pin_y1 [to_dbu [expr {$centre + $supply_pin_height / 2.0}]]
    set ends [list 0 [to_dbu $supply_pin_depth] [to_dbu [expr {$die_x1 - $supply_pin_depth}]] [to_dbu $die_x1]]
    foreach {pin_x0 pin_x1} $ends {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $pin_x0 $pin_y0 $pin_x1 $pin_y1
      $bpin setPlacementStatus FIRM
    }
  }
}

# MACRO SUPPLY PINS
# Every supply pin of every macro must be reached by a Metal5 tie, and every tie by a strap.
set pins_total 0
set pins_connected 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr pins_total
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has no net"
      continue
    }
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend shapes $rect
      }
    }
    set landed 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [via_layers $box] ne "Metal4-Metal5"} {
          continue
        }
        foreach rect $shapes {
          if {[$box xMin] < [$rect xMax] && [$box xMax] > [$rect xMin] \
                && [$box yMin] < [$rect yMax] && [$box yMax] > [$rect yMin]} {
            incr landed
            break
          }
        }
      }
    }
    if {$landed > 0} {
      incr pins_connected
    } else {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
puts "grid: $pins_connected of $pins_total macro supply pins connected"
if {$pins_connected != $pins_total || $pins_total == 0} {
  error "[expr {$pins_total - $pins_connected}] macro supply pins are not connected"
}

set ties 0
set ties_open 0
foreach net_name {VDD VSS} {
  set boxes [concat {*}[lmap swire [[$block findNet $net_name] getSWires] {$swire getWires}]]
  set top_vias {}
  foreach box $boxes {
    if {[$box isVia] && [via_layers $box] eq "Metal5-TopMetal1"} {
      lappend top_vias $box
    }
  }
  foreach box $boxes {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} {
      continue
    }
    incr ties
    set reached 0
    foreach via $top_vias {
      if {[$via xMin] < [$box xMax] && [$via xMax] > [$box xMin] \
            && [$via yMin] < [$box yMax] && [$via yMax] > [$box yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      puts "grid: $net_name tie at y [to_um [$box yMin]], x [to_um [$box xMin]] reaches no strap"
      incr ties_open
    }
  }
}
puts "grid: [expr {$ties - $ties_open}] of $ties Metal5 ties reach a strap"
if {$ties_open > 0} {
  error "$ties_open Metal5 ties reach no strap"
}

check_power_grid -net VDD
check_power_grid -net VSS
