# tsmon spare cell report

# Run as: openroad -exit -no_splash scripts/spare_report.tcl, with ODB naming a placed or later
# database and REPORT the report file, by default reports/spares.txt beside the database.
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

# Return the nearest of the points in a grid of buckets to x y, as {distance name}. A ring of
# buckets is searched only while it can still hold a nearer point.
proc nearest_in {buckets size x y} {
  set column [expr {int(floor($x / $size))}]
  set row [expr {int(floor($y / $size))}]
  set best [list Inf ""]
  set limit [expr {[dict get $buckets extent] + 1}]
  for {set ring 0} {$ring <= $limit} {incr ring} {
    if {[lindex $best 0] < ($ring - 1) * $size} {
      break
    }
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets $i,$j]} {
          continue
        }
        foreach point [dict get $buckets $i,$j] {
          lassign $point name px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance < [lindex $best 0]} {
            set best [list $distance $name]
          }
        }
      }
    }
  }
  return $best
}

proc run_checks {} {
  global env

  # Bounds on the wire from a register to the nearest spare of each kind. About 39,000 um2 of the
  # L is left for standard cells (48,711 um2 less 9,712 of macros), so each of the 80 gate
  # clusters serves 490 um2 and each of the 27 flops 1,440 um2. The far corner of a square of that
  # area lies sqrt(area) from its centre, doubled here for the cut parts' uneven shapes.
  set gate_bound 45.0
  set flop_bound 80.0
  set kinds {nand2 nor2 inv aoi21 oai21 xor2 ao22 buf sdf}
  set bucket_size 20.0

  # read the database
  set odb_file [expr {[info exists env(ODB)] ? $env(ODB) : "build/flow/placed.odb"}]
  set report_file [expr {[info exists env(REPORT)] ? $env(REPORT) : "[file dirname $odb_file]/reports/spares.txt"}]
  puts "checking $odb_file"
  if {![file exists $odb_file]} {
    error "$odb_file does not exist"
  }
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # sort spares by kind and collect the registers
  set spares [dict create]
  foreach kind $kinds {
    dict set spares $kind {}
  }
  set registers {}
  set unnamed {}
  set untied {}
  set kept_wrong {}
  set unplaced {}
  set used 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {![string match spare_* $name]} {
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend registers [list $name $x $y]
      }
      continue
    }
    if {![regexp {^spare_.+_[0-9]+_([a-z0-9]+)$} $name -> kind] && ![regexp {^spare_.+_[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind]} {
      lappend unnamed $name
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced $name
    }

    # tie cells and gates are dont_touch, flops are not
    if {[$inst isDoNotTouch] != ($kind ne "sdf")} {
      lappend kept_wrong $name
    }
    if {$kind eq "tie"} {
      continue
    }
    if {$kind ni $kinds} {
      lappend unnamed $name
      continue
    }

    # A free spare has every data input on a tie-low cell and its output open. One that an ECO
    # has taken drives a net, and is counted apart.
    set in_use 0
    set open_inputs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $pin ne "CLK"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
          lappend open_inputs $name/$pin
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set in_use 1
      }
    }
    if {$in_use} {
      incr used
    } elseif {[llength $open_inputs]} {
      lappend untied {*}$open_inputs
    } else {
      dict lappend spares $kind [list $name $x $y]
    }
  }
  set count 0
  set counts {}
  foreach kind $kinds {
    set number [llength [dict get $spares $kind]]
    incr count $number
    lappend counts "$kind $number"
  }
  report spare_names [expr {![llength $unnamed]}] "$count free spares ([join $counts {, }]), $used in use, [llength $unnamed] unknown names [lrange $unnamed 0 2]"
  report spare_placed [expr {![llength $unplaced]}] "[llength $unplaced] spares unplaced [lrange $unplaced 0 2]"
  report spare_dont_touch [expr {![llength $kept_wrong]}] "[llength $kept_wrong] tie cells or gates not dont_touch, or flops dont_touch [lrange $kept_wrong 0 2]"
  report spare_ties [expr {![llength $untied]}] "[llength $untied] inputs of unused spares not tied low [lrange $untied 0 2]"
  if {![llength $registers]} {
    error "no registers in $odb_file"
  }

  # nearest spare of each kind from every register
  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  puts $out "# spare distances on $odb_file: kind, spares, largest and mean distance from a register in um, the register, the spare"
  set empty {}
  set far {}
  foreach kind $kinds {
    set points [dict get $spares $kind]
    if {![llength $points]} {
      lappend empty $kind
      continue
    }
    set buckets [dict create extent 0]
    set extent 0
    foreach point $points {
      lassign $point name x y
      dict lappend buckets [expr {int(floor($x / $bucket_size))}],[expr {int(floor($y / $bucket_size))}] $point
      set extent [expr {max($extent, int(ceil(max($x, $y) / $bucket_size)))}]
    }
    dict set buckets extent $extent
    set worst {0.0 "" ""}
    set sum 0.0
    foreach register $registers {
      lassign $register name x y
      lassign [nearest_in $buckets $bucket_size $x $y] distance spare
      set sum [expr {$sum + $distance}]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $name $spare]
      }
    }
    lassign $worst distance name spare
    set bound [expr {$kind eq "sdf" ? $flop_bound : $gate_bound}]
    set line [format "%-6s %4d  largest %6.1f um  mean %5.1f um  bound %4.0f um  %s to %s" $kind [llength $points] $distance [expr {$sum / [llength $registers]}] $bound $name $spare]
    puts "spares: $line"
    puts $out $line
    if {$distance > $bound} {
      lappend far "$kind [format %.1f $distance] um, over $bound"
    }
  }
  close $out
  report spare_kinds [expr {![llength $empty]}] \
    [expr {[llength $empty] ? "no spare of [join $empty {, }]" : "every one of the [llength $kinds] kinds present"}]
  if {[llength $empty]} {
    lappend far "no spare to measure for [llength $empty] kinds"
  }
  report spare_distance [expr {![llength $far]}] \
    [expr {[llength $far] ? "[llength $registers] registers, [join $far {, }]" : "[llength $registers] registers within $gate_bound um of each gate kind and $flop_bound um of a flop"}]
}

if {[catch run_checks message]} {
  puts "FAIL spare_report: cannot run: $message"
  exit 1
}
puts "spare_report: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
