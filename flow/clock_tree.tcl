# tsmon clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place a clock buffer on input_net and give it an output net of its own.
proc add_clock_buffer {name master x y input_net} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # Verilog names an instance and a net alike, so the net takes a suffix.
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Fix an instance on the site nearest to x y, so that legalization moves its neighbours instead.
# The pin edges are full, and the placer would otherwise push a mux tens of microns from its pin.
proc place_on_row {inst x y} {
  global block dbu
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y * $dbu && $y * $dbu < [$box yMax] && [$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set site_x [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / $site_width) * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {min($site_x, [$box xMax] - [[$inst getMaster] getWidth])}] [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "clock_tree: no row at $x $y for [$inst getName]"
}

# Return the output net of the clock mux that a clock port drives.
proc clock_mux_net {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        return [$pin getNet]
      }
    }
  }
  error "clock_tree: $port drives no clock mux"
}

# Split weighted sinks {iterm x y weight} at the weighted median of the longer side.
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set total [tcl::mathop::+ {*}[lmap sink $sorted {lindex $sink 3}]]
  set sum 0
  set index 0
  foreach sink $sorted {
    set sum [expr {$sum + [lindex $sink 3]}]
    incr index
    if {$sum >= $total / 2.0} {
      break
    }
  }
  return [list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]]
}

# Return the weighted centre {x y} of a group of sinks.
proc sink_centre {sinks} {
  set total 0.0
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y weight
    set total [expr {$total + $weight}]
    set x [expr {$x + $weight * $sink_x}]
    set y [expr {$y + $weight * $sink_y}]
  }
  return [list [expr {$x / $total}] [expr {$y / $total}]]
}

# Return the net that a head at x y hangs on: input_net, or the last repeater of a feed longer
# than the head span. A long feed on a net with many heads would slow the far heads' edges.
proc head_feed {name input_net x y {span ""}} {
  global dbu
  lassign [[[$input_net getFirstOutput] getInst] getLocation] from_x from_y
  set from_x [expr {$from_x / double($dbu)}]
  set from_y [expr {$from_y / double($dbu)}]
  set span [expr {$span eq "" ? $::clock_head_span : $span}]
  set count [expr {int(ceil((abs($x - $from_x) + abs($y - $from_y)) / $span)) - 1}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    set net [add_clock_buffer clock_repeater_${name}_$step $::clock_trunk_cell [expr {$from_x + ($x - $from_x) * $share}] [expr {$from_y + ($y - $from_y) * $share}] $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# Take the SRAM clock pins off their nets for the tree build. The builder would put them on a
# macro tree of their own and clock them well ahead of the registers that they talk to.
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
      puts "clock_tree: [$inst getName]/$pin kept on [$net getName], which clocks no register"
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
puts "clock_tree: [llength $macro_clock_pins] SRAM clock pins taken off for the tree build"

# Place each domain's clock mux just inside its clock pin, so that the port drives no long wire.
set core_box [$block getCoreArea]
set root_spots [dict create]
set clock_select_cell BUFx4_ASAP7_75t_SL
foreach port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  set mux [[[clock_mux_net $port] getFirstOutput] getInst]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  foreach {step_x step_y} {1 0 -1 0 0 1 0 -1} {
    set x [expr {$pin_x + $step_x * $clock_root_inset}]
    set y [expr {$pin_y + $step_y * $clock_root_inset}]
    set inside [expr {[$core_box xMin] <= $x * $dbu && $x * $dbu <= [$core_box xMax] && [$core_box yMin] <= $y * $dbu && $y * $dbu <= [$core_box yMax]}]
    if {$inside && !($x > $notch_x && $y > $notch_y)} {
      break
    }
  }
  $mux swapMaster [[ord::get_db] findMaster $clock_root_mux_cell]
  place_on_row $mux $x $y

  # Buffer the select beside the mux and move its inverter there. test_mode reaches every mux
  # straight from its port, and the timer gives the mux output the slew of the static select too.
  set select_net [[$mux findITerm B2] getNet]
  set inverter [[[[$mux findITerm A2] getNet] getFirstOutput] getInst]
  set select_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_select_cell] clock_select_$port]
  set buffered_net [odb::dbNet_create $block clock_select_${port}_net]
  [$select_buffer findITerm A] connect $select_net
  [$select_buffer findITerm Y] connect $buffered_net
  foreach iterm [list [$mux findITerm B2] [$inverter findITerm A]] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  foreach inst [list $select_buffer $inverter] {
    $inst setLocation {*}[$mux getLocation]
    $inst setPlacementStatus PLACED
  }
  dict set root_spots $port [list [expr {$x + $step_x * $clock_root_inset}] [expr {$y + $step_y * $clock_root_inset}]]
  puts [format "clock_tree: %s mux %s at %.1f %.1f" $port [$mux getName] $x $y]
}
set core_net [clock_mux_net core_clk]
lassign [dict get $root_spots core_clk] root_x root_y

