# tsmon spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# gate cluster: kind, master, count
# The kit has no 2-input mux cell, so AO22 with one of the cluster's inverters on the select
# stands in for one.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 3
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  buf BUFx4_ASAP7_75t_R 1
}
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_gate_clusters 80
set spare_flop_count 24
set spare_bin 10.0

# Return a dict that shares total out over the keys of weights in proportion, at least one each.
proc spare_share {total weights} {
  set sum [tcl::mathop::+ {*}[dict values $weights]]
  set shares {}
  set remainders {}
  foreach {key weight} $weights {
    set exact [expr {double($total) * $weight / $sum}]
    dict set shares $key [expr {max(1, int($exact))}]
    lappend remainders [list $key [expr {$exact - int($exact)}]]
  }
  set given [tcl::mathop::+ {*}[dict values $shares]]
  foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $total} {
      break
    }
    dict incr shares [lindex $item 0]
    incr given
  }
  return $shares
}

# Cut points into parts of equal count across the longer side, and return the point nearest the
# centroid of each part.
proc spare_anchors {points parts} {
  set count [llength $points]
  if {$parts <= 1 || $count <= 1} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set best {}
    set best_distance Inf
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    return [list $best]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
  set first_parts [expr {$parts / 2}]
  set split [expr {max(1, min($count - 1, $count * $first_parts / $parts))}]
  return [concat [spare_anchors [lrange $sorted 0 $split-1] $first_parts] \
    [spare_anchors [lrange $sorted $split end] [expr {$parts - $first_parts}]]]
}

# collect the standard cells by unit
set unit_pattern {^(u_[a-z0-9_]+|g_lane\\\[[0-9]+\\\])\.}
set cells {}
set unit_named {}
set clocked_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set bin [list [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}]]
  set unit ""
  if {[regexp $unit_pattern [$inst getName] -> unit]} {
    dict incr unit_named $unit
  }
  lappend cells [list $x $y $bin $unit]

  # registers on an ungated clock, for the spare flops' clock
  set clock_pin [$inst findITerm CLK]
  if {[regexp {^(SDF|DFF)} [$master getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *clock_mux.mux [[$driver getInst] getName]]} {
      lappend clocked_registers [list $x $y [$clock_pin getNet]]
    }
  }
}
if {![dict size $unit_named] || ![llength $clocked_registers]} {
  error "spares: no unit names or no registers behind a clock mux"
}

# Give each bin the unit with most named cells, or the nearest bin's. A clock mux or reset
# synchronizer of a few cells counts as no unit.
set unit_min_cells 50
set named_counts {}
foreach cell $cells {
  lassign $cell x y bin unit
  if {$unit ne "" && [dict get $unit_named $unit] >= $unit_min_cells} {
    dict incr named_counts [list $bin $unit]
  }
}
set unit_of_bin {}
set most_in_bin {}
dict for {key count} $named_counts {
  lassign $key bin unit
  if {![dict exists $most_in_bin $bin] || $count > [dict get $most_in_bin $bin]} {
    dict set most_in_bin $bin $count
    dict set unit_of_bin $bin $unit
  }
}
set named_bins [dict keys $unit_of_bin]
foreach cell $cells {
  set bin [lindex $cell 2]
  if {[dict exists $unit_of_bin $bin]} {
    continue
  }
  lassign $bin bin_x bin_y
  set nearest {}
  set nearest_distance Inf
  foreach other $named_bins {
    set distance [expr {abs([lindex $other 0] - $bin_x) + abs([lindex $other 1] - $bin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  dict set unit_of_bin $bin [dict get $unit_of_bin $nearest]
}

# share the unnamed cells out by location
set unit_points {}
foreach cell $cells {
  lassign $cell x y bin unit
  if {$unit eq "" || [dict get $unit_named $unit] < $unit_min_cells} {
    set unit [dict get $unit_of_bin $bin]
  }
  dict lappend unit_points $unit [list $x $y]
}
set unit_sizes [dict map {unit points} $unit_points {llength $points}]
set gate_shares [spare_share $spare_gate_clusters $unit_sizes]
set flop_shares [spare_share $spare_flop_count $unit_sizes]

# Create a tie-low cell and its net at a point, kept from the repairs with their cluster.
proc spare_tie {prefix x y} {
  global block db dbu spare_tie_master
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie]
  set net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $net
  $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tie setPlacementStatus PLACED
  return [list $tie $net]
}

# gate clusters and flops at the anchors of each unit
set kept {}
set spare_total 0
set flop_total 0
dict for {unit points} $unit_points {
  set label [regsub -all {[\\\[\]]} $unit ""]
  set cluster 0
  foreach anchor [spare_anchors $points [dict get $gate_shares $unit]] {
    lassign $anchor x y
    set prefix spare_${label}_$cluster
    lassign [spare_tie $prefix $x $y] tie net
    lappend kept $tie $net
    set offset 0
    foreach {kind master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set gate [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        $gate setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
        lappend kept $gate
        incr spare_total
      }
    }
    incr cluster
  }

  # A spare flop is clocked by the ungated clock of the nearest register, so that the timer sees
  # no unclocked register (check_setup). It stays free of dont_touch for the tree builder.
  foreach anchor [spare_anchors $points [dict get $flop_shares $unit]] {
    lassign $anchor x y
    set prefix spare_${label}_$cluster
    lassign [spare_tie $prefix $x $y] tie net
    lappend kept $tie $net
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] ${prefix}_sdf_0]
    foreach pin {D SE SI} {
      [$flop findITerm $pin] connect $net
    }
    set clock_net NULL
    set nearest_distance Inf
    foreach register $clocked_registers {
      set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
      if {$distance < $nearest_distance} {
        set clock_net [lindex $register 2]
        set nearest_distance $distance
      }
    }
    [$flop findITerm CLK] connect $clock_net
    $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $flop setPlacementStatus PLACED
    incr cluster
    incr spare_total
    incr flop_total
    puts [format "spares: %s_sdf_0 at %.1f %.1f on %s" $prefix $x $y [$clock_net getName]]
  }
  puts [format "spares: %s, %d cells, %d gate clusters, %d flops" $unit [llength $points] \
    [dict get $gate_shares $unit] [dict get $flop_shares $unit]]
}

# Connect the supplies first: global_connect skips a dont_touch instance.
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
puts "spares: $spare_total spare cells, $flop_total of them flops, [llength [dict keys $unit_points]] units"
