# tsmon placed timing

source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# slow corner, placed parasitics
read_kit_libs $timing_corner
read_db $build_dir/placed.odb
set_kit_rules
read_sdc constraints/$mode.sdc
check_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement

# worst and total negative slack for each clock
set report_file $build_dir/reports/placed_timing_$mode.txt
set report [open $report_file w]
puts $report "placed timing, $timing_corner corner, $mode mode, OCV derates and uncertainty"
foreach clock [lsort [lmap clock_object [all_clocks] {get_property $clock_object name}]] {
  foreach check {max min} {
    set worst 0.0
    set total 0.0
    set ends 0
    foreach path [find_timing_paths -path_group $clock -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr ends
    }
    set line [format "%-10s %-5s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d" $clock [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $ends]
    puts $line
    puts $report $line
  }
}
close $report

# the worst core clock paths
if {$mode eq "func"} {
  sta::redirect_file_append_begin $report_file
  report_checks -path_group core_clk -group_path_count $report_paths -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# share of SLVT cells
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [format "SLVT: %d of %d cells (%.1f%%, at most %.0f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}] [expr {100 * $slvt_share_max}]]
puts $share
set report [open $report_file a]
puts $report $share
close $report
if {$slvt > $slvt_share_max * $cells} {
  error "SLVT share over its limit"
}
