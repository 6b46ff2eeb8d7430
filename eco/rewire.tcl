# Still-limit ECO: spare gates on deskew's still counters

source flow/settings.tcl
source flow/load.tcl
source flow/spare_query.tcl

read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_reach_um 45.0

proc flop_of {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string first "${name}\$" $plain] == 0} {
      return $inst
    }
  }
  error "no register $name"
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    error "[$net getName] has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
  }
  return [lindex $drivers 0]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

# Move a spare's inputs off its tie net, which then needs new wires too.
proc free_spare {name} {
  global changed
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      dict set changed [$tie getName] 1
      set ties([$tie getName]) $tie
    }
  }
  return $inst
}

# Each lane's count restarts at 8 in place of 0: bit 3 of the count takes the clear as a set.
# D = clear | (count[3] ^ carry) = NAND2(INV(D_old), clear_n), where D_old = (count[3] ^ carry) & clear_n
# is the present next-state gate and clear_n the term that every bit of the lane's count shares.
set changed [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
  set base [expr {6 * $lane}]
  set flop [flop_of "u_deskew.still_count\[[expr {$base + 3}]\]"]
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  if {[llength [$old_net getITerms]] != 2} {
    error "[$old_net getName] drives more than [$flop getName]"
  }
  set next_gate [driver_of $old_net]

  # find clear_n, the one input that the next-state gates of count bits 0 to 3 share
  set shared [input_nets $next_gate]
  foreach bit {0 1 2} {
    set gate [driver_of [[[flop_of "u_deskew.still_count\[[expr {$base + $bit}]\]"] findITerm D] getNet]]
    set shared [lmap name $shared {expr {$name in [input_nets $gate] ? $name : [continue]}}]
  }
  if {[llength $shared] != 1} {
    error "lane $lane: the count bits share [llength $shared] inputs ($shared)"
  }
  set clear_net [$block findNet [lindex $shared 0]]

  # take the nearest free spares
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inverter [free_spare [nearest_spare inv $x $y]]
  set nand [free_spare [nearest_spare nand2 $x $y]]
  foreach spare [list $inverter $nand] {
    set spare_box [$spare getBBox]
    set reach [expr {(abs(([$spare_box xMin] + [$spare_box xMax]) / 2.0 / $dbu - $x) + abs(([$spare_box yMin] + [$spare_box yMax]) / 2.0 / $dbu - $y))}]
    if {$reach > $spare_reach_um} {
      error "lane $lane: [$spare getName] lies [format %.1f $reach] um from [$flop getName]"
    }
    puts [format "rewire: lane %d %s at %.1f um" $lane [$spare getName] $reach]
  }

  # wire the spares
  set inverted_net [odb::dbNet_create $block "eco_still_count_[expr {$base + 3}]_n"]
  set set_net [odb::dbNet_create $block "eco_still_count_[expr {$base + 3}]_d"]
  [$inverter findITerm A] connect $old_net
  [$inverter findITerm Y] connect $inverted_net
  [$nand findITerm A] connect $inverted_net
  [$nand findITerm B] connect $clear_net
  [$nand findITerm Y] connect $set_net
  $d_pin disconnect
  $d_pin connect $set_net
  foreach net [list $old_net $clear_net $inverted_net $set_net] {
    dict set changed [$net getName] 1
  }
  puts "rewire: lane $lane [$flop getName] D from [$nand getName], [$next_gate getName] into [$inverter getName], clear_n [$clear_net getName]"
}

# keep the ties from repairs, and take the changed nets' wires off
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[string match spare_*_low $name]} {
    $net setDoNotTouch 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list [open $build_dir/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
puts "rewire: [dict size $changed] nets to route: [lsort [dict keys $changed]]"

write_db $build_dir/rewired.odb
write_def $build_dir/rewired.def
