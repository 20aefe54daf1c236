source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set mode $::env(GRADE_MODE)
set corner $::env(GRADE_CORNER)
set report_dir $::env(GRADE_REPORT_DIR)
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
file mkdir $report_dir

# ROUTED DESIGN
# One mode and one corner in each session, on sign-off's own database and extraction of the
# layout, in the timer that sign-off runs, since the port budgets count from a reference
# register that each timer picks for itself.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(GRADE_LAYOUT)
read_spef $::env(GRADE_SPEF_DIR)/[dict get $spef_names $corner].spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS
# The worst path to every endpoint, setup and recovery first, then hold and removal.
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc name_of {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [get_full_name $object]
}

set out [open $report_dir/${mode}_$corner.tsv w]
puts $out [join {mode corner side role group start end launch capture slack skew crpr tree} \t]
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 1e6]
  foreach path_end $ends {
    set role [$path_end check_role]
    set start [name_of [get_property $path_end startpoint]]
    set end [name_of [get_property $path_end endpoint]]
    set launch [name_of [get_property $path_end startpoint_clock]]
    set capture [name_of [get_property $path_end endpoint_clock]]

    # Reset tree delay, from the synchronizer's output to the clear pin
    set tree -
    if {$role in {recovery removal}} {
      set points [get_property $path_end points]
      set tree [format %.4f [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]]
    }
    # Path ends of some kinds, a data check among them, have no group or pessimism removal
    set group -
    set crpr -
    catch {set group [$path_end path_group_name]}
    catch {set crpr [ns [$path_end crpr]]}
    puts $out [join [list $mode $corner $side [string map {" " _} $role] $group $start $end $launch $capture \
      [ns [$path_end slack]] [ns [$path_end clk_skew]] $crpr $tree] \t]
  }
}
close $out

# WORST PATHS
# The stages of the twenty worst setup paths, one row a cell output.
set worst [lrange [lsort -real -index 0 [lmap path_end [sta::find_timing_paths -path_delay max \
  -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {list [$path_end slack] $path_end}]] 0 19]
set out [open $report_dir/${mode}_${corner}_stages.tsv w]
puts $out [join {rank slack pin master arrival} \t]
set rank 0
foreach item $worst {
  incr rank
  set path_end [lindex $item 1]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set master -
    if {![$pin is_top_level_port]} {
      if {[sta::pin_direction $pin] ne "output"} {
        continue
      }
      set master [get_property [$pin instance] ref_name]
    }
    puts $out [join [list $rank [ns [$path_end slack]] [get_full_name $pin] $master \
      [format %.4f [get_property $point arrival]]] \t]
  }
}
close $out

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full -fields {fanout cap} \
  -digits 3 > $report_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $report_dir/${mode}_${corner}_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
