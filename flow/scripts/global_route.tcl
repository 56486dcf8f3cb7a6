source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir $level route_settings.tcl]

set ::clock_tree_built 1
set ::env(FLOW_CORNERS) "slow fast"
open_stage 4_3_shift.odb -defer
set_propagated_clock [all_clocks]

# routing layers and their reserved capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir [file join $build_dir reports]
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $build_dir reports congestion.rpt]

# repair with global-route parasitics
estimate_parasitics -global_routing
read_port_budgets
repair_design {*}$design_margins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build_dir reports congestion_repair_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build_dir reports congestion_repair_timing.rpt]
check_placement -verbose

# the kit's technology file has no antenna rules, so this reports only
check_antennas

estimate_parasitics -global_routing
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > [file join $build_dir reports global_route_setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > [file join $build_dir reports global_route_hold.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_1_global_route.odb
