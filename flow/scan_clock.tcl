# Scan clock balance

# scan_clk reaches the lane, ring and core trees through each domain's clock mux. The trees differ in
# insertion, so the short ones get a chain of buffers on the mux's test input. The functional clocks
# keep their own path through the mux.
set scan_stage_cell BUFx4_ASAP7_75t_SL

# find the clock muxes and the functional clock of each
set scan_muxes [get_cells -filter "ref_name =~ AO22*" *clock_mux*]
if {[llength $scan_muxes] != 6} {
  error "scan_clock: found [llength $scan_muxes] clock muxes, expected 6"
}
set mux_clock [dict create]
set mux_cell [dict create]
foreach mux $scan_muxes {
  set clocks [get_property [get_pins -of_objects $mux -filter "lib_pin_name == A1"] clocks]
  if {[llength $clocks] != 1} {
    error "scan_clock: [get_full_name $mux]/A1 carries [llength $clocks] clocks"
  }
  dict set mux_clock [get_full_name $mux] [get_name [lindex $clocks 0]]
  dict set mux_cell [get_full_name $mux] $mux
}

proc scan_test_pin {mux} {
  return [get_pins -of_objects [dict get $::mux_cell $mux] -filter "lib_pin_name == B1"]
}

# collect each domain's sinks, macro clock pins included
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}
set mux_sinks [dict create]
dict for {mux clock_name} $mux_clock {
  set sinks [all_registers -clock $clock_name -edge_triggered -clock_pins]
  foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock_name in [lmap sink_clock [get_property $pin clocks] {get_name $sink_clock}]} {
        lappend sinks $pin
      }
    }
  }
  dict set mux_sinks $mux $sinks
  puts "scan_clock: $mux selects $clock_name for [llength $sinks] sinks"
}

# Time scan_clk in this session as shift does, then return to func at the end. The muxes select
# the test input, and scan_en stays free, since OpenSTA stops the clock at a gate whose SE is held at 1.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]

# late scan_clk arrival of each domain: min, mean and max over its sinks
proc scan_branch_arrivals {mux} {
  set values {}
  foreach pin [dict get $::mux_sinks $mux] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "-inf" && $arrival ne "inf"} {
      lappend values $arrival
    }
  }
  if {$values eq {}} {
    error "scan_clock: scan_clk reaches no sink behind $mux"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc scan_report {label} {
  estimate_parasitics -placement
  set low 1e9
  set high -1e9
  foreach mux [dict keys $::mux_clock] {
    lassign [scan_branch_arrivals $mux] branch_low mean branch_high
    set test_pin [scan_test_pin $mux]
    puts [format "scan_clock: %-14s %-28s B1 %6.1f  sinks %6.1f %6.1f %6.1f ps" $label $mux \
      [get_property $test_pin arrival_max_rise] $branch_low $mean $branch_high]
    set low [expr {min($low, $branch_low)}]
    set high [expr {max($high, $branch_high)}]
  }
  puts [format "scan_clock: %-14s skew %.1f ps, insertion %.1f ps" $label [expr {$high - $low}] $high]
}

scan_report "as built"

# The longest domain sets the reference. Feed its mux straight from the scan_clk port, which is placed
# beside it, as the functional clock reaches it from its own port. The input buffer then drives only
# the route to the other muxes.
set reference ""
set reference_mean -1e9
foreach mux [dict keys $mux_clock] {
  lassign [scan_branch_arrivals $mux] low mean high
  set tree_delay [expr {$mean - [get_property [scan_test_pin $mux] arrival_max_rise]}]
  if {$tree_delay > $reference_mean} {
    set reference $mux
    set reference_mean $tree_delay
  }
}
puts "scan_clock: reference domain behind $reference"

set port_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
set input_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set input_buffer [$iterm getInst]
  }
}
if {$input_buffer eq ""} {
  error "scan_clock: no input buffer on scan_clk"
}
foreach iterm [$input_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set feed_net [$iterm getNet]
  }
}
# Size the input buffer like a tree buffer, since it drives the route to the other muxes.
set scan_input_cell BUFx24_ASAP7_75t_SL
if {[[$input_buffer getMaster] getName] ne $scan_input_cell} {
  $input_buffer swapMaster [[ord::get_db] findMaster $scan_input_cell]
}
set reference_pin [sta::sta_to_db_pin [scan_test_pin $reference]]
if {[$reference_pin getNet] ne $port_net} {
  $reference_pin disconnect
  $reference_pin connect $port_net
  puts "scan_clock: $reference/B1 moved to [$port_net getName] of the scan_clk port"
}
scan_report "reference fed"

# Feed the other muxes from the input buffer. The buffers that placement put on the scan_clk net
# stand where the muxes were before they moved to their clock pins, so they drive long wires now.
set placed_buffers {}
set walk_nets [list $feed_net]
while {$walk_nets ne {}} {
  set net [lindex $walk_nets 0]
  set walk_nets [lrange $walk_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend placed_buffers [$inst getName]
      lappend walk_nets [[$inst findITerm Y] getNet]
    }
  }
}
if {$placed_buffers ne {}} {
  puts "scan_clock: removing $placed_buffers"
  remove_buffers {*}$placed_buffers
}
foreach iterm [$input_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set feed_net [$iterm getNet]
  }
}
foreach mux [dict keys $mux_clock] {
  set pin [sta::sta_to_db_pin [scan_test_pin $mux]]
  if {$mux ne $reference && [$pin getNet] ne $feed_net} {
    error "scan_clock: $mux/B1 is not on [$feed_net getName] after the buffers were removed"
  }
}
estimate_parasitics -placement

