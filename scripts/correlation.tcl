# Setup slack on estimates against extracted wires

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/layers.tcl
set_thread_count $threads
set routed_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/routed.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/eco_routed.spef"}]
set endpoint_count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 300}]
set slack_window 400.0

read_kit_corners
read_db $routed_db
set_kit_rules

# Read the constraints on the extracted wires, since the port budgets count from the clock
# latencies at the time of reading. Every estimate below keeps the reference registers picked there.
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_built_constraints
set_case_analysis 0 [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Return the setup slack at SS of every endpoint within the window, by pin name.
proc endpoint_slacks {} {
  global slack_window
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_window] {
    dict set slacks [get_full_name [$path pin]] [get_property $path slack]
  }
  return $slacks
}

# The detailed router leaves the global-route guides in the database, and the estimate below reads
# them back: it is then the estimate that the repair after global route worked on.
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  error "correlation: $routed_db holds no global-route guides"
}
puts "correlation: $guided nets with global-route guides in $routed_db"

# placement estimates, clock wires as while the tree is built
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set placement [endpoint_slacks]
puts "correlation: placement estimates read"
source $platform_dir/setRC.tcl

# global-route estimates from the stored guides
estimate_parasitics -global_routing
set global_route [endpoint_slacks]
puts "correlation: global-route estimates read"

# extracted wires
read_spef -corner SS $spef
set extracted [endpoint_slacks]
puts "correlation: extracted wires read from $spef"

# worst endpoints on the extracted wires
set worst [lrange [lsort -real -index 1 [lmap pin [dict keys $extracted] {list $pin [dict get $extracted $pin]}]] 0 [expr {$endpoint_count - 1}]]
set reference [lmap entry $worst {lindex $entry 1}]
set count [llength $worst]

# Print one row for each estimate over the same endpoints. An endpoint missing from an estimate
# has more slack there than the window, so the window stands in for it.
puts ""
puts "Setup at SS, worst $count endpoints on the extracted wires (ps)"
puts [format "%-14s %9s %9s %9s %9s %9s %7s %9s" estimate "worst" "estimate" "mean" "std" "worst" "corr" "losing"]
puts [format "%-14s %9s %9s %9s %9s %9s %7s %9s" "" overall "of these" change change change "" "over 20"]
set extracted_worst [lindex $reference 0]
set losers {}
foreach {label slacks} [list placement $placement "global route" $global_route] {
  set estimates [lmap entry $worst {expr {[dict exists $slacks [lindex $entry 0]] ? [dict get $slacks [lindex $entry 0]] : $slack_window}}]
  set changes [lmap a $estimates b $reference {expr {$b - $a}}]
  set mean_estimate [expr {[tcl::mathop::+ {*}$estimates] / $count}]
  set mean_reference [expr {[tcl::mathop::+ {*}$reference] / $count}]
  set mean_change [expr {[tcl::mathop::+ {*}$changes] / $count}]
  set covariance 0.0
  set variance_estimate 0.0
  set variance_reference 0.0
  set variance_change 0.0
  foreach a $estimates b $reference d $changes {
    set covariance [expr {$covariance + ($a - $mean_estimate) * ($b - $mean_reference)}]
    set variance_estimate [expr {$variance_estimate + ($a - $mean_estimate) ** 2}]
    set variance_reference [expr {$variance_reference + ($b - $mean_reference) ** 2}]
    set variance_change [expr {$variance_change + ($d - $mean_change) ** 2}]
  }
  set correlation [expr {$covariance / sqrt($variance_estimate * $variance_reference)}]
  set losing 0
  foreach d $changes {
    if {$d < -20.0} {
      incr losing
    }
  }
  set overall [tcl::mathfunc::min {*}[dict values $slacks]]
  puts [format "%-14s %+9.1f %+9.1f %+9.1f %9.1f %+9.1f %7.2f %9d" $label $overall [tcl::mathfunc::min {*}$estimates] \
    $mean_change [expr {sqrt($variance_change / $count)}] [tcl::mathfunc::min {*}$changes] $correlation $losing]
  if {$label eq "global route"} {
    set losers [lsort -real -index 1 [lmap entry $worst d $changes a $estimates {list [lindex $entry 0] $d $a [lindex $entry 1]}]]
  }
}
puts [format "%-14s %+9.1f" extracted $extracted_worst]

# endpoints that lose most from the global-route estimate
puts ""
puts "Largest losses from the global-route estimate (ps)"
foreach entry [lrange $losers 0 9] {
  lassign $entry pin change estimate final
  puts [format "  %-52s %+7.1f -> %+7.1f  %+7.1f" $pin $estimate $final $change]
}
