source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl

# core clock, shifted at the test clock rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock, asynchronous to the core
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan shift bypasses the reset synchronizers, so both resets are held
# inactive, as the tester holds them while it shifts. The scan enable is
# left free rather than held high: OpenSTA passes no clock edge through an
# ICG whose SE is held at 1, which would leave every gated register untimed,
# so shift and capture paths are both timed at the test clock rate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n apb_rst_n}]

set core_setup [port_reference clk max {u_slice*}]
set core_hold [port_reference clk min {u_slice*}]
set apb_setup [port_reference apb_clk max {u_slice*}]
set apb_hold [port_reference apb_clk min {u_slice*}]

# every functional port at half of its clock's period
set core_inputs [get_ports {ctx_req_valid ctx_req_write ctx_req_table[*] ctx_req_func[*] ctx_req_tag[*]
  ctx_req_wdata[*] ctx_rsp_ready qsc_req_ready qsc_ack_valid qsc_ack_func[*]
  flr_req_valid flr_req_func[*] flr_done_ready
  dma_evt_valid dma_evt_cpl dma_evt_tag[*] dma_evt_func[*] dma_evt_queue[*]}]
set core_outputs [get_ports {ctx_req_ready ctx_rsp_valid ctx_rsp_tag[*] ctx_rsp_data[*]
  qsc_req_valid qsc_req_func[*] qsc_ack_ready flr_req_ready flr_done_valid flr_done_func[*]
  dma_evt_ready dma_cpl_valid dma_cpl_tag[*] dma_cpl_func[*] dma_cpl_queue[*] dma_cpl_drop}]
set_input_delay {*}$core_setup -max [expr {0.5 * $clk_period}] $core_inputs
set_input_delay {*}$core_hold -add_delay -min 0 $core_inputs
set_output_delay {*}$core_setup -max [expr {0.5 * $clk_period}] $core_outputs
set_output_delay {*}$core_hold -add_delay -min 0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_setup -max [expr {0.5 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_hold -add_delay -min 0 $apb_inputs
set_output_delay {*}$apb_setup -max [expr {0.5 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_hold -add_delay -min 0 $apb_outputs

# both resets, held inactive above
set crossing_bound 1176
set_input_delay {*}$core_setup -max 0 [get_ports rst_n]
set_input_delay {*}$core_hold -add_delay -min 0 [get_ports rst_n]
set_input_delay {*}$apb_setup -max 0 [get_ports apb_rst_n]
set_input_delay {*}$apb_hold -add_delay -min 0 [get_ports apb_rst_n]

# APB transfers cross by a four-phase handshake with held data and two-flop
# synchronizers, so a crossing path needs to settle within one functional
# core period and has no hold relation between the two clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# The scan enable is budgeted against clk in the scan constraints. The tester
# changes it only while both clocks are stopped, so its paths into the APB
# registers are a settling time of one test period, with no hold relation.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]