# Mark a route net as a clock net under the trunk rule. As signal nets, run r16's routes to the lanes
# went on M3 (263 um of 36 ohm/um) and took 49.9 ps against 27.3 ps in run r14.
proc scan_clock_net {net} {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
scan_clock_net $feed_net

# Place a route buffer at x y that drives the given pins, and return its input pin.
set scan_route_cell BUFx24_ASAP7_75t_SL
set scan_route_span 100.0
set scan_route_count 0
proc scan_route_buffer {pins x y} {
  set name scan_clock_route_$::scan_route_count
  incr ::scan_route_count
  set buffer [insert_buffer -buffer_cell $::scan_route_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  scan_clock_net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  return [get_pins -of_objects $buffer -filter "direction == input"]
}

# Return the location in microns of a pin's cell.
proc scan_pin_spot {pin} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Put repeaters on the wire from x y to a pin, one every span, and return the pin that x y now drives.
proc scan_repeat {pin x y} {
  lassign [scan_pin_spot $pin] pin_x pin_y
  set count [expr {int(ceil((abs($pin_x - $x) + abs($pin_y - $y)) / $::scan_route_span)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($count + 1)}]
    set pin [scan_route_buffer $pin [expr {$x + ($pin_x - $x) * $share}] [expr {$y + ($pin_y - $y) * $share}]]
  }
  return $pin
}

# Split the test pins at the widest gap between them, in x or in y, and join the two halves at a
# buffer placed at the point of their bounding box nearest to the source, so that no mux is reached
# over a detour. Return the input pin at the head of the group.
proc scan_route {pins source_x source_y} {
  if {[llength $pins] == 1} {
    return [lindex $pins 0]
  }
  set spots [lmap pin $pins {list $pin {*}[scan_pin_spot $pin]}]
  set best_gap -1.0
  set best_off_centre 1e9
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $spots]
    set middle [expr {([llength $sorted] - 1) / 2.0}]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      set off_centre [expr {abs($index - 0.5 - $middle)}]
      if {$gap > $best_gap + 1.0 || (abs($gap - $best_gap) <= 1.0 && $off_centre < $best_off_centre)} {
        set best_gap $gap
        set best_off_centre $off_centre
        set groups [list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]]
      }
    }
  }
  set xs [lmap spot $spots {lindex $spot 1}]
  set ys [lmap spot $spots {lindex $spot 2}]
  set x [expr {min(max($source_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($source_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  set heads {}
  foreach group $groups {
    set head [scan_route [lmap spot $group {lindex $spot 0}] $x $y]
    lappend heads [scan_repeat $head $x $y]
  }
  return [scan_route_buffer $heads $x $y]
}

# route scan_clk to every mux but the reference
set route_pins [lmap mux [dict keys $mux_clock] {expr {$mux eq $reference ? [continue] : [scan_test_pin $mux]}}]
set input_x [ord::dbu_to_microns [lindex [$input_buffer getLocation] 0]]
set input_y [ord::dbu_to_microns [lindex [$input_buffer getLocation] 1]]
scan_repeat [scan_route $route_pins $input_x $input_y] $input_x $input_y
puts "scan_clock: $scan_route_count route buffers to [llength $route_pins] muxes"
scan_report "routed"

# Centre every other branch on the reference. The first stage shows what a stage costs.
lassign [scan_branch_arrivals $reference] low mean high
set target_mid [expr {($low + $high) / 2.0}]
set stage_count [dict create]
set mid_before [dict create]
foreach mux [dict keys $mux_clock] {
  if {$mux eq $reference} {
    continue
  }
  lassign [scan_branch_arrivals $mux] low mean high
  dict set mid_before $mux [expr {($low + $high) / 2.0}]
  dict set stage_count $mux 0
}

proc scan_add_stage {mux} {
  set test_pin [scan_test_pin $mux]
  set location [[sta::sta_to_db_inst [dict get $::mux_cell $mux]] getLocation]
  set count [dict get $::stage_count $mux]
  set name [string map {[ _ ] _ . _} $mux]_scan_delay$count
  insert_buffer -buffer_cell $::scan_stage_cell -load_pins $test_pin \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name $name -net_name ${name}_net
  dict incr ::stage_count $mux
}

# Give each domain that arrives more than a stage early a first stage, from which its chain is
# sized. A late domain is fed by the route alone, whose last repeater is within 100 um of the mux.
set stage_margin 20.0
foreach mux [dict keys $stage_count] {
  if {$target_mid - [dict get $mid_before $mux] > $stage_margin} {
    scan_add_stage $mux
  }
}
estimate_parasitics -placement

# Size each chain from the delay of the stages in place, in up to three passes.
foreach pass {1 2 3} {
  set added 0
  foreach mux [dict keys $stage_count] {
    set count [dict get $stage_count $mux]
    if {$count == 0} {
      continue
    }
    lassign [scan_branch_arrivals $mux] low mean high
    set mid [expr {($low + $high) / 2.0}]
    set stage_delay [expr {max(1.0, ($mid - [dict get $mid_before $mux]) / $count)}]
    set missing [expr {$target_mid - $mid}]
    set more [expr {int(floor($missing / $stage_delay + 0.5))}]
    puts [format "scan_clock: pass %d %-28s %2d stages of %.1f ps, %.1f ps short, adding %d" $pass $mux $count $stage_delay $missing $more]
    for {set stage 0} {$stage < $more} {incr stage} {
      scan_add_stage $mux
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
scan_report "balanced"

# return to the functional setting
delete_clock [get_clocks scan_clk]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