# Collect the core sinks. A clock gate weighs as many registers as it clocks.
set core_sinks {}
set gate_count 0
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set weight 1
  set span 0.0
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set xs {}
    set ys {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$sink isOutputSignal]} {
        lassign [$sink getAvgXY] found x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
      }
    }
    set weight [llength $xs]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    incr gate_count

    # Group a gate where it will stand, at the centre of its registers.
    lappend core_sinks [list $iterm [expr {[tcl::mathop::+ {*}$xs] / $weight}] [expr {[tcl::mathop::+ {*}$ys] / $weight}] $weight $span]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend core_sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $weight $span]
}
puts "clock_tree: [llength $core_sinks] core sinks, $gate_count of them clock gates"

# root buffer beside the mux
set root_net [add_clock_buffer clock_root $clock_trunk_cell $root_x $root_y $core_net]
place_on_row [[$root_net getFirstOutput] getInst] $root_x $root_y
set trunk_nets [list $root_net]

# Bisect the sinks by weight for each trunk level and put a buffer at the centre of each part.
# A segment longer than 90 um gets a repeater halfway. The estimated slew at the end of a
# shorter segment stays under 45 ps, and a repeater costs a stage on the longest paths.
set parts [list [list "" $core_sinks $root_net $root_x $root_y]]
for {set level 1} {$level < $clock_trunk_levels} {incr level} {
  set next {}
  foreach part $parts {
    lassign $part path sinks input_net from_x from_y
    foreach half [split_sinks $sinks] side {0 1} {
      lassign [sink_centre $half] x y
      set feed_net $input_net
      if {abs($x - $from_x) + abs($y - $from_y) > $clock_trunk_span} {
        set feed_net [add_clock_buffer clock_repeater_$path$side $clock_trunk_cell [expr {($x + $from_x) / 2}] [expr {($y + $from_y) / 2}] $input_net]
        lappend trunk_nets $feed_net
      }
      set net [add_clock_buffer clock_trunk_$path$side $clock_trunk_cell $x $y $feed_net]
      lappend trunk_nets $net
      lappend next [list $path$side $half $net $x $y]
    }
  }
  set parts $next
}

# Return true if a sink is a clock gate.
proc is_gate {sink} {
  return [string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]
}

# Keep each group's buffer near the rows. Legalization moves a buffer that stands over macros or
# the notch to one side of them, where it drives the other side across them. In run r18 the taps
# clock_tap_001_3 and clock_tap_001_4 stood in the gap between two fill banks and were moved 20 um
# into one engine channel, 42 um of wire from six branches in the other. The worst branch input of
# clock_tap_001_4 went from 40.1 ps on the tree's estimates to 48.8 ps after legalization and
# 65.4 ps routed. The taps that legalization moved 9 um or less stayed at 52.1 ps or less routed.
set clock_row_reach 10.0

# row pieces by row number
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [expr {[$box yMin] / [[$row getSite] getHeight]}] [list [$box xMin] [$box xMax]]
}
set row_pitch [expr {$row_height * $dbu}]

# Return true if a row runs at x y or reach microns left, right, above or below it.
proc near_row {x y reach} {
  global row_pieces row_pitch dbu
  foreach {step_x step_y} {0 0 -1 0 1 0 0 -1 0 1} {
    set probe_x [expr {($x + $step_x * $reach) * $dbu}]
    set key [expr {int(floor(($y + $step_y * $reach) * $dbu / $row_pitch))}]
    if {![dict exists $row_pieces $key]} {
      continue
    }
    foreach piece [dict get $row_pieces $key] {
      lassign $piece x_min x_max
      if {$x_min <= $probe_x && $probe_x < $x_max} {
        return 1
      }
    }
  }
  return 0
}

