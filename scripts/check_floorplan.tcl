# tsmon floorplan check

# Run as: openroad -exit -no_splash scripts/check_floorplan.tcl, with ODB naming the placed database.
set failures 0
set checks 0

proc report {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc run_checks {} {
  global env

  # read the settings and the database
  source flow/settings.tcl
  set odb_file [expr {[info exists env(ODB)] ? $env(ODB) : "build/flow/placed.odb"}]
  puts "checking $odb_file"
  if {![file exists $odb_file]} {
    error "$odb_file does not exist"
  }
  read_db $odb_file
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [box_of [$block getDieArea]]
  set core [box_of [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] $die_x1 $die_y1]
  lassign $notch notch_x0 notch_y0
  report outline [expr {$die_x1 == round($die_width * $dbu) && $die_y1 == round($die_height * $dbu)}] \
    [format "die %.3f x %.3f um, notch from %.3f %.3f" [expr {double($die_x1) / $dbu}] [expr {double($die_y1) / $dbu}] $notch_x $notch_y]

  # sort the instances
  set macros {}
  set cells {}
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      lappend cells $inst
    } else {
      lappend cells $inst
    }
  }

  # utilization of the L by cells, taps and macros
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign $core core_x0 core_y0 core_x1 core_y1
  set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set notch_area [expr {double(max(0, $core_x1 - $notch_x0)) * max(0, $core_y1 - $notch_y0)}]
  set l_area [expr {$core_area - $notch_area}]
  set used [expr {($cell_area + $macro_area) / $l_area}]
  report utilization [expr {$used <= $utilization}] \
    [format "%.1f%% of the L (%.0f um2 of cells and taps, %.0f um2 of macros, %.0f um2 of L), at most %.0f%%" \
      [expr {100 * $used}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}] [expr {100 * $utilization}]]

  # SLVT share of the standard cells
  set slvt 0
  set logic 0
  foreach inst $cells {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr logic
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  report slvt_share [expr {$slvt <= $slvt_share_max * $logic}] \
    [format "%d of %d cells in SLVT (%.1f%%), at most %.0f%%" $slvt $logic [expr {100.0 * $slvt / max($logic, 1)}] [expr {100 * $slvt_share_max}]]

  # keep-outs: the notch
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [lindex $box 0] <= $notch_x0 && [lindex $box 1] <= $notch_y0 && [lindex $box 2] >= $die_x1 && [lindex $box 3] >= $die_y1} {
      set hard 1
    }
  }
  report notch_placement_blockage $hard "a hard placement blockage covers the notch"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [box_of [$obstruction getBBox]]
    if {[lindex $box 0] <= $notch_x0 && [lindex $box 1] <= $notch_y0 && [lindex $box 2] >= $die_x1 && [lindex $box 3] >= $die_y1} {
      lappend covered [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  report notch_routing_blockage [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "no routing blockage on $missing" : "routing blockages on M1 to M7 cover the notch"}]
  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $notch]} {
      incr rows_inside
    }
  }
  report notch_rows [expr {$rows_inside == 0}] "$rows_inside rows reach into the notch"
  set inside {}
  foreach inst [concat $cells $macros] {
    if {[overlaps [box_of [$inst getBBox]] $notch]} {
      lappend inside [$inst getName]
    }
  }
  report notch_cells [expr {![llength $inside]}] "[llength $inside] instances in the notch [lrange $inside 0 4]"
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps [box_of $wire] $notch]} {
          incr wires
        }
      }
    }
  }
  report notch_supply [expr {$wires == 0}] "$wires supply shapes in the notch"

  # keep-outs: no cell inside a macro or its halo
  set halo [expr {round($macro_halo * $dbu)}]
  set crowded {}
  foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    set keep [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    set count 0
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set centre_x [expr {$x + [$master getWidth] / 2}]
      set centre_y [expr {$y + [$master getHeight] / 2}]
      lassign $keep kx0 ky0 kx1 ky1
      if {$centre_x > $kx0 && $centre_x < $kx1 && $centre_y > $ky0 && $centre_y < $ky1} {
        incr count
      }
    }
    if {$count} {
      lappend crowded "[$macro getName] ($count)"
    }
  }
  report macro_halos [expr {![llength $crowded]}] \
    [expr {[llength $crowded] ? "cells inside the halo of [join $crowded {, }]" : "no cell inside a macro or its [format %.1f $macro_halo] um halo"}]

  # macros: count, orientation, grid, inside the core, no overlap
  set grid [expr {round($manufacturing_grid * $dbu)}]
  set wrong {}
  foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    set name [$macro getName]
    if {[$macro getOrient] ni {R0 MY}} {
      lappend wrong "$name in [$macro getOrient]"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend wrong "$name off the manufacturing grid"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend wrong "$name outside the core"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "$name is [$macro getPlacementStatus]"
    }
    foreach other $macros {
      if {$other ne $macro && [overlaps [box_of [$macro getBBox]] [box_of [$other getBBox]]]} {
        lappend wrong "$name overlaps [$other getName]"
      }
    }
  }
  set expected 0
  foreach {master count} $macro_counts {
    incr expected $count
  }
  report macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected expected"
  report macro_placement [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 5] {; }] : "every macro in R0 or MY, on the grid, inside the core, apart"}]

  # pin sides
  set misplaced {}
  set lane_height [expr {$die_y1 / 4.0}]
  set lane_order {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend misplaced "$name has no pin"
      continue
    }
    set box [box_of [[lindex $pins 0] getBBox]]
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set x [expr {($x0 + $x1) / 2}]
    if {[regexp {^rx_(?:data(\d)\[(\d+)\]|clk(\d)|rst_n(\d))$} $name -> data_lane bit clock_lane reset_lane]} {
      set lane [expr {$data_lane ne "" ? $data_lane : ($clock_lane ne "" ? $clock_lane : $reset_lane)}]
      set band [expr {int($y / $lane_height)}]
      if {$x0 != $die_x0 || $band != $lane} {
        lappend misplaced "$name not on the west edge in lane band $lane"
      }
      set rank [expr {$data_lane ne "" ? ($bit < 33 ? $bit : $bit + 2) : ($clock_lane ne "" ? 34 : 33)}]
      dict set lane_order $lane $rank $y
    } elseif {[regexp {^(evt|cap)_} $name]} {
      if {$y0 != $die_y0} {
        lappend misplaced "$name not on the south edge"
      }
    } elseif {[regexp {^ring_} $name]} {
      if {$y1 != $die_y1 || $x1 > $notch_x0} {
        lappend misplaced "$name not on the north edge of the west arm"
      }
    } elseif {$name in {core_clk core_rst_n scan_clk scan_en test_mode}} {
      if {$x1 != $notch_x0 || $y < $notch_y0 || $y > $notch_y0 + 10 * $dbu} {
        lappend misplaced "$name not at the south end of the notch's west face"
      }
    } elseif {[regexp {^scan_(in|out)\[} $name]} {
      if {$x1 != $die_x1 || $y > $notch_y0} {
        lappend misplaced "$name not on the east edge of the south arm"
      }
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
      lappend misplaced "$name has no side"
    }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {M4 M5}} {
      lappend misplaced "$name on $layer"
    }
  }
  dict for {lane ranks} $lane_order {
    set previous -1
    foreach rank [lsort -integer [dict keys $ranks]] {
      set y [dict get $ranks $rank]
      if {$y <= $previous} {
        lappend misplaced "lane $lane pins out of PHY order at rank $rank"
      }
      set previous $y
    }
  }
  report pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {; }] : "[llength [$block getBTerms]] ports on their edges, lanes in PHY order"}]

  # routing layers in the settings and the database
  set layers_ok [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}]
  set min_level [$block getMinRoutingLayer]
  set max_level [$block getMaxRoutingLayer]
  set layers_ok [expr {$layers_ok && $min_level == [[$tech findLayer M2] getRoutingLevel] && $max_level == [[$tech findLayer M7] getRoutingLevel]}]
  set above 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
          incr above
        }
      }
    }
  }
  report routing_layers [expr {$layers_ok && $above == 0}] \
    "settings $min_routing_layer to $max_routing_layer, database levels $min_level to $max_level, $above supply shapes above M7"

  # scan flops: every flop but the asynchronous reset ones
  set plain {}
  set scan 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
    } elseif {[regexp {^DFF[HL]Q} $master]} {
      lappend plain [$inst getName]
    }
  }
  report scan_flops [expr {![llength $plain] && $scan > 0}] "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 3]"
}

if {[catch run_checks message]} {
  puts "FAIL check_floorplan: cannot run: $message"
  exit 1
}
puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
