# ECO slack classes

# The ECO's limits. The clock-pin slew limit is the specification's (Clocking). Hold in shift gets
# delay cells at the register pins, and the reroute and extraction take part of their delay. Run
# r16's ECO repaired such pins to +3 ps and they ended at -2.6 ps after routing and extraction, so
# the target is that 5.6 ps loss with a little room.
set clock_slew_limit 60.0
set shift_hold_target 8.0
# The ECO's route lays every wire again, so a pin's last wire can come out shorter than the one
# measured. Run r19's u_ring.in_data[5] was over the target before the route and ended at -3.7 ps at
# FF, its last wire down from 23.5 to 13.4 ps. The shift session therefore reads pins up to this
# window over the target, with the delay of their last wire, and the ECO may pad a pin by that
# wire as well, where its functional setup has room (flow/eco.tcl).
set shift_hold_wire_window 30.0

# Collect the worst slack and the failing endpoints of each check at each {corner delay} pair,
# keyed by {check corner}. Paths more than slack_window ps from failing are not read, so a check
# that is missing from the result has at least that much slack.
set slack_window 100.0
proc slack_classes {{scenes {SS max SS min FF min}}} {
  global slack_window
  set classes {}
  foreach {corner delay} $scenes {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_window] {
      set check [string map {" " _} [$path check_role]]
      set key [list $check $corner]
      set slack [get_property $path slack]
      set failing [expr {$slack < 0.0}]
      if {[dict exists $classes $key]} {
        lassign [dict get $classes $key] worst count
        dict set classes $key [list [expr {min($worst, $slack)}] [expr {$count + $failing}]]
      } else {
        dict set classes $key [list $slack $failing]
      }
    }
  }
  return $classes
}

# Print one line for each check.
proc report_slack {label mode classes} {
  foreach key [lsort [dict keys $classes]] {
    lassign $key check corner
    lassign [dict get $classes $key] worst count
    puts [format "eco: %s %s %s %s worst %+.1f ps, %d endpoints failing" $label $check $mode $corner $worst $count]
  }
}

# Return the failing endpoints over all checks of every mode given, and the sum of the negative
# worst slacks.
proc failing_total {args} {
  set count 0
  set shortfall 0.0
  foreach classes $args {
    dict for {key figures} $classes {
      lassign $figures worst failing
      incr count $failing
      if {$worst < 0.0} {
        set shortfall [expr {$shortfall + $worst}]
      }
    }
  }
  return [list $count $shortfall]
}

# Print one line for each check, before and after, and return the number of checks that still fail.
proc report_slack_change {mode before after} {
  global slack_window
  set failing 0
  foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    lassign $key check corner
    set figures {}
    foreach classes [list $before $after] {
      if {[dict exists $classes $key]} {
        lassign [dict get $classes $key] worst count
        lappend figures [format %+.1f $worst] $count
      } else {
        lappend figures [format ">%+.0f" $slack_window] 0
      }
    }
    lassign $figures worst_before count_before worst_after count_after
    if {$count_after > 0} {
      set verdict "still failing"
      incr failing
    } elseif {$count_before > 0} {
      set verdict "fixed"
    } else {
      set verdict "met"
    }
    puts "eco: $check $mode $corner before $worst_before after $worst_after ps, $count_before -> $count_after endpoints, $verdict"
  }
  return $failing
}

# Walk each clock's network from its port and return, for each clock, the pins read, the worst
# slew over the loaded corners, its pin, and the count and names of the pins over limit. The pins
# are those of buffers, gates, muxes and the clock pins of registers and macros.
proc clock_slews {clock_names limit} {
  set slews {}
  foreach clock_name $clock_names {
    set pins [clock_network_pins $clock_name]
    set worst 0.0
    set worst_pin ""
    set over 0
    set over_pins {}
    foreach pin $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        incr over
        lappend over_pins [get_full_name $pin]
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    dict set slews $clock_name [list [llength $pins] $worst $worst_pin $over $over_pins]
  }
  return $slews
}

# Extract the routed wires, write them to SPEF and time with them at both corners.
proc extract_and_read {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  # Estimate every net from placement first: the estimator then marks no net as stale, so the
  # repair re-estimates only the nets that it changes. The SPEF stands for every other net.
  estimate_parasitics -placement
  # Read the SPEF once for each corner. Read once for both, FF's delays came from SS's pin
  # capacitances: on run r21's final layout the mean core_clk latency at FF read 179.5 ps against
  # sign-off's 186.3 ps, and the worst hold at FF 1.4 ps short of sign-off's.
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  report_parasitic_annotation
}

# Run a shift-mode session on a database and its parasitics, and return its slack classes. The
# session also writes the register pins under the hold target to reports/eco_shift_hold_LABEL.txt,
# and with a slew limit the scan clock's network slew to reports/eco_shift_clock_LABEL.txt.
proc shift_classes {db spef label hold_target {slew_limit ""}} {
  global build_dir threads
  set slack_file $build_dir/reports/eco_shift_$label.txt
  set pins_file $build_dir/reports/eco_shift_hold_$label.txt
  set clock_file $build_dir/reports/eco_shift_clock_$label.txt
  file delete $slack_file $pins_file $clock_file
  set ::env(ECO_DB) $db
  set ::env(ECO_SPEF) $spef
  set ::env(ECO_SLACK) $slack_file
  set ::env(ECO_HOLD_PINS) $pins_file
  set ::env(ECO_HOLD_TARGET) $hold_target
  set ::env(ECO_HOLD_WIRE_WINDOW) $::shift_hold_wire_window
  if {$slew_limit ne ""} {
    set ::env(ECO_CLOCK_SLEW) $clock_file
    set ::env(ECO_CLOCK_SLEW_LIMIT) $slew_limit
  } else {
    unset -nocomplain ::env(ECO_CLOCK_SLEW) ::env(ECO_CLOCK_SLEW_LIMIT)
  }
  exec openroad -exit -no_splash -threads $threads flow/eco_shift.tcl > $build_dir/eco_shift_$label.log 2>@1
  set in [open $slack_file]
  set classes [read $in]
  close $in
  return $classes
}
