# Clock insertion and skew report

source flow/settings.tcl
source flow/layers.tcl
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
set slew_limit 60.0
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

# The estimate only serves development on a placed database without a SPEF.
if {$estimate} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_wire_rc -clock -layer $clock_estimate_layer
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
set extremes [dict create]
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
  if {[info exists latest]} {
    dict set extremes $clock_name [list [lindex $latest 1] [lindex $earliest 1]]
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


# Walk the clock network from each clock port and read the slew at every pin on it: buffers,
# gates, muxes and the clock pins of registers and macros.
set slew_lines {}
set over_lines {}
foreach clock_name [dict get $expected_clocks $mode] {
  set port [get_ports -quiet $clock_name]
  if {$port eq ""} {
    continue
  }
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set pins [clock_network_pins $clock_name]
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slew_limit} {
      incr over
      if {$over <= 20} {
        lappend over_lines [format "  %-9s %6.1f ps  %s" $clock_name $slew [get_full_name $pin]]
      }
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set result [expr {$over ? "FAIL" : "pass"}]
  if {[llength $pins] < 2} {
    set result FAIL
    puts "FAIL clock_report: $corner $mode $clock_name has no clock network to read"
    incr failures
  } elseif {$over} {
    puts [format "FAIL clock_report: %s %s %s slew over %.0f ps at %d pins, worst %.1f ps at %s" $corner $mode $clock_name $slew_limit $over $worst_slew $worst_pin]
    incr failures
  }
  lappend slew_lines [format "%-9s %6d pins %8.1f ps worst %5d over  %s  %s" $clock_name [llength $pins] $worst_slew $over $result $worst_pin]
}

# Core tree levels against the budget of the specification, along the paths to the latest and
# the earliest sink. Each level's delay runs from the output of the level before it, so it
# holds the wire into the level. These lines are for reading only.
set level_budget [dict create \
  "port and root mux" 28 \
  "root buffer" 28 \
  "repeater" 37 \
  "trunk" 37 \
  "tap" 44 \
  "gate tap" 44 \
  "branch" 42 \
  "clock gate" 42 \
  "leaf" 36 \
  "leaf tree" 36 \
  "balance delay" 35 \
  "wire to pin" 4]
proc clock_level {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match *clock_mux* $name]} {
    return "port and root mux"
  }
  foreach {pattern level} {clock_root "root buffer" clock_repeater_* repeater clock_trunk_* trunk clock_tap_* tap clock_gate_tap_* "gate tap" clock_branch_* branch clock_leaf_* leaf clock_delay_* "balance delay"} {
    if {[string match $pattern $name]} {
      return $level
    }
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  return "leaf tree"
}
set level_lines {}
set level_clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
if {[dict exists $extremes $level_clock]} {
  foreach sink_name [dict get $extremes $level_clock] label {latest earliest} {
    set pin [get_pins $sink_name]
    set stages {}
    set arrival_at_sink [get_property $pin arrival_max_rise]
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      lappend stages [list [clock_level $cell] [get_full_name $cell] [get_property $cell ref_name] [get_property $driver arrival_max_rise]]
      set pin ""
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {$level_clock in [lmap input_clock [get_property $input clocks] {get_name $input_clock}]} {
          set pin $input
          break
        }
      }
      if {$pin eq ""} {
        break
      }
    }
    lappend level_lines "$level_clock $label sink $sink_name, [format %.1f $arrival_at_sink] ps"
    lappend level_lines [format "  %-18s %-24s %8s %8s  %s" level cell delay budget instance]
    set previous 0.0
    foreach stage [lreverse $stages] {
      lassign $stage level instance master arrival
      set budget [expr {[dict exists $level_budget $level] ? [format %8.0f [dict get $level_budget $level]] : [format %8s none]}]
      lappend level_lines [format "  %-18s %-24s %8.1f %s  %s" $level $master [expr {$arrival - $previous}] $budget $instance]
      set previous $arrival
    }
    lappend level_lines [format "  %-18s %-24s %8.1f %8.0f" "wire to pin" "" [expr {$arrival_at_sink - $previous}] [dict get $level_budget "wire to pin"]]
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
puts $report ""
puts $report "Clock network slew, limit $slew_limit ps at every pin"
foreach line $slew_lines {
  puts $line
  puts $report $line
}
if {$over_lines ne {}} {
  puts $report "Pins over the slew limit, up to 20 a clock"
  foreach line $over_lines {
    puts $report $line
  }
}
puts $report ""
puts $report "Core tree levels, delay at this corner and budget at SS"
foreach line $level_lines {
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
