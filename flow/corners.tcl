# TYPICAL LIBRARIES
set typ_libs [list \
  $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/libs.ref/sg13g2_sram/lib/${tile_buffer_master}_typ_1p20V_25C.lib \
  $kit_dir/libs.ref/sg13g2_sram/lib/${state_memory_master}_typ_1p20V_25C.lib]

# WIRE CORNERS
# The platform's rules hold one nominal model. Sign-off times the slow corner with its
# capacitance 12% higher and the fast corner 12% lower, and keeps its resistance. The kit's
# own min and max rule sets move the capacitance of this layout by 11.6% either way, but their
# nominal has 2.5 times the capacitance of the platform's rules, so they are not used.
set wire_cap_scale {slow 1.12 typ 1.00 fast 0.88}

# Writes a copy of the platform's rules with every capacitance scaled. A table row holds
# distance, coupling, ground capacitance and resistance.
proc write_corner_rules {path scale} {
  set rules_in [open $::rc_rules]
  set rules_out [open $path w]
  set rows 0
  while {[gets $rules_in line] >= 0} {
    if {[llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling ground resistance
      set line [format "%s %.7g %.7g %s" $distance [expr {$coupling * $scale}] \
        [expr {$ground * $scale}] $resistance]
      incr rows
    }
    puts $rules_out $line
  }
  close $rules_in
  close $rules_out
  if {$rows == 0} {
    error "no table row found in $::rc_rules"
  }
  return $rows
}
