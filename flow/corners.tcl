# Slow and fast corners for the stages after placement

# Read the slow and fast views, so that setup is repaired at SS and hold at FF.
proc read_kit_corners {} {
  global impl_vts
  define_corners SS FF
  suppress_message STA 1212
  foreach corner {SS FF} {
    # The kit's FF view of the RVT simple cells is a later release under two names, one a link
    # to the other, so read it once.
    foreach lib [corner_libs $corner $impl_vts] {
      if {![string match *_250407.lib* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Read the functional constraints with the tree built, and free scan_en, since repair_design leaves
# the net of a constant unrepaired and the scan_en net reaches every scan flop. Freeing it adds no
# timing endpoint: the scan inputs are timed with scan_en held at 0 as well.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
}

# Print the worst setup and hold slack over both corners, and the total.
proc report_corner_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
