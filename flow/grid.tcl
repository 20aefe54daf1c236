set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die_x1 [to_um [[$block getDieArea] xMax]]
set die_y1 [to_um [[$block getDieArea] yMax]]

# TRUNKS AND FINGERS
# The VSS trunk lies along the south edge and the VDD trunk along the north edge, both on
# TopMetal1 over the full die width. Each rail drops to the rows through vertical TopMetal1
# fingers that hang from its own trunk and stop one gap short of the other trunk.
set vss_trunk [list $trunk_edge_clearance [expr {$core_y0 + $trunk_width_vss}]]
set vdd_trunk [list [expr {$core_y1 - $trunk_width_vdd}] [expr {$die_y1 - $trunk_edge_clearance}]]
set vdd_finger_low [expr {[lindex $vss_trunk 1] + $trunk_gap}]
set vss_finger_high [expr {[lindex $vdd_trunk 0] - $trunk_gap}]

set fingers {}
for {set x [expr {$core_x0 + $finger_offset}]} {$x + $finger_width / 2.0 < $core_x1} {set x [expr {$x + $finger_pitch / 2.0}]} {
  set index [llength $fingers]
  set x0 [expr {$x - $finger_width / 2.0}]
  set x1 [expr {$x + $finger_width / 2.0}]
  if {$index % 2 == 0} {
    lappend fingers [list VDD $x0 $vdd_finger_low $x1 [lindex $vdd_trunk 0]]
  } else {
    lappend fingers [list VSS $x0 [lindex $vss_trunk 1] $x1 $vss_finger_high]
  }
}
puts [format "grid: VSS trunk %.2f to %.2f, VDD trunk %.2f to %.2f, %d fingers of %.1f um" \
  {*}$vss_trunk {*}$vdd_trunk [llength $fingers] $finger_width]

# TRUNK STRIPES
# TopMetal1 wider than 30 um needs slits, so each trunk is drawn as parallel stripes with
# bridges across the gaps. Fingers meet the inner stripe, and the supply pins sit on stripes.
set trunk_span [expr {[lindex $vss_trunk 1] - [lindex $vss_trunk 0]}]
set grid_step [to_um [$tech getManufacturingGrid]]
set stripe_width [expr {floor(($trunk_span - ($trunk_stripe_count - 1) * $trunk_stripe_gap_min) \
  / $trunk_stripe_count / $grid_step + 1e-6) * $grid_step}]
set stripe_width [expr {min($stripe_width, $trunk_stripe_width_max)}]
set stripe_gap [expr {($trunk_span - $trunk_stripe_count * $stripe_width) / ($trunk_stripe_count - 1)}]
if {$stripe_width >= $slit_free_width || $trunk_bridge_width >= $slit_free_width} {
  error "trunk stripes and bridges must stay under $slit_free_width um"
}
if {$supply_pins_per_end < 2 || $supply_pins_per_end > $trunk_stripe_count} {
  error "$supply_pins_per_end supply pins per end do not fit $trunk_stripe_count stripes"
}

# Stripe edges are snapped to the manufacturing grid, so the gaps may differ by one step.
proc trunk_stripes {trunk} {
  set stripes {}
  set pitch [expr {($::trunk_span - $::stripe_width) / ($::trunk_stripe_count - 1)}]
  for {set i 0} {$i < $::trunk_stripe_count} {incr i} {
    set low [expr {[lindex $trunk 0] + round($i * $pitch / $::grid_step) * $::grid_step}]
    lappend stripes [list $low [expr {$low + $::stripe_width}]]
  }
  return $stripes
}

proc stripe_gaps {stripes} {
  set gaps {}
  foreach lower [lrange $stripes 0 end-1] upper [lrange $stripes 1 end] {
    lappend gaps [list [lindex $lower 1] [lindex $upper 0]]
  }
  return $gaps
}

set vss_stripes [trunk_stripes $vss_trunk]
set vdd_stripes [trunk_stripes $vdd_trunk]
set gap_floor [expr {max($trunk_stripe_gap_min, [to_um [[$tech findLayer TopMetal1] getSpacing]])}]
foreach gap [concat [stripe_gaps $vss_stripes] [stripe_gaps $vdd_stripes]] {
  if {[lindex $gap 1] - [lindex $gap 0] < $gap_floor - $grid_step / 2.0} {
    error [format "trunk stripe gap of %.3f um at y %.3f is under %.2f um" \
      [expr {[lindex $gap 1] - [lindex $gap 0]}] [lindex $gap 0] $gap_floor]
  }
}
foreach {trunk stripes} [list $vss_trunk $vss_stripes $vdd_trunk $vdd_stripes] {
  if {abs([lindex $stripes end 1] - [lindex $trunk 1]) > 0.01} {
    error "trunk stripes do not fill the trunk, whose widths must be equal"
  }
}
puts [format "grid: %d stripes of %.3f um per trunk, %.3f um of metal, gaps of %.3f um, bridges of %.1f um" \
  $trunk_stripe_count $stripe_width [expr {$trunk_stripe_count * $stripe_width}] $stripe_gap $trunk_bridge_width]

