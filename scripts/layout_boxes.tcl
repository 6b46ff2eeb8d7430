# Dump the outline and instance boxes for the layout picture

set odb_file $::env(ODB)
set out_file $::env(BOXES)
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_file w]

# die and the notch blockage
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    puts $out "notch [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}

# every placed instance with the first level of its name
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  if {[[$inst getMaster] isEndCap] || [string match "TAP*" [[$inst getMaster] getName]]} {
    set kind tap
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    set kind clock
  }
  if {[string match spare_* $name]} {
    set kind [expr {[string match *_sdf_* $name] ? "spare_flop" : "spare"}]
  }
  regexp {^([^.]+)} $name -> unit
  puts $out "$kind $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
puts "layout boxes written to $out_file"
