source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl

# core clock
set clk_period 1176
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

# functional mode holds scan shift off; the shift mode times the scan enable
set_case_analysis 0 [get_ports scan_en]

# Port budgets, counted from the slice register nearest the mean arrival.
# Each pin group's budget comes from the top's side measured in flat timing
# of release 1.3 (R10) in its worst placement, with the slices' clock pins
# clocked 34 ps (FF) and 65 ps (SS) later by the top's tree since release 1.4
# and the spine registers 38 and 75 ps later, less a guard of 15 ps on hold
# and 20 ps on setup for the top's next layout, rounded to 5 ps against the
# slice (Pluvialis-FLR Specification, section Port budgets).
# Setup keeps half of the period on the top's side: its request and return
# routes use at most 432 ps of it.
set top_side [expr {0.5 * $clk_period}]
set outside_setup [port_reference clk max]
set outside_hold [port_reference clk min]

# request inputs: the top's side had 49 ps against the earlier -20 ps at FF,
# and the spine's clock moves 4 ps more than the slices'
set_input_delay {*}$outside_setup -max $top_side [get_ports {req_*}]
set_input_delay {*}$outside_hold -add_delay -min 15 [get_ports {req_*}]

# scrub requests, from the sequencer's registers: 147 ps against -20 ps at
# FF, less the later slice clock, capped where no input needs a hold buffer
set_input_delay {*}$outside_setup -max $top_side [get_ports {scrub_req_*}]
set_input_delay {*}$outside_hold -add_delay -min 40 [get_ports {scrub_req_*}]

# reset, from the top's synchronizer: 81 ps against -20 ps at FF, less the
# later slice clock
set_input_delay {*}$outside_setup -max $top_side [get_ports {rst_n}]
set_input_delay {*}$outside_hold -add_delay -min 10 [get_ports {rst_n}]

# Credit and response outputs. The top captures them in registers clocked up
# to 60 ps after the reference at FF (its return buffers and credit
# counters): the top's side needed 35 ps (FF) and 63 ps (SS) for crd_*, and
# 30 and 69 ps for rsp_*, more than the earlier -20 ps, of which the later
# slice clock gives 34 and 65 ps.
set_output_delay {*}$outside_setup -max $top_side [get_ports {rsp_* crd_*}]
set_output_delay {*}$outside_hold -add_delay -min -40 [get_ports {crd_* rsp_*}]

# scrub dones and status outputs, whose top side the later slice clock helps
set_output_delay {*}$outside_setup -max $top_side [get_ports {scrub_done_* stat_*}]
set_output_delay {*}$outside_hold -add_delay -min 0 [get_ports {scrub_done_*}]
set_output_delay {*}$outside_hold -add_delay -min -5 [get_ports {stat_*}]
