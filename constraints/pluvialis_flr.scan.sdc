source /opt/signoff/sdc.tcl

# scan ports, half of the mode's clock period
set scan_budget [expr {0.5 * [get_property [get_clocks clk] period]}]
set core_scan_inputs {}
foreach port [get_ports {scan_in[*] scan_en test_mode}] {
  if {[get_full_name $port] ne "scan_in\[3\]"} {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[3\]"} {
    lappend core_scan_outputs $port
  }
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# chain 3 holds the APB registers and shifts on apb_clk
set apb_scan_budget [expr {0.5 * [get_property [get_clocks apb_clk] period]}]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[3]}]
