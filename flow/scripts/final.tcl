source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir $level route_settings.tcl]

set ::clock_tree_built 1
open_stage [expr {[info exists final_input] ? $final_input : "5_3_eco.odb"}] -defer

# fill and decap in the gaps of the rows
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage final.odb
write_verilog [file join $build_dir final.v]
file mkdir [file join $build_dir orfs results]
write_def [file join $build_dir orfs results 6_final.def]

# timing with extracted parasitics, slow corner
set_propagated_clock [all_clocks]
# extraction alone does not annotate timing, so the SPEF is read back
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]
read_port_budgets
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > [file join $build_dir reports final_setup.rpt]
report_worst_slack -max
report_tns
report_clock_skew
report_design_area