# The pins of an end are spread over the stripes, the two outer ones included. A stripe
# without a pin is fed through the end bridges.
set pin_stripes {}
for {set i 0} {$i < $supply_pins_per_end} {incr i} {
  lappend pin_stripes [expr {round(double($i) * ($trunk_stripe_count - 1) / ($supply_pins_per_end - 1))}]
}

# ROWS UNDER THE TRUNKS
# A row under a trunk can reach only that trunk's rail. Such rows are taken out while the grid
# is built, so that they get no Metal1 rails, and put back afterwards under a placement
# blockage, so that the core outline keeps its size. A kept row has both rails on a finger of
# each net, with room for the landing of the stack.
set trunk_rows {}
set south_rows_top $core_y0
set north_rows_bottom $core_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [to_um [$box yMin]]
  set y1 [to_um [$box yMax]]
  if {$y0 < $vdd_finger_low + $stack_landing} {
    set south_rows_top [expr {max($south_rows_top, $y1)}]
  } elseif {$y1 > $vss_finger_high - $stack_landing} {
    set north_rows_bottom [expr {min($north_rows_bottom, $y0)}]
  } else {
    continue
  }
  lappend trunk_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
    [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  odb::dbRow_destroy $row
}
puts [format "grid: %d rows under the trunks, kept rows from %.2f to %.2f" \
  [llength $trunk_rows] $south_rows_top $north_rows_bottom]

# IR ESTIMATE
# A trunk carries its rail's current from both ends, a finger the current of its pitch from
# one end, and a stack the rails of one pitch. The load is taken as uniform over the core.
set sheet [[$tech findLayer TopMetal1] getResistance]
set stack_resistance 0.0
foreach cut_layer {Via1 Via2 Via3 Via4 TopVia1} {
  set stack_resistance [expr {$stack_resistance + [[$tech findLayer $cut_layer] getResistance] / $stack_max_columns}]
}
set current [expr {$grid_power_mw * $grid_power_factor / 1000.0 / $supply_voltage}]
set density [expr {$current / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set finger_length [expr {$vss_finger_high - $vdd_finger_low}]
set finger_drop [expr {$sheet / $finger_width * $density * $finger_pitch * $finger_length * $finger_length / 2.0}]
set stack_drop [expr {$density * $row_height * $finger_pitch * $stack_resistance}]
foreach {rail trunk} [list VDD $vdd_trunk VSS $vss_trunk] {
  set width [expr {$trunk_stripe_count * $stripe_width}]
  set trunk_drop [expr {$sheet * $current * $die_x1 / (8.0 * $width)}]
  set drop_pct [expr {100.0 * ($trunk_drop + $finger_drop + $stack_drop) / $supply_voltage}]
  puts [format "grid: %s estimate at %.0f mA, trunk %.1f mV, finger %.1f mV, stack %.1f mV, %.2f%% of the supply" \
    $rail [expr {$current * 1000.0}] [expr {$trunk_drop * 1000.0}] [expr {$finger_drop * 1000.0}] \
    [expr {$stack_drop * 1000.0}] $drop_pct]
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

# TOPMETAL1 SHAPES
# The grid generator draws a layer's straps only in its preferred direction and over the
# full core, so trunks and fingers are drawn here and joined to the grid as existing wires.
set top_layer [$tech findLayer TopMetal1]
proc add_top_shape {net_name x0 y0 x1 y1 {layer ""}} {
  set net [$::block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  if {$layer eq ""} {
    set layer $::top_layer
  }
  odb::dbSBox_create $swire $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] STRIPE
}

# Each bridge has a Metal5 jumper under it, joined to every stripe by TopVia1. The stripes are
# one piece of metal through the bridges already, but the IR solver models a wide stripe as
# parallel lines that meet only at vias, so the jumper gives it the joints that the metal has.
# Jumpers keep off the macros, whose Metal5 ties lie in the same band.
set jumper_layer [$tech findLayer Metal5]
set jumper_keepout {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend jumper_keepout [list [expr {[to_um [$box xMin]] - $tie_margin}] [expr {[to_um [$box xMax]] + $tie_margin}]]
  }
}
proc add_bridge {net_name x0 y0 x1 y1} {
  add_top_shape $net_name $x0 $y0 $x1 $y1
  foreach span $::jumper_keepout {
    if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} {
      return
    }
  }
  add_top_shape $net_name $x0 $y0 $x1 $y1 $::jumper_layer
}

foreach {net_name stripes} [list VSS $vss_stripes VDD $vdd_stripes] {
  foreach stripe $stripes {
    add_top_shape $net_name $supply_lead_length [lindex $stripe 0] [expr {$die_x1 - $supply_lead_length}] [lindex $stripe 1]
  }

  # Bridges cross the whole band, from the outer edge of the first stripe to the inner edge of
  # the last. The IR solver models a wide stripe as parallel lines joined only where another
  # shape crosses them, so a bridge that covers only a gap leaves the pins' lines apart from the
  # fingers' line.
  set band_low [lindex $stripes 0 0]
  set band_high [lindex $stripes end 1]
  add_bridge $net_name $supply_lead_length $band_low [expr {$supply_lead_length + $trunk_bridge_width}] $band_high
  add_bridge $net_name [expr {$die_x1 - $supply_lead_length - $trunk_bridge_width}] $band_low \
    [expr {$die_x1 - $supply_lead_length}] $band_high
}

# A finger's bridge is left out where it would come closer than a stripe gap to an end bridge,
# since the notch between them would break the TopMetal1 spacing.
set bridge_west [expr {$supply_lead_length + $trunk_bridge_width + $trunk_stripe_gap_min}]
set bridge_east [expr {$die_x1 - $bridge_west}]
foreach finger $fingers {
  add_top_shape {*}$finger
  lassign $finger net_name x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2.0}]
  set bridge_x0 [expr {$centre - $trunk_bridge_width / 2.0}]
  set bridge_x1 [expr {$centre + $trunk_bridge_width / 2.0}]
  if {$bridge_x0 < $bridge_west || $bridge_x1 > $bridge_east} {
    continue
  }
  set stripes [expr {$net_name eq "VSS" ? $vss_stripes : $vdd_stripes}]
  add_bridge $net_name $bridge_x0 [lindex $stripes 0 0] $bridge_x1 [lindex $stripes end 1]
}
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_max_columns

