include = "signoff/ppe_top.limits.toml"
design = "designs/ppe_top.json"

[files]
synth = "build/ppe_top/1_synth.v"
def = "build/ppe_top/final.def"
gds = "build/ppe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside, released through the two-flop synchronizer at the west end"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizer is off the chains and rst_n is held inactive by the tester"
