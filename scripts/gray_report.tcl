# Gray bus crossing report

source flow/settings.tcl
source flow/load.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/final.odb"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/final.spef"}]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports_dev"}]
set bit_limit 800.0
set skew_limit 250.0
set expected_bits 120

# check inputs
if {$corner ni {SS TT FF}} {
  puts "FAIL gray_report: unknown corner '$corner'"
  exit 1
}
if {![file readable $odb_file]} {
  puts "FAIL gray_report: no database $odb_file"
  exit 1
}
if {!$estimate && ![file readable $spef_file]} {
  puts "FAIL gray_report: no SPEF $spef_file"
  exit 1
}

# load one corner, functional mode, propagated clocks
puts "gray_report: $corner corner, $odb_file"
read_kit_libs $corner
read_db $odb_file
set_kit_rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The estimate only serves development on a placed database without a SPEF.
if {$estimate} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  estimate_parasitics -placement
  set parasitics "ESTIMATE from placement, not a sign-off figure"
} else {
  read_spef $spef_file
  report_parasitic_annotation
  set parasitics $spef_file
}
puts "gray_report: parasitics $parasitics"

# collect the Gray launch registers from the synchronizer crossings
set config [open signoff/tsmon.toml]
set entries [split [read $config] "\n"]
close $config
set patterns {}
set scheme ""
foreach line $entries {
  if {[string match {\[\[*} $line]} {
    set scheme ""
  }
  regexp {^scheme\s*=\s*"([^"]*)"} $line -> scheme
  if {$scheme eq "synchroniser" && [regexp {^from\s*=\s*\[(.*)\]} $line -> names]} {
    foreach name [regexp -all -inline {"[^"]*"} $names] {
      set name [string trim $name {"}]
      if {[string match -nocase *gray* $name]} {
        lappend patterns $name
      }
    }
  }
}
puts "gray_report: launch patterns $patterns"

# find the clock pin of a register and its clocks
proc clock_pin_of {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

set failures 0
set launch_groups {}
foreach pattern $patterns {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "FAIL gray_report: $pattern matches no register"
    incr failures
  }
  foreach cell $cells {
    regsub {\[[0-9]+\](\$.*)?$} [get_full_name $cell] {} group
    dict lappend launch_groups $group $cell
  }
}

# find the synchronizers that the launch registers reach in another clock
set synchronizers {}
foreach group [lsort [dict keys $launch_groups]] {
  set found 0
  foreach cell [dict get $launch_groups $group] {
    set clock_pin [clock_pin_of $cell]
    if {$clock_pin eq ""} {
      puts "FAIL gray_report: [get_full_name $cell] has no clock pin"
      incr failures
      continue
    }

    # Take every figure out of a path before the next search, which frees it.
    set ends {}
    foreach path [find_timing_paths -from $clock_pin -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set launch_clock [get_name [get_property $path startpoint_clock]]
      set capture_clock [get_name [get_property $path endpoint_clock]]
      lappend ends [list [get_full_name [get_property $path endpoint]] $launch_clock $capture_clock]
    }

    foreach end $ends {
      lassign $end endpoint_name launch_clock capture_clock
      if {$launch_clock eq $capture_clock} {
        continue
      }
      if {![regexp {^(.*)\.stages\.meta\[[0-9]+\]} $endpoint_name -> synchronizer]} {
        puts "FAIL gray_report: $group reaches $endpoint_name ($capture_clock) without a synchronizer"
        incr failures
        continue
      }
      dict set synchronizers $synchronizer $launch_clock
      incr found
    }
  }
  if {$found == 0} {
    puts "FAIL gray_report: $group has no timed crossing path"
    incr failures
  }
}

# Every first stage of those synchronizers is timed back to its launch register in the other clock.
# Synthesis can merge a Gray bit with an equal register (the top bit of a binary pointer), so the
# launch register need not carry a Gray name. Arrivals count from the launch clock edge at its port,
# so they include the launch tree. The delay of a bit runs from its launch clock pin to the first
# stage. The skew of a bus is the latest late arrival less the earliest early arrival over its bits,
# so it holds the on-chip variation as well.
set buses {}
set widths {}
set crossings {}
foreach synchronizer [lsort [dict keys $synchronizers]] {
  set launch_clock [get_clocks [dict get $synchronizers $synchronizer]]
  set stages [get_cells -quiet $synchronizer.stages.meta*]
  puts "gray_report: timing [llength $stages] bits into $synchronizer"
  dict set widths $synchronizer [llength $stages]
  foreach cell $stages {
    set capture_clock [clock_names [clock_pin_of $cell]]
    dict set crossings $synchronizer "[get_name $launch_clock]>$capture_clock"
    set data_pin [get_pins [get_full_name $cell]/D]
    set data_name [get_full_name $data_pin]
    set late_paths [find_timing_paths -from $launch_clock -to $data_pin]
    if {[llength $late_paths] == 0} {
      puts "FAIL gray_report: no timed path into $data_name"
      incr failures
      continue
    }
    set late [get_property [lindex [get_property [lindex $late_paths 0] points] end] arrival]
    set launch_cell [get_cells -of_objects [get_property [lindex $late_paths 0] startpoint]]
    set launch_name [get_full_name $launch_cell]
    set clock_pin [clock_pin_of $launch_cell]
    set launch_late [get_property $clock_pin arrival_max_rise]
    set early_paths [find_timing_paths -from $clock_pin -to $data_pin -path_delay min -unconstrained]
    if {[llength $early_paths] == 0} {
      puts "FAIL gray_report: no early path from $launch_name to $data_name"
      incr failures
      continue
    }
    set early [get_property [lindex [get_property [lindex $early_paths 0] points] end] arrival]
    set delay [expr {$late - $launch_late}]
    dict lappend buses $synchronizer [list $launch_name $data_name $delay $early $late]
  }
}

# write every bit
file mkdir $report_dir
set bit_file $report_dir/gray_bits_$corner.txt
set report [open $bit_file w]
puts $report "Gray crossing bits, $corner corner, parasitics $parasitics"
puts $report [format "%-52s %-58s %9s %9s %9s" launch endpoint delay early late]
foreach bus [dict keys $buses] {
  foreach bit [dict get $buses $bus] {
    lassign $bit launch endpoint delay early late
    puts $report [format "%-52s %-58s %9.1f %9.1f %9.1f" $launch $endpoint $delay $early $late]
  }
}
close $report

# tabulate the buses and check their limits
set total 0
set lines {}
lappend lines [format "%-42s %-18s %4s %9s %9s %9s  %s" bus clocks bits delay spread skew result]
foreach bus [lsort [dict keys $buses]] {
  set worst_delay 0.0
  set early_min 1e30
  set late_min 1e30
  set late_max -1e30
  set result pass
  foreach bit [dict get $buses $bus] {
    lassign $bit launch endpoint delay early late
    set worst_delay [expr {max($worst_delay, $delay)}]
    set early_min [expr {min($early_min, $early)}]
    set late_min [expr {min($late_min, $late)}]
    set late_max [expr {max($late_max, $late)}]
    if {$delay > $bit_limit} {
      puts [format "FAIL gray_report: %s %s delay %.1f ps over %.0f ps" $corner $endpoint $delay $bit_limit]
      set result FAIL
      incr failures
    }
  }
  set count [llength [dict get $buses $bus]]
  set width [dict get $widths $bus]
  set launches [llength [lsort -unique [lmap bit [dict get $buses $bus] {lindex $bit 0}]]]
  set spread [expr {$late_max - $late_min}]
  set skew [expr {$late_max - $early_min}]
  if {$skew > $skew_limit} {
    puts [format "FAIL gray_report: %s %s skew %.1f ps over %.0f ps" $corner $bus $skew $skew_limit]
    set result FAIL
    incr failures
  }
  if {$count != $width || $launches != $width} {
    puts "FAIL gray_report: $corner $bus has $count timed bits from $launches registers, $width expected"
    set result FAIL
    incr failures
  }
  incr total $count
  lappend lines [format "%-42s %-18s %4d %9.1f %9.1f %9.1f  %s" $bus [dict get $crossings $bus] $count $worst_delay $spread $skew $result]
}

# Count the crossing bits, since a lost bus or bit shows only here.
lappend lines "Gray bits: $total (expected $expected_bits)"
if {$total != $expected_bits} {
  puts "FAIL gray_report: $total Gray bits found, $expected_bits expected"
  incr failures
}

# print and keep the table
set table_file $report_dir/gray_report_$corner.txt
set report [open $table_file w]
puts $report "Gray buses, $corner corner, func mode, parasitics $parasitics"
puts $report "delay: launch clock pin to first synchronizer stage, limit $bit_limit ps"
puts $report "spread: latest less earliest late arrival at the first stages"
puts $report "skew: latest late less earliest early arrival at the first stages, limit $skew_limit ps"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
puts "gray_report: bits in $bit_file, table in $table_file"

if {$failures} {
  puts "gray_report: $corner FAIL ($failures misses)"
  exit 1
}
puts "gray_report: $corner PASS"
exit 0
