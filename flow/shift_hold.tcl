# tsmon shift-mode hold repair

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/layers.tcl
set_thread_count $threads
set input_db [expr {[info exists ::env(SHIFT_INPUT)] ? $::env(SHIFT_INPUT) : "cts.odb"}]
set output_db [expr {[info exists ::env(SHIFT_OUTPUT)] ? $::env(SHIFT_OUTPUT) : "cts.odb"}]

# read the built trees with the shift constraints
read_kit_corners
read_db $build_dir/$input_db
set_kit_rules
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
check_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
report_clock_skew -hold -corner FF -digits 1
report_corner_slack "shift before repair"

# Repair hold in shift at both corners. After the scan clock balance most misses are tester inputs
# into lane and ring registers, which now clock close to the mean arrival that the tester's budget
# counts from. The margin is that of the functional repair. With 30 ps, run r16 found 23,605
# endpoints under it and stopped after 22,021 buffers (RSZ-0060); what routing takes from the ring
# inputs (19 ps in run r14) the ECO repairs on the extracted wires.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
write_db $build_dir/$output_db

estimate_parasitics -placement
report_corner_slack "shift after repair"
