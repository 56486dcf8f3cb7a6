source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir $level route_settings.tcl]

set ::clock_tree_built 1
open_stage 5_1_global_route.odb
set_propagated_clock [all_clocks]

file mkdir [file join $build_dir reports]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc [file join $build_dir reports route_drc.rpt] -drc_report_iter_step 5 -verbose 1
check_antennas
if {![design_is_routed]} {
  error "nets are left unrouted"
}

save_stage 5_2_detail_route.odb
