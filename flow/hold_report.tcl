source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
source $flow_dir/macro_clock.tcl
set start_ms [clock milliseconds]
set stage final
set report_dir build/hold_report
if {[info exists ::env(HOLD_REPORT_DIR)]} {
  set report_dir $::env(HOLD_REPORT_DIR)
}
file mkdir $report_dir
set layout $build_dir/$stage.odb
if {![file readable $layout]} {
  error "no readable database $layout"
}

# ROUTED DESIGN
read_corner_stage $stage
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
set block [ord::get_db_block]
if {![$block designIsRouted]} {
  error "$layout is not routed"
}
set corners {slow fast}

# PARASITICS
# Each corner is extracted with its own wire capacitance, as sign-off times it.
foreach corner $corners {
  set corner_rules $report_dir/rcx_$corner.rules
  write_corner_rules $corner_rules [dict get $wire_cap_scale $corner]
  extract_parasitics -ext_model_file $corner_rules
  write_spef $report_dir/${stage}_$corner.spef
  read_spef -corner $corner $report_dir/${stage}_$corner.spef
}
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# PATH FIGURES
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [format %.4f [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]]
}

# Rising clock arrival, early and late
set arrivals [dict create]
proc rise_arrival {pin corner clock} {
  set key [list [get_full_name $pin] $corner $clock]
  if {[dict exists $::arrivals $key]} {
    return [dict get $::arrivals $key]
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set found {"" ""}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> name early late] && $name eq $clock} {
      set found [list [format %.4f $early] [format %.4f $late]]
    }
  }
  dict set ::arrivals $key $found
  return $found
}

# Tree group and leaf cell
set groups [dict create]
proc clock_group {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {none none}
  }
  set leaf none
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set leaf [[$driver getInst] getName]
  }
  set start [$net getName]
  if {[dict exists $::groups $start]} {
    return [list [dict get $::groups $start] $leaf]
  }
  set group none
  for {set depth 0} {$depth < 40} {incr depth} {
    set name [$net getName]
    if {[regexp {^clk_regs_(\S+)_out$} $name -> tap]} {
      set group tap_$tap
      break
    }
    if {[regexp {^clk_macro_(\S+)_out$} $name -> branch]} {
      set group macro_$branch
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set group port_$name
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      set group gate_[$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::groups $start $group
  return [list $group $leaf]
}

# Register clock of a data pin
proc register_clock_pin {pin} {
  set inst [$pin instance]
  set clock_pins {}
  foreach other [get_pins -of_objects $inst] {
    if {[get_property $other is_register_clock]} {
      lappend clock_pins $other
    }
  }
  if {[llength $clock_pins] <= 1} {
    return [lindex $clock_pins 0]
  }
  set port_name [get_property $pin name]
  set prefix [lindex [split $port_name _] 0]
  set wanted ${prefix}_CLK
  if {[string match *_BIST_* $port_name]} {
    set wanted ${prefix}_BIST_CLK
  }
  foreach other $clock_pins {
    if {[get_property $other name] eq $wanted} {
      return $other
    }
  }
  return [lindex $clock_pins 0]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# Clocks, hold and hold cell delay
proc path_figures {path_end corner} {
  set points [$path_end points]
  set start [[lindex $points 0] pin]
  set end [$path_end pin]
  set hold_delay 0.0
  set hold_count 0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && [string match hold* [get_name [$pin instance]]]} {
      set hold_delay [expr {$hold_delay + [$point arrival] - [$previous arrival]}]
      incr hold_count
    }
    set previous $point
  }
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]
  set launch_early ""
  set launch_late ""
  set launch_group none
  set launch_leaf none
  set launch_pin none
  if {[get_property $start is_port]} {
    set launch_early [format %.4f [expr {[[lindex $points 0] arrival] * 1e9}]]
    set launch_late $launch_early
    set launch_group port
  } else {
    set clock_pin [register_clock_pin $start]
    if {$clock_pin ne ""} {
      set launch_pin [get_full_name $clock_pin]
      lassign [rise_arrival $clock_pin $corner $start_clock] launch_early launch_late
      lassign [clock_group [sta::sta_to_db_pin $clock_pin]] launch_group launch_leaf
    }
  }
  set capture_name none
  set capture_group none
  set capture_leaf none
  set capture_early ""
  set capture_late ""
  set capture_path [$path_end target_clk_path]
  if {$capture_path ne "NULL"} {
    set capture_pin [$capture_path pin]
    set capture_name [get_full_name $capture_pin]
    set capture_group port
    if {![get_property $capture_pin is_port]} {
      lassign [clock_group [sta::sta_to_db_pin $capture_pin]] capture_group capture_leaf
      lassign [rise_arrival $capture_pin $corner $end_clock] capture_early capture_late
    }
  }
  set capture_time [$path_end target_clk_arrival]
  set margin [$path_end margin]
  set crpr [$path_end check_crpr]
  set uncertainty [expr {[$path_end data_required_time] - $capture_time - $crpr - $margin}]
  set end_master port
  if {![get_property $end is_port]} {
    set end_master [get_property [$end instance] ref_name]
  }
  set start_master port
  if {![get_property $start is_port]} {
    set start_master [get_property [$start instance] ref_name]
  }
  return [list [get_full_name $end] $end_master [get_full_name $start] $start_master \
    $start_clock $end_clock $launch_pin $launch_group $launch_leaf $launch_early $launch_late \
    $capture_name $capture_group $capture_leaf $capture_early $capture_late \
    [ns [$path_end target_clk_delay]] [ns $margin] [ns $uncertainty] [ns $crpr] \
    [ns [$path_end data_arrival_time]] [ns [$path_end slack]] [ns $hold_delay] \
    $hold_count]
}
set path_fields {endpoint endpoint_master startpoint startpoint_master launch_clock capture_clock \
  launch_pin launch_group launch_leaf launch_early_ns launch_late_ns capture_pin capture_group \
  capture_leaf capture_early_ns capture_late_ns capture_latency_ns hold_ns uncertainty_ns crpr_ns \
  arrival_ns slack_ns hold_cell_delay_ns hold_cells_on_path}