# MACRO TIES
# Each macro gets a VDD tie across its VDD pins, one across its VDDARRAY pins and a VSS tie.
# A tie must lie where TopMetal1 of its own rail passes over it, so a VDD tie stays north of
# the VSS trunk and a VSS tie south of the VDD trunk. A tie under its own trunk keeps out of
# the gaps between stripes, so that its TopVia1 array lands on a stripe.
set vdd_reach [list [expr {$vdd_finger_low + $tie_margin}] 1e9]
set vss_reach [list -1e9 [expr {$vss_finger_high - $tie_margin}]]
set vdd_keepout [lmap gap [stripe_gaps $vdd_stripes] {list [expr {[lindex $gap 0] - $tie_margin}] [expr {[lindex $gap 1] + $tie_margin}]}]
set vss_keepout [lmap gap [stripe_gaps $vss_stripes] {list [expr {[lindex $gap 0] - $tie_margin}] [expr {[lindex $gap 1] + $tie_margin}]}]

proc mirror_band {band height} {
  return [list [expr {$height - [lindex $band 1]}] [expr {$height - [lindex $band 0]}]]
}

proc clip_band {band reach} {
  set low [expr {max([lindex $band 0] + $::tie_margin, [lindex $reach 0])}]
  set high [expr {min([lindex $band 1] - $::tie_margin, [lindex $reach 1])}]
  return [list $low $high]
}

# Widest part of a band that overlaps none of the excluded spans.
proc widest_span {band excluded} {
  set best {0 0}
  set best_room 0
  set low [lindex $band 0]
  foreach span [concat [lsort -real -index 0 $excluded] [list [list [lindex $band 1] 1e9]]] {
    set high [expr {min([lindex $span 0], [lindex $band 1])}]
    if {$high - $low > $best_room} {
      set best_room [expr {$high - $low}]
      set best [list $low $high]
    }
    set low [expr {max($low, [lindex $span 1])}]
  }
  return $best
}

proc tie_centre {band name} {
  if {[lindex $band 1] - [lindex $band 0] < $::tie_width} {
    error "no room for the $name tie in [format {%.2f %.2f} {*}$band]"
  }
  return [expr {round(([lindex $band 0] + [lindex $band 1]) * 50.0) / 100.0}]
}

