include = "signoff/fno_tile.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fno_tile/synth/fno_tile.v"
def = "build/fno_tile/final/fno_tile.def"
gds = "build/fno_tile/final/fno_tile.gds"

# TIMING MODES
[[mode]]
name = "func"
sdc = ["constraints/fno_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fno_tile_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

