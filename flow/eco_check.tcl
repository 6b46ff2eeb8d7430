# tsmon ECO: extraction and slack of the routed ECO, and the stage's database

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/eco_slack.tcl
set_thread_count $threads

read_kit_corners
read_db $build_dir/eco_route.odb
set_kit_rules

# the slack before the rounds, the rounds run and the nets changed, from the repair session
set in [open $build_dir/reports/eco_before.txt]
lassign [read $in] func_before shift_before rounds changed_total
close $in

# The stage's database, with every supply pin connected, written ahead of extraction, which drops
# the router's patches: run r17's ECO wrote its database after extraction, and sign-off found
# 22,812 M2 minimum-area misses and the V1 and V2 cuts of 35,422 stacks with no M2 patch there.
global_connect
check_supplies
write_db $build_dir/eco.odb

# Extract the routed wires, then read the constraints, whose port budgets count from the clock
# latencies on those wires as at sign-off, and measure in both modes.
extract_and_read $build_dir/eco.spef
read_built_constraints
set_case_analysis 0 [get_ports scan_en]
set func_after [slack_classes]
set shift_after [shift_classes $build_dir/eco_route.odb $build_dir/eco.spef after $shift_hold_target $clock_slew_limit]
report_slack routed func $func_after
report_slack routed shift $shift_after
set clock_slews [clock_slews {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} $clock_slew_limit]
set in [open $build_dir/reports/eco_shift_clock_after.txt]
set clock_slews [dict merge $clock_slews [read $in]]
close $in
set clock_pins_over 0
dict for {clock_name figures} $clock_slews {
  lassign $figures pins worst worst_pin over
  puts [format "eco: routed clock %s worst slew %.1f ps at SS at %s, %d of %d pins over %.0f ps" $clock_name $worst $worst_pin $over $pins $clock_slew_limit]
  incr clock_pins_over $over
}


set failing [report_slack_change func $func_before $func_after]
incr failing [report_slack_change shift $shift_before $shift_after]
puts "eco: $failing checks still failing after $rounds rounds, $changed_total nets changed, and the route"

# A clock pin over the limit after the route fails the stage, split nets included.
if {$clock_pins_over > 0} {
  error "eco: $clock_pins_over routed clock pins over $clock_slew_limit ps of slew"
}
