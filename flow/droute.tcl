# tsmon detailed routing

source flow/settings.tcl
source flow/load.tcl
source flow/cut_keepout.tcl
# Detailed routing takes most of the run, so it gets twelve threads.
set_thread_count 12

read_kit_libs $timing_corner
read_db $build_dir/groute.odb
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set keepouts [add_cut_keepouts]
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
remove_cut_keepouts $keepouts

write_db $build_dir/routed.odb
