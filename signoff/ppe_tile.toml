include = "signoff/ppe_tile.limits.toml"
design = "designs/ppe_tile.json"

[files]
synth = "build/ppe_tile/1_synth.v"
def = "build/ppe_tile/final.def"
gds = "build/ppe_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_tile_shift.sdc"]

# The tile's bench is the top's, so the top's SRAM needs its model here too.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched by location after global placement"
