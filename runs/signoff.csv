name,figure,value
ctx_slice,bench_idle_read_latency,8
ctx_slice,bench_live_per_kcycle,1000
ctx_slice,bench_single_slice_per_kcycle,1000
ctx_slice,bench_worst_scrub_pass_cycles,1024
ctx_slice,cell_area_um2,2739.33
ctx_slice,core_area_um2,13644.8
ctx_slice,die_area_um2,14155.4
ctx_slice,excepted_endpoints,0
ctx_slice,exceptions,1
ctx_slice,hold_slack_ns,0.012491
ctx_slice,period_ns,1.176
ctx_slice,power_mw,35.4805
ctx_slice,setup_slack_ns,0.018299
ctx_slice,synth_cells,12374
ctx_slice,timed_endpoints,23131
ctx_slice,wire_length_um,169539
pluvialis_flr,bench_idle_read_latency,8
pluvialis_flr,bench_live_per_kcycle,1000
pluvialis_flr,bench_single_slice_per_kcycle,1000
pluvialis_flr,bench_worst_scrub_pass_cycles,1024
pluvialis_flr,cell_area_um2,6118.74
pluvialis_flr,core_area_um2,97589.2
pluvialis_flr,die_area_um2,98957.4
pluvialis_flr,excepted_endpoints,540
pluvialis_flr,exceptions,15
pluvialis_flr,hold_slack_ns,0.0121
pluvialis_flr,max_delays_ns,11.176
pluvialis_flr,period_ns,1.176
pluvialis_flr,power_mw,181.771
pluvialis_flr,setup_slack_ns,0.064525
pluvialis_flr,synth_cells,31929
pluvialis_flr,timed_endpoints,47835
pluvialis_flr,wire_length_um,343875
pluvialis_flr_eco,bench_idle_read_latency,8
pluvialis_flr_eco,bench_live_per_kcycle,1000
pluvialis_flr_eco,bench_single_slice_per_kcycle,1000
pluvialis_flr_eco,bench_worst_scrub_pass_cycles,1024
pluvialis_flr_eco,cell_area_um2,6127.76
pluvialis_flr_eco,core_area_um2,97589.2
pluvialis_flr_eco,die_area_um2,98957.4
pluvialis_flr_eco,excepted_endpoints,584
pluvialis_flr_eco,exceptions,15
pluvialis_flr_eco,hold_slack_ns,0.011807
pluvialis_flr_eco,max_delays_ns,11.176
pluvialis_flr_eco,period_ns,1.176
pluvialis_flr_eco,power_mw,181.776
pluvialis_flr_eco,setup_slack_ns,0.064458
pluvialis_flr_eco,synth_cells,31885
pluvialis_flr_eco,timed_endpoints,47890
pluvialis_flr_eco,wire_length_um,346306