# Split sinks into groups of at most limit weight and span microns of width plus height, with
# their centre within clock_row_reach of a row. A clock gate whose registers need the level below
# makes a group of its own.
proc group_sinks {sinks limit span next_limit next_span} {
  set groups {}
  set rest {}
  foreach sink $sinks {
    if {[is_gate $sink] && ([lindex $sink 3] > $next_limit || [lindex $sink 4] > $next_span)} {
      lappend groups [list $sink]
    } else {
      lappend rest $sink
    }
  }
  set pending [expr {$rest eq {} ? {} : [list $rest]}]
  while {$pending ne {}} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set weight [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 3}]]
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($weight <= $limit && $size <= $span && [near_row {*}[sink_centre $group] $::clock_row_reach]) || [llength $group] == 1} {
      lappend groups $group
    } else {
      lappend pending {*}[split_sinks $group]
    }
  }
  return $groups
}

# Move a clock gate to the centre of its registers, feed it from input_net, through repeaters if
# it is a head, and build the given levels below it.
proc hang_gate {path sink input_net levels {head 0}} {
  global dbu
  set gate [[lindex $sink 0] getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 1 0.0]
    }
  }
  lassign [sink_centre $registers] x y
  if {$head} {
    set input_net [head_feed $path $input_net $x $y]
  }
  [lindex $sink 0] disconnect
  [lindex $sink 0] connect $input_net
  $gate swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  build_levels $path $registers $gated_net $levels
}

# Split each group whose buffer would drive more than clock_fanout_limit groups of the level below.
# In run r17 a tap drove 16 branch inputs (37.6 fF of pins and 16.8 fF of wire), and four of them
# reached 64.7 ps of slew at SS on the routed wires.
set clock_fanout_limit 12
proc limit_fanout {groups levels} {
  lassign [concat [lindex $levels 1] {"" "" 0 0}] prefix master limit span
  lassign [concat [lindex $levels 2] {"" "" 0 0}] next_prefix next_master next_limit next_span
  if {$limit == 0} {
    return $groups
  }
  set kept {}
  while {$groups ne {}} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] > 1 && [llength [group_sinks $group $limit $span $next_limit $next_span]] > $::clock_fanout_limit} {
      set groups [concat [split_sinks $group] $groups]
    } else {
      lappend kept $group
    }
  }
  return $kept
}

# Hang the sinks on input_net through the levels below the trunk, a buffer at the centre of each
# group. A clock gate that makes a group of its own takes the place of that group's buffer, and
# its registers get the levels that are left. The groups of the first level are heads.
proc build_levels {path sinks input_net levels {head 0}} {
  global dbu
  if {$levels eq {}} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $input_net} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    return
  }
  lassign [lindex $levels 0] prefix master limit span
  lassign [concat [lindex $levels 1] {"" "" 0 0}] next_prefix next_master next_limit next_span
  set index 0
  foreach group [limit_fanout [group_sinks $sinks $limit $span $next_limit $next_span] $levels] {
    set sink [lindex $group 0]
    if {[llength $group] == 1 && [is_gate $sink]} {
      hang_gate ${path}_${index}g $sink $input_net [lrange $levels 1 end] $head
    } else {
      lassign [sink_centre $group] x y
      set feed_net [expr {$head ? [head_feed ${path}_$index $input_net $x $y] : $input_net}]
      set net [add_clock_buffer ${prefix}_${path}_$index $master $x $y $feed_net]
      build_levels ${path}_$index $group $net [lrange $levels 1 end]
    }
    incr index
  }
}

# levels below the trunk: prefix, cell, weight limit and span limit of a group
# The span limits keep each tap and branch net short enough for the slew limit at SS.
set clock_levels {
  {clock_tap BUFx24_ASAP7_75t_SL 1100 100}
  {clock_branch BUFx24_ASAP7_75t_SL 100 60}
  {clock_leaf BUFx16f_ASAP7_75t_SL 24 24}
}
lassign [lindex $clock_levels 1] branch_prefix branch_master branch_limit branch_span
lassign [lindex $clock_levels end] leaf_prefix leaf_master leaf_limit leaf_span

# A head further than this from its driver gets repeaters.
set clock_head_span 70.0

