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

# Counter memories in one column, pins facing the tag table across the band.
# Two stand below the channel's mouth and two above it, a row apart, because
# the memories block M2 to M4 and the mouth carries every wire between the
# band and the spine.
set x [expr {$x + $tag_width + 2 * $macro_halo + $tag_band_width}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set channel_bottom [expr {$south_row + $slice_height}]
set locations [list [expr {$channel_bottom - 2 * $counter_height - $row_height}] \
  [expr {$channel_bottom - $counter_height}] $north_row [expr {$north_row + $counter_height + $row_height}]]
foreach inst $counters y $locations {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Rows are cut at every macro and halo before the fixed registers go in,
# because a row that holds a placed cell is left whole, and its supply rails
# then run through the memories beside the channel.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The registers that face the slices' scrub and statistics pins (the
# sequencer's scrub requests and dones, the status block's retry and pass
# inputs) are fixed in the west band at the channel's height, against the
# gap in the counter column, so that their wires to the slices run along the
# channel. Placed freely, they sat level with a slice, and their wires
# crossed it. A fixed cell cannot move when repair resizes it, so each gets
# a slot as wide as the widest scan flop.
set band_left [expr {$core_left + $tag_width + 2 * $macro_halo}]
set band_right [expr {$x - $macro_halo}]
set channel_bottom [expr {$south_row + $slice_height}]
set channel_top $north_row
set names [lsort -dictionary [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[[$inst getMaster] isSequential] && ([string match {u_sequencer.scrub_*} $name]
    || [string match {u_status.retry_q*} $name] || [string match {u_status.pass_done_q*} $name]
    || [string match {u_status.pass_cycles_q*} $name]) ? $name : [continue]}
}]]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  set origin [$row getOrigin]
  set y [expr {[lindex $origin 1] / double($dbu)}]
  set box [$row getBBox]
  expr {$y >= $channel_bottom && $y + $row_height <= $channel_top
    && [$box xMin] < round($band_right * $dbu) && [$box xMax] >= round($band_right * $dbu)
    ? [list [lindex $origin 1] $row] : [continue]}
}]]
set site_step [[[lindex $rows 0 1] getSite] getWidth]
set slot 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {SDFH*} [$master getName]]} {
      set slot [expr {max($slot, [$master getWidth])}]
    }
  }
}
set row_index 0
set right [expr {round($band_right * $dbu)}]
foreach name $names {
  set inst [$block findInst $name]
  set width $slot
  lassign [lindex $rows $row_index] y row
  set left [expr {$right - $width}]
  set left [expr {$left - ($left - [lindex [$row getOrigin] 0]) % $site_step}]
  if {$left < round($band_left * $dbu)} {
    incr row_index
    if {$row_index >= [llength $rows]} {
      error "the registers facing the slices do not fit beside the channel"
    }
    lassign [lindex $rows $row_index] y row
    set right [expr {round($band_right * $dbu)}]
    set left [expr {$right - $width}]
    set left [expr {$left - ($left - [lindex [$row getOrigin] 0]) % $site_step}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  set right $left
}
puts "registers facing the slices fixed beside the channel: [llength $names] in [expr {$row_index + 1}] rows"

# halos kept free of cells
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat [dict values $slices] [list $tag_table] $counters] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The channel between the slice rows is kept for the wiring from the west
# band to the spine. The soft blockage keeps global placement out of it,
# while repair buffers may still go there.
set channel_bottom [expr {round(($south_row + $slice_height + $macro_halo) * $dbu)}]
set channel_top [expr {round(($north_row - $macro_halo) * $dbu)}]
foreach left [list $west_column $east_column] {
  set blockage [odb::dbBlockage_create $block [expr {round(($left - $macro_halo) * $dbu)}] $channel_bottom \
    [expr {round(($left + $slice_width + $macro_halo) * $dbu)}] $channel_top]
  $blockage setSoft
}

save_stage 2_2_macros.odb
