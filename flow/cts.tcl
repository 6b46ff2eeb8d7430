# tsmon clock trees and timing repair

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
set_thread_count $threads
set input_db [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "scanned.odb"}]

read_kit_corners
read_db $build_dir/$input_db
set_kit_rules
read_sdc constraints/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Estimate clock wires on M5, where the tree is routed, instead of the kit's 51 ohm/um average.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets for the tree build. The builder would put them on a
# macro tree of their own and clock them well ahead of the registers that they talk to.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    set registers {}
    foreach sink [$net getITerms] {
      if {[[[$sink getInst] getMaster] getType] ne "BLOCK" && [[$sink getMTerm] getName] eq "CLK" && [[$sink getInst] isCore]} {
        lappend registers $sink
      }
    }
    if {$registers eq {}} {
      puts "cts: [$inst getName]/$pin kept on [$net getName], which clocks no register"
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e12
    foreach sink $registers {
      lassign [$sink getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $sink
      }
    }
    lappend macro_clock_pins [list $iterm $nearest]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off for the tree build"

# Build the trees in SLVT, which keeps the core tree's insertion within its budget. Level
# balancing evens out the branches behind the 120 clock gates.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Hang each SRAM clock pin on the leaf net of its nearest register, so that the macro is
# clocked with the registers around it.
foreach pair $macro_clock_pins {
  lassign $pair iterm register
  $iterm connect [$register getNet]
}
set_propagated_clock [all_clocks]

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
