source [file join [file dirname [info script]] .. scripts open.tcl]
open_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# slices, memories and their sizes
set slices {}
set counters {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[string match {u_slice[0-3]} $name]} {
    dict set slices [string index $name end] $inst
  } elseif {[string match {u_tag_table[./]u_ram} $name]} {
    set tag_table $inst
  } elseif {[string match {u_counter[0-3][./]u_ram} $name]} {
    lappend counters $inst
  }
}
if {[dict size $slices] != 4 || [llength $counters] != 4 || ![info exists tag_table]} {
  error "expected four slices, a tag table and four counter memories"
}
proc size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size [dict get $slices 0]] slice_width slice_height
lassign [size $tag_table] tag_width tag_height
lassign [size [lindex $counters 0]] counter_width counter_height

# Slice rows on either side of the spine, the two rows apart by the channel
# and centred in height. Every port edge faces the spine and the pin groups
# face the channel.
set west_width [expr {$tag_width + $tag_band_width + $counter_width + 4 * $macro_halo}]
set west_column [expr {$core_left + $west_width + $macro_halo}]
set east_column [expr {$core_right - $macro_halo - $slice_width}]
set south_row [expr {($core_bottom + $core_top - $row_channel) / 2 - $slice_height}]
set north_row [expr {$south_row + $slice_height + $row_channel}]
place_macro -macro_name [[dict get $slices 1] getName] -location [list $east_column $north_row] -orientation R0
place_macro -macro_name [[dict get $slices 0] getName] -location [list $west_column $north_row] -orientation MY
place_macro -macro_name [[dict get $slices 3] getName] -location [list $east_column $south_row] -orientation MX
place_macro -macro_name [[dict get $slices 2] getName] -location [list $west_column $south_row] -orientation R180

# tag table against the west edge, mirrored so its pins face east
set middle [expr {($core_bottom + $core_top) / 2}]
set x [expr {$core_left + $macro_halo}]
place_macro -macro_name [$tag_table getName] -location [list $x [expr {$middle - $tag_height / 2}]] -orientation MY

# counter memories in one column, pins facing the tag table across the band
set x [expr {$x + $tag_width + 2 * $macro_halo + $tag_band_width}]
set y [expr {$middle - 2 * $counter_height}]
foreach inst $counters {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set y [expr {$y + $counter_height}]
}

# halos kept free of cells
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat [dict values $slices] [list $tag_table] $counters] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

save_stage 2_2_macros.odb
