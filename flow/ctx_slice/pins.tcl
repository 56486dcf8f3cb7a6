source [file join [file dirname [info script]] .. scripts open.tcl]
open_stage 2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Every pin is on the west edge, which faces the spine in the R0 frame, in
# the south part of it, which the top turns toward the channel between the
# slice rows. Responses and credits come first from the south end, then the
# clock and test pins, then the requests.
set order {
  rsp_valid rsp_tag* rsp_data* crd_* stat_* scrub_done_*
  clk rst_n scan_en test_mode scan_in* scan_out*
  scrub_req_* req_valid req_write req_table* req_func* req_tag* req_data*
}
set names {}
foreach pattern $order {
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
    if {$port ni $names} {
      lappend names $port
    }
  }
}
if {[llength $names] != [llength [get_ports *]]} {
  error "pin order covers [llength $names] of [llength [get_ports *]] ports"
}

# alternate layers along the span, snapped to the tracks by place_pin
suppress_message PPL 70
set span [expr {$pin_span * $core_height}]
set step [expr {$span / [llength $names]}]
set index 0
foreach name $names {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set tech_layer [$tech findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set y [expr {$core_bottom + ($index + 0.5) * $step}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] \
    -pin_size [list [expr {8 * $width}] $width] -force_to_die_boundary -placed_status
  incr index
}

save_stage 2_3_pins.odb
