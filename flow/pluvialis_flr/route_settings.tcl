# clock tree
set held_clock_pins {u_tag_table.u_ram/clk u_counter*.u_ram/wclk u_counter*.u_ram/rclk}
set macro_clock_lead 3
set macro_clock_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_span 40.0
set clock_branch_reach 80.0
set clock_tree_options {}

# stages by which the slices' clock pins and the spine's clock gate are
# clocked after the tree's balance point, about 10 ps each at FF
set boundary_delay_buffer BUFx12f_ASAP7_75t_L
set boundary_delay_stages 4
set spine_clock_gate u_router.u_spine_gate.u_icg

# port registers of these ports, this far from the mean at SS at placement
# (ps), are hung from a nearby branch within the reach (um)
set clock_port_groups {ctx_* qsc_* flr_* dma_*}
set clock_late_limit 30.0
set rehang_reach 60.0
set clock_stage_delay 18.0

# timing repair margins, in ps
set setup_margin 15
set hold_margin 12

# after routing: test ports that the flow's constraints hold, repaired too,
# and a new global route of every net around the repaired cells
set repair_held_ports {test_mode 0}
set eco_route_all 1

# after routing, a second repair under the shift mode's constraints
set final_input 5_4_shift_eco.odb

# routing, with M8 and M9 left to the supply mesh
set min_routing_layer M2
set max_routing_layer M7
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# fill, without decap, whose metal can break spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
