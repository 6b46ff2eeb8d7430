# Clock nets split on the routed database

# Find every clock buffer whose output net has a load pin over limit - margin on the extracted
# wires. The routed wire sets such an edge: on run r29's routed layout clock_tap_100_3 (BUFx24)
# drove 25.3 ps at its pin and 60.2 ps at its far branch input, where the tree stage's estimate on
# M6 was 31.4 ps. A buffer whose input net is itself within 15 ps of the limit is left alone,
# because the split adds a load to that net. Returns a dict of buffer names to their slow pins.
proc slow_clock_heads {clock_names limit margin} {
  set block [ord::get_db_block]
  set bound [expr {$limit - $margin}]
  set found {}
  foreach clock_name $clock_names {
    foreach pin [clock_network_pins $clock_name] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $bound || [get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict lappend found [[$driver getInst] getName] [get_full_name $pin]
      }
    }
  }

  set heads {}
  dict for {head_name pins} $found {
    set head [$block findInst $head_name]
    set input_pin [get_pins $head_name/A]
    set input_slew [expr {max([get_property $input_pin slew_max_rise], [get_property $input_pin slew_max_fall])}]
    set load_count [expr {[llength [[[$head findITerm Y] getNet] getITerms]] - 1}]
    set slow_pins [lsort -unique $pins]
    if {$input_slew > $limit - 15.0 || [llength $slow_pins] >= $load_count} {
      puts [format "eco: clock buffer %s not split, input %.1f ps, %d of %d loads slow" $head_name $input_slew [llength $slow_pins] $load_count]
      continue
    }
    dict set heads $head_name $slow_pins
  }
  return $heads
}

# Return the load pins of each head's output net.
proc clock_head_loads {heads} {
  set block [ord::get_db_block]
  set loads {}
  foreach head_name [dict keys $heads] {
    foreach iterm [[[[$block findInst $head_name] findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

# Move each head's slow loads to a copy of the head at their centre, fed from the head's own input
# net, so that they keep their level in the tree. The netlist is edited through the timer, because
# a copy made in the database alone left the parasitics estimator inconsistent (EST-0104).
proc split_clock_heads {heads} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {head_name slow_pins} $heads {
    set head [$block findInst $head_name]
    set x 0.0
    set y 0.0
    foreach name $slow_pins {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $slow_pins])}]
      set y [expr {$y + $pin_y / double([llength $slow_pins])}]
    }
    set input_net [[[$head findITerm A] getNet] getName]
    set output_net [[[$head findITerm Y] getNet] getName]
    make_instance ${head_name}_eco [[$head getMaster] getName]
    # make_net appends a number to the name
    set copy_net [get_full_name [make_net ${head_name}_eco_net]]
    connect_pin $input_net ${head_name}_eco/A
    connect_pin $copy_net ${head_name}_eco/Y
    foreach name $slow_pins {
      disconnect_pin $output_net $name
      connect_pin $copy_net $name
    }
    set copy [$block findInst ${head_name}_eco]
    [$block findNet $copy_net] setSigType CLOCK
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    puts [format "eco: clock buffer %s split, %d loads moved to %s at (%.1f, %.1f)" $head_name [llength $slow_pins] [$copy getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
