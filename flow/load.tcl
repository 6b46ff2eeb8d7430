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
