source [file join [file dirname [info script]] open.tcl]
open_stage 3_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# slow corner timing at placement, by group
estimate_parasitics -placement
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
file mkdir [file join $build_dir reports]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > [file join $build_dir reports place_setup.rpt]
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max
report_tns
report_design_area

save_stage 3_3_detail.odb
write_verilog [file join $build_dir 3_3_detail.v]
