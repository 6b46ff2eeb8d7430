# tsmon timing ECO on the routed database

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/eco_slack.tcl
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

# Run a shift-mode session on a database and its parasitics, and return its slack classes. With a
# hold target, the session also writes the register pins that miss it to
# reports/eco_shift_hold_LABEL.txt.
proc shift_classes {db spef label {hold_target ""}} {
  global build_dir threads
  set slack_file $build_dir/reports/eco_shift_$label.txt
  set pins_file $build_dir/reports/eco_shift_hold_$label.txt
  file delete $slack_file $pins_file
  set ::env(ECO_DB) $db
  set ::env(ECO_SPEF) $spef
  set ::env(ECO_SLACK) $slack_file
  if {$hold_target ne ""} {
    set ::env(ECO_HOLD_PINS) $pins_file
    set ::env(ECO_HOLD_TARGET) $hold_target
  } else {
    unset -nocomplain ::env(ECO_HOLD_PINS) ::env(ECO_HOLD_TARGET)
  }
  exec openroad -exit -no_splash -threads $threads flow/eco_shift.tcl > $build_dir/eco_shift_$label.log 2>@1
  set in [open $slack_file]
  set classes [read $in]
  close $in
  return $classes
}

# routed database
read_kit_corners
read_db $build_dir/routed.odb
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
step_done "reading"

# extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
step_done "extraction"

# functional constraints with the tree, then the parasitics at both corners
read_built_constraints
set_case_analysis 0 [get_ports scan_en]
# Estimate every net from placement first, so that the nets that the repair changes get placement
# estimates. The extracted parasitics then stand for every other net.
estimate_parasitics -placement
read_spef -corner SS $build_dir/eco_routed.spef
read_spef -corner FF $build_dir/eco_routed.spef
step_done "constraints and parasitics"

# slack before, functional here and shift in a session of its own
set func_before [slack_classes]
report_slack func $func_before
set shift_hold_target 3.0
set shift_before [shift_classes $build_dir/routed.odb $build_dir/eco_routed.spef before $shift_hold_target]
report_slack shift $shift_before
step_done "slack before"

lassign [layout_signatures] insts_before nets_before

# Clock-pin slew. A tap whose group of branches straddles back-to-back SRAMs is legalized into the
# channel on one side and drives the other channel's branches through one long wire over the SRAMs:
# in run r14, four branch inputs at the far end of clock_tap_011_1's net reached 82.5 ps at SS
# against 60 ps. On each tap's net, the inputs over the target move onto a repeater at their
# centre, whose small input is then the long wire's only load there. Its delay takes the place of
# the slow edge's in the branch (59.9 ps against a budget of 35 ps at SS in r14).
set clock_slew_target 55.0
set clock_repeater_cell BUFx12_ASAP7_75t_SL
set clock_repeaters 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  # Only the taps' nets span up to 100 um. On r14's routed database the only other nets over the
  # target were two lane roots, at 55 to 57 ps, which met the limit after the ECO's reroute, and
  # whose new repeater's input read 83 ps on the placement estimate.
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clock*tap_* [[$driver getInst] getName]]} {
    continue
  }
  set slow {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_slew_target} {
      lassign [$iterm getAvgXY] found x y
      lappend slow [get_full_name $pin]
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
      puts [format "eco: clock slew %.1f ps at %s on %s" $slew [get_full_name $pin] [$net getName]]
    }
  }
  if {$slow eq {}} {
    continue
  }
  set name eco_clock_repeater_[incr clock_repeaters]
  set repeater [insert_buffer -buffer_cell $clock_repeater_cell -load_pins $slow -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$sum_x / [llength $slow]}] [expr {$sum_y / [llength $slow]}]]]
  set repeater_inst [$block findInst [get_full_name $repeater]]
  [[$repeater_inst findITerm Y] getNet] setSigType CLOCK
  puts "eco: [get_full_name $repeater] drives [llength $slow] clock inputs of [$net getName]"
}
puts "eco: $clock_repeaters clock repeaters"
step_done "clock slew"

# Hold in shift. This session holds the functional constraints, so the register pins that the shift
# session found under the target get delay cells at the pin, kept from the repairs that follow:
# one for each 14 ps that the pin lacks, about the delay of the cell at FF with a light load. In
# run r14 the ECO repaired hold with the functional constraints alone, and the ring inputs kept
# -11.1 ps at FF in shift.
set delay_cell HB1xp67_ASAP7_75t_R
set delay_cell_ps 14.0
set shift_cells 0
set shift_hold_cells {}
set in [open $build_dir/reports/eco_shift_hold_before.txt]
set shift_pins [split [string trim [read $in]] \n]
close $in
foreach line $shift_pins {
  if {$line eq ""} {
    continue
  }
  lassign $line pin slack
  set count [expr {int(ceil(($shift_hold_target - $slack) / $delay_cell_ps))}]
  for {set step 1} {$step <= $count} {incr step} {
    set name eco_shift_hold_[incr shift_cells]
    # insert_buffer appends a number to the names, and returns the instance.
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net]
    set_dont_touch $cell
    lappend shift_hold_cells $cell
  }
  puts "eco: shift hold at $pin, [format %+.1f $slack] ps, $count delay cells"
}
puts "eco: $shift_cells delay cells for hold in shift"
step_done "shift hold"

