# constraints
set flow_sdc {constraints/pluvialis_flr.func.sdc constraints/pluvialis_flr.scan.sdc}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# floorplan
set core_utilization 0.55
set core_aspect [expr {3.0 / 4.0}]
set core_margin 1.08
set row_channel 10.8

# The spine carries the request fan-out, the return buffers and the north
# port registers, about 4,200 um2 of cells, and every wire between them and
# the slices. At 21 um it was filled beyond the placement density and spilled
# cells into the channel and the margins, whose wires then crossed the slices.
set spine_width 40.0
set tag_band_width 20.0
set macro_halo 2.0
set tap_distance 25

# pins
set pin_layers {M5 M7}
set west_pin_layers {M6}

# scan chains and their clocks
set scan_chain_clocks {{0 clk} {1 clk} {2 clk} {3 apb_clk}}

# routing
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.65

# Slew and capacitance margins of every design repair, in percent. The
# request nets from the spine to the four slices detour round the slices'
# blockages: routed, they reached 433 ps where the repair stage had taken
# them for 320 or less, and up to 65% over the placement estimate (R6).
set design_margins {-slew_margin 30 -cap_margin 20}

# The slice's budget views come in pairs, one for each corner
# (flow/scripts/views.tcl): the max copy, whose outputs are late by their
# setup slack, times the late paths, and the min copy, whose outputs are early
# by their hold slack, the early ones. The corner's library list names the max
# copy; the min copy beside it is read with it.
if {[llength [info commands flow_read_liberty]] == 0} {
  rename read_liberty flow_read_liberty
  proc read_liberty {args} {
    set file [lindex $args end]
    if {![string match *_budget_max.lib $file]} {
      return [flow_read_liberty {*}$args]
    }
    set options [lrange $args 0 end-1]
    set min_file [string range $file 0 end-[string length max.lib]]min.lib
    flow_read_liberty {*}$options -max $file
    flow_read_liberty {*}$options -min $min_file
  }
}
