# Clock nets split on the routed database

# Split every clock buffer's output net with a load pin over limit - margin on the extracted wires.
# The loads over that bound move to a copy of the buffer at their centre, fed from the buffer's
# own input net, so that they stay at the same tree level. The routed wire sets such an edge: on
# run r29's routed layout clock_tap_100_3 (BUFx24) drove 25.3 ps at its pin and 59.0 ps at its far
# branch input, where the tree stage's estimate on M6 was 31.4 ps. A buffer whose input net is
# itself within 15 ps of the limit is left alone, because the copy adds a load to that net.
# Returns the load pins of the split nets, whose slew the route after the repairs decides.
proc split_slow_clock_nets {clock_names limit margin} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bound [expr {$limit - $margin}]
  set heads {}
  foreach clock_name $clock_names {
    foreach pin [clock_network_pins $clock_name] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $bound || [get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict lappend heads [[$driver getInst] getName] [get_full_name $pin]
      }
    }
  }

  set split_pins {}
  dict for {head_name slow_pins} $heads {
    set head [$block findInst $head_name]
    set input_net [[$head findITerm A] getNet]
    set input_slew [expr {max([get_property [get_pins $head_name/A] slew_max_rise], [get_property [get_pins $head_name/A] slew_max_fall])}]
    set output_net [[$head findITerm Y] getNet]
    set load_count [expr {[llength [$output_net getITerms]] - 1}]
    if {$input_slew > $limit - 15.0 || [llength [lsort -unique $slow_pins]] >= $load_count} {
      puts [format "eco: clock net %s not split, input %.1f ps, %d of %d loads slow" [$output_net getName] $input_slew [llength $slow_pins] $load_count]
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend split_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }

    # place the copy at the centre of the slow loads
    set x 0.0
    set y 0.0
    set moved [lsort -unique $slow_pins]
    foreach name $moved {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $moved])}]
      set y [expr {$y + $pin_y / double([llength $moved])}]
    }
    set copy [odb::dbInst_create $block [$head getMaster] ${head_name}_eco]
    set copy_net [odb::dbNet_create $block ${head_name}_eco_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    foreach name $moved {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      $iterm disconnect
      $iterm connect $copy_net
      lappend split_pins $name
    }
    puts [format "eco: clock net %s split, %d of %d loads moved to %s at (%.1f, %.1f), input %.1f ps" [$output_net getName] [llength $moved] $load_count [$copy getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $input_slew]
  }
  return [lsort -unique $split_pins]
}
