# tsmon hand-off constraints read back on the hand-off netlist

source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set mode $::env(MODE)
set sdc_file $views_dir/tsmon_$mode.sdc

# stop on a file or path of this machine in the constraints
set input [open $sdc_file]
set text [read $input]
close $input
foreach pattern {{(?n)^\s*source\s} /opt/ ::env {\[file } {\[open }} {
  if {[regexp $pattern $text]} {
    error "$sdc_file contains '$pattern'"
  }
}

# read the netlist of the views at the slow corner
read_kit_lefs
read_kit_libs SS
read_verilog $views_dir/tsmon.v
link_design tsmon

# Stop on a name that matches nothing, which OpenSTA only warns about.
sta::redirect_string_begin
read_sdc $sdc_file
set warnings [sta::redirect_string_end]
puts $warnings
if {[regexp -line {^.*(not found|no valid objects).*$} $warnings unmatched]} {
  error "$sdc_file names something that the netlist lacks: $unmatched"
}
if {[info commands ::clock_arrival::measure] ne ""} {
  error "the clock arrival helper was loaded, so $sdc_file does not stand alone"
}
puts "sdc: $sdc_file read alone, [llength [all_clocks]] clocks, every name found"

# Read the parasitics after the constraints, since a load set after read_spef is timed wrongly
# until the SPEF is read again.
read_spef $views_dir/tsmon.spef

# check the constraints for unclocked and unconstrained endpoints, loops and clock problems
sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set found [string trim [sta::redirect_string_end]]
puts "sdc: check_setup [expr {$found eq "" ? "clean" : [join [split $found \n] {, }]}]"

# slack at SS with the constraints as handed off
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fail after the slack is reported, so that the log shows both.
if {$found ne ""} {
  puts "FAIL: $mode constraints leave endpoints or clocks unchecked on the hand-off netlist"
  exit 1
}
puts "PASS: $mode constraints read back"