set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macro_count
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
  set vdd_band [widest_span [clip_band [dict get $bands VDD!] $vdd_reach] $vdd_keepout]
  set vdd_centre [tie_centre $vdd_band "$name VDD"]
  set array_band [widest_span [clip_band [dict get $bands VDDARRAY!] $vdd_reach] $vdd_keepout]
  set array_centre [tie_centre $array_band "$name VDDARRAY"]

  # The VSS tie takes the widest span of its band that keeps clear of both VDD ties.
  set clearance [expr {$tie_width + $tie_margin}]
  set vss_keepout_here $vss_keepout
  foreach centre [list $vdd_centre $array_centre] {
    lappend vss_keepout_here [list [expr {$centre - $clearance}] [expr {$centre + $clearance}]]
  }
  set vss_band [widest_span [clip_band [dict get $bands VSS!] $vss_reach] $vss_keepout_here]
  set vss_centre [tie_centre $vss_band "$name VSS"]

  # The grid command matches instance names as patterns, so the escapes are escaped again.
  set grid "ties_[$inst getId]"
  set pattern [string map {\\ \\\\ [ \\[ ] \\]} $name]
  define_pdn_grid -macro -name $grid -instances [list $pattern]
  foreach {net_name centre} [list VDD $vdd_centre VDD $array_centre VSS $vss_centre] {
    add_pdn_stripe -grid $grid -layer Metal5 -width $tie_width -nets $net_name -number_of_straps 1 \
      -offset [expr {round(($centre - $bottom) * 100.0) / 100.0}] -pitch [expr {2 * $height}]
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# ROWS BACK UNDER A BLOCKAGE
foreach saved $trunk_rows {
  odb::dbRow_create $block {*}$saved
}
create_blockage -region [list $core_x0 $core_y0 $core_x1 $south_rows_top]
create_blockage -region [list $core_x0 $north_rows_bottom $core_x1 $core_y1]

# SUPPLY PINS
# Each end of a trunk holds its rail's pins, each in the middle of its stripe. The trunk stops
# short of the die edge, and a lead of pin height joins each pin to it. The IR solver models a
# wide shape as a coarse mesh whose nodes can miss the pins, and it models a lead longer than
# its height as a line through the pin.
set pin_layer [$tech findLayer TopMetal1]
foreach {net_name stripes type} [list VDD $vdd_stripes POWER VSS $vss_stripes GROUND] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach index $pin_stripes {
    set stripe [lindex $stripes $index]
    set centre [expr {([lindex $stripe 0] + [lindex $stripe 1]) / 2.0}]
    set pin_y0 [to_dbu [expr {$centre - $supply_pin_height / 2.0}]]
    set pin_y1 [to_dbu [expr {$centre + $supply_pin_height / 2.0}]]
    set ends [list 0 [to_dbu $supply_pin_depth] [to_dbu [expr {$die_x1 - $supply_pin_depth}]] [to_dbu $die_x1]]
    set lead [expr {$supply_lead_length + $supply_pin_depth}]
    add_top_shape $net_name 0 [to_um $pin_y0] $lead [to_um $pin_y1]
    add_top_shape $net_name [expr {$die_x1 - $lead}] [to_um $pin_y0] $die_x1 [to_um $pin_y1]
    foreach {pin_x0 pin_x1} $ends {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $pin_layer $pin_x0 $pin_y0 $pin_x1 $pin_y1
      $bpin setPlacementStatus FIRM
    }
  }
}

# MACRO SUPPLY PINS
# Every supply pin of every macro must be reached by a Metal5 tie, and every tie by TopMetal1
# of its rail.
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

set pins_total 0
set pins_connected 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_boxes [$inst getBBox]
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
          if {[overlaps $box $rect]} {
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

# A tie is a Metal5 wire over a macro. Shorter Metal5 shapes are the landings of rail stacks.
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
    if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getDX] < [to_dbu $finger_pitch]} {
      continue
    }
    set over_macro 0
    foreach macro_box $macro_boxes {
      if {[overlaps $box $macro_box]} {
        set over_macro 1
        break
      }
    }
    if {!$over_macro} {
      continue
    }
    incr ties
    set reached 0
    foreach via $top_vias {
      if {[overlaps $via $box]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      puts "grid: $net_name tie at y [to_um [$box yMin]], x [to_um [$box xMin]] reaches no TopMetal1"
      incr ties_open
    }
  }
}
puts "grid: [expr {$ties - $ties_open}] of $ties Metal5 ties reach TopMetal1"
if {$ties_open > 0 || $ties != 3 * $macro_count} {
  error "$ties_open of $ties Metal5 ties reach no TopMetal1, [expr {3 * $macro_count}] expected"
}

check_power_grid -net VDD
check_power_grid -net VSS
