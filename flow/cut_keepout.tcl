# V1 keep-outs for detailed routing.
#
# The kit's V1.S.2 asks 23 nm corner to corner between two V1 cuts with M2 end-caps, and the tech
# LEF gives the router only an 18 nm V1 spacing, which it does not apply to a pin's own cuts. On the
# routed layouts of runs r17 and r18 a router VIA12 on the clock gate's CLK finger came 18.4 to
# 20.6 nm from the pin's end cut (three places in r18), and no other master came under 23 nm. The
# router keeps 18 nm from an obstruction, so a cut grown by 23 - 18 = 5 nm keeps it at 23 nm.
set cut_keepout_masters [list $clock_gate_cell]
set cut_keepout_layer V1
set cut_keepout_margin 0.005

# Each cut of the master's pins and obstructions on cut_keepout_layer, grown by cut_keepout_margin,
# becomes a block obstruction while the detailed router runs, and is removed before the database
# is written, so that no later stage and no view sees it.

# The cut rectangles of a master on one layer, in master coordinates (database units).
proc master_cuts {master layer} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A master rectangle placed by the instance's origin and orientation (row orientations only).
proc place_box {inst box} {
  lassign $box x1 y1 x2 y2
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  switch $orient {
    R0 { }
    MX { lassign [list $x1 [expr {$h - $y2}] $x2 [expr {$h - $y1}]] x1 y1 x2 y2 }
    MY { lassign [list [expr {$w - $x2}] $y1 [expr {$w - $x1}] $y2] x1 y1 x2 y2 }
    R180 { lassign [list [expr {$w - $x2}] [expr {$h - $y2}] [expr {$w - $x1}] [expr {$h - $y1}]] x1 y1 x2 y2 }
    default { error "cut_keepout: [$inst getName] has orientation $orient, which rows do not give" }
  }
  set x0 [[$inst getBBox] xMin]
  set y0 [[$inst getBBox] yMin]
  return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
}

# Adds the keep-outs and returns them; stops when a listed master has no cut to keep clear.
proc add_cut_keepouts {} {
  global cut_keepout_masters cut_keepout_layer cut_keepout_margin
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $cut_keepout_layer]
  if {$layer eq "NULL"} {
    error "cut_keepout: no layer $cut_keepout_layer"
  }
  set grow [expr {round($cut_keepout_margin * [$tech getDbUnitsPerMicron])}]
  set cuts {}
  foreach name $cut_keepout_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "cut_keepout: no master $name"
    }
    dict set cuts $name [master_cuts $master $layer]
    if {[llength [dict get $cuts $name]] == 0} {
      error "cut_keepout: $name has no $cut_keepout_layer cut"
    }
  }
  set keepouts {}
  set insts 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $cuts $name]} {
      continue
    }
    incr insts
    foreach box [dict get $cuts $name] {
      lassign [place_box $inst $box] x1 y1 x2 y2
      lappend keepouts [odb::dbObstruction_create $block $layer \
        [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
  }
  puts "cut_keepout: [llength $keepouts] $cut_keepout_layer keep-outs of $cut_keepout_margin um on $insts instances of $cut_keepout_masters"
  return $keepouts
}

proc remove_cut_keepouts {keepouts} {
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "cut_keepout: removed [llength $keepouts] keep-outs"
}
