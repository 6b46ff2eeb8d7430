# tsmon timing ECO on the routed database

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/layers.tcl
source flow/eco_slack.tcl
source flow/eco_clock.tcl
set_thread_count $threads

# Print the time that each step took.
set step_start [clock seconds]
proc step_done {step} {
  global step_start
  set now [clock seconds]
  puts "eco: $step took [expr {$now - $step_start}] s"
  set step_start $now
}

# Return each instance's master and placement, and each signal net's pins with the placement of
# their instances, so that changed cells and nets can be found by comparison.
proc layout_signatures {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins "$name/[[$iterm getMTerm] getName] [dict get $insts $name]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Read the pins that a shift session wrote, each with its slack.
proc shift_hold_pins {label} {
  global build_dir
  set in [open $build_dir/reports/eco_shift_hold_$label.txt]
  set pins [split [string trim [read $in]] \n]
  close $in
  return [lsearch -all -inline -not -exact $pins ""]
}

# routed database
read_kit_corners
read_db $build_dir/routed.odb
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
file mkdir $build_dir/reports
file delete {*}[glob -nocomplain $build_dir/eco_shift_*.log]
step_done "reading"

# extracted wires
extract_and_read $build_dir/eco_routed.spef
step_done "extraction"

# Read the functional constraints after the SPEF, as sign-off does, because at_mean_arrival picks
# each port budget's reference register from the clock latencies at that moment. Read before the
# wires, run r21's ECO picked one 21 ps later than sign-off's at SS and read evt_tdata[0] at +34.7 ps
# against sign-off's +13.3 ps. With SS and FF in one session the pick is the register nearest the
# mean at both corners, and on run r21's final layout the ECO then read +14.1 ps.
read_built_constraints
set_case_analysis 0 [get_ports scan_en]

# Read the slew on every clock network. A routed edge within clock_split_margin of the limit is
# split below, and any other pin over the limit is the tree stage's to mend and stops the ECO.
set clock_slews [clock_slews {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} $clock_slew_limit]
step_done "clock slew"

# slack before, functional here and shift in a session of its own
set func_before [slack_classes]
report_slack before func $func_before
set shift_before [shift_classes $build_dir/routed.odb $build_dir/eco_routed.spef before $shift_hold_target $clock_slew_limit]
report_slack before shift $shift_before
set in [open $build_dir/reports/eco_shift_clock_before.txt]
set clock_slews [dict merge $clock_slews [read $in]]
close $in
step_done "slack before"

# Find the slow clock nets, which the first round splits.
set clock_split_margin 8.0
set clock_heads [slow_clock_heads {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} $clock_slew_limit $clock_split_margin]
set split_pins [clock_head_loads $clock_heads]

# Stop on any clock pin over the slew limit outside the split nets, after the SPEF and the reports
# above are written.
set clock_pins_over 0
set report [open $build_dir/reports/eco_clock_slew.txt w]
dict for {clock_name figures} $clock_slews {
  lassign $figures pins worst worst_pin over over_pins
  set line [format "eco: clock %s worst slew %.1f ps at SS at %s, %d of %d pins over %.0f ps" $clock_name $worst $worst_pin $over $pins $clock_slew_limit]
  puts $line
  puts $report $line
  foreach pin $over_pins {
    if {$pin ni $split_pins} {
      incr clock_pins_over
    }
  }
}
close $report
if {$clock_pins_over > 0} {
  error "eco: $clock_pins_over clock pins over $clock_slew_limit ps of slew, which the clock tree stage must mend"
}

# Rounds of repair, legalization and incremental global routing, then one detailed route and
# extraction in sessions of their own. The incremental detailed route does not fit: on run r16's
# database the router still visits every kept wire in its first pass, and the session passed
# 24 GB a quarter of the way through it. A full route from the guides peaked at 21.6 GB (run r16),
# so it runs once, after the last round. A round stops the loop when the functional checks meet on the session's
# parasitics, or when it lowers neither their failing endpoints nor their shortfall.
set rounds_max 3
set setup_margin 15
set hold_margin 5
set delay_cell HB1xp67_ASAP7_75t_R
set delay_cell_ps 14.0
set delay_cell_ss_ps 35.0
set func_last $func_before
set shift_cells 0
set delay_cells 0
set changed_total 0
set block [ord::get_db_block]
set round 0
lassign [failing_total $func_before $shift_before] failing shortfall
if {$failing == 0} {
  puts "eco: every check met, no round needed"
}
while {($failing > 0 || ($round == 0 && [dict size $clock_heads] > 0)) && $round < $rounds_max} {
  incr round
  set round_start [clock seconds]
  lassign [failing_total $func_last] failing shortfall
  puts "eco: round $round starts with $failing functional endpoints failing, [format %.1f $shortfall] ps short in all"

  lassign [layout_signatures] insts_before nets_before
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route {*}$global_route_flags -start_incremental

  # Delay the shift-mode hold pins by delay cells at the pin, kept from the repairs that follow:
  # one for each 14 ps that the pin lacks, about the delay of the cell at FF with a light load.
  # A pin is also padded by the delay of its last wire, which the route may shorten, where its
  # functional setup keeps setup_margin after 35 ps a cell (the cell at SS with a light load), and
  # where that wire is within the window: the repairs below buffer a longer one again, and cannot
  # before a dont_touch delay cell (RSZ-3006 on scan_in_buffered_5, 40.3 ps, on run r19's database).
  # This session holds the functional constraints and cannot see these paths, so only the first
  # round adds them, from the shift session on the routed database.
  set shift_hold_cells {}
  foreach line [expr {$round == 1 ? [shift_hold_pins before] : {}}] {
    lassign $line pin slack wire
    set count [expr {max(0, int(ceil(($shift_hold_target - $slack) / $delay_cell_ps)))}]
    set count_wire [expr {int(ceil(($shift_hold_target + $wire - $slack) / $delay_cell_ps))}]
    if {$count_wire > $count && $wire <= $shift_hold_wire_window} {
      set setup [get_property [get_pins $pin] slack_max]
      if {$setup - $count_wire * $delay_cell_ss_ps >= $setup_margin} {
        set count $count_wire
      }
    }
    if {$count == 0} {
      continue
    }
    for {set step 1} {$step <= $count} {incr step} {
      set name eco_shift_hold_${round}_[incr shift_cells]
      # insert_buffer appends a number to the names, and returns the instance.
      set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net]
      set_dont_touch $cell
      lappend shift_hold_cells $cell
    }
    puts "eco: round $round shift hold at $pin, [format %+.1f $slack] ps, last wire [format %.1f $wire] ps, $count delay cells"
  }
  puts "eco: round $round [llength $shift_hold_cells] delay cells for hold in shift"

  # Keep every clock net and its buffers and inverters from the repairs. The timer sees no clock
  # on scan_clk's network in this mode, so the repairs would treat it as data. Clock gates and
  # muxes stay free: a dont_touch gate stops repair_design on the scan_en net at its SE pin
  # (RSZ-3006), and their data inputs need the repairs.
  set clock_objects {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend clock_objects $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![$inst isDoNotTouch] && [string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend clock_objects $inst
    }
  }

  # Repair slew and capacitance with test_mode and scan_en free, since the timer skips the nets of
  # a constant and sign-off does not (run r13: 0.74 ns at the clock mux selects). The margins leave
  # room for the rerouted nets: in run r14, 39 pins at SS ended up to 45 ps over the 320 ps limit
  # after this repair.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports {test_mode scan_en}]

  # Repair setup and hold with a margin, because the rerouted nets move slack. The repair
  # estimates each net that it changes from placement with the kit's wire RC, and times every
  # other net with the extracted SPEF. On run r16 the placement estimate of the worst setup path
  # read 26 ps better than its extracted wires.
  repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
  repair_timing -hold -hold_margin $hold_margin

  # Delay the endpoints that hold repair left (RSZ-0064) by a delay cell at the pin. The platform
  # bars the HB cells from repair, but they give the most delay for their area.
  set leftovers [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  for {set pass 1} {[llength $leftovers] > 0 && $pass <= 3} {incr pass} {
    foreach path $leftovers {
      set pin [$path pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name eco_hold_${round}_[incr delay_cells]
      insert_buffer -buffer_cell $delay_cell -load_pins [get_full_name $pin] -buffer_name $name -net_name ${name}_net
    }
    set leftovers [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  }
  puts "eco: round $round [llength $leftovers] hold endpoints left after the delay cells"

  # Release the shift delay cells, which were kept only from the repairs. global_connect skips a
  # dont_touch instance, and run r16's ECO stopped at check_supplies with 908 supply pins open.
  foreach cell $shift_hold_cells {
    unset_dont_touch $cell
  }
  foreach object $clock_objects {
    $object setDoNotTouch 0
  }
  step_done "round $round repair"

  # Split the slow clock nets in the first round, after the repairs, which stopped with EST-0104
  # on a netlist that the split had changed. The copies are legalized with the new cells below.
  set split_nets {}
  if {$round == 1 && [dict size $clock_heads] > 0} {
    lassign [layout_signatures] - nets_unsplit
    split_clock_heads $clock_heads
    lassign [layout_signatures] - nets_split
    dict for {name pins} $nets_split {
      if {![dict exists $nets_unsplit $name] || [dict get $nets_unsplit $name] ne $pins} {
        lappend split_nets $name
      }
    }
    puts "eco: round $round [llength $split_nets] nets changed by clock splits"
  }

  # Legalize with every unchanged cell locked, so that only new and resized cells move.
  lassign [layout_signatures] insts_repaired
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name] && [dict get $insts_before $name] eq [dict get $insts_repaired $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set added 0
  set resized 0
  dict for {name signature} $insts_repaired {
    if {![dict exists $insts_before $name]} {
      incr added
    } elseif {[lindex [dict get $insts_before $name] 0] ne [lindex $signature 0]} {
      incr resized
    }
  }
  set removed [expr {[dict size $insts_before] - [dict size $insts_repaired] + $added}]
  puts "eco: round $round $added cells added, $resized resized, $removed removed"
  step_done "round $round legalization"

  # Destroy the wires of every net whose pins changed or moved, and route them globally again.
  # A clock net must come through unchanged, except those that the split changed.
  lassign [layout_signatures] insts_after nets_after
  set changed_nets 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_after $name]} {
      continue
    }
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
      continue
    }
    # A register on a clock net may be resized, which leaves the net's pins as they are.
    if {[$net getSigType] eq "CLOCK" && $name ni $split_nets} {
      set pins_before [expr {[dict exists $nets_before $name] ? [lmap pin [dict get $nets_before $name] {lindex $pin 0}] : {}}]
      set pins_after [lmap pin [dict get $nets_after $name] {lindex $pin 0}]
      if {$pins_before ne $pins_after} {
        error "eco: round $round changed clock net $name"
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed_nets
  }
  global_route {*}$global_route_flags -end_incremental -congestion_report_file $build_dir/reports/eco_congestion_$round.rpt
  puts "eco: round $round $changed_nets nets to route again"
  step_done "round $round global route"

  incr changed_total $changed_nets

  # Measure on the session's parasitics: extracted for the nets that no round changed, placement
  # estimates for the rest.
  set func_round [slack_classes]
  report_slack "round $round estimated" func $func_round
  lassign [failing_total $func_round] failing_round shortfall_round
  puts "eco: round $round took [expr {[clock seconds] - $round_start}] s, $failing_round functional endpoints failing on the estimates"
  set gained [expr {$failing_round < $failing || $shortfall_round > $shortfall + 0.5}]
  set func_last $func_round
  set failing $failing_round
  if {$failing_round > 0 && !$gained} {
    puts "eco: round $round gained nothing, no further round"
    break
  }
  if {[llength $split_nets] > 0} {
    puts "eco: round $round split clock nets, no further round"
    break
  }
}

# The detailed route and the checks after it run in sessions of their own (flow/eco_route.tcl,
# flow/eco_check.tcl), as the flow's own detailed route does, each reading the database that the
# one before wrote, and the router's peak memory is then the ECO's alone.
set out [open $build_dir/reports/eco_before.txt w]
puts $out [list $func_before $shift_before $round $changed_total]
close $out
if {$changed_total == 0} {
  # This session's extraction dropped the router's patches from its wires, so the routed database
  # is passed on as it is.
  puts "eco: no net changed, the routed wires stand"
  file copy -force $build_dir/routed.odb $build_dir/eco_groute.odb
} else {
  # The clock nets are routed again with the rest, and their slew is read again after. Kept clock
  # wires without guides came out of the router open (DRT-0206, eco_clock_repeater_4_net6174 on
  # run r16's database) after 233,292 violations in its first pass.
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr kept
  }
  puts "eco: $kept nets to route again from their guides"
  global_connect
  check_supplies
  write_db $build_dir/eco_groute.odb
}
step_done "writing"
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
puts "eco: peak memory [format %.1f [expr {$peak_kb / 1048576.0}]] GB in the repair session"
