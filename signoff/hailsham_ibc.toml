include = "signoff/hailsham_ibc.limits.toml"
design = "design.json"

[files]
synth = "build/hailsham_ibc/synth.v"
def = "build/hailsham_ibc/final/hailsham_ibc.def"
gds = "build/hailsham_ibc/final/hailsham_ibc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports are idle in functional operation; they get half a period on the clock of their chain.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 20 chains after the floorplan"
