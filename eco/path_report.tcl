source [file join [file dirname [info script]] .. flow setup.tcl]

# INPUTS
set def_file $build_dir/final.def
set spef_file $::env(PATH_SPEF)
set sdc_file $::env(PATH_SDC)
set table_file $::env(PATH_TABLE)
set clock_name clk_core
set endpoint_count 10
set search_count 2000

file delete -force $table_file $table_file.new
foreach file [list $def_file $spef_file $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input: $file"
  }
}

# ROUTED DESIGN
read_libraries
read_def $def_file

# Sign-off writes its effective constraints in ns and fF without a set_units line, and the
# cells' Liberty counts in pF, so the loads would read a thousand times too large.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

if {[llength [get_clocks -quiet $clock_name]] == 0} {
  error "the constraints of $sdc_file define no clock $clock_name"
}

# COMMON STEPS
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc db_instance {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

# Arrival at a register's clock pin on the edge that its clock-to-output arc starts from.
proc clock_pin_arrival {clock_pin out_pin} {
  set edge ""
  foreach arcs [[[$clock_pin instance] liberty_cell] timing_arc_sets] {
    if {[$arcs role] ne "Reg Clk to Q" || [[$arcs from] bus_name] ne [[$clock_pin liberty_port] bus_name]
        || [[$arcs to] bus_name] ne [[$out_pin liberty_port] bus_name]} {
      continue
    }
    set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
  }
  if {$edge eq ""} {
    error "no clock-to-output arc from [get_full_name $clock_pin] to [get_full_name $out_pin]"
  }
  return [get_property $clock_pin arrival_max_$edge]
}

# PARASITICS
# A driver without extracted wires must drive nothing. In a good run these are port buffers of
# unused inputs and unused macro outputs, while the extraction of another layout leaves
# drivers of loaded nets bare and makes their paths look fast.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2
    || ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  error "cannot read the parasitic annotation report"
}
set bare_loaded 0
foreach line [split $annotation \n] {
  set name [plain [string trim $line]]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    error "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
    [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $loads] > 0} {
    if {[incr bare_loaded] <= 5} {
      puts "no parasitics: $name drives [llength $loads] pins"
    }
  }
}
if {$bare_loaded > 0} {
  error "$bare_loaded drivers of loaded nets have no parasitics in $spef_file"
}

# ENDPOINTS
# One path for each endpoint of the clock's group. Setup checks come from the Liberty of
# registers, clock gates and macros, while the output ports of the group, whose budgets count
# from a reference pin, are left out. A later report deletes the path ends, so their figures
# are copied out at once.
set path_ends {}
foreach path_end [sta::find_timing_paths -path_delay max -path_group $clock_name -group_path_count $search_count \
    -endpoint_path_count 1 -sort_by_slack] {
  set end_pin [$path_end pin]
  if {[$path_end check_role] ne "setup" || [$end_pin is_top_level_port]
      || [dict exists $path_ends [get_full_name $end_pin]]} {
    continue
  }
  if {[dict size $path_ends] == 0} {
    set worst_end $end_pin
    set worst_points [lmap point [get_property $path_end points] {
      list [get_property $point pin] [get_property $point arrival]
    }]
    set worst_pins [lreverse [[$path_end path] pins]]
    set capture_latency [expr {[$path_end target_clk_delay] * 1e9}]
    set setup_time [expr {[$path_end margin] * 1e9}]
    set arrival [expr {[$path_end data_arrival_time] * 1e9}]
    set required [expr {[$path_end data_required_time] * 1e9}]
  }
  dict set path_ends [get_full_name $end_pin] \
    [list [get_full_name [get_property $path_end startpoint]] [expr {[$path_end slack] * 1e9}]]
  if {[dict size $path_ends] > $endpoint_count} {
    break
  }
}
if {[dict size $path_ends] <= $endpoint_count} {
  error "$clock_name has [dict size $path_ends] register endpoints among its $search_count worst paths,\
    not [expr {$endpoint_count + 1}]"
}
set slack [lindex [dict get $path_ends [get_full_name $worst_end]] 1]

