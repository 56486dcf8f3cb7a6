source [file join [file dirname [info script]] .. scripts open.tcl]
open_stage [file join $build_dir synth.v]

source [file join $flow_dir scripts scan_swap.tcl]

# cell, macro and slice areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib asap7sc7p5t_28_$::env(PRIMARY_VT_TAG)_1x_220121a] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set blocked_area [expr {$blocked_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    dict set macro_size [$master getName] [list $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
lassign [dict get $macro_size ctx_slice] slice_width slice_height
lassign [dict get $macro_size fakeram7_2048x39] tag_width tag_height
lassign [dict get $macro_size fakeregfile_128x64] counter_width counter_height

# Smallest outline at the aspect ratio that seats the cells at the target
# utilization, no narrower than the west band, two slices and a spine of
# the planned width or as wide as the port group that enters it, and no
# lower than two slice rows with the channel between them.
set core_area [expr {$blocked_area + $cell_area / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set west_width [expr {$tag_width + $tag_band_width + $counter_width + 4 * $macro_halo}]
set pins_per_um 0.0
foreach layer $pin_layers {
  set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set pins_per_um [expr {$pins_per_um + $dbu / (2.0 * $pitch)}]
}
set spine_min [expr {max($spine_width, [llength [get_ports ctx_*]] / $pins_per_um)}]
set core_width [expr {max($core_width, $west_width + 2 * ($slice_width + 2 * $macro_halo) + $spine_min)}]
set core_width [expr {ceil($core_width / (8 * $site_width)) * 8 * $site_width}]
set core_height [expr {max($core_width * $core_aspect, 2 * $slice_height + $row_channel)}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
puts [format "cell area %.1f um2, slices and macros with halos %.1f um2" $cell_area $blocked_area]
puts [format "core %.3f x %.3f um, free %.1f um2" $core_width $core_height \
  [expr {$core_width * $core_height - $blocked_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# tie cells next to their loads
foreach {cell pin} {TIELOx1 L TIEHIx1 H} {
  set tie_cell ${cell}_ASAP7_75t_$::env(PRIMARY_VT_TAG)
  set library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout $library/$tie_cell/$pin
}
remove_buffers

save_stage 2_1_floorplan.odb