# Worst hold path
proc worst_hold_path {corner args} {
  set worst ""
  foreach path_end [sta::find_timing_paths {*}$args -path_delay min -scenes $corner \
      -group_path_count 1000 -endpoint_path_count 1] {
    if {![$path_end is_check] && ![$path_end is_output_delay]} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# HOLD CELLS
# Hold repair names the cells that it inserts hold and a number, so the name finds them.
set hold_names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
set hold_insts [lmap name [lsort -dictionary $hold_names] { $block findInst $name }]
if {[llength $hold_insts] == 0} {
  error "no hold cells in $layout"
}

# Pins served past buffers
proc served_pins {inst} {
  set found {}
  set queue [list [[$inst findITerm X] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] [get_ports [$bterm getName]]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match hold* [$load getName]] || [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach other [$load getITerms] {
          if {[$other isOutputSignal]} {
            lappend queue [$other getNet]
          }
        }
        continue
      }
      set kind logic
      if {[$master isBlock] || [get_property [sta::db_to_sta_inst $load] is_sequential]} {
        set kind register
      }
      set pin [sta::db_to_sta_pin $iterm]
      lappend found [list $kind [get_full_name $pin] $pin]
    }
  }
  return $found
}

set cell_file [open $report_dir/hold_cells.tsv w]
set cell_fields {cell master area_um2 driver served_registers served_ports served_logic}
foreach corner $corners {
  lappend cell_fields ${corner}_endpoint ${corner}_slack_ns ${corner}_delay_ns
}
puts $cell_file [join $cell_fields \t]
set endpoint_cells [dict create]
set endpoint_pins [dict create]
set unserved 0
foreach inst $hold_insts {
  set input_net [[$inst findITerm A] getNet]
  set driver none
  if {$input_net ne "NULL"} {
    set first [$input_net getFirstOutput]
    if {$first ne "NULL"} {
      set driver "[[$first getInst] getName]/[[$first getMTerm] getName]"
    } elseif {[llength [$input_net getBTerms]] > 0} {
      set driver port/[[lindex [$input_net getBTerms] 0] getName]
    }
  }
  set registers {}
  set ports {}
  set logic {}
  foreach found [served_pins $inst] {
    lassign $found kind name pin
    switch $kind {
      register { lappend registers $name }
      port { lappend ports $name }
      logic { lappend logic $name }
    }
    if {$kind ne "logic"} {
      dict set endpoint_pins $name $pin
    }
  }
  set output [sta::db_to_sta_pin [$inst findITerm X]]
  set input [sta::db_to_sta_pin [$inst findITerm A]]
  set row [list [$inst getName] [[$inst getMaster] getName] [area_of $inst] $driver \
    [join [lsort -unique $registers] " "] [join [lsort -unique $ports] " "] [join [lsort -unique $logic] " "]]
  set served {}
  foreach corner $corners {
    set path_end [worst_hold_path $corner -through $output]
    if {$path_end eq ""} {
      lappend row none "" ""
      incr unserved
      continue
    }
    set delay ""
    set previous ""
    foreach point [$path_end points] {
      if {[$point pin] eq $output && $previous ne "" && [$previous pin] eq $input} {
        set delay [ns [expr {[$point arrival] - [$previous arrival]}]]
      }
      set previous $point
    }
    set endpoint [get_full_name [$path_end pin]]
    dict set endpoint_pins $endpoint [$path_end pin]
    lappend row $endpoint [ns [$path_end slack]] $delay
    lappend served $endpoint
  }
  foreach name [concat $registers $ports] {
    lappend served $name
  }
  foreach name [lsort -unique $served] {
    dict lappend endpoint_cells $name $output
  }
  puts $cell_file [join $row \t]
}
close $cell_file
puts "hold report: [llength $hold_insts] hold cells, [dict size $endpoint_cells] endpoints served"