set gate_tap_limit 200
foreach part $parts {
  lassign $part path sinks input_net

  # Give the gates that need leaf buffers, too small for a tap of their own, gate taps. Where
  # there are more than two, they hang on a trunk buffer of their own, which is fed one level up,
  # since the gate adds a stage.
  set leaf_gates {}
  set others {}
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y weight span
    if {[is_gate $sink] && $weight <= $branch_limit && $span <= $branch_span && ($weight > $leaf_limit || $span > $leaf_span)} {
      lappend leaf_gates $sink
    } else {
      lappend others $sink
    }
  }
  set groups [expr {$leaf_gates eq {} ? {} : [group_sinks $leaf_gates $gate_tap_limit 1e9 1e9 1e9]}]
  set feed_net $input_net
  if {[llength $groups] > 2} {
    set upper_net [[[[$input_net getFirstOutput] getInst] findITerm A] getNet]
    lassign [sink_centre $leaf_gates] x y
    set feed_net [add_clock_buffer clock_trunk_${path}g $clock_trunk_cell $x $y [head_feed ${path}g $upper_net $x $y $clock_trunk_span]]
    lappend trunk_nets $feed_net
  }
  set index 0
  foreach group $groups {
    lassign [sink_centre $group] x y
    set tap_feed [expr {$feed_net eq $input_net ? [head_feed gate_tap_${path}_$index $feed_net $x $y] : $feed_net}]
    set net [add_clock_buffer clock_gate_tap_${path}_$index $clock_trunk_cell $x $y $tap_feed]
    foreach sink $group {
      hang_gate ${path}_t${index}_[lsearch -exact $group $sink] $sink $net [lrange $clock_levels end end]
    }
    incr index
  }
  build_levels $path $others $input_net $clock_levels 1
}

# Split a head whose slowest branch input is over clock_tap_slew on the estimates, at the widest
# gap between its loads, and give the part away from the head a head of its own, fed beside it.
# Routing added up to 17 ps to a tap net's worst branch input in run r18 (clock_tap_100_1 and
# clock_tap_001_4, both across macros), so 43 ps here leaves the routed edge under the 60 ps limit.
set clock_tap_slew 43.0
proc split_slow_head {head movable} {
  global dbu clock_tap_slew
  set head_net [[$head findITerm Y] getNet]
  set loads {}
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$head_net getName]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 1 0.0]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst <= $clock_tap_slew || [llength $loads] < 2} {
    return
  }

  # find the widest gap on either axis
  set widest 0.0
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $loads]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set halves [list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]]
      }
    }
  }

  # keep the part nearer the head, and move a movable head to its centre
  lassign [$head getLocation] head_x head_y
  set distances {}
  foreach half $halves {
    lassign [sink_centre $half] x y
    lappend distances [expr {abs($x - $head_x / double($dbu)) + abs($y - $head_y / double($dbu))}]
  }
  if {[lindex $distances 0] > [lindex $distances 1]} {
    set halves [lreverse $halves]
  }
  lassign $halves near far
  if {$movable} {
    lassign [sink_centre $near] x y
    $head setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }

  # Hang the far part on a head of its own. A tap's new head is fed beside it. A root's is fed
  # below it, because the mux that drives a root is an AO22x2, too weak for a second long net.
  regsub {^clock_(tap|root)_} [$head getName] {} path
  lassign [sink_centre $far] x y
  set feed_pin [expr {$movable ? "A" : "Y"}]
  set feed_net [head_feed ${path}_split [[$head findITerm $feed_pin] getNet] $x $y]
  set split_net [add_clock_buffer [$head getName]_split [[$head getMaster] getName] $x $y $feed_net]
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $split_net
  }
  puts [format "clock_tree: %s split, %.1f ps at the slowest of %d branch inputs, %d moved to %s_split" [$head getName] $worst [llength $loads] [llength $far] [$head getName]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach tap [$block getInsts] {
  if {[string match clock_tap_* [$tap getName]]} {
    split_slow_head $tap 1
  }
}

foreach prefix {clock_tap clock_gate_tap clock_branch clock_leaf} {
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
  puts "clock_tree: $count $prefix buffers"
}

# Route the trunk with double spacing, and wider on the layers without the rule that shapes be
# rectangles. On M2 to M6 a wider wire's joints with its vias are no rectangle, and run r13's
# router ended with 36 such markers on the trunk nets. M7 takes two and a half times its width,
# since the deck bars an even multiple (M7.W.3, two wire ends of run r17's trunk).
set tech [ord::get_db_tech]
set ndr_widths {}
set ndr_spacings {}
set wide_layers {M7}
# Give the rule every routing layer, so that the trunk keeps it on whichever layer the router takes.
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
set ndr_layers {}
foreach tech_layer [$tech getLayers] {
  set level [$tech_layer getRoutingLevel]
  if {[$tech_layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
    lappend ndr_layers [$tech_layer getName]
  }
}
foreach layer $ndr_layers {
  set width_factor [expr {$layer in $wide_layers ? 2.5 : 1.0}]
  lappend ndr_widths $layer [expr {$width_factor * [[$tech findLayer $layer] getWidth] / $dbu}]
  lappend ndr_spacings $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $ndr_widths -spacing $ndr_spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Give the lane and ring trees a root buffer beside their mux, since the mux sits at the pin, and
# build their branches and leaves as in the core.
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  set mux_net [clock_mux_net $port]
  lassign [dict get $root_spots $port] x y
  set sinks {}
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found sink_x sink_y
      lappend sinks [list $iterm [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}] 1 0.0]
    }
  }
  set net [add_clock_buffer clock_root_$port $clock_tap_cell $x $y $mux_net]
  place_on_row [[$net getFirstOutput] getInst] $x $y
  build_levels $port $sinks $net [lrange $clock_levels 1 end] 1
}

