source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir $level route_settings.tcl]

# Port budgets follow the built tree, so the constraints are read again with
# it in place, at both corners.
set ::clock_tree_built 1
set ::env(FLOW_CORNERS) "slow fast"
open_stage 4_1_cts.odb -defer
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_port_budgets

repair_design {*}$design_margins
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_2_repair.odb
