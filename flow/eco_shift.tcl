# ECO slack in shift mode

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/eco_slack.tcl
set_thread_count $threads

read_kit_corners
read_db $::env(ECO_DB)
set_kit_rules

# shift constraints with the tree built, then the extracted wires at both corners
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave the
# gated registers untimed. Free scan_en as a tester input instead, as the placed timing does.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_en]

read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)

# write the classes for the ECO session
set classes [slack_classes]
set out [open $::env(ECO_SLACK) w]
puts $out $classes
close $out
puts "eco shift: [dict size $classes] checks written to $::env(ECO_SLACK)"

# Write each register pin that misses the hold target in shift, with its worst slack over SS and FF,
# for the ECO session, which holds the functional constraints. Output ports are not listed: a delay
# at a port's pin would need the tester's budget, and output hold in shift is read in the classes.
if {[info exists ::env(ECO_HOLD_PINS)]} {
  set target $::env(ECO_HOLD_TARGET)
  set worst {}
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
      set pin [$path pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  set out [open $::env(ECO_HOLD_PINS) w]
  dict for {name slack} $worst {
    puts $out [list $name $slack]
  }
  close $out
  puts "eco shift: [dict size $worst] pins under the hold target of $target ps written to $::env(ECO_HOLD_PINS)"
}
