# tsmon flow settings

# design and kit
set design tsmon
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads 4

# macros
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64}
set macro_counts {fakeram_256x128 4 fakeram_256x64 4 fakeram_32x46 1 fakeregfile_64x64 4 fakeregfile_128x64 1}

# Liberty of one corner, standard cells before macros so that ps and fF stay the units
proc corner_libs {corner vts} {
  global lib_dir macro_masters
  set files {}
  foreach vt $vts {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_*.lib.gz]
    lappend files {*}[glob $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_*.lib.gz]
    lappend files {*}[glob $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_*.lib.gz]
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_*.lib.gz]
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# synthesis
set synth_corner SS
set synth_vts {L R}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFHQNV* DFFHQNH*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# implementation libraries, SLVT for repair only
set impl_vts {L R SL}
set impl_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFHQN* DFFLQN*}
set slvt_share_max 0.35

# outline: the placed area projected from synthesis fills 53% of the L
# cell area of synth.v at the slow corner, from reports/synth_stat.txt
set synth_cell_area_um2 12807.0
set placed_growth 1.25
set hold_buffers 5000
set hold_buffer_area_um2 0.0729
set utilization 0.53
set notch_width_share [expr {1.0 / 3.0}]
set notch_height_share 0.40
set outline_aspect 1.15
set core_margin 1.35
set row_height 0.27
set site_width 0.054
set manufacturing_grid 0.001

# macro sizes and area from the kit's LEF
set macro_area_um2 0.0
foreach {macro count} $macro_counts {
  set lef [open $lef_dir/$macro.lef]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> macro_width macro_height
  close $lef
  dict set macro_size $macro [list $macro_width $macro_height]
  set macro_area_um2 [expr {$macro_area_um2 + $count * $macro_width * $macro_height}]
}

# tap cells: one every 25 um in each row, two end caps, from the library whose site the rows use
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set tap_area_um2 0.02916

# bounding box of the L
set placed_area_um2 [expr {$placed_growth * $synth_cell_area_um2 + $hold_buffers * $hold_buffer_area_um2 + $macro_area_um2}]
set l_area_um2 [expr {$placed_area_um2 / $utilization}]
set box_area_um2 [expr {$l_area_um2 / (1.0 - $notch_width_share * $notch_height_share)}]
set rows_estimate [expr {sqrt($box_area_um2 / $outline_aspect) / $row_height}]
set taps_estimate [expr {$rows_estimate * (sqrt($box_area_um2 * $outline_aspect) / $tap_distance + 2)}]
set box_area_um2 [expr {$box_area_um2 + $taps_estimate * $tap_area_um2 / $utilization}]

# floorplan regions
set west_band_width 45.0
set eb_pin_channel 10.0
set centre_channel_width 18.0
set centre_pair_gap 2.0
set macro_gap 2.0
set south_strip_height 40.0
set column_width [lindex [dict get $macro_size fakeram_256x128] 0]
set column_height [expr {[lindex [dict get $macro_size fakeram_256x128] 1] + $macro_gap + [lindex [dict get $macro_size fakeram_256x64] 1]}]
set centre_width [expr {4 * $column_width + 2 * $centre_channel_width + $centre_pair_gap}]

# The west arm must hold the west band, the elastic buffer pin channel and the centre columns.
set west_arm_width_min [expr {2 * $core_margin + $west_band_width + $eb_pin_channel + $centre_width + $macro_gap}]
set die_width [expr {max(sqrt($box_area_um2 * $outline_aspect), $west_arm_width_min / (1.0 - $notch_width_share))}]
set die_height [expr {$box_area_um2 / $die_width}]

# snap the outline to whole rows and sites
set die_height [expr {ceil(($die_height - 2 * $core_margin) / $row_height) * $row_height + 2 * $core_margin}]
set die_width [expr {ceil(($die_width - 2 * $core_margin) / $site_width) * $site_width + 2 * $core_margin}]
set notch_x [expr {$core_margin + round(($die_width * (1.0 - $notch_width_share) - $core_margin) / $site_width) * $site_width}]
set notch_y [expr {$core_margin + round(($die_height * (1.0 - $notch_height_share) - $core_margin) / $row_height) * $row_height}]

# pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_depth 0.2

# macro halos and pin-edge room for hold buffers
set macro_halo 2.0
set pin_edge_room 4.0
set pin_edge_room_density 30

# power grid
set rail_pitch 0.54
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set cut_pitch_m6_m7 {0.078 0.078}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# clock trees
set clock_root_mux_cell AO22x2_ASAP7_75t_SL
set clock_root_inset 2.0
set clock_trunk_cell BUFx24_ASAP7_75t_SL
set clock_trunk_levels 4
set clock_tap_cell BUFx16f_ASAP7_75t_SL
# The strongest ICG, since a gate of up to 24 registers drives them without a leaf buffer.
set clock_gate_cell ICGx8DC_ASAP7_75t_SL
set clock_delay_cell BUFx4_ASAP7_75t_SL
set clock_balance_step 35.0
set clock_balance_passes 4

# global placement
set place_density 0.60
set repair_passes 10

# placed timing
set timing_corner SS
set report_paths 20
