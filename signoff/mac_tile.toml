include = "signoff/mac_tile.limits.toml"
design = "designs/mac_tile.json"

[files]
synth = "build/mac_tile/synth/mac_tile.v"
def = "build/mac_tile/final/mac_tile.def"
gds = "build/mac_tile/final/mac_tile.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/mac_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile_shift.sdc"]

# Scan inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, and the chains are stitched after the first global placement"

# Port budgets of the tile, as its SDC derives them from the top's hub registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
