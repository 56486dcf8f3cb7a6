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
