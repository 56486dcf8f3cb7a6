# clock tree
set held_clock_pins {u_bank*.u_ram/clk}
set macro_clock_lead 3
set macro_clock_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_span 40.0
set clock_tree_options {}

# Timing repair margins, in ps. Hold inside the slice reads a few ps worse
# in flat timing than alone, and extraction took 7 ps from the margin of 8.
set setup_margin 15
set hold_margin 15

# routing
set min_routing_layer M2
set max_routing_layer M6
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2}

# fill, without decap, whose metal can break spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
