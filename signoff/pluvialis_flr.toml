include = ["signoff/pluvialis_flr.limits.toml", "signoff/pluvialis_flr.bumps.toml"]
design = "designs/pluvialis_flr.json"
patience = 4

[files]
synth = "build/pluvialis_flr/synth.v"
odb = "build/pluvialis_flr/final.odb"
gds = "build/pluvialis_flr/final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ctx_slice"
lef = "build/ctx_slice/views/ctx_slice.lef"
gds = "build/ctx_slice/final.gds"
lib = { slow = "build/ctx_slice/views/ctx_slice_slow.lib", typical = "build/ctx_slice/views/ctx_slice_typical.lib", fast = "build/ctx_slice/views/ctx_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pluvialis_flr.func.sdc", "constraints/pluvialis_flr.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pluvialis_flr.shift.sdc", "constraints/pluvialis_flr.scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds the scan enable and test mode low"