# ENDPOINTS
# Each endpoint is timed on its worst hold path through the hold cells that serve it.
set endpoint_file [open $report_dir/hold_endpoints.tsv w]
puts $endpoint_file [join [concat corner served_by $path_fields] \t]
foreach name [lsort [dict keys $endpoint_cells]] {
  set outputs [lsort -unique [dict get $endpoint_cells $name]]
  set pin [dict get $endpoint_pins $name]
  foreach corner $corners {
    set path_end [worst_hold_path $corner -through $outputs -to $pin]
    if {$path_end eq ""} {
      puts $endpoint_file [join [list $corner [llength $outputs] $name] \t]
      continue
    }
    puts $endpoint_file [join [concat [list $corner [llength $outputs]] [path_figures $path_end $corner]] \t]
  }
}
close $endpoint_file

# CLOCK AND DELAY CELLS
set other_file [open $report_dir/other_cells.tsv w]
puts $other_file [join {cell master area_um2 kind} \t]
set other_rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name]} {
    continue
  }
  if {[string match clk_* $name] || [string match clkbuf_* $name]} {
    lappend other_rows [list $name $master [area_of $inst] clock]
  } elseif {[string match *dlygate* $master]} {
    lappend other_rows [list $name $master [area_of $inst] delay]
  }
}
foreach row [lsort -dictionary -index 0 $other_rows] {
  puts $other_file [join $row \t]
}
close $other_file