# WORST PATH
set start_pin [lindex $worst_points 0 0]
set clock_pin [lindex $worst_pins [expr {[lsearch -exact $worst_pins $start_pin] - 1}]]
set launch_latency [clock_pin_arrival $clock_pin $start_pin]

# Not every version of the timer hands out a path end's uncertainty and pessimism removal, so
# both come from its report of the same path, which must show the same slack.
sta::redirect_string_begin
report_checks -path_delay max -path_group $clock_name -to $worst_end -format full_clock_expanded -digits 6
set worst_report [sta::redirect_string_end]
if {![regexp -line {^\s*(-?\d+\.\d+)\s+slack \(} $worst_report -> report_slack]
    || abs($report_slack - $slack) > 1e-5} {
  error "the timing report of [get_full_name $worst_end] shows another path"
}
if {![regexp -line {^\s*-(\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty\s*$} $worst_report -> uncertainty]} {
  error "the timing report of [get_full_name $worst_end] shows no clock uncertainty"
}
set crpr 0.0
regexp -line {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism\s*$} $worst_report -> crpr
set capture_edge [expr {$required + $uncertainty - $crpr + $setup_time - $capture_latency}]

# TABLE
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set out [open $table_file.new w]
foreach {key value} [list layout $def_file parasitics $spef_file constraints $sdc_file clock $clock_name \
    units_per_micron $dbu unannotated_drivers $unannotated_count startpoint [get_full_name $start_pin] \
    endpoint [get_full_name $worst_end]] {
  puts $out $key\t$value
}
foreach {key value} [list launch_latency $launch_latency capture_edge $capture_edge capture_latency $capture_latency \
    uncertainty $uncertainty crpr $crpr setup_time $setup_time arrival $arrival required $required slack $slack] {
  puts $out $key\t[format %.4f $value]
}

# One row for each cell: its input pin on the path, its output pin, the wire into the input and
# the arc to the output. The launch register's input is its clock pin, whose wire belongs to
# the clock tree, and the capture register has no output.
set input_pin $clock_pin
set input_arrival $launch_latency
set driver_arrival ""
foreach point $worst_points {
  lassign $point pin pin_arrival
  set at_end [expr {$pin eq $worst_end}]
  if {!$at_end && [sta::pin_direction $pin] ne "output"} {
    set input_pin $pin
    set input_arrival $pin_arrival
    continue
  }
  if {$at_end} {
    set input_pin $pin
    set input_arrival $pin_arrival
    set out_name -
    set cell_delay -
  } else {
    set out_name [get_property $pin lib_pin_name]
    set cell_delay [format %.4f [expr {$pin_arrival - $input_arrival}]]
  }
  set wire_delay [expr {$driver_arrival eq "" ? "-" : [format %.4f [expr {$input_arrival - $driver_arrival}]]}]
  set instance [db_instance $pin]
  lassign [$instance getLocation] x y
  puts $out [join [list cell [get_full_name [$pin instance]] [[$instance getMaster] getName] \
    [get_property $input_pin lib_pin_name] $out_name $x $y [dict get $def_orient [$instance getOrient]] \
    $wire_delay $cell_delay [format %.4f $pin_arrival]] \t]
  set driver_arrival $pin_arrival
}

set rank 0
dict for {end_name figures} $path_ends {
  if {[incr rank] > 1} {
    lassign $figures start_name end_slack
    puts $out [join [list next $rank $end_name $start_name [format %.4f $end_slack]] \t]
  }
}
close $out
file rename -force $table_file.new $table_file

report_checks -path_delay max -path_group $clock_name -to $worst_end -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4
puts "worst $clock_name setup slack [format %.4f $slack] ns, table $table_file"
