# tsmon macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Place a macro by its lower-left corner in microns, snapped to the manufacturing grid. For MY the
# corner is that of the mirrored outline, so the macro keeps the same box.
proc place_macro_at {inst x y orient} {
  global dbu manufacturing_grid
  set grid [expr {round($manufacturing_grid * $dbu)}]
  set x [expr {round($x * $dbu / $grid) * $grid}]
  set y [expr {round($y * $dbu / $grid) * $grid}]
  # Let place_macro snap the outline so that the pins lie on the routing tracks of their layer. Off
  # the tracks the detailed router reaches some pins only off grid, and others not at all (DRT-0255).
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "macro %-40s %-20s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The lane of an elastic buffer is the rx_clk port that reaches its write clock through the clock mux.
proc lane_of {inst} {
  set frontier [list [[$inst findITerm wclk] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[regexp {^rx_clk(\d)$} [$bterm getName] -> lane]} {
          return $lane
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  error "no rx_clk port reaches the write clock of [$inst getName]"
}

# A bank's number is the last index in its instance path.
proc bank_of {inst} {
  if {![regexp {.*[^0-9]([0-9]+)[^0-9]*$} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  return $bank
}

proc size_of {master} {
  global macro_size
  return [dict get $macro_size $master]
}

# check the counts
foreach {master count} $macro_counts {
  if {[llength [macros_of $master]] != $count} {
    error "expected $count $master, found [llength [macros_of $master]]"
  }
}

# elastic buffers in MY at the east side of the west band, each at its lane's height
lassign [size_of fakeregfile_64x64] eb_width eb_height
set lane_pitch [expr {$die_height / 4.0}]
foreach inst [macros_of fakeregfile_64x64] {
  set lane [lane_of $inst]
  set y [expr {($lane + 0.5) * $lane_pitch - $eb_height / 2.0}]
  place_macro_at $inst [expr {$core_margin + $west_band_width - $eb_width}] $y MY
}

# centre columns, each a fill bank over its timing bank, in two facing pairs around the engine channels
lassign [size_of fakeram_256x128] fill_width fill_height
lassign [size_of fakeram_256x64] timing_width timing_height
set centre_left [expr {$core_margin + $west_band_width + $eb_pin_channel}]
set centre_bottom [expr {$core_margin + $south_strip_height}]
set column_x [list \
  $centre_left \
  [expr {$centre_left + $column_width + $centre_channel_width}] \
  [expr {$centre_left + 2 * $column_width + $centre_channel_width + $centre_pair_gap}] \
  [expr {$centre_left + 3 * $column_width + 2 * $centre_channel_width + $centre_pair_gap}]]
set column_orient {MY R0 MY R0}
foreach fill [macros_of fakeram_256x128] {
  set bank [bank_of $fill]
  set timing ""
  foreach candidate [macros_of fakeram_256x64] {
    if {[bank_of $candidate] == $bank} {
      set timing $candidate
    }
  }
  if {$timing eq "" || $bank > 3} {
    error "no timing bank pairs with [$fill getName]"
  }
  set x [lindex $column_x $bank]
  set orient [lindex $column_orient $bank]
  place_macro_at $timing $x $centre_bottom $orient
  place_macro_at $fill $x [expr {$centre_bottom + $timing_height + $macro_gap}] $orient
}

# program table at the south mouth of the second engine channel, pins toward the channel
lassign [size_of fakeram_32x46] table_width table_height
set channel_x [expr {[lindex $column_x 2] + $column_width}]
set table [lindex [macros_of fakeram_32x46] 0]
place_macro_at $table [expr {$channel_x + ($centre_channel_width - $table_width) / 2.0}] \
  [expr {$centre_bottom - $table_height - 2 * $macro_gap}] R0

# staging in the south strip, east of the capture stream pins, flush with the core edge
lassign [size_of fakeregfile_128x64] staging_width staging_height
set staging [lindex [macros_of fakeregfile_128x64] 0]
place_macro_at $staging [expr {$axi_middle + $stream_span + 6.0}] $core_margin R0

# Leave room for hold buffers at each macro's pin edge: a partial blockage keeps the global placer
# at a low density there. The gaps between back-to-back and stacked macros lie inside the halos,
# where the tap step cuts the rows.
foreach master $macro_masters {
  foreach inst [macros_of $master] {
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
      set room [list $x1 $y0 [expr {$x1 + $pin_edge_room}] $y1]
    } else {
      set room [list [expr {$x0 - $pin_edge_room}] $y0 $x0 $y1]
    }
    create_blockage -region $room -max_density $pin_edge_room_density
  }
}

# check every macro: inside the core, on the grid, R0 or MY, clear of the notch and of each other
set core [$block getCoreArea]
set grid [expr {round($manufacturing_grid * $dbu)}]
set placed {}
foreach master $macro_masters {
  foreach inst [macros_of $master] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is in [$inst getOrient]"
    }
    if {[$box xMax] > round($notch_x * $dbu) && [$box yMax] > round($notch_y * $dbu)} {
      error "macro $name reaches into the notch"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
}
puts "macros: [llength $placed] placed and checked"
