source [file join [file dirname [info script]] .. scripts open.tcl]
open_stage 2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
      if {$port ni $names} {
        lappend names $port
      }
    }
  }
  return $names
}

# Spread pins evenly from one end of a stretch of an edge to the other,
# alternating layers; place_pin snaps each to a track of its layer.
proc place_group {names edge from to layers} {
  global tech dbu die_top
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_top] ; set size [list $width [expr {8 * $width}]] }
      south { set location [list $along 0] ; set size [list $width [expr {8 * $width}]] }
      west { set location [list 0 $along] ; set size [list [expr {8 * $width}] $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}
suppress_message PPL 70

# spine and west band, from the placed slices and memories
set spine_left 0
set spine_right 1e9
set band_right 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match {u_slice[02]} [$inst getName]]} {
    set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
    set band_right [expr {min($band_right, [$box xMin] / double($dbu))}]
  } elseif {[string match {u_slice[13]} [$inst getName]]} {
    set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
  } elseif {[string match {u_tag_table[./]u_ram} [$inst getName]]} {
    set tag_bottom [expr {[$box yMin] / double($dbu)}]
    set tag_top [expr {[$box yMax] / double($dbu)}]
    set west_right [expr {[$box xMax] / double($dbu)}]
  }
}

# north: quiesce messages at the west end, the context port over the spine
place_group [port_names {qsc_*}] north [expr {[$die xMin] / double($dbu) + 2.0}] $west_right $pin_layers
place_group [port_names {ctx_req_* ctx_rsp_*}] north $spine_left $spine_right $pin_layers

# west: FLR and DMA ports over the tag table, reaching its band on M6
place_group [port_names {flr_* dma_*}] west $tag_bottom $tag_top $west_pin_layers

# South: APB below the west band, where the status registers read the
# sequencer and the DMA tracker, and clocks, resets and test over the spine.
# With APB over the spine, the status read mux sat there and its inputs
# from the west band crossed the slices, which no horizontal layer can.
set apb [port_names {apb_*}]
place_group $apb south [expr {[$die xMin] / double($dbu) + 2.0}] [expr {$band_right - 2.0}] $pin_layers
set south [concat $apb [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}]]
place_group [lrange $south [llength $apb] end] south $spine_left $spine_right $pin_layers

set placed [llength [concat [port_names {qsc_* ctx_* flr_* dma_*}] $south]]
if {$placed != [llength [get_ports *]]} {
  error "pin groups cover $placed of [llength [get_ports *]] ports"
}

save_stage 2_3_pins.odb
