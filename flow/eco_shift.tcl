# ECO slack in shift mode

source flow/settings.tcl
source flow/load.tcl
source flow/eco_slack.tcl
set_thread_count $threads

# Load TT beside SS and FF, since sign-off also holds shift hold at TT.
set shift_corners {SS TT FF}
define_corners {*}$shift_corners
suppress_message STA 1212
foreach corner $shift_corners {
  # The kit's FF view of the RVT simple cells is a later release under two names, one a link to
  # the other, so read it once.
  foreach lib [corner_libs $corner $impl_vts] {
    if {![string match *_250407.lib* $lib]} {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(ECO_DB)
set_kit_rules

# Read the extracted wires once for each corner, then the shift constraints, so that the tester's
# budgets count from the clock latencies on those wires, as at sign-off.
foreach corner $shift_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# write the classes for the ECO session
set classes [slack_classes {SS max SS min TT min FF min}]
set out [open $::env(ECO_SLACK) w]
puts $out $classes
close $out
puts "eco shift: [dict size $classes] checks written to $::env(ECO_SLACK)"

# write the scan clock's network slew
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set slews [clock_slews scan_clk $::env(ECO_CLOCK_SLEW_LIMIT)]
  set out [open $::env(ECO_CLOCK_SLEW) w]
  puts $out $slews
  close $out
  puts "eco shift: scan_clk slew written to $::env(ECO_CLOCK_SLEW)"
}

# Write each register pin whose hold slack in shift is under the target plus the delay of its last
# wire, with its worst slack over the corners and that path's last wire, for the ECO session, which
# holds the functional constraints. Output ports are not listed: a delay at a port's pin would need
# the tester's budget, and output hold in shift is read in the classes.
if {[info exists ::env(ECO_HOLD_PINS)]} {
  set target $::env(ECO_HOLD_TARGET)
  set window $::env(ECO_HOLD_WIRE_WINDOW)
  set worst {}
  foreach corner $shift_corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$target + $window}]] {
      set pin [$path pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      # the last wire: arrival at the pin less arrival at the driver's output
      set points [get_property $path points]
      set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
      if {$slack >= $target + $wire} {
        continue
      }
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $wire]
      }
    }
  }
  set out [open $::env(ECO_HOLD_PINS) w]
  dict for {name figures} $worst {
    puts $out [list $name {*}$figures]
  }
  close $out
  puts "eco shift: [dict size $worst] pins under the hold target of $target ps plus their last wire written to $::env(ECO_HOLD_PINS)"
}
