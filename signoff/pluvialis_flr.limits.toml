kind = "block"
kit = "asap7"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 4.0, fakeregfile_128x64 = 1.5 }

[timing]
# longest bound on a crossing in any mode: one test-clock period, which the
# scan enable needs in shift; the functional crossing bound of one core
# period is set in the functional constraints
max_delay_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "qsc_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "flr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_live_per_kcycle"
min = 990

[[goal]]
figure = "bench_idle_read_latency"
max = 9

[[goal]]
figure = "bench_worst_scrub_pass_cycles"
max = 1024

[[goal]]
figure = "die_area_um2"
max = 100000
