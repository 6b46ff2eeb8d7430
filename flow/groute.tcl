# tsmon global routing and repair on routed estimates

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/layers.tcl
# Pin access and global routing take most of this stage, so it gets eight threads.
set_thread_count 8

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

# Upsize the slow drivers on near-critical paths. Their edges meet more coupling on long M6 nets
# than the estimate holds: on run r16's routed wires, stages over 200 ps of slew lost 10.7 ps each
# to extraction, and an AO32x1 on 71 um of M6 lost 24.3 ps of the 31.8 ps setup miss.
set slow_slew 150.0
set near_slack 100.0
set upsized 0
array unset seen
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $near_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $pin]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$slew <= $slow_slew || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(.*)$} $master -> base strength fast vt]} {
      continue
    }
    foreach larger [list x[expr {$strength + 1}]$fast x[expr {$strength + 2}]$fast] {
      set candidate [get_lib_cells -quiet */${base}${larger}_ASAP7_75t_$vt]
      if {$candidate ne "" && ![get_property [lindex $candidate 0] dont_use]} {
        replace_cell $cell [lindex $candidate 0]
        incr upsized
        break
      }
    }
  }
}
puts "global route: $upsized slow drivers upsized"
repair_timing -hold -hold_margin 10
global_route {*}$global_route_flags -start_incremental
detailed_placement
global_route {*}$global_route_flags -end_incremental -congestion_report_file $build_dir/reports/congestion_timing.rpt
estimate_parasitics -global_routing
report_corner_slack "global route after repair"

global_connect
check_supplies
write_db $build_dir/groute.odb
