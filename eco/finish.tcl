# Still-limit ECO: final database, netlist and parasitics from the spliced DEF

source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_kit_libs $timing_corner
read_kit_lefs
read_def $build_dir/final.def
set_kit_rules

# Take the block's settings that DEF does not carry from the start database: the L outline
# (for the views) and the routing layers (for the layout checks).
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build_dir/start.odb
set start_block [[$start_db getChip] getBlock]
set block [ord::get_db_block]
odb::dbStringProperty_create $block outline_polygon [[odb::dbStringProperty_find $start_block outline_polygon] getValue]
$block setMinRoutingLayer [$start_block getMinRoutingLayer]
$block setMaxRoutingLayer [$start_block getMaxRoutingLayer]
odb::dbDatabase_destroy $start_db

# Check the rules around the changed nets with every net's wires in. The router kept the held
# wires as obstructions and missed some corner spacings to them (M3, three markers on r22's
# layout), so a marker on a changed net goes into route_avoid.txt as a blockage for the next
# route, and the session stops.
set dbu [$block getDbUnitsPerMicron]
set changed [split [string trim [read [open $build_dir/changed_nets.txt]]] \n]
set area {}
foreach iterm [concat {*}[lmap name $changed {[$block findNet $name] getITerms}]] {
  set box [[$iterm getInst] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$area eq {}} {
    set area [list $x1 $y1 $x2 $y2]
  } else {
    set area [list [expr {min($x1, [lindex $area 0])}] [expr {min($y1, [lindex $area 1])}] [expr {max($x2, [lindex $area 2])}] [expr {max($y2, [lindex $area 3])}]]
  }
}
set margin [expr {5 * $dbu}]
set area [list [expr {[lindex $area 0] - $margin}] [expr {[lindex $area 1] - $margin}] [expr {[lindex $area 2] + $margin}] [expr {[lindex $area 3] + $margin}]]
drt::check_drc -box $area -output_file $build_dir/reports/route_check.rpt
set report [open $build_dir/reports/route_check.rpt]
set markers [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [read $report]]
close $report
set found 0
set avoid [open $build_dir/reports/route_avoid.txt a]
foreach {all type sources x1 y1 x2 y2 layer} $markers {
  set nets [lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
  if {[llength [lmap net $nets {expr {$net in $changed ? $net : [continue]}}]] == 0} {
    continue
  }
  puts "finish: $type on $layer at $x1 $y1 between $nets"
  puts $avoid [format "%s %d %d %d %d" $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  incr found
}
close $avoid
puts "finish: [expr {[llength $markers] / 8}] markers around the changed nets, $found on them"
if {$found} {
  exit 3
}
check_placement -verbose
check_supplies

write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# one RC set for every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
