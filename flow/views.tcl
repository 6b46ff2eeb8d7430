# tsmon hand-off views: abstract and timing model of one corner

source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
set corner $::env(CORNER)
file mkdir $build_dir/views

# Read one corner only: with several loaded, the fast model gets the slow clock-to-output.
read_kit_libs $corner
read_db $build_dir/final.odb
set_kit_rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build_dir/final.spef

write_timing_model -library_name tsmon_$corner $build_dir/views/tsmon_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/tsmon.lef
}