# Split a lane or ring root whose branches lie far apart, as the core taps above. The root stays
# beside its mux, and its far part is one buffer later. Run r27's rx_clk1 root spread eight
# branches over 50 um and reached 63.4 ps at SS on the routed wires, and a BUFx24 root still
# gave 62.2 ps, since the wire sets that edge.
estimate_parasitics -placement
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  split_slow_head [$block findInst clock_root_$port] 0
}

# Give each SRAM clock pin a leaf of its own beside the pin, on the branch of its nearest
# register, so that the macro is clocked with the registers around it. The pin loads a leaf as
# much as 50 registers, so it never shares one.
set macro_index 0
foreach pair $macro_clock_pins {
  lassign $pair iterm register
  set leaf [[[$register getNet] getFirstOutput] getInst]
  lassign [$iterm getAvgXY] found x y
  set branch_net [[$leaf findITerm A] getNet]
  $iterm connect [add_clock_buffer clock_leaf_macro_$macro_index $leaf_master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $branch_net]
  incr macro_index
}
set_propagated_clock [all_clocks]

# Return the branch head above a clock net: the tap or clock gate whose input the trunk drives,
# through any balance delays.
proc branch_root {net} {
  global branch_of
  set name [$net getName]
  if {![info exists branch_of($name)]} {
    set inst [[$net getFirstOutput] getInst]
    set input_net [[branch_input $inst] getNet]
    set driver [[$input_net getFirstOutput] getInst]
    while {[string match clock_delay_* [$driver getName]]} {
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[regexp {^clock_(root|trunk_|repeater_)} [$driver getName]]} {
      set branch_of($name) $inst
    } else {
      set branch_of($name) [branch_root $input_net]
    }
  }
  return $branch_of($name)
}

# Return the clock input of a branch head.
proc branch_input {root} {
  return [expr {[string match ICG* [[$root getMaster] getName]] ? [$root findITerm CLK] : [$root findITerm A]}]
}

# Time the branches: the latest sink arrival below each tap and each clock gate.
proc branch_arrivals {} {
  global branch_of
  estimate_parasitics -placement
  array unset branch_of
  set latest [dict create]
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set root [branch_root [[sta::sta_to_db_pin $pin] getNet]]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $root] || $arrival > [dict get $latest $root]} {
      dict set latest $root $arrival
    }
  }
  return $latest
}

# Delay each branch that arrives a step or more before the latest by buffers ahead of its head,
# one buffer per branch and pass, and time the branches again after each pass.
set latest [branch_arrivals]
set arrivals [lsort -real [dict values $latest]]
set target [lindex $arrivals end]
puts [format "clock_tree: %d branches, median %.1f ps, latest %.1f ps" [llength $arrivals] [lindex $arrivals [expr {[llength $arrivals] / 2}]] $target]
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  set padded 0
  dict for {root arrival} $latest {
    if {$target - $arrival < $clock_balance_step} {
      continue
    }
    set input [branch_input $root]
    set input_net [$input getNet]
    lassign [$root getLocation] x y
    $input disconnect
    set net [add_clock_buffer clock_delay_${pass}_$padded $clock_delay_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $input_net]
    $input connect $net
    incr padded
  }
  set latest [branch_arrivals]
  set arrivals [lsort -real [dict values $latest]]
  puts [format "clock_tree: balance pass %d, %d padded, branches %.1f to %.1f ps against %.1f ps" $pass $padded [lindex $arrivals 0] [lindex $arrivals end] $target]
  if {$padded == 0} {
    break
  }
}
