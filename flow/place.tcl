# tsmon global placement

source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

# read the floorplan and the functional constraints
read_kit_libs $timing_corner
read_db $build_dir/floorplan.odb
set_kit_rules
read_sdc constraints/func.sdc
check_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# timing-driven global placement, pins and macros fixed
global_placement -timing_driven -skip_io -density $place_density -pad_left 1 -pad_right 1

# Give every tie load its own tie cell beside it. Synthesis leaves one tie-high and one tie-low cell
# for the whole design, and repair_design does not buffer a constant net.
set tie_separation 2.0
foreach tie [list $tie_high $tie_low] {
  lassign $tie tie_cell tie_port
  set tie_lib ""
  foreach lib [get_libs *] {
    if {[get_lib_cells -quiet [get_name $lib]/$tie_cell] ne ""} {
      set tie_lib [get_name $lib]
    }
  }
  if {$tie_lib eq ""} {
    error "no library holds $tie_cell"
  }
  repair_tie_fanout -separation $tie_separation $tie_lib/$tie_cell/$tie_port
}

# Add the spare cells here, after the tie repair: their inputs share one tie cell for each cluster,
# which repair_tie_fanout would split into one for every input.
source flow/spares.tcl

# port buffers and electrical repair
# The functional mode holds scan_en at 0, so repair would leave its net to every scan flop
# unbuffered. Free it for repair, since shift needs the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design

# The detailed placer takes partial blockages for hard ones and then finds the taps beside the
# macros outside their rows, so the pin-edge blockages go once global placement has used them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# Repair setup at the slow corner on placed wires: ABC's buffer ladders and gate sizes are chosen
# without wires, and resizing them here is what the placed timing is judged on.
estimate_parasitics -placement
repair_timing -setup -max_passes $repair_passes
detailed_placement
check_placement -verbose

# supplies of every cell, including any that placement added
global_connect
check_supplies

write_db $build_dir/placed.odb
