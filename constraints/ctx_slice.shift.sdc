source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl

# core clock, shifted at the test clock rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The scan enable is left free rather than held high: OpenSTA passes no
# clock edge through an ICG whose SE is held at 1, which would leave every
# gated register untimed. Shift and capture paths are both timed at the
# test clock rate.

# port budgets: half of the test clock period for setup, and the hold
# budgets of the functional mode, whose reasons hold at any period
set top_side [expr {0.5 * $clk_period}]
set outside_setup [port_reference clk max]
set outside_hold [port_reference clk min]

# request, scrub and reset inputs
set_input_delay {*}$outside_setup -max $top_side [get_ports {req_* scrub_req_* rst_n}]
set_input_delay {*}$outside_hold -add_delay -min 10 [get_ports {req_*}]
set_input_delay {*}$outside_hold -add_delay -min 40 [get_ports {scrub_req_*}]
set_input_delay {*}$outside_hold -add_delay -min -10 [get_ports {rst_n}]

# response, credit, scrub and status outputs
set_output_delay {*}$outside_setup -max $top_side [get_ports {rsp_* crd_* scrub_done_* stat_*}]
set_output_delay {*}$outside_hold -add_delay -min -65 [get_ports {crd_*}]
set_output_delay {*}$outside_hold -add_delay -min -50 [get_ports {rsp_*}]
set_output_delay {*}$outside_hold -add_delay -min 0 [get_ports {scrub_done_*}]
set_output_delay {*}$outside_hold -add_delay -min -5 [get_ports {stat_*}]
