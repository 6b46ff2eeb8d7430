# Worst setup slack by register group

source flow/settings.tcl
source flow/load.tcl
set_thread_count 4
read_kit_libs $timing_corner
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/placed.odb"}]
set_kit_rules
read_sdc constraints/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement

# group failing endpoints by register name, bits merged
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  regsub {\[[0-9]+\]} $pin {[*]} key
  regsub {\$_.*} $key {} key
  regsub {\[[0-9]+\]} $start {[*]} skey
  regsub {\$_.*} $skey {} skey
  set k "$key <- $skey"
  set s [get_property $path slack]
  if {![dict exists $worst $k] || $s < [dict get $worst $k]} {
    dict set worst $k $s
  }
  dict incr count $k
}

# worst group first
set out [open $build_dir/reports/slack_groups.txt w]
set order [lsort -real -index 1 [lmap k [dict keys $worst] {list $k [dict get $worst $k]}]]
foreach entry $order {
  set k [lindex $entry 0]
  puts $out [format "%8.1f %5d %s" [dict get $worst $k] [dict get $count $k] $k]
}
close $out
puts "slack groups: [llength $order] groups written to $build_dir/reports/slack_groups.txt"
