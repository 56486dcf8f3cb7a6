source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir $level route_settings.tcl]

# The functional constraints hold the scan enable low, so its net gets no
# buffer tree there and the shift paths no hold repair. Both are done here,
# under the shift mode's constraints.
set flow_sdc [lmap sdc $flow_sdc {string map {.func. .shift.} $sdc}]
set ::clock_tree_built 1
set ::env(FLOW_CORNERS) "slow fast"
open_stage 4_2_repair.odb -defer
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_port_budgets

repair_design {*}$design_margins
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_design_area

save_stage 4_3_shift.odb
