# Clock insertion and skew report

source flow/settings.tcl
source flow/load.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/final.odb"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/final.spef"}]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports_dev"}]
set skew_limit 80.0
set insertion_limit 350.0
set lane_insertion_limit 250.0
set expected_clocks [dict create func {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} shift {scan_clk}]

# check inputs
if {$corner ni {SS TT FF} || ![dict exists $expected_clocks $mode]} {
  puts "FAIL clock_report: unknown corner '$corner' or mode '$mode'"
  exit 1
}
if {![file readable $odb_file]} {
  puts "FAIL clock_report: no database $odb_file"
  exit 1
}
if {!$estimate && ![file readable $spef_file]} {
  puts "FAIL clock_report: no SPEF $spef_file"
  exit 1
}

# load one corner and mode, propagated clocks
puts "clock_report: $corner corner, $mode mode, $odb_file"
read_kit_libs $corner
read_db $odb_file
set_kit_rules
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift the gated registers
# would show no clock at all. Free scan_en, as the placed timing does, to time their clock pins.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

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
puts "clock_report: parasitics $parasitics"

# list the macros
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}
puts "clock_report: [llength $macro_cells] macros"

# Insertion is the late clock arrival at a sink, counted from the edge at the clock port, so it holds
# the delay of the driver that the constraints put on the port. Skew is the spread of those insertions.
set failures 0
set lines {}
lappend lines [format "%-9s %-9s %6s %8s %8s %8s %8s %7s  %s" clock sinks count min mean max skew buffered result]
foreach clock_name [dict get $expected_clocks $mode] {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts "FAIL clock_report: $mode has no clock $clock_name"
    incr failures
    continue
  }
  puts "clock_report: $clock_name"

  # Add the macro clock pins by hand, since all_registers leaves out the write clock of a two-clock macro.
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && $clock_name in [lmap sink_clock [get_property $pin clocks] {get_name $sink_clock}]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  # Sort the sinks and count those whose clock net a buffer or inverter drives. A clock with none has
  # no tree, which is a missed stage rather than a pass.
  set insertions [dict create registers {} macros {} all {}]
  set buffered [dict create registers 0 macros 0 all 0]
  set drivers [dict create]
  set unclocked 0
  unset -nocomplain latest earliest
  foreach pin [dict values $sinks] {
    set insertion [get_property $pin arrival_max_rise]
    if {$insertion eq "-inf" || $insertion eq "inf"} {
      if {$unclocked < 5} {
        puts "clock_report: no $clock_name arrival at [get_full_name $pin]"
      }
      incr unclocked
      continue
    }
    if {![info exists latest] || $insertion > [lindex $latest 0]} {
      set latest [list $insertion [get_full_name $pin]]
    }
    if {![info exists earliest] || $insertion < [lindex $earliest 0]} {
      set earliest [list $insertion [get_full_name $pin]]
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {$master in $macro_masters ? "macros" : "registers"}]
    dict lappend insertions $kind $insertion
    dict lappend insertions all $insertion
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![dict exists $drivers $net_name]} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set driver_master [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
      dict set drivers $net_name [regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $driver_master]
    }
    dict incr buffered $kind [dict get $drivers $net_name]
    dict incr buffered all [dict get $drivers $net_name]
  }

  # tabulate each group
  set limit [expr {[string match rx_clk* $clock_name] ? $lane_insertion_limit : $insertion_limit}]
  foreach kind {registers macros all} {
    set values [dict get $insertions $kind]
    if {[llength $values] == 0} {
      lappend lines [format "%-9s %-9s %6d %8s %8s %8s %8s %7s" $clock_name $kind 0 - - - - -]
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set result ""
    if {$kind eq "all"} {
      set result pass
      if {[dict get $buffered all] == 0} {
        puts "FAIL clock_report: $corner $mode $clock_name has no clock tree (no sink is driven by a buffer)"
        set result FAIL
        incr failures
      }
      if {$high > $limit} {
        puts [format "FAIL clock_report: %s %s %s insertion %.1f ps over %.0f ps at %s" $corner $mode $clock_name $high $limit [lindex $latest 1]]
        set result FAIL
        incr failures
      }
      if {$skew > $skew_limit} {
        puts [format "FAIL clock_report: %s %s %s skew %.1f ps over %.0f ps, from %s to %s" $corner $mode $clock_name $skew $skew_limit [lindex $earliest 1] [lindex $latest 1]]
        set result FAIL
        incr failures
      }
    }
    lappend lines [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %7d  %s" $clock_name $kind [llength $values] $low $mean $high $skew [dict get $buffered $kind] $result]
  }
  if {$unclocked} {
    puts "FAIL clock_report: $corner $mode $clock_name has no arrival at $unclocked sinks"
    incr failures
  }
  if {[llength [dict get $insertions all]] == 0} {
    puts "FAIL clock_report: $corner $mode $clock_name reaches no register or macro"
    incr failures
  }
}

# print and keep the table
file mkdir $report_dir
set table_file $report_dir/clock_report_${mode}_$corner.txt
set report [open $table_file w]
puts $report "Clock insertion and skew, $corner corner, $mode mode, parasitics $parasitics"
puts $report "insertion from the clock port, late arrivals, limits: skew $skew_limit ps, insertion $insertion_limit ps, lane clocks $lane_insertion_limit ps"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# append the timer's own skew report for comparison
sta::redirect_file_append_begin $table_file
report_clock_skew -setup -digits 1
sta::redirect_file_end
puts "clock_report: table in $table_file"

if {$failures} {
  puts "clock_report: $corner $mode FAIL ($failures misses)"
  exit 1
}
puts "clock_report: $corner $mode PASS"
exit 0