# SRAM CLOCK LEAD
# Worst slack of a corner
proc slack_of {corner path_delay args} {
  set worst ""
  foreach path_end [sta::find_timing_paths {*}$args -path_delay $path_delay -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < $worst} {
      set worst [$path_end slack]
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [ns $worst]
}

# Arrivals are taken midway between early and late, as the clock report takes them.
set macro_file [open $report_dir/sram_clock.tsv w]
puts $macro_file [join {macro master port corner clock_ns registers register_mean_ns lead_mean_ns \
  lead_min_ns lead_max_ns input_setup_ns input_hold_ns bist_setup_ns bist_hold_ns read_setup_ns \
  read_hold_ns delay_cell} \t]
set macros {}
foreach inst [get_cells -hierarchical *] {
  if {[is_macro $inst]} {
    lappend macros [get_full_name $inst]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] == 0} {
  error "no macros in $layout"
}
foreach name $macros {
  set master [get_property [get_cells $name] ref_name]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    if {[llength $clock_pin] == 0} {
      continue
    }
    set patterns {ADDR* DIN* MEN WEN REN BM*}
    set inputs [get_pins -quiet [lmap pattern $patterns { string cat $name/${port}_ $pattern }]]
    set bist_inputs [get_pins -quiet [lmap pattern $patterns { string cat $name/${port}_BIST_ $pattern }]]
    set outputs [get_pins -quiet $name/${port}_DOUT*]
    # Trunk delay cell above the macro
    set delay_cell none
    set iterm [sta::sta_to_db_pin $clock_pin]
    for {set depth 0} {$depth < 4 && $delay_cell eq "none"} {incr depth} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      if {[string match clk_delay_* [[$driver getInst] getName]]} {
        set delay_cell [[$driver getInst] getName]
      }
      set iterm [[$driver getInst] findITerm A]
    }
    set launch [launch_registers $name $port $inputs]
    foreach corner $corners {
      lassign [rise_arrival $clock_pin $corner clk_core] early late
      set macro_arrival [expr {($early + $late) / 2.0}]
      set leads {}
      foreach pin $launch {
        lassign [rise_arrival $pin $corner clk_core] early late
        lappend leads [expr {($early + $late) / 2.0 - $macro_arrival}]
      }
      set leads [lsort -real $leads]
      set lead_mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
      set read_setup none
      set read_hold none
      if {[llength $outputs] > 0} {
        set read_setup [slack_of $corner max -through $outputs]
        set read_hold [slack_of $corner min -through $outputs]
      }
      set bist_setup none
      set bist_hold none
      if {[llength $bist_inputs] > 0} {
        set bist_setup [slack_of $corner max -to $bist_inputs]
        set bist_hold [slack_of $corner min -to $bist_inputs]
      }
      puts $macro_file [join [list $name $master $port $corner [format %.4f $macro_arrival] [llength $launch] \
        [format %.4f [expr {$macro_arrival + $lead_mean}]] [format %.4f $lead_mean] \
        [format %.4f [lindex $leads 0]] [format %.4f [lindex $leads end]] \
        [slack_of $corner max -to $inputs] [slack_of $corner min -to $inputs] $bist_setup $bist_hold \
        $read_setup $read_hold $delay_cell] \t]
    }
  }
}
close $macro_file

# Trunk delay cells
set delay_file [open $report_dir/clock_delays.tsv w]
puts $delay_file [join {cell corner input_ns output_ns} \t]
foreach name [lsort -dictionary [lmap row $other_rows { lindex $row 0 }]] {
  if {![string match clk_delay_* $name]} {
    continue
  }
  foreach corner $corners {
    lassign [rise_arrival [get_pins $name/A] $corner clk_core] input_early input_late
    lassign [rise_arrival [get_pins $name/X] $corner clk_core] output_early output_late
    puts $delay_file [join [list $name $corner [format %.4f [expr {($input_early + $input_late) / 2.0}]] \
      [format %.4f [expr {($output_early + $output_late) / 2.0}]]] \t]
  }
}
close $delay_file

# RUN
set run_file [open $report_dir/run.tsv w]
puts $run_file [join {key value} \t]
puts $run_file [join [list layout $layout] \t]
puts $run_file [join [list layout_bytes [file size $layout]] \t]
puts $run_file [join [list layout_mtime [file mtime $layout]] \t]
puts $run_file [join [list constraints $::env(FUNC_SDC)] \t]
set scales [lmap corner $corners { string cat $corner " " [dict get $wire_cap_scale $corner] }]
puts $run_file [join [list wire_capacitance [join $scales ", "]] \t]
puts $run_file [join [list hold_margin_ns $hold_margin] \t]
puts $run_file [join [list eco_hold_margin_ns $eco_hold_margin] \t]
puts $run_file [join [list hold_cells [llength $hold_insts]] \t]
puts $run_file [join [list untimed_hold_paths $unserved] \t]
puts $run_file [join [list seconds [expr {([clock milliseconds] - $start_ms) / 1000}]] \t]
close $run_file
puts "hold report: tables in $report_dir, [expr {([clock milliseconds] - $start_ms) / 1000}] s"
