source [file join [file dirname [info script]] .. flow setup.tcl]

# INPUTS
set def_file $::env(PATHS_DEF)
set spef_file $::env(PATHS_SPEF)
set sdc_file $::env(PATHS_SDC)
set corner_libs $::env(PATHS_LIBS)
set table_file $::env(PATHS_TABLE)
set change_file $::env(PATHS_CHANGE)
foreach file [list $def_file $spef_file $sdc_file $change_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input: $file"
  }
}
source $change_file

# ROUTED DESIGN AT ONE CORNER
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $def_file

# Sign-off writes its effective constraints in ns and fF without a set_units line.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# NEW PATHS
# Into each pin that the change connects, the worst setup and hold path through it, and out of
# the used spare flops the worst paths from their outputs.
set out [open $table_file.new w]
puts $out "check\tpin\tslack_ns\tstartpoint\tendpoint"
proc row {out check pin path} {
  if {$path eq ""} {
    puts $out "$check\t$pin\tnone\t\t"
    return
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%s\t%s\t%.3f\t%s\t%s" $check $pin $slack [string map {\\ {}} $start] [string map {\\ {}} $end]]
}
set seen {}
foreach connection $eco_connections {
  lassign $connection inst pin net kind
  set name "$inst/$pin"
  if {$name in $seen} {
    continue
  }
  lappend seen $name
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] == 0} {
    error "no pin $name in the routed design"
  }
  set direction [get_property [lindex $pins 0] direction]
  foreach check {max min} {
    set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
    row $out $check $name [lindex $paths 0]
  }
}
close $out
file rename -force $table_file.new $table_file
puts "new paths: [llength $seen] pins reported"
