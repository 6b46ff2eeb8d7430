# tsmon clock trees and timing repair

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/layers.tcl
set_thread_count $threads
set input_db [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "scanned.odb"}]

read_kit_corners
read_db $build_dir/$input_db
set_kit_rules
read_sdc constraints/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Estimate clock wires on the layer where they are routed, instead of the kit's 51 ohm/um average.
set_wire_rc -clock -layer $clock_estimate_layer

# clock trees
source flow/clock_tree.tcl

# shift-mode clock into each domain's mux
if {[file exists flow/scan_clock.tcl]} {
  source flow/scan_clock.tcl
}
source flow/scan_reorder.tcl

# legalize the tree buffers
detailed_placement

# Read the constraints again with the tree, so that port budgets count from the mean arrival.
read_built_constraints
estimate_parasitics -placement
report_clock_skew -setup -corner SS -digits 1
report_clock_skew -hold -corner FF -digits 1
report_corner_slack "before repair"

# repair slew and capacitance, then setup at SS and hold at FF
repair_design
repair_timing -setup -max_passes $repair_passes
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# supplies of the tree and repair cells
global_connect
check_supplies
write_db $build_dir/cts.odb

# report what the repair left
estimate_parasitics -placement
report_corner_slack "after the tree"
