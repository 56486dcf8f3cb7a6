source [file join [file dirname [info script]] .. scripts open.tcl]
open_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[[ord::get_db] findLib asap7sc7p5t_28_$::env(PRIMARY_VT_TAG)_1x_220121a] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# snap to the site grid, rounding toward the core's south-west corner
proc snap {value pitch origin} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# memories by master
set pairs {}
set column {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match {u_bank*[./]u_ram} [$inst getName]]} continue
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend pairs $inst }
    fakeram_256x64 { lappend column $inst }
  }
}
if {[llength $pairs] != 4 || [llength $column] != 2} {
  error "expected four 256x128 and two 256x64 banks, found [llength $pairs] and [llength $column]"
}
set pair_master [[lindex $pairs 0] getMaster]
set pair_width [expr {[$pair_master getWidth] / double($dbu)}]
set pair_height [expr {[$pair_master getHeight] / double($dbu)}]
set column_master [[lindex $column 0] getMaster]
set column_width [expr {[$column_master getWidth] / double($dbu)}]
set column_height [expr {[$column_master getHeight] / double($dbu)}]

# Queue context pair against the east edge, MSI-X pair beside it. In each
# pair the west macro is mirrored, so both pin edges face the channel.
set macro_bottom [snap [expr {$core_top - $macro_halo - $pair_height}] $row_height $core_bottom]
set east [expr {$core_right - $macro_halo}]
foreach {west_bank east_bank} $pairs {
  set x [snap [expr {$east - $pair_width}] $site_width $core_left]
  place_macro -macro_name [$east_bank getName] -location [list $x $macro_bottom] -orientation R0
  set x [snap [expr {$x - $pair_channel - $pair_width}] $site_width $core_left]
  place_macro -macro_name [$west_bank getName] -location [list $x $macro_bottom] -orientation MY
  set east [expr {$x - 2 * $macro_halo}]
}

# Translation macros stacked in one column, pins toward the ports. One row
# is left between them: abutted, the lowest pin of the upper macro stands
# closer to the lower macro's M4 obstruction than the spacing rule allows.
set x [snap [expr {$east - $column_width}] $site_width $core_left]
set y [expr {$macro_bottom - $row_height}]
foreach inst [lreverse $column] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set y [expr {$y + $column_height + $row_height}]
}

# halos kept free of cells
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $pairs $column] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

save_stage 2_2_macros.odb