# Repair slew and capacitance with test_mode and scan_en free, since the timer skips the nets of a
# constant and sign-off does not (run r13: 0.74 ns at the clock mux selects).
unset_case_analysis [get_ports {test_mode scan_en}]
# The margins leave room for the rerouted nets: in run r14, 39 pins at SS ended up to 45 ps over the
# 320 ps limit after this repair.
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
step_done "electrical repair"

# Repair with a margin at each check, because the rerouted nets move slack: in run r14, 5 ps of
# setup margin here left -3.7 ps after the route. The
# global router holds no routes in this session, so the repair estimates the nets that it changes
# from placement. Read back from a routed database, the routes were incomplete for some nets and
# stopped the repair (RSZ-0074, run r13).
set setup_margin 15
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
step_done "setup repair"
repair_timing -hold -hold_margin $hold_margin
step_done "hold repair"

# Delay the endpoints that hold repair left (RSZ-0064) by a delay cell at the pin. The platform
# bars the HB cells from repair, but they give the most delay for their area.
set delay_round 0
set delay_cells 0
set leftovers [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
while {[llength $leftovers] > 0 && $delay_round < 3} {
  incr delay_round
  foreach path $leftovers {
    set pin [$path pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name eco_hold_${delay_round}_[incr delay_cells]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_full_name $pin] -buffer_name $name -net_name ${name}_net
  }
  set leftovers [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
}
puts "eco: [llength $leftovers] hold endpoints left after $delay_round rounds of delay cells"

# The delay cells were kept only from the repairs. global_connect skips a dont_touch instance, and
# run r16's ECO stopped at check_supplies with their 908 supply pins unconnected.
foreach cell $shift_hold_cells {
  unset_dont_touch $cell
}

# Legalize with every unchanged cell locked, so that only new and resized cells move.
lassign [layout_signatures] insts_repaired
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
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
puts "eco: $added cells added, $resized resized, [expr {[dict size $insts_before] - [dict size $insts_repaired] + $added}] removed"
step_done "legalization"

# Destroy the wires of every net whose pins changed or moved, and route them globally again.
lassign [layout_signatures] insts_after nets_after
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![dict exists $nets_after $name]} {
    continue
  }
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# Route globally for the new guides, with the global-route stage's layer adjustment.
if {$rerouted > 0} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt
}
step_done "global route"

# Leave the routed wires alone when the repair changed no net.
if {$rerouted == 0} {
  puts "eco: no net changed, the routed wires stand"
} else {
  # Route every signal net again from its guides. An incremental route of the changed nets alone
  # took more memory than a full one: 45 GB a fifth into its first pass on run r11e (66 cells),
  # and 22 GB after 90 s on r13 (157 nets), where the full route peaked at 19.5 GB.
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr kept
    }
  }
  puts "eco: $kept more nets to route again from their guides"
  set_thread_count 12

  # A pin without an access point (DRT-1231) can stop the router on a net that was not touched:
  # destroy the wires of the nets named in that message as well and route again.
  set route_drc $build_dir/reports/eco_route_drc.rpt
  file delete $route_drc
  set route_attempt 0
  while 1 {
    incr route_attempt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $route_drc -drc_report_iter_step 5 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![string match *DRT-1231* $message] || $route_attempt > 3} {
      error $message
    }
    set block [ord::get_db_block]
    set nets {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
      foreach word [split $line " \t'\"()"] {
        set inst [$block findInst [file dirname $word]]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            lappend nets [$iterm getNet]
          }
        }
        set net [$block findNet $word]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
    set destroyed 0
    foreach net [lsort -unique $nets] {
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    if {$destroyed == 0} {
      error "eco: DRT-1231 named no routed net"
    }
    puts "eco: detailed route stopped with DRT-1231, $destroyed more nets to route again"
  }
  step_done "detailed route"
  # Keep the routed work before the checks below, which can stop the session.
  write_db $build_dir/eco_route.odb

  # Stop on any violation that the router left.
  if {![file exists $route_drc]} {
    error "eco: the router wrote no violation report $route_drc"
  }
  set report [open $route_drc]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "eco: $violations routing violations"
  if {$violations > 0} {
    error "eco: detailed route left $violations violations, see $route_drc"
  }
}

global_connect
check_supplies
write_db $build_dir/eco.odb
step_done "writing"

# extract the new wires and report again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner SS $build_dir/eco.spef
read_spef -corner FF $build_dir/eco.spef
set_case_analysis 0 [get_ports scan_en]
set func_after [slack_classes]
set shift_after [shift_classes $build_dir/eco.odb $build_dir/eco.spef after]
step_done "slack after"

set failing [report_slack_change func $func_before $func_after]
incr failing [report_slack_change shift $shift_before $shift_after]
puts "eco: $failing checks still failing"
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
puts "eco: peak memory [format %.1f [expr {$peak_kb / 1048576.0}]] GB in this session"
