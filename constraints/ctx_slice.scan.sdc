source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl

# Scan ports. The top's side of each starts or ends at a scan port of the
# top, which keeps half of the mode's period outside, so the slice's budget is
# that half and the top's route to the pin: 181 ps to scan_in (R10, with the
# slices clocked 65 ps later at SS; R13's took 205 ps), 261 ps from scan_out
# and 1,534 ps to scan_en at SS in the worst placement, and a guard of 20 ps,
# or 100 ps for the scan enable's tree. The scan_in hold budget leaves R13's
# top 2 ps at FF against -25 ps, less the guard.
set half_period [expr {0.5 * [get_property [get_clocks clk] period]}]
set outside_setup [port_reference clk max]
set outside_hold [port_reference clk min]
set_input_delay {*}$outside_setup -max [expr {$half_period + 225}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside_hold -add_delay -min -40 [get_ports {scan_in[*]}]
set_input_delay {*}$outside_setup -max [expr {$half_period + 1635}] [get_ports {scan_en}]
set_input_delay {*}$outside_hold -add_delay -min 40 [get_ports {scan_en}]
set_input_delay {*}$outside_setup -max $half_period [get_ports {test_mode}]
set_input_delay {*}$outside_hold -add_delay -min -20 [get_ports {test_mode}]
set_output_delay {*}$outside_setup -max [expr {$half_period + 285}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside_hold -add_delay -min 20 [get_ports {scan_out[*]}]
