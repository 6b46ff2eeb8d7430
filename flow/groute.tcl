# tsmon global routing and repair on routed estimates

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/layers.tcl
set_thread_count $threads

read_kit_corners
read_db $build_dir/cts.odb
set_kit_rules
read_built_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Leave a quarter of each layer for the detailed router's spacing and pin access.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# route and report the overflow
pin_access
global_route {*}$global_route_flags -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "global route"

# repair slew, setup and hold on the routed estimates, rerouting what moved. The slew margin leaves
# room for the extracted wires (run r14: 72 pins at SS over the 320 ps limit after detailed route).
repair_design -slew_margin 20 -cap_margin 10
global_route {*}$global_route_flags -start_incremental
detailed_placement
global_route {*}$global_route_flags -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
# repair_timing opens and closes the router's incremental mode itself when the parasitics come from
# global routing. Opened here around it as well, every net that the repair changed was ripped up
# twice, and the edge usage wrapped below zero (GRT-0228, usage 65535, runs r12 and r12b).
# The setup margin stands for what detailed routing takes: in run r14 setup went from -0.5 ps
# here to -38.3 ps on the extracted wires.
repair_timing -setup -setup_margin 20 -max_passes $repair_passes
repair_timing -hold -hold_margin 10
global_route {*}$global_route_flags -start_incremental
detailed_placement
global_route {*}$global_route_flags -end_incremental -congestion_report_file $build_dir/reports/congestion_timing.rpt
estimate_parasitics -global_routing
report_corner_slack "global route after repair"

global_connect
check_supplies
write_db $build_dir/groute.odb
