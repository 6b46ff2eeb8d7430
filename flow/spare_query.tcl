# tsmon spare cell query

# Return the nearest spare of a kind (nand2, nor2, inv, aoi21, oai21, xor2, ao22, buf, sdf) to a
# point in um whose output is still open, or an empty string. Source it in a session that holds
# the database, for example: source flow/spare_query.tcl; nearest_spare nand2 120.5 88.0
proc nearest_spare {kind x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output_pin [expr {$kind eq "sdf" ? "QN" : "Y"}]
  set best ""
  set best_distance Inf
  foreach inst [$block getInsts] {
    if {![regexp {^spare_.+_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> found] || $found ne $kind} {
      continue
    }
    if {[[$inst findITerm $output_pin] getNet] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  return $best
}
