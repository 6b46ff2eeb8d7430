# Kit views for OpenROAD sessions

proc read_kit_lefs {} {
  global lef_dir impl_vts macro_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $impl_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
}

# The kit's Liberty has output pins with timing groups, which OpenSTA reports and skips.
proc read_kit_libs {corner} {
  global impl_vts
  suppress_message STA 1212
  foreach lib [corner_libs $corner $impl_vts] {
    read_liberty $lib
  }
}

# after linking: barred cells and the kit's wire estimates
proc set_kit_rules {} {
  global impl_dont_use platform_dir
  set_dont_use [get_lib_cells $impl_dont_use]
  source $platform_dir/setRC.tcl
}

# Stop when a constraint names nothing or an endpoint is left unconstrained.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set found [string trim [sta::redirect_string_end]]
  if {$found ne ""} {
    puts $found
    error "check_setup found problems"
  }
}

# Stop when a cell's supply pin is not on a supply net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  puts "supplies: every supply pin is connected"
}

# Return the pins of a clock's network from its port: buffers, gates, muxes and the clock pins of
# registers and macros.
proc clock_network_pins {clock_name} {
  global macro_masters
  set visited [dict create]
  set pins {}
  set nets [list [get_nets $clock_name]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock] || [get_property $cell ref_name] in $macro_masters} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne "" && ![dict exists $visited [get_full_name $output]]} {
          dict set visited [get_full_name $output] 1
          lappend pins $output
          lappend nets $output_net
        }
      }
    }
  }
  return $pins
}
