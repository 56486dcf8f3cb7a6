include = ["signoff/pluvialis_flr.limits.toml", "signoff/pluvialis_flr.bumps.toml"]
design = "designs/pluvialis_flr_eco.json"
patience = 4

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[frozen]
start = "build/pluvialis_flr/final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "netlist and logic: the ECO adds the UNDERFLOW_FUNC register with its load enable and read-mux terms and connects them to existing nets; clock_tree: the new registers are new sinks of the core clock tree; base_layers: the new cells are placed in the base layers"

# twice the estimates of the Pluvialis-FLR Specification, section ECO of release 1.3
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "nets_rerouted"
max = 330

# release 1.4's later slice and spine clocks cost no power against release 1.3's ECO'd top (R10)
[[goal]]
figure = "power_mw"
max = 181.9

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.sv"]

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

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "ERROR, the only writable register, takes write data bits 2 to 0, and a write ignores the other bits, so synthesis keeps no flop for them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_req", "u_status.apb_ack", "u_sequencer.qsc_ack_ready"]
reason = "APB handshake: the request enters the core, and the acknowledgement and the core's alive flag return to the APB side, each through two stages; synthesis merged the alive flag with an equal register of the sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_q"]
to = ["u_status.error_q", "u_status.response_q", "u_status.underflow_func_q"]
reason = "address and write data held on the APB side while the synchronized request is high; a write that clears ERROR bit 0 also enables the load of UNDERFLOW_FUNC"

[[crossing]]
scheme = "qualified"
from = ["u_status.response_q"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "read data held by the core until the synchronized acknowledgement loads it on the APB side"
