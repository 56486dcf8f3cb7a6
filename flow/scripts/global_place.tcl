source [file join [file dirname [info script]] open.tcl]
open_stage 2_5_pdn.odb

buffer_ports
global_placement -timing_driven -density $place_density
source [file join $flow_dir scripts scan_stitch.tcl]

# supplies of the port buffers and of the buffers that timing-driven
# placement keeps
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global.odb
