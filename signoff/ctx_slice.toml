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

# The slice's port budgets: half of the period on each side of a pin, counted from the mean
# clock arrival, as derived in the constraints.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# memories of the rest of the RTL, which the top's bench simulates around the slice
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
