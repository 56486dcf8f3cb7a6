# constraints
set flow_sdc {constraints/ctx_slice.func.sdc constraints/ctx_slice.scan.sdc}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# floorplan
set core_utilization 0.53
set core_margin 1.08
set port_band_width 14.0
set macro_halo 2.0
set pair_channel 8.0
set tap_distance 25

# Pins on one horizontal layer: M4 and M6 tracks cannot both stay aligned
# when the top mirrors the slice about the x axis.
set pin_layers {M4}
set pin_span 0.5

# scan chains and their clocks
set scan_chain_clocks {{0 clk} {1 clk} {2 clk} {3 clk}}

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.62
