set block [ord::get_db_block]
set die [$block getDieArea]
set die_centre_x [to_um [expr {([$die xMin] + [$die xMax]) / 2.0}]]
set window_x0 [expr {$die_centre_x - $pin_window / 2.0}]
set window_x1 [expr {$die_centre_x + $pin_window / 2.0}]

# PIN GROUPS
set pin_patterns {
  bottom {clk_core rst_core_n s_axis_*}
  top    {m_axis_*}
  left   {s_axil_* cfg_clk rst_cfg_n test_mode scan_en scan_in* scan_out*}
}
set edge_pins [dict create bottom {} top {} left {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} $pin_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    error "port $name has no edge"
  }
  dict lappend edge_pins $edge $name
}

# EDGES
set_io_pin_constraint -region bottom:$window_x0-$window_x1 -pin_names [dict get $edge_pins bottom]
set_io_pin_constraint -region top:$window_x0-$window_x1 -pin_names [dict get $edge_pins top]
set_io_pin_constraint -region left:* -pin_names [dict get $edge_pins left]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
