# tsmon pin placement

set pin_width 0.024

# Spread pins evenly between two points of an edge, on its routing track grid. The edge is a
# vertical line at x = position for west and east faces, or a horizontal line at y = position.
proc place_pins_along {names side position from to} {
  global pin_layer_vertical_edge pin_layer_horizontal_edge pin_depth pin_width
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set track 0.048
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / $track) * $track}]
    switch $side {
      west {
        place_pin -pin_name $name -layer $pin_layer_vertical_edge \
          -location [list [expr {$position + $pin_depth / 2}] $along] -pin_size [list $pin_depth $pin_width]
      }
      east {
        place_pin -pin_name $name -layer $pin_layer_vertical_edge \
          -location [list [expr {$position - $pin_depth / 2}] $along] -pin_size [list $pin_depth $pin_width]
      }
      south {
        place_pin -pin_name $name -layer $pin_layer_horizontal_edge \
          -location [list $along [expr {$position + $pin_depth / 2}]] -pin_size [list $pin_width $pin_depth]
      }
      north {
        place_pin -pin_name $name -layer $pin_layer_horizontal_edge \
          -location [list $along [expr {$position - $pin_depth / 2}]] -pin_size [list $pin_width $pin_depth]
      }
    }
    incr index
  }
}

proc bus_bits {name from to} {
  set bits {}
  set step [expr {$from <= $to ? 1 : -1}]
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# lanes on the west edge in PHY order, lane 0 at the south, each clock amid its data
set lane_pitch [expr {$die_height / 4.0}]
foreach lane {0 1 2 3} {
  set names [concat [bus_bits rx_data$lane 0 32] rx_rst_n$lane rx_clk$lane [bus_bits rx_data$lane 33 65]]
  set bottom [expr {$lane * $lane_pitch + 2.0}]
  place_pins_along $names west 0 $bottom [expr {$bottom + $lane_pitch - 4.0}]
}

# event and capture streams on the south edge, either side of the die's middle
set stream_span 36.0
set evt_names [concat [bus_bits evt_tdata 0 63] evt_tvalid evt_tlast evt_tready]
set cap_names [concat [bus_bits cap_tdata 0 63] cap_tvalid cap_tlast cap_tready]
set axi_middle [expr {$notch_x / 2.0 + $west_band_width / 2.0}]
place_pins_along $evt_names south 0 [expr {$axi_middle - $stream_span - 1.0}] [expr {$axi_middle - 1.0}]
place_pins_along $cap_names south 0 [expr {$axi_middle + 1.0}] [expr {$axi_middle + $stream_span + 1.0}]

# register ring on the north edge of the west arm
set ring_names [concat [bus_bits ring_in_data 15 0] ring_in_valid ring_clk ring_rst_n ring_out_valid [bus_bits ring_out_data 0 15]]
set ring_middle [expr {$notch_x / 2.0}]
place_pins_along $ring_names north $die_height [expr {$ring_middle - 12.0}] [expr {$ring_middle + 12.0}]

# core clock, reset and test control on the notch's west face, at its south end
set notch_names {core_clk core_rst_n scan_clk scan_en test_mode}
place_pins_along $notch_names east $notch_x [expr {$notch_y + 1.0}] [expr {$notch_y + 6.0}]

# scan data on the east edge of the south arm
set scan_names [concat [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
place_pins_along $scan_names east $die_width [expr {$notch_y / 2.0 - 8.0}] [expr {$notch_y / 2.0 + 8.0}]
