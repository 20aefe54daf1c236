set block [ord::get_db_block]
set die [$block getDieArea]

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

# PINS OF RELEASE 1.2
# The chip's abstract keeps release 1.2's pins, so every signal pin takes its layer and shape
# from that release's LEF, and each must lie on the edge of its group.
set die_height [to_um [$die yMax]]
set pin_rows [dict create]
set table [open $flow_dir/$pin_positions_file]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name layer x0 y0 x1 y1
  dict set pin_rows $name [list $layer $x0 $y0 $x1 $y1]
}
close $table
set placed 0
dict for {side names} $edge_pins {
  foreach name $names {
    if {![dict exists $pin_rows $name]} {
      error "port $name is not in $pin_positions_file"
    }
    lassign [dict get $pin_rows $name] layer x0 y0 x1 y1
    set on_edge [dict get [dict create bottom [expr {$y0 == 0}] top [expr {$y1 == $die_height}] \
      left [expr {$x0 == 0}]] $side]
    if {!$on_edge} {
      error "port $name lies off the $side edge in $pin_positions_file"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
}
if {$placed != [dict size $pin_rows]} {
  error "$pin_positions_file holds [dict size $pin_rows] pins, the design places $placed"
}
puts "pins: $placed signal pins at release 1.2's places"
