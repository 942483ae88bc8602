include = "signoff/npu_cluster.limits.toml"
design = "designs/npu_cluster.json"

[vars]
tile_views = "build/mac_tile/views"
tile_final = "build/mac_tile/final"

[files]
synth = "build/npu_cluster/synth/npu_cluster.v"
def = "build/npu_cluster/final/npu_cluster.def"
gds = "build/npu_cluster/final/npu_cluster.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/npu_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npu_cluster_shift.sdc"]

# The hardened tile, by the views of its own run
[[macro]]
name = "mac_tile"
lef = "$tile_views/mac_tile.lef"
gds = "$tile_final/mac_tile.gds"
lib = { slow = "$tile_views/mac_tile_ss.lib", typical = "$tile_views/mac_tile_tt.lib", fast = "$tile_views/mac_tile_ff.lib" }

# The kit's SRAMs, simulated by the project's models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# Scan inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, and the chains are stitched after the first global placement"

# Bump feed points for the static drop
# The SoC's bumps over the cluster sit on a 25 um grid centred on the die. VDD bumps take the sites of
# even column and even row, VSS bumps those of odd column and odd row, so each rail repeats every
# 50 um and the rails are staggered by 25 um in both directions. Each bump has a 24 um pad, and its
# current enters the M9 straps of its rail under the pad, at five points along each strap.
[power]
mode = "func"
# Feed points begin: written by make npu_cluster-bumps from the placed grid
sources.VDD = [
    ["M9", 19.515, 3.515],
    ["M9", 19.515, 9.515],
    ["M9", 19.515, 15.515],
    ["M9", 19.515, 21.515],
    ["M9", 9.515, 3.515],
    ["M9", 9.515, 9.515],
    ["M9", 9.515, 15.515],
    ["M9", 9.515, 21.515],
    ["M9", 19.515, 47.515],
    ["M9", 19.515, 53.515],
    ["M9", 19.515, 59.515],
    ["M9", 19.515, 65.515],
    ["M9", 19.515, 71.515],
    ["M9", 9.515, 47.515],
    ["M9", 9.515, 53.515],
    ["M9", 9.515, 59.515],
    ["M9", 9.515, 65.515],
    ["M9", 9.515, 71.515],
    ["M9", 19.515, 97.515],
    ["M9", 19.515, 103.515],
    ["M9", 19.515, 109.515],
    ["M9", 19.515, 115.515],
    ["M9", 19.515, 121.515],
    ["M9", 9.515, 97.515],
    ["M9", 9.515, 103.515],
    ["M9", 9.515, 109.515],
    ["M9", 9.515, 115.515],
    ["M9", 9.515, 121.515],
    ["M9", 19.515, 147.515],
    ["M9", 19.515, 153.515],
    ["M9", 19.515, 159.515],
    ["M9", 19.515, 165.515],
    ["M9", 19.515, 171.515],
    ["M9", 9.515, 147.515],
    ["M9", 9.515, 153.515],
    ["M9", 9.515, 159.515],
    ["M9", 9.515, 165.515],
    ["M9", 9.515, 171.515],
    ["M9", 19.515, 197.515],
    ["M9", 19.515, 203.515],
    ["M9", 19.515, 209.515],
    ["M9", 19.515, 215.515],
    ["M9", 19.515, 221.515],
    ["M9", 9.515, 197.515],
    ["M9", 9.515, 203.515],
    ["M9", 9.515, 209.515],
    ["M9", 9.515, 215.515],
    ["M9", 9.515, 221.515],
    ["M9", 19.515, 247.515],
    ["M9", 19.515, 253.515],
    ["M9", 19.515, 259.515],
    ["M9", 19.515, 265.515],
    ["M9", 19.515, 271.515],
    ["M9", 9.515, 247.515],
    ["M9", 9.515, 253.515],
    ["M9", 9.515, 259.515],
    ["M9", 9.515, 265.515],
    ["M9", 9.515, 271.515],
    ["M9", 69.515, 3.515],
    ["M9", 69.515, 9.515],
    ["M9", 69.515, 15.515],
    ["M9", 69.515, 21.515],
    ["M9", 59.515, 3.515],
    ["M9", 59.515, 9.515],
    ["M9", 59.515, 15.515],
    ["M9", 59.515, 21.515],
    ["M9", 49.515, 3.515],
    ["M9", 49.515, 9.515],
    ["M9", 49.515, 15.515],
    ["M9", 49.515, 21.515],
    ["M9", 69.515, 47.515],
    ["M9", 69.515, 53.515],
    ["M9", 69.515, 59.515],
    ["M9", 69.515, 65.515],
    ["M9", 69.515, 71.515],
    ["M9", 59.515, 47.515],
    ["M9", 59.515, 53.515],
    ["M9", 59.515, 59.515],
    ["M9", 59.515, 65.515],
    ["M9", 59.515, 71.515],
    ["M9", 49.515, 47.515],
    ["M9", 49.515, 53.515],
    ["M9", 49.515, 59.515],
    ["M9", 49.515, 65.515],
    ["M9", 49.515, 71.515],
    ["M9", 69.515, 97.515],
    ["M9", 69.515, 103.515],
    ["M9", 69.515, 109.515],
    ["M9", 69.515, 115.515],
    ["M9", 69.515, 121.515],
    ["M9", 59.515, 97.515],
    ["M9", 59.515, 103.515],
    ["M9", 59.515, 109.515],
    ["M9", 59.515, 115.515],
    ["M9", 59.515, 121.515],
    ["M9", 49.515, 97.515],
    ["M9", 49.515, 103.515],
    ["M9", 49.515, 109.515],
    ["M9", 49.515, 115.515],
    ["M9", 49.515, 121.515],
    ["M9", 69.515, 147.515],
    ["M9", 69.515, 153.515],
    ["M9", 69.515, 159.515],
    ["M9", 69.515, 165.515],
    ["M9", 69.515, 171.515],
    ["M9", 59.515, 147.515],
    ["M9", 59.515, 153.515],
    ["M9", 59.515, 159.515],
    ["M9", 59.515, 165.515],
    ["M9", 59.515, 171.515],
    ["M9", 49.515, 147.515],
    ["M9", 49.515, 153.515],
    ["M9", 49.515, 159.515],
    ["M9", 49.515, 165.515],
    ["M9", 49.515, 171.515],
    ["M9", 69.515, 197.515],
    ["M9", 69.515, 203.515],
    ["M9", 69.515, 209.515],
    ["M9", 69.515, 215.515],
    ["M9", 69.515, 221.515],
    ["M9", 59.515, 197.515],
    ["M9", 59.515, 203.515],
    ["M9", 59.515, 209.515],
    ["M9", 59.515, 215.515],
    ["M9", 59.515, 221.515],
    ["M9", 49.515, 197.515],
    ["M9", 49.515, 203.515],
    ["M9", 49.515, 209.515],
    ["M9", 49.515, 215.515],
    ["M9", 49.515, 221.515],
    ["M9", 69.515, 247.515],
    ["M9", 69.515, 253.515],
    ["M9", 69.515, 259.515],
    ["M9", 69.515, 265.515],
    ["M9", 69.515, 271.515],
    ["M9", 59.515, 247.515],
    ["M9", 59.515, 253.515],
    ["M9", 59.515, 259.515],
    ["M9", 59.515, 265.515],
    ["M9", 59.515, 271.515],
    ["M9", 49.515, 247.515],
    ["M9", 49.515, 253.515],
    ["M9", 49.515, 259.515],
    ["M9", 49.515, 265.515],
    ["M9", 49.515, 271.515],
    ["M9", 119.515, 3.515],
    ["M9", 119.515, 9.515],
    ["M9", 119.515, 15.515],
    ["M9", 119.515, 21.515],
    ["M9", 109.515, 3.515],
    ["M9", 109.515, 9.515],
    ["M9", 109.515, 15.515],
    ["M9", 109.515, 21.515],
    ["M9", 99.515, 3.515],
    ["M9", 99.515, 9.515],
    ["M9", 99.515, 15.515],
    ["M9", 99.515, 21.515],
    ["M9", 119.515, 47.515],
    ["M9", 119.515, 53.515],
    ["M9", 119.515, 59.515],
    ["M9", 119.515, 65.515],
    ["M9", 119.515, 71.515],
    ["M9", 109.515, 47.515],
    ["M9", 109.515, 53.515],
    ["M9", 109.515, 59.515],
    ["M9", 109.515, 65.515],
    ["M9", 109.515, 71.515],
    ["M9", 99.515, 47.515],
    ["M9", 99.515, 53.515],
    ["M9", 99.515, 59.515],
    ["M9", 99.515, 65.515],
    ["M9", 99.515, 71.515],
    ["M9", 119.515, 97.515],
    ["M9", 119.515, 103.515],
    ["M9", 119.515, 109.515],
    ["M9", 119.515, 115.515],
    ["M9", 119.515, 121.515],
    ["M9", 109.515, 97.515],
    ["M9", 109.515, 103.515],
    ["M9", 109.515, 109.515],
    ["M9", 109.515, 115.515],
    ["M9", 109.515, 121.515],
    ["M9", 99.515, 97.515],
    ["M9", 99.515, 103.515],
    ["M9", 99.515, 109.515],
    ["M9", 99.515, 115.515],
    ["M9", 99.515, 121.515],
    ["M9", 119.515, 147.515],
    ["M9", 119.515, 153.515],
    ["M9", 119.515, 159.515],
    ["M9", 119.515, 165.515],
    ["M9", 119.515, 171.515],
    ["M9", 109.515, 147.515],
    ["M9", 109.515, 153.515],
    ["M9", 109.515, 159.515],
    ["M9", 109.515, 165.515],
    ["M9", 109.515, 171.515],
    ["M9", 99.515, 147.515],
    ["M9", 99.515, 153.515],
    ["M9", 99.515, 159.515],
    ["M9", 99.515, 165.515],
    ["M9", 99.515, 171.515],
    ["M9", 119.515, 197.515],
    ["M9", 119.515, 203.515],
    ["M9", 119.515, 209.515],
    ["M9", 119.515, 215.515],
    ["M9", 119.515, 221.515],
    ["M9", 109.515, 197.515],
    ["M9", 109.515, 203.515],
    ["M9", 109.515, 209.515],
    ["M9", 109.515, 215.515],
    ["M9", 109.515, 221.515],
    ["M9", 99.515, 197.515],
    ["M9", 99.515, 203.515],
    ["M9", 99.515, 209.515],
    ["M9", 99.515, 215.515],
    ["M9", 99.515, 221.515],
    ["M9", 119.515, 247.515],
    ["M9", 119.515, 253.515],
    ["M9", 119.515, 259.515],
    ["M9", 119.515, 265.515],
    ["M9", 119.515, 271.515],
    ["M9", 109.515, 247.515],
    ["M9", 109.515, 253.515],
    ["M9", 109.515, 259.515],
    ["M9", 109.515, 265.515],
    ["M9", 109.515, 271.515],
    ["M9", 99.515, 247.515],
    ["M9", 99.515, 253.515],
    ["M9", 99.515, 259.515],
    ["M9", 99.515, 265.515],
    ["M9", 99.515, 271.515],
    ["M9", 169.515, 3.515],
    ["M9", 169.515, 9.515],
    ["M9", 169.515, 15.515],
    ["M9", 169.515, 21.515],
    ["M9", 159.515, 3.515],
    ["M9", 159.515, 9.515],
    ["M9", 159.515, 15.515],
    ["M9", 159.515, 21.515],
    ["M9", 149.515, 3.515],
    ["M9", 149.515, 9.515],
    ["M9", 149.515, 15.515],
    ["M9", 149.515, 21.515],
    ["M9", 169.515, 47.515],
    ["M9", 169.515, 53.515],
    ["M9", 169.515, 59.515],
    ["M9", 169.515, 65.515],
    ["M9", 169.515, 71.515],
    ["M9", 159.515, 47.515],
    ["M9", 159.515, 53.515],
    ["M9", 159.515, 59.515],
    ["M9", 159.515, 65.515],
    ["M9", 159.515, 71.515],
    ["M9", 149.515, 47.515],
    ["M9", 149.515, 53.515],
    ["M9", 149.515, 59.515],
    ["M9", 149.515, 65.515],
    ["M9", 149.515, 71.515],
    ["M9", 169.515, 97.515],
    ["M9", 169.515, 103.515],
    ["M9", 169.515, 109.515],
    ["M9", 169.515, 115.515],
    ["M9", 169.515, 121.515],
    ["M9", 159.515, 97.515],
    ["M9", 159.515, 103.515],
    ["M9", 159.515, 109.515],
    ["M9", 159.515, 115.515],
    ["M9", 159.515, 121.515],
    ["M9", 149.515, 97.515],
    ["M9", 149.515, 103.515],
    ["M9", 149.515, 109.515],
    ["M9", 149.515, 115.515],
    ["M9", 149.515, 121.515],
    ["M9", 169.515, 147.515],
    ["M9", 169.515, 153.515],
    ["M9", 169.515, 159.515],
    ["M9", 169.515, 165.515],
    ["M9", 169.515, 171.515],
    ["M9", 159.515, 147.515],
    ["M9", 159.515, 153.515],
    ["M9", 159.515, 159.515],
    ["M9", 159.515, 165.515],
    ["M9", 159.515, 171.515],
    ["M9", 149.515, 147.515],
    ["M9", 149.515, 153.515],
    ["M9", 149.515, 159.515],
    ["M9", 149.515, 165.515],
    ["M9", 149.515, 171.515],
    ["M9", 169.515, 197.515],
    ["M9", 169.515, 203.515],
    ["M9", 169.515, 209.515],
    ["M9", 169.515, 215.515],
    ["M9", 169.515, 221.515],
    ["M9", 159.515, 197.515],
    ["M9", 159.515, 203.515],
    ["M9", 159.515, 209.515],
    ["M9", 159.515, 215.515],
    ["M9", 159.515, 221.515],
    ["M9", 149.515, 197.515],
    ["M9", 149.515, 203.515],
    ["M9", 149.515, 209.515],
    ["M9", 149.515, 215.515],
    ["M9", 149.515, 221.515],
    ["M9", 169.515, 247.515],
    ["M9", 169.515, 253.515],
    ["M9", 169.515, 259.515],
    ["M9", 169.515, 265.515],
    ["M9", 169.515, 271.515],
    ["M9", 159.515, 247.515],
    ["M9", 159.515, 253.515],
    ["M9", 159.515, 259.515],
    ["M9", 159.515, 265.515],
    ["M9", 159.515, 271.515],
    ["M9", 149.515, 247.515],
    ["M9", 149.515, 253.515],
    ["M9", 149.515, 259.515],
    ["M9", 149.515, 265.515],
    ["M9", 149.515, 271.515],
    ["M9", 219.515, 3.515],
    ["M9", 219.515, 9.515],
    ["M9", 219.515, 15.515],
    ["M9", 219.515, 21.515],
    ["M9", 209.515, 3.515],
    ["M9", 209.515, 9.515],
    ["M9", 209.515, 15.515],
    ["M9", 209.515, 21.515],
    ["M9", 199.515, 3.515],
    ["M9", 199.515, 9.515],
    ["M9", 199.515, 15.515],
    ["M9", 199.515, 21.515],
    ["M9", 219.515, 47.515],
    ["M9", 219.515, 53.515],
    ["M9", 219.515, 59.515],
    ["M9", 219.515, 65.515],
    ["M9", 219.515, 71.515],
    ["M9", 209.515, 47.515],
    ["M9", 209.515, 53.515],
    ["M9", 209.515, 59.515],
    ["M9", 209.515, 65.515],
    ["M9", 209.515, 71.515],
    ["M9", 199.515, 47.515],
    ["M9", 199.515, 53.515],
    ["M9", 199.515, 59.515],
    ["M9", 199.515, 65.515],
    ["M9", 199.515, 71.515],
    ["M9", 219.515, 97.515],
    ["M9", 219.515, 103.515],
    ["M9", 219.515, 109.515],
    ["M9", 219.515, 115.515],
    ["M9", 219.515, 121.515],
    ["M9", 209.515, 97.515],
    ["M9", 209.515, 103.515],
    ["M9", 209.515, 109.515],
    ["M9", 209.515, 115.515],
    ["M9", 209.515, 121.515],
    ["M9", 199.515, 97.515],
    ["M9", 199.515, 103.515],
    ["M9", 199.515, 109.515],
    ["M9", 199.515, 115.515],
    ["M9", 199.515, 121.515],
    ["M9", 219.515, 147.515],
    ["M9", 219.515, 153.515],
    ["M9", 219.515, 159.515],
    ["M9", 219.515, 165.515],
    ["M9", 219.515, 171.515],
    ["M9", 209.515, 147.515],
    ["M9", 209.515, 153.515],
    ["M9", 209.515, 159.515],
    ["M9", 209.515, 165.515],
    ["M9", 209.515, 171.515],
    ["M9", 199.515, 147.515],
    ["M9", 199.515, 153.515],
    ["M9", 199.515, 159.515],
    ["M9", 199.515, 165.515],
    ["M9", 199.515, 171.515],
    ["M9", 219.515, 197.515],
    ["M9", 219.515, 203.515],
    ["M9", 219.515, 209.515],
    ["M9", 219.515, 215.515],
    ["M9", 219.515, 221.515],
    ["M9", 209.515, 197.515],
    ["M9", 209.515, 203.515],
    ["M9", 209.515, 209.515],
    ["M9", 209.515, 215.515],
    ["M9", 209.515, 221.515],
    ["M9", 199.515, 197.515],
    ["M9", 199.515, 203.515],
    ["M9", 199.515, 209.515],
    ["M9", 199.515, 215.515],
    ["M9", 199.515, 221.515],
    ["M9", 219.515, 247.515],
    ["M9", 219.515, 253.515],
    ["M9", 219.515, 259.515],
    ["M9", 219.515, 265.515],
    ["M9", 219.515, 271.515],
    ["M9", 209.515, 247.515],
    ["M9", 209.515, 253.515],
    ["M9", 209.515, 259.515],
    ["M9", 209.515, 265.515],
    ["M9", 209.515, 271.515],
    ["M9", 199.515, 247.515],
    ["M9", 199.515, 253.515],
    ["M9", 199.515, 259.515],
    ["M9", 199.515, 265.515],
    ["M9", 199.515, 271.515],
    ["M9", 269.515, 3.515],
    ["M9", 269.515, 9.515],
    ["M9", 269.515, 15.515],
    ["M9", 269.515, 21.515],
    ["M9", 259.515, 3.515],
    ["M9", 259.515, 9.515],
    ["M9", 259.515, 15.515],
    ["M9", 259.515, 21.515],
    ["M9", 249.515, 3.515],
    ["M9", 249.515, 9.515],
    ["M9", 249.515, 15.515],
    ["M9", 249.515, 21.515],
    ["M9", 269.515, 47.515],
    ["M9", 269.515, 53.515],
    ["M9", 269.515, 59.515],
    ["M9", 269.515, 65.515],
    ["M9", 269.515, 71.515],
    ["M9", 259.515, 47.515],
    ["M9", 259.515, 53.515],
    ["M9", 259.515, 59.515],
    ["M9", 259.515, 65.515],
    ["M9", 259.515, 71.515],
    ["M9", 249.515, 47.515],
    ["M9", 249.515, 53.515],
    ["M9", 249.515, 59.515],
    ["M9", 249.515, 65.515],
    ["M9", 249.515, 71.515],
    ["M9", 269.515, 97.515],
    ["M9", 269.515, 103.515],
    ["M9", 269.515, 109.515],
    ["M9", 269.515, 115.515],
    ["M9", 269.515, 121.515],
    ["M9", 259.515, 97.515],
    ["M9", 259.515, 103.515],
    ["M9", 259.515, 109.515],
    ["M9", 259.515, 115.515],
    ["M9", 259.515, 121.515],
    ["M9", 249.515, 97.515],
    ["M9", 249.515, 103.515],
    ["M9", 249.515, 109.515],
    ["M9", 249.515, 115.515],
    ["M9", 249.515, 121.515],
    ["M9", 269.515, 147.515],
    ["M9", 269.515, 153.515],
    ["M9", 269.515, 159.515],
    ["M9", 269.515, 165.515],
    ["M9", 269.515, 171.515],
    ["M9", 259.515, 147.515],
    ["M9", 259.515, 153.515],
    ["M9", 259.515, 159.515],
    ["M9", 259.515, 165.515],
    ["M9", 259.515, 171.515],
    ["M9", 249.515, 147.515],
    ["M9", 249.515, 153.515],
    ["M9", 249.515, 159.515],
    ["M9", 249.515, 165.515],
    ["M9", 249.515, 171.515],
    ["M9", 269.515, 197.515],
    ["M9", 269.515, 203.515],
    ["M9", 269.515, 209.515],
    ["M9", 269.515, 215.515],
    ["M9", 269.515, 221.515],
    ["M9", 259.515, 197.515],
    ["M9", 259.515, 203.515],
    ["M9", 259.515, 209.515],
    ["M9", 259.515, 215.515],
    ["M9", 259.515, 221.515],
    ["M9", 249.515, 197.515],
    ["M9", 249.515, 203.515],
    ["M9", 249.515, 209.515],
    ["M9", 249.515, 215.515],
    ["M9", 249.515, 221.515],
    ["M9", 269.515, 247.515],
    ["M9", 269.515, 253.515],
    ["M9", 269.515, 259.515],
    ["M9", 269.515, 265.515],
    ["M9", 269.515, 271.515],
    ["M9", 259.515, 247.515],
    ["M9", 259.515, 253.515],
    ["M9", 259.515, 259.515],
    ["M9", 259.515, 265.515],
    ["M9", 259.515, 271.515],
    ["M9", 249.515, 247.515],
    ["M9", 249.515, 253.515],
    ["M9", 249.515, 259.515],
    ["M9", 249.515, 265.515],
    ["M9", 249.515, 271.515],
]
sources.VSS = [
    ["M9", 44.515, 22.515],
    ["M9", 44.515, 28.515],
    ["M9", 44.515, 34.515],
    ["M9", 44.515, 40.515],
    ["M9", 44.515, 46.515],
    ["M9", 34.515, 22.515],
    ["M9", 34.515, 28.515],
    ["M9", 34.515, 34.515],
    ["M9", 34.515, 40.515],
    ["M9", 34.515, 46.515],
    ["M9", 24.515, 22.515],
    ["M9", 24.515, 28.515],
    ["M9", 24.515, 34.515],
    ["M9", 24.515, 40.515],
    ["M9", 24.515, 46.515],
    ["M9", 44.515, 72.515],
    ["M9", 44.515, 78.515],
    ["M9", 44.515, 84.515],
    ["M9", 44.515, 90.515],
    ["M9", 44.515, 96.515],
    ["M9", 34.515, 72.515],
    ["M9", 34.515, 78.515],
    ["M9", 34.515, 84.515],
    ["M9", 34.515, 90.515],
    ["M9", 34.515, 96.515],
    ["M9", 24.515, 72.515],
    ["M9", 24.515, 78.515],
    ["M9", 24.515, 84.515],
    ["M9", 24.515, 90.515],
    ["M9", 24.515, 96.515],
    ["M9", 44.515, 122.515],
    ["M9", 44.515, 128.515],
    ["M9", 44.515, 134.515],
    ["M9", 44.515, 140.515],
    ["M9", 44.515, 146.515],
    ["M9", 34.515, 122.515],
    ["M9", 34.515, 128.515],
    ["M9", 34.515, 134.515],
    ["M9", 34.515, 140.515],
    ["M9", 34.515, 146.515],
    ["M9", 24.515, 122.515],
    ["M9", 24.515, 128.515],
    ["M9", 24.515, 134.515],
    ["M9", 24.515, 140.515],
    ["M9", 24.515, 146.515],
    ["M9", 44.515, 172.515],
    ["M9", 44.515, 178.515],
    ["M9", 44.515, 184.515],
    ["M9", 44.515, 190.515],
    ["M9", 44.515, 196.515],
    ["M9", 34.515, 172.515],
    ["M9", 34.515, 178.515],
    ["M9", 34.515, 184.515],
    ["M9", 34.515, 190.515],
    ["M9", 34.515, 196.515],
    ["M9", 24.515, 172.515],
    ["M9", 24.515, 178.515],
    ["M9", 24.515, 184.515],
    ["M9", 24.515, 190.515],
    ["M9", 24.515, 196.515],
    ["M9", 44.515, 222.515],
    ["M9", 44.515, 228.515],
    ["M9", 44.515, 234.515],
    ["M9", 44.515, 240.515],
    ["M9", 44.515, 246.515],
    ["M9", 34.515, 222.515],
    ["M9", 34.515, 228.515],
    ["M9", 34.515, 234.515],
    ["M9", 34.515, 240.515],
    ["M9", 34.515, 246.515],
    ["M9", 24.515, 222.515],
    ["M9", 24.515, 228.515],
    ["M9", 24.515, 234.515],
    ["M9", 24.515, 240.515],
    ["M9", 24.515, 246.515],
    ["M9", 44.515, 272.515],
    ["M9", 44.515, 278.515],
    ["M9", 44.515, 284.515],
    ["M9", 44.515, 290.515],
    ["M9", 34.515, 272.515],
    ["M9", 34.515, 278.515],
    ["M9", 34.515, 284.515],
    ["M9", 34.515, 290.515],
    ["M9", 24.515, 272.515],
    ["M9", 24.515, 278.515],
    ["M9", 24.515, 284.515],
    ["M9", 24.515, 290.515],
    ["M9", 94.515, 22.515],
    ["M9", 94.515, 28.515],
    ["M9", 94.515, 34.515],
    ["M9", 94.515, 40.515],
    ["M9", 94.515, 46.515],
    ["M9", 84.515, 22.515],
    ["M9", 84.515, 28.515],
    ["M9", 84.515, 34.515],
    ["M9", 84.515, 40.515],
    ["M9", 84.515, 46.515],
    ["M9", 74.515, 22.515],
    ["M9", 74.515, 28.515],
    ["M9", 74.515, 34.515],
    ["M9", 74.515, 40.515],
    ["M9", 74.515, 46.515],
    ["M9", 94.515, 72.515],
    ["M9", 94.515, 78.515],
    ["M9", 94.515, 84.515],
    ["M9", 94.515, 90.515],
    ["M9", 94.515, 96.515],
    ["M9", 84.515, 72.515],
    ["M9", 84.515, 78.515],
    ["M9", 84.515, 84.515],
    ["M9", 84.515, 90.515],
    ["M9", 84.515, 96.515],
    ["M9", 74.515, 72.515],
    ["M9", 74.515, 78.515],
    ["M9", 74.515, 84.515],
    ["M9", 74.515, 90.515],
    ["M9", 74.515, 96.515],
    ["M9", 94.515, 122.515],
    ["M9", 94.515, 128.515],
    ["M9", 94.515, 134.515],
    ["M9", 94.515, 140.515],
    ["M9", 94.515, 146.515],
    ["M9", 84.515, 122.515],
    ["M9", 84.515, 128.515],
    ["M9", 84.515, 134.515],
    ["M9", 84.515, 140.515],
    ["M9", 84.515, 146.515],
    ["M9", 74.515, 122.515],
    ["M9", 74.515, 128.515],
    ["M9", 74.515, 134.515],
    ["M9", 74.515, 140.515],
    ["M9", 74.515, 146.515],
    ["M9", 94.515, 172.515],
    ["M9", 94.515, 178.515],
    ["M9", 94.515, 184.515],
    ["M9", 94.515, 190.515],
    ["M9", 94.515, 196.515],
    ["M9", 84.515, 172.515],
    ["M9", 84.515, 178.515],
    ["M9", 84.515, 184.515],
    ["M9", 84.515, 190.515],
    ["M9", 84.515, 196.515],
    ["M9", 74.515, 172.515],
    ["M9", 74.515, 178.515],
    ["M9", 74.515, 184.515],
    ["M9", 74.515, 190.515],
    ["M9", 74.515, 196.515],
    ["M9", 94.515, 222.515],
    ["M9", 94.515, 228.515],
    ["M9", 94.515, 234.515],
    ["M9", 94.515, 240.515],
    ["M9", 94.515, 246.515],
    ["M9", 84.515, 222.515],
    ["M9", 84.515, 228.515],
    ["M9", 84.515, 234.515],
    ["M9", 84.515, 240.515],
    ["M9", 84.515, 246.515],
    ["M9", 74.515, 222.515],
    ["M9", 74.515, 228.515],
    ["M9", 74.515, 234.515],
    ["M9", 74.515, 240.515],
    ["M9", 74.515, 246.515],
    ["M9", 94.515, 272.515],
    ["M9", 94.515, 278.515],
    ["M9", 94.515, 284.515],
    ["M9", 94.515, 290.515],
    ["M9", 84.515, 272.515],
    ["M9", 84.515, 278.515],
    ["M9", 84.515, 284.515],
    ["M9", 84.515, 290.515],
    ["M9", 74.515, 272.515],
    ["M9", 74.515, 278.515],
    ["M9", 74.515, 284.515],
    ["M9", 74.515, 290.515],
    ["M9", 144.515, 22.515],
    ["M9", 144.515, 28.515],
    ["M9", 144.515, 34.515],
    ["M9", 144.515, 40.515],
    ["M9", 144.515, 46.515],
    ["M9", 134.515, 22.515],
    ["M9", 134.515, 28.515],
    ["M9", 134.515, 34.515],
    ["M9", 134.515, 40.515],
    ["M9", 134.515, 46.515],
    ["M9", 124.515, 22.515],
    ["M9", 124.515, 28.515],
    ["M9", 124.515, 34.515],
    ["M9", 124.515, 40.515],
    ["M9", 124.515, 46.515],
    ["M9", 144.515, 72.515],
    ["M9", 144.515, 78.515],
    ["M9", 144.515, 84.515],
    ["M9", 144.515, 90.515],
    ["M9", 144.515, 96.515],
    ["M9", 134.515, 72.515],
    ["M9", 134.515, 78.515],
    ["M9", 134.515, 84.515],
    ["M9", 134.515, 90.515],
    ["M9", 134.515, 96.515],
    ["M9", 124.515, 72.515],
    ["M9", 124.515, 78.515],
    ["M9", 124.515, 84.515],
    ["M9", 124.515, 90.515],
    ["M9", 124.515, 96.515],
    ["M9", 144.515, 122.515],
    ["M9", 144.515, 128.515],
    ["M9", 144.515, 134.515],
    ["M9", 144.515, 140.515],
    ["M9", 144.515, 146.515],
    ["M9", 134.515, 122.515],
    ["M9", 134.515, 128.515],
    ["M9", 134.515, 134.515],
    ["M9", 134.515, 140.515],
    ["M9", 134.515, 146.515],
    ["M9", 124.515, 122.515],
    ["M9", 124.515, 128.515],
    ["M9", 124.515, 134.515],
    ["M9", 124.515, 140.515],
    ["M9", 124.515, 146.515],
    ["M9", 144.515, 172.515],
    ["M9", 144.515, 178.515],
    ["M9", 144.515, 184.515],
    ["M9", 144.515, 190.515],
    ["M9", 144.515, 196.515],
    ["M9", 134.515, 172.515],
    ["M9", 134.515, 178.515],
    ["M9", 134.515, 184.515],
    ["M9", 134.515, 190.515],
    ["M9", 134.515, 196.515],
    ["M9", 124.515, 172.515],
    ["M9", 124.515, 178.515],
    ["M9", 124.515, 184.515],
    ["M9", 124.515, 190.515],
    ["M9", 124.515, 196.515],
    ["M9", 144.515, 222.515],
    ["M9", 144.515, 228.515],
    ["M9", 144.515, 234.515],
    ["M9", 144.515, 240.515],
    ["M9", 144.515, 246.515],
    ["M9", 134.515, 222.515],
    ["M9", 134.515, 228.515],
    ["M9", 134.515, 234.515],
    ["M9", 134.515, 240.515],
    ["M9", 134.515, 246.515],
    ["M9", 124.515, 222.515],
    ["M9", 124.515, 228.515],
    ["M9", 124.515, 234.515],
    ["M9", 124.515, 240.515],
    ["M9", 124.515, 246.515],
    ["M9", 144.515, 272.515],
    ["M9", 144.515, 278.515],
    ["M9", 144.515, 284.515],
    ["M9", 144.515, 290.515],
    ["M9", 134.515, 272.515],
    ["M9", 134.515, 278.515],
    ["M9", 134.515, 284.515],
    ["M9", 134.515, 290.515],
    ["M9", 124.515, 272.515],
    ["M9", 124.515, 278.515],
    ["M9", 124.515, 284.515],
    ["M9", 124.515, 290.515],
    ["M9", 194.515, 22.515],
    ["M9", 194.515, 28.515],
    ["M9", 194.515, 34.515],
    ["M9", 194.515, 40.515],
    ["M9", 194.515, 46.515],
    ["M9", 184.515, 22.515],
    ["M9", 184.515, 28.515],
    ["M9", 184.515, 34.515],
    ["M9", 184.515, 40.515],
    ["M9", 184.515, 46.515],
    ["M9", 174.515, 22.515],
    ["M9", 174.515, 28.515],
    ["M9", 174.515, 34.515],
    ["M9", 174.515, 40.515],
    ["M9", 174.515, 46.515],
    ["M9", 194.515, 72.515],
    ["M9", 194.515, 78.515],
    ["M9", 194.515, 84.515],
    ["M9", 194.515, 90.515],
    ["M9", 194.515, 96.515],
    ["M9", 184.515, 72.515],
    ["M9", 184.515, 78.515],
    ["M9", 184.515, 84.515],
    ["M9", 184.515, 90.515],
    ["M9", 184.515, 96.515],
    ["M9", 174.515, 72.515],
    ["M9", 174.515, 78.515],
    ["M9", 174.515, 84.515],
    ["M9", 174.515, 90.515],
    ["M9", 174.515, 96.515],
    ["M9", 194.515, 122.515],
    ["M9", 194.515, 128.515],
    ["M9", 194.515, 134.515],
    ["M9", 194.515, 140.515],
    ["M9", 194.515, 146.515],
    ["M9", 184.515, 122.515],
    ["M9", 184.515, 128.515],
    ["M9", 184.515, 134.515],
    ["M9", 184.515, 140.515],
    ["M9", 184.515, 146.515],
    ["M9", 174.515, 122.515],
    ["M9", 174.515, 128.515],
    ["M9", 174.515, 134.515],
    ["M9", 174.515, 140.515],
    ["M9", 174.515, 146.515],
    ["M9", 194.515, 172.515],
    ["M9", 194.515, 178.515],
    ["M9", 194.515, 184.515],
    ["M9", 194.515, 190.515],
    ["M9", 194.515, 196.515],
    ["M9", 184.515, 172.515],
    ["M9", 184.515, 178.515],
    ["M9", 184.515, 184.515],
    ["M9", 184.515, 190.515],
    ["M9", 184.515, 196.515],
    ["M9", 174.515, 172.515],
    ["M9", 174.515, 178.515],
    ["M9", 174.515, 184.515],
    ["M9", 174.515, 190.515],
    ["M9", 174.515, 196.515],
    ["M9", 194.515, 222.515],
    ["M9", 194.515, 228.515],
    ["M9", 194.515, 234.515],
    ["M9", 194.515, 240.515],
    ["M9", 194.515, 246.515],
    ["M9", 184.515, 222.515],
    ["M9", 184.515, 228.515],
    ["M9", 184.515, 234.515],
    ["M9", 184.515, 240.515],
    ["M9", 184.515, 246.515],
    ["M9", 174.515, 222.515],
    ["M9", 174.515, 228.515],
    ["M9", 174.515, 234.515],
    ["M9", 174.515, 240.515],
    ["M9", 174.515, 246.515],
    ["M9", 194.515, 272.515],
    ["M9", 194.515, 278.515],
    ["M9", 194.515, 284.515],
    ["M9", 194.515, 290.515],
    ["M9", 184.515, 272.515],
    ["M9", 184.515, 278.515],
    ["M9", 184.515, 284.515],
    ["M9", 184.515, 290.515],
    ["M9", 174.515, 272.515],
    ["M9", 174.515, 278.515],
    ["M9", 174.515, 284.515],
    ["M9", 174.515, 290.515],
    ["M9", 244.515, 22.515],
    ["M9", 244.515, 28.515],
    ["M9", 244.515, 34.515],
    ["M9", 244.515, 40.515],
    ["M9", 244.515, 46.515],
    ["M9", 234.515, 22.515],
    ["M9", 234.515, 28.515],
    ["M9", 234.515, 34.515],
    ["M9", 234.515, 40.515],
    ["M9", 234.515, 46.515],
    ["M9", 224.515, 22.515],
    ["M9", 224.515, 28.515],
    ["M9", 224.515, 34.515],
    ["M9", 224.515, 40.515],
    ["M9", 224.515, 46.515],
    ["M9", 244.515, 72.515],
    ["M9", 244.515, 78.515],
    ["M9", 244.515, 84.515],
    ["M9", 244.515, 90.515],
    ["M9", 244.515, 96.515],
    ["M9", 234.515, 72.515],
    ["M9", 234.515, 78.515],
    ["M9", 234.515, 84.515],
    ["M9", 234.515, 90.515],
    ["M9", 234.515, 96.515],
    ["M9", 224.515, 72.515],
    ["M9", 224.515, 78.515],
    ["M9", 224.515, 84.515],
    ["M9", 224.515, 90.515],
    ["M9", 224.515, 96.515],
    ["M9", 244.515, 122.515],
    ["M9", 244.515, 128.515],
    ["M9", 244.515, 134.515],
    ["M9", 244.515, 140.515],
    ["M9", 244.515, 146.515],
    ["M9", 234.515, 122.515],
    ["M9", 234.515, 128.515],
    ["M9", 234.515, 134.515],
    ["M9", 234.515, 140.515],
    ["M9", 234.515, 146.515],
    ["M9", 224.515, 122.515],
    ["M9", 224.515, 128.515],
    ["M9", 224.515, 134.515],
    ["M9", 224.515, 140.515],
    ["M9", 224.515, 146.515],
    ["M9", 244.515, 172.515],
    ["M9", 244.515, 178.515],
    ["M9", 244.515, 184.515],
    ["M9", 244.515, 190.515],
    ["M9", 244.515, 196.515],
    ["M9", 234.515, 172.515],
    ["M9", 234.515, 178.515],
    ["M9", 234.515, 184.515],
    ["M9", 234.515, 190.515],
    ["M9", 234.515, 196.515],
    ["M9", 224.515, 172.515],
    ["M9", 224.515, 178.515],
    ["M9", 224.515, 184.515],
    ["M9", 224.515, 190.515],
    ["M9", 224.515, 196.515],
    ["M9", 244.515, 222.515],
    ["M9", 244.515, 228.515],
    ["M9", 244.515, 234.515],
    ["M9", 244.515, 240.515],
    ["M9", 244.515, 246.515],
    ["M9", 234.515, 222.515],
    ["M9", 234.515, 228.515],
    ["M9", 234.515, 234.515],
    ["M9", 234.515, 240.515],
    ["M9", 234.515, 246.515],
    ["M9", 224.515, 222.515],
    ["M9", 224.515, 228.515],
    ["M9", 224.515, 234.515],
    ["M9", 224.515, 240.515],
    ["M9", 224.515, 246.515],
    ["M9", 244.515, 272.515],
    ["M9", 244.515, 278.515],
    ["M9", 244.515, 284.515],
    ["M9", 244.515, 290.515],
    ["M9", 234.515, 272.515],
    ["M9", 234.515, 278.515],
    ["M9", 234.515, 284.515],
    ["M9", 234.515, 290.515],
    ["M9", 224.515, 272.515],
    ["M9", 224.515, 278.515],
    ["M9", 224.515, 284.515],
    ["M9", 224.515, 290.515],
    ["M9", 284.515, 22.515],
    ["M9", 284.515, 28.515],
    ["M9", 284.515, 34.515],
    ["M9", 284.515, 40.515],
    ["M9", 284.515, 46.515],
    ["M9", 274.515, 22.515],
    ["M9", 274.515, 28.515],
    ["M9", 274.515, 34.515],
    ["M9", 274.515, 40.515],
    ["M9", 274.515, 46.515],
    ["M9", 284.515, 72.515],
    ["M9", 284.515, 78.515],
    ["M9", 284.515, 84.515],
    ["M9", 284.515, 90.515],
    ["M9", 284.515, 96.515],
    ["M9", 274.515, 72.515],
    ["M9", 274.515, 78.515],
    ["M9", 274.515, 84.515],
    ["M9", 274.515, 90.515],
    ["M9", 274.515, 96.515],
    ["M9", 284.515, 122.515],
    ["M9", 284.515, 128.515],
    ["M9", 284.515, 134.515],
    ["M9", 284.515, 140.515],
    ["M9", 284.515, 146.515],
    ["M9", 274.515, 122.515],
    ["M9", 274.515, 128.515],
    ["M9", 274.515, 134.515],
    ["M9", 274.515, 140.515],
    ["M9", 274.515, 146.515],
    ["M9", 284.515, 172.515],
    ["M9", 284.515, 178.515],
    ["M9", 284.515, 184.515],
    ["M9", 284.515, 190.515],
    ["M9", 284.515, 196.515],
    ["M9", 274.515, 172.515],
    ["M9", 274.515, 178.515],
    ["M9", 274.515, 184.515],
    ["M9", 274.515, 190.515],
    ["M9", 274.515, 196.515],
    ["M9", 284.515, 222.515],
    ["M9", 284.515, 228.515],
    ["M9", 284.515, 234.515],
    ["M9", 284.515, 240.515],
    ["M9", 284.515, 246.515],
    ["M9", 274.515, 222.515],
    ["M9", 274.515, 228.515],
    ["M9", 274.515, 234.515],
    ["M9", 274.515, 240.515],
    ["M9", 274.515, 246.515],
    ["M9", 284.515, 272.515],
    ["M9", 284.515, 278.515],
    ["M9", 284.515, 284.515],
    ["M9", 284.515, 290.515],
    ["M9", 274.515, 272.515],
    ["M9", 274.515, 278.515],
    ["M9", 274.515, 284.515],
    ["M9", 274.515, 290.515],
]
# Feed points end
