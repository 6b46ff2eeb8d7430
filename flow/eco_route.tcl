# tsmon ECO: detailed route of the repaired database, in a session of its own

source flow/settings.tcl
source flow/load.tcl
source flow/cut_keepout.tcl
# Detailed routing takes most of the ECO, so it gets twelve threads, as the detailed-route stage.
set_thread_count 12

read_kit_libs $timing_corner
read_db $build_dir/eco_groute.odb
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Nets that the repair session left without wires: none when no round changed a net.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

set route_drc $build_dir/reports/eco_route_drc.rpt
file delete $route_drc
if {[llength [unrouted_nets]] == 0} {
  puts "eco_route: every signal net has its wires, nothing to route"
  write_db $build_dir/eco_route.odb
  exit
}
puts "eco_route: [llength [unrouted_nets]] signal nets to route"

# A pin without an access point (DRT-1231) can stop the router on a net that was not touched:
# destroy the wires of the nets named in that message as well and route again.
set keepouts [add_cut_keepouts]
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  file delete $route_drc
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $route_drc -drc_report_iter_step 5 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt > 3} {
    error $message
  }
  set nets {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
    foreach word [split $line " \t'\"()"] {
      foreach inst [list [$block findInst $word] [$block findInst [file dirname $word]]] {
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            lappend nets [$iterm getNet]
          }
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
    error "eco_route: DRT-1231 named no routed net"
  }
  puts "eco_route: detailed route stopped with DRT-1231, $destroyed more nets to route again"
}
set route_seconds [expr {[clock seconds] - $route_start}]
remove_cut_keepouts $keepouts
# Keep the routed work before the checks below, which stop the stage.
write_db $build_dir/eco_route.odb

# Stop on any violation that the router left, and on any signal net left without wires.
if {![file exists $route_drc]} {
  error "eco_route: the router wrote no violation report $route_drc"
}
set report [open $route_drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco_route: detailed route took $route_seconds s in $attempt attempts, $violations routing violations"
if {$violations > 0} {
  error "eco_route: detailed route left $violations violations, see $route_drc"
}
set open_nets [llength [unrouted_nets]]
if {$open_nets > 0} {
  error "eco_route: $open_nets signal nets left without wires"
}
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
puts "eco_route: peak memory [format %.1f [expr {$peak_kb / 1048576.0}]] GB"
