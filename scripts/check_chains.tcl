# tsmon scan chain check

# Run as: openroad -exit -no_splash scripts/check_chains.tcl, with ODB naming a stitched database and
# CHAIN_LIST the chain list, by default reports/scan_chains.txt beside the database.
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back through buffers, inverters and clock gates to a port or to the first other cell,
# counting inverters on the way.
proc clock_source {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst $inversions]
    }
  }
}

# The domain is the port behind the functional input of the clock mux.
proc clock_domain {flop} {
  global domain_of_net
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return unclocked
  }
  set name [$net getName]
  if {![info exists domain_of_net($name)]} {
    set domain_of_net($name) unknown
    lassign [clock_source $net] kind source
    if {$kind eq "cell" && [string match *clock_mux.mux [$source getName]]} {
      lassign [clock_source [[$source findITerm A1] getNet]] kind port
      if {$kind eq "port"} {
        set domain_of_net($name) $port
      }
    }
  }
  return $domain_of_net($name)
}

proc first_stage {name} {
  return [regexp {(^|\.)meta(\\\[[0-9]+\\\])?\$} $name]
}

# Follow a net forward through buffers and inverters to scan inputs and scan outputs, counting
# inversions on the way.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

proc run_checks {} {
  global env

  # read the database and the chain list beside it
  source flow/settings.tcl
  set odb_file [expr {[info exists env(ODB)] ? $env(ODB) : "$build_dir/scanned.odb"}]
  set list_file [expr {[info exists env(CHAIN_LIST)] ? $env(CHAIN_LIST) : "[file dirname $odb_file]/reports/scan_chains.txt"}]
  puts "checking $odb_file against $list_file"
  foreach file [list $odb_file $list_file] {
    if {![file exists $file]} {
      error "$file does not exist"
    }
  }
  read_db $odb_file
  set block [ord::get_db_block]
  set listed {}
  set listed_inversions {}
  set channel [open $list_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> number position name output]} {
      dict lappend listed $number $name
      if {$output eq "QN"} {
        dict incr listed_inversions $number
      }
    }
  }
  close $channel

  # collect the scan flops, and the spare flops apart
  set scan_flops {}
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops $inst
    } else {
      dict set scan_flops [$inst getName] 0
    }
  }

  # trace each chain from scan_in through SI and QN to scan_out
  set chain_domains {0 rx_clk0 1 rx_clk1 2 rx_clk2 3 rx_clk3 4 ring_clk 5 core_clk 6 core_clk 7 core_clk}
  set broken {}
  set lengths {}
  set chains {}
  set inversions_of {}
  foreach {number domain} $chain_domains {
    set order {}
    set inverted 0
    set port [$block findBTerm "scan_in\[$number\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set ending ""
    while {$ending eq ""} {
      if {$net eq "NULL"} {
        set ending "open net after [llength $order] flops"
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set ending "[llength $loads] scan loads after [llength $order] flops"
        break
      }
      lassign [lindex $loads 0] kind object inversions
      incr inverted $inversions
      if {$kind eq "port"} {
        set ending [expr {$object eq "scan_out\[$number\]" ? "ok" : "reaches $object"}]
        break
      }
      set name [$object getName]
      if {![dict exists $scan_flops $name]} {
        set ending "reaches $name, which is not a scan flop"
      } elseif {[dict get $scan_flops $name]} {
        set ending "reaches $name a second time"
      } else {
        dict incr scan_flops $name
        lappend order $name
        incr inverted
        set net [[$object findITerm QN] getNet]
      }
    }
    if {$ending ne "ok"} {
      lappend broken "chain $number: $ending"
    }
    dict set chains $number $order
    dict set inversions_of $number $inverted
    lappend lengths [llength $order]
  }
  report chains [expr {![llength $broken]}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 3] {; }] : "8 chains from scan_in to scan_out, lengths [join $lengths { }]"}]

  # find scan flops left off the chains
  set missing [dict keys [dict filter $scan_flops value 0]]
  report flops_on_chains [expr {![llength $missing]}] \
    "[dict size $scan_flops] scan flops, [llength $missing] on no chain [lrange $missing 0 2]"

  # Check that the spare flops stay off the chains, with SI and SE tied low.
  set stray_spares {}
  foreach inst $spare_flops {
    foreach pin {SI SE} {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
      if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend stray_spares [$inst getName]/$pin
      }
    }
  }
  report spares_off_chains [expr {![llength $stray_spares]}] \
    "[llength $spare_flops] spare flops, [llength $stray_spares] scan pins not tied low [lrange $stray_spares 0 2]"

  # check the domain of every flop on each chain
  set mixed {}
  dict for {number order} $chains {
    set expected [dict get $chain_domains $number]
    foreach name $order {
      set domain [clock_domain [$block findInst $name]]
      if {$domain ne $expected} {
        lappend mixed "chain $number ($expected) holds $name in $domain"
        break
      }
    }
  }
  report chain_domains [expr {![llength $mixed]}] \
    [expr {[llength $mixed] ? [join [lrange $mixed 0 3] {; }] : "chains 0 to 3 in rx_clk0 to rx_clk3, 4 in ring_clk, 5 to 7 in core_clk"}]

  # check the last flop of each chain
  set ends {}
  dict for {number order} $chains {
    if {[llength $order] && [first_stage [lindex $order end]]} {
      lappend ends "chain $number ends on [lindex $order end]"
    }
  }
  report chain_ends [expr {![llength $ends]}] \
    [expr {[llength $ends] ? [join $ends {; }] : "no chain ends on a synchronizer first stage"}]

  # trace every scan enable to the scan_en port
  set stray {}
  foreach name [dict keys $scan_flops] {
    set net [[[$block findInst $name] findITerm SE] getNet]
    set source [expr {$net eq "NULL" ? {none open 0} : [clock_source $net]}]
    if {[lrange $source 0 1] ne {port scan_en} || [lindex $source 2] % 2} {
      lappend stray $name
    }
  }
  report scan_enable [expr {![llength $stray]}] \
    "[llength $stray] scan flops with SE not on scan_en [lrange $stray 0 2]"

  # compare the chain list with the database
  set differing {}
  dict for {number order} $chains {
    if {![dict exists $listed $number] || [dict get $listed $number] ne $order} {
      lappend differing $number
    } elseif {([dict get $listed_inversions $number] - [dict get $inversions_of $number]) % 2} {
      lappend differing $number
    }
  }
  report chain_list [expr {![llength $differing]}] \
    [expr {[llength $differing] ? "chains $differing differ from $list_file in order or inversions" : "$list_file matches the database in order and inversions"}]
}

if {[catch run_checks message]} {
  puts "FAIL check_chains: cannot run: $message"
  exit 1
}
puts "check_chains: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
