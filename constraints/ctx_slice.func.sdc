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
# in its worst placement, in the worse of two layouts: release 1.3's (R10),
# with the slices' clock pins clocked 34 ps (FF) and 65 ps (SS) later and
# the spine registers 38 and 75 ps later as the top's tree does since
# release 1.4, and R13's, which does so. A guard of 15 ps on hold and 20 ps
# on setup is left for the top's next layout, and each is rounded to 5 ps
# against the slice (Pluvialis-FLR Specification, section Port budgets).
# Setup keeps half of the period on the top's side, a little more for rsp_*.
set top_side [expr {0.5 * $clk_period}]
set outside_setup [port_reference clk max]
set outside_hold [port_reference clk min]

# request inputs: 13 ps to spare against +15 ps at FF in R13
set_input_delay {*}$outside_setup -max $top_side [get_ports {req_*}]
set_input_delay {*}$outside_hold -add_delay -min 10 [get_ports {req_*}]

# scrub requests, from the sequencer's registers: 147 ps against -20 ps at
# FF, less the later slice clock, capped where no input needs a hold buffer
set_input_delay {*}$outside_setup -max $top_side [get_ports {scrub_req_*}]
set_input_delay {*}$outside_hold -add_delay -min 40 [get_ports {scrub_req_*}]

# reset, from the top's synchronizer, whose register R13's tree clocked
# 81 ps before the reference at FF: 4 ps short of +10 ps there
set_input_delay {*}$outside_setup -max $top_side [get_ports {rst_n}]
set_input_delay {*}$outside_hold -add_delay -min -10 [get_ports {rst_n}]

# Credit and response outputs. The top captures them in registers clocked up
# to 60 ps after the reference at FF (its return buffers and credit
# counters): R10's top needed 35 ps (FF) and 63 ps (SS) for crd_*, and 30
# and 69 ps for rsp_*, more than the earlier -20 ps, of which the later slice
# clock gives 34 and 65 ps; R13's needed 9 ps (crd_*, SS) more than -40 ps,
# and left 7 ps (rsp_*, SS).
set_output_delay {*}$outside_setup -max $top_side [get_ports {crd_*}]
set_output_delay {*}$outside_setup -max [expr {$top_side + 5}] [get_ports {rsp_*}]
set_output_delay {*}$outside_hold -add_delay -min -65 [get_ports {crd_*}]
set_output_delay {*}$outside_hold -add_delay -min -50 [get_ports {rsp_*}]

# scrub dones and status outputs, whose top side the later slice clock helps
set_output_delay {*}$outside_setup -max $top_side [get_ports {scrub_done_* stat_*}]
set_output_delay {*}$outside_hold -add_delay -min 0 [get_ports {scrub_done_*}]
set_output_delay {*}$outside_hold -add_delay -min -5 [get_ports {stat_*}]
