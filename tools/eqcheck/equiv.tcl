lassign $argv netlist work_dir hints_dir top
set sources [lmap file [lrange $argv 4 end] { file normalize $file }]
if {![llength $sources]} {
  puts stderr "usage: tclsh tools/eqcheck/equiv.tcl NETLIST WORK_DIR HINTS_DIR TOP RTL_FILE..."
  exit 2
}
if {![file isfile $netlist]} {
  puts stderr "equiv: no netlist at $netlist"
  exit 2
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# WORK FOLDER
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
file delete -force $work_dir
file mkdir $work_dir/in
set work_dir [exec readlink -f $work_dir]

# REFERENCE
# The scan outputs are tied low in the RTL and rewired by scan insertion, so
# they are compared in neither design.
set library_words [concat {*}[lmap library $libraries { list --lib $library }]]
exec gatesyn ref --top $top {*}$library_words --remove-port scan_out --threads $threads \
  --findings $work_dir/in/ref.found -o $work_dir/in/ref.v {*}$sources >@ stdout 2>@ stderr

# CANDIDATE
set channel [open $netlist]
set text [read $channel]
close $channel
set header_pattern "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header_pattern $text -> port_range]} {
  puts stderr "equiv: no module $top in $netlist"
  exit 2
}
set ports [string range $text {*}$port_range]
set kept [lsearch -all -inline -not -regexp [split $ports ,] {^\s*scan_out\s*$}]
if {[llength $kept] != [llength [split $ports ,]] - 1} {
  puts stderr "equiv: scan_out is not a plain port of $top in $netlist"
  exit 2
}
set text [string replace $text {*}$port_range [join $kept ,]]
if {![regsub {\moutput(\s+wire)?(\s*\[15:0\]\s*)scan_out\s*;} $text {wire\2scan_out;} text]} {
  puts stderr "equiv: no declaration of scan_out in $netlist"
  exit 2
}
set channel [open $work_dir/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# HINTS
set hints {}
if {[file isdirectory $hints_dir]} {
  file copy $hints_dir $work_dir/in/hints
  set hints {'in/hints'}
}

# Values that the RTL leaves open may take either value in the netlist.
set channel [open $work_dir/in/ref.found]
set findings [read $channel]
close $channel
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} $findings]} {
  set golden_x dont_care
  puts "equiv: the reference holds unknown values, so golden_x is dont_care"
}

# JOB
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/netlist.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[$quoted\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['clk_core'\]
constants: {scan_en: 0}
control_rule: off
hints: \[[join $hints ", "]\]
threads: $threads
budget_wall_s: 5400
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $channel

cd $work_dir
exec eqcheck --config job.yaml >@ stdout 2>@ stderr
puts "equiv: $netlist equals the RTL"
