# tsmon scan chain stitching

source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads

read_db $build_dir/placed.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back through buffers, inverters and clock gates to a port or to the first other cell.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
  }
}

# The domain is the port behind the functional input of the clock mux.
proc clock_domain {flop} {
  global domain_of_net
  set net [[$flop findITerm CLK] getNet]
  set name [$net getName]
  if {![info exists domain_of_net($name)]} {
    lassign [clock_source $net] kind source
    if {$kind ne "cell" || ![string match *clock_mux.mux [$source getName]]} {
      error "[$flop getName] is not clocked through a clock mux"
    }
    lassign [clock_source [[$source findITerm A1] getNet]] kind port
    if {$kind ne "port"} {
      error "clock mux [$source getName] has no port on its functional input"
    }
    set domain_of_net($name) $port
  }
  return $domain_of_net($name)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in horizontal stripes of equal count, alternating direction from the south-east.
# The stripe count balances the stripe returns against the vertical steps within a stripe.
proc serpentine {flops} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign $flop name x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count [llength $flops]
  set stripes [expr {max(1, round(sqrt($count * double($height) / (3.0 * $width))))}]
  set by_y [lsort -integer -index 2 $flops]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [lrange $by_y $first $last]]
  }
  return $order
}

proc first_stage {name} {
  return [regexp {(^|\.)meta(\\\[[0-9]+\\\])?\$} $name]
}

# Remove a net that no longer has a load, and a tie cell or buffer that drove only it.
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(TIE|BUF|HB)} $master]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      puts "scan: removing $master [$inst getName]"
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_unloaded $input
      }
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
}

# Place a new cell at the nearest core point to a port, for the detailed placer to legalize.
proc place_at_port {inst port} {
  global block
  set core [$block getCoreArea]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Sort the scan flops by clock domain. Spare flops stay off the chains, with SI tied low.
set by_domain {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [centre $inst] x y
    dict lappend by_domain [clock_domain $inst] [list [$inst getName] $x $y]
    incr flop_count
  }
}
dict for {domain flops} $by_domain {
  puts "scan: $domain has [llength $flops] scan flops"
}

# cut each domain into equal regions along its longer side
set chain_domains {0 rx_clk0 1 rx_clk1 2 rx_clk2 3 rx_clk3 4 ring_clk 5 core_clk 6 core_clk 7 core_clk}
set chains {}
foreach {number domain} $chain_domains {
  dict set chains $number {}
}
foreach domain [lsort -unique [dict values $chain_domains]] {
  if {![dict exists $by_domain $domain]} {
    error "no scan flops in $domain"
  }
  set flops [dict get $by_domain $domain]
  set numbers [lsort -integer [dict keys [dict filter $chain_domains value $domain]]]
  set parts [llength $numbers]
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $flops]
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set region [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    dict set chains [lindex $numbers $part] [serpentine $region]
  }
}
set unassigned [expr {$flop_count - [tcl::mathop::+ {*}[lmap {number order} $chains {llength $order}]]}]
if {$unassigned} {
  error "$unassigned scan flops are in no chain's domain: [dict keys $by_domain]"
}

# A chain must not end on a synchronizer's first stage, so the last other flop moves to the end.
dict for {number order} $chains {
  if {[first_stage [lindex $order end 0]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index 0]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $number holds only synchronizer first stages"
    }
    set moved [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $moved]
    puts "scan: chain $number ends on [lindex $moved 0] instead of a synchronizer first stage"
    dict set chains $number $order
  }
}

# stitch each chain between its ports
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
dict for {number order} $chains {
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$number\] or scan_out\[$number\] port"
  }

  # buffer scan_in into the first flop
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$number]
  set chain_net [odb::dbNet_create $block scan_in_buffered_$number]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $chain_net
  place_at_port $in_buffer $scan_in

  # chain each SI to the previous QN
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $chain_net
    set output [$inst findITerm QN]
    set chain_net [$output getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block [lindex $flop 0]_scan_out]
      $output connect $chain_net
    }
  }

  # give scan_out a net of its own, and remove the tie or buffer that drove it before
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $old_net
  }
  set out_name "scan_out\[$number\]"
  if {[$block findNet $out_name] ne "NULL"} {
    set out_name scan_out_$number
  }
  set out_net [odb::dbNet_create $block $out_name]
  $scan_out connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$number]
  [$out_buffer findITerm A] connect $chain_net
  [$out_buffer findITerm Y] connect $out_net
  place_at_port $out_buffer $scan_out
}

# legalize the port buffers
detailed_placement
check_placement -verbose
global_connect
check_supplies

# report the chains, with wire from port to port
file mkdir $build_dir/reports
set list_file [open $build_dir/reports/scan_chains.txt w]
puts $list_file "# chain position instance output"
dict for {number order} $chains {
  set previous [centre [$block findInst scan_in_buffer_$number]]
  set length 0
  set position 0
  foreach flop $order {
    set here [centre [$block findInst [lindex $flop 0]]]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
    puts $list_file "$number $position [lindex $flop 0] QN"
    incr position
  }
  set here [centre [$block findInst scan_out_buffer_$number]]
  set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
  puts [format "chain %d: %s, %d flops, first %s, last %s, %.0f um" $number [dict get $chain_domains $number] \
    [llength $order] [lindex $order 0 0] [lindex $order end 0] [expr {double($length) / $dbu}]]
}
close $list_file

write_db $build_dir/scanned.odb
