include = "signoff/ctx_slice.limits.toml"
design = "designs/ctx_slice.json"

[files]
synth = "build/ctx_slice/synth.v"
odb = "build/ctx_slice/final.odb"
gds = "build/ctx_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ctx_slice.func.sdc", "constraints/ctx_slice.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctx_slice.shift.sdc", "constraints/ctx_slice.scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds the scan enable and test mode low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset already synchronized from the top, so it has no reset bypass; the pin keeps the test interface of the partition complete"

# The slice's port budgets, counted from the register nearest the mean
# arrival, as derived in the constraints: each entry is the loosest that the
# SDC may set (its -min at most the first figure, its -max at least the second),
# and the named ones hold a pin group to its own budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.040, 0.588]
output_ns = [0.020, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.010, 0.588]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.010, 0.588]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.040, 0.813]

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [-0.065, 0.588]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [-0.050, 0.593]

[[timing.port]]
name = "scrub_done_*"
modes = ["func"]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [-0.005, 0.588]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.020, 0.873]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.4, 50.0]
output_pct = [0.2, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_pct = [0.1, 50.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [-0.1, 50.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [-0.4, 52.25]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.4, 66.35]

[[timing.port]]
name = "crd_*"
modes = ["shift"]
output_pct = [-0.65, 50.0]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_pct = [-0.5, 50.0]

[[timing.port]]
name = "scrub_done_*"
modes = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_pct = [-0.05, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.2, 52.85]

# Release 1.4 recovers the hold buffers that the input budgets cost, and
# spends none of it: the slice's cell area stays within release 1.3's (R9)
[[goal]]
figure = "cell_area_um2"
max = 2796.55

# memories of the rest of the RTL, which the top's bench simulates around the slice
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
