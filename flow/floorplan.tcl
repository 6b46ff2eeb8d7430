# tsmon floorplan

source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

# read the netlist
read_kit_lefs
read_kit_libs $timing_corner
read_verilog $build_dir/synth.v
link_design $design
set_kit_rules

# outline on the bounding box of the L
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, notch from %.3f %.3f" $die_width $die_height $notch_x $notch_y]

# End the rows at the notch's west face, and the row under the notch as well. That row's upper
# ground rail would lie on the notch's edge, where the straps end without a via, and its cells drew
# their current along 84 um of rail (157 mV, a 22% drop, run r13).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] < [lindex $notch_box 1]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {([lindex $notch_box 0] - $x) / $spacing}] $spacing
}

# keep cells and wires out of the notch
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch_box
}

# record the L for the abstract view
odb::dbStringProperty_create $block outline_polygon [format "0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f" \
  $die_width $die_width $notch_y $notch_x $notch_y $notch_x $die_height $die_height]

# routing layers
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

# scan flops before any placement, so that placed timing includes them
source flow/scan_swap.tcl

# pins, macros, taps and the power grid
source flow/pins.tcl
source flow/macros.tcl
source flow/taps.tcl
source flow/power.tcl

write_db $build_dir/floorplan.odb
