include = "signoff/npu_cluster.limits.toml"
design = "designs/npu_cluster.json"

# A whole run of the top takes the tools far longer than a block's
patience = 3

[vars]
tile_views = "build/mac_tile/views"
tile_final = "build/mac_tile/final"
# make npu_cluster-signoff gives the same build's folder
tile_signoff = "build/mac_tile/so_full"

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
report = "$tile_signoff/report.json"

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

# Crossings between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_request", "u_control.ack", "u_control.busy", "u_control.error"]
reason = "the start request and its acknowledge, and the core's busy and error levels, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_1", "u_core_reset_sync.stage_2"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage_1", "u_apb_reset_sync.stage_2"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through the APB side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.alive"]
reason = "the core's reset state, which the APB side synchronizes to withdraw its request while the core is in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_reset_stage_n"]
reason = "the test-mode bypass of the core's reset synchronizer: in functional use test_mode is 0 and the multiplexer passes the synchronizer's output"

[[crossing]]
scheme = "qualified"
from = ["u_apb.layer_mode", "u_apb.block_shape", "u_apb.block_count", "u_apb.vector_shape", "u_apb.vector_param", "u_apb.g_channel[*].value"]
gated_by = ["u_control.u_sync_request.stage_2"]
reason = "the descriptor registers are held stable while the request is high, and the core copies them once its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_control.error_code"]
gated_by = ["u_apb.u_sync_error.stage_2"]
reason = "the error code is set with the error level, holds through a core reset and clears as alive rises, and the APB side loads it when the synchronized error level rises and holds it until the level falls"

[[crossing]]
scheme = "qualified"
from = ["u_control.finished"]
gated_by = ["u_apb.u_sync_busy.stage_2"]
reason = "finished is set no later than the busy level falls at the end of a layer, holds until the next start, which needs a new request, holds through a core reset and clears as alive rises, and the APB side reads it only in the cycle after its synchronized busy level falls"

[[crossing]]
scheme = "qualified"
from = ["u_control.accum_cycles", "u_control.array_beats"]
gated_by = ["u_apb.u_sync_busy.stage_2", "u_apb.u_sync_alive.stage_2"]
reason = "the counters are frozen while the core is neither busy nor in reset, hold through a core reset and clear as alive rises, and a read returns them only while the synchronized busy level is low and the synchronized alive level is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.saturation_count"]
gated_by = ["u_apb.u_sync_busy.stage_2", "u_apb.u_sync_alive.stage_2"]
reason = "SAT_COUNT is frozen while the core is neither busy nor in reset, holds through a core reset and clears as alive rises, and its read register loads it only while the synchronized busy level is low and the synchronized alive level is high"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word-aligned, so the byte address bits 1 to 0 are ignored (Kamacite-NPU interfaces, Cluster top, Ports)"

# Bump feed points for the static drop
# The SoC's bumps over the cluster sit on a 25 um grid centred on the die. VDD bumps take the sites of
# even column and even row, VSS bumps those of odd column and odd row, so each rail repeats every
# 50 um and the rails are staggered by 25 um in both directions. Each bump has a 24 um pad, and its
# current enters the M9 straps of its rail under the pad, at five points along each strap.
[power]
mode = "func"
# Feed points begin: written by make npu_cluster-bumps from the placed grid
sources.VDD = [
    ["M9", 33.715, 11.715],
    ["M9", 33.715, 17.715],
    ["M9", 33.715, 23.715],
    ["M9", 33.715, 29.715],
    ["M9", 33.715, 35.715],
    ["M9", 23.715, 11.715],
    ["M9", 23.715, 17.715],
    ["M9", 23.715, 23.715],
    ["M9", 23.715, 29.715],
    ["M9", 23.715, 35.715],
    ["M9", 13.715, 11.715],
    ["M9", 13.715, 17.715],
    ["M9", 13.715, 23.715],
    ["M9", 13.715, 29.715],
    ["M9", 13.715, 35.715],
    ["M9", 33.715, 61.715],
    ["M9", 33.715, 67.715],
    ["M9", 33.715, 73.715],
    ["M9", 33.715, 79.715],
    ["M9", 33.715, 85.715],
    ["M9", 23.715, 61.715],
    ["M9", 23.715, 67.715],
    ["M9", 23.715, 73.715],
    ["M9", 23.715, 79.715],
    ["M9", 23.715, 85.715],
    ["M9", 13.715, 61.715],
    ["M9", 13.715, 67.715],
    ["M9", 13.715, 73.715],
    ["M9", 13.715, 79.715],
    ["M9", 13.715, 85.715],
    ["M9", 33.715, 111.715],
    ["M9", 33.715, 117.715],
    ["M9", 33.715, 123.715],
    ["M9", 33.715, 129.715],
    ["M9", 33.715, 135.715],
    ["M9", 23.715, 111.715],
    ["M9", 23.715, 117.715],
    ["M9", 23.715, 123.715],
    ["M9", 23.715, 129.715],
    ["M9", 23.715, 135.715],
    ["M9", 13.715, 111.715],
    ["M9", 13.715, 117.715],
    ["M9", 13.715, 123.715],
    ["M9", 13.715, 129.715],
    ["M9", 13.715, 135.715],
    ["M9", 33.715, 161.715],
    ["M9", 33.715, 167.715],
    ["M9", 33.715, 173.715],
    ["M9", 33.715, 179.715],
    ["M9", 33.715, 185.715],
    ["M9", 23.715, 161.715],
    ["M9", 23.715, 167.715],
    ["M9", 23.715, 173.715],
    ["M9", 23.715, 179.715],
    ["M9", 23.715, 185.715],
    ["M9", 13.715, 161.715],
    ["M9", 13.715, 167.715],
    ["M9", 13.715, 173.715],
    ["M9", 13.715, 179.715],
    ["M9", 13.715, 185.715],
    ["M9", 33.715, 211.715],
    ["M9", 33.715, 217.715],
    ["M9", 33.715, 223.715],
    ["M9", 33.715, 229.715],
    ["M9", 33.715, 235.715],
    ["M9", 23.715, 211.715],
    ["M9", 23.715, 217.715],
    ["M9", 23.715, 223.715],
    ["M9", 23.715, 229.715],
    ["M9", 23.715, 235.715],
    ["M9", 13.715, 211.715],
    ["M9", 13.715, 217.715],
    ["M9", 13.715, 223.715],
    ["M9", 13.715, 229.715],
    ["M9", 13.715, 235.715],
    ["M9", 83.715, 11.715],
    ["M9", 83.715, 17.715],
    ["M9", 83.715, 23.715],
    ["M9", 83.715, 29.715],
    ["M9", 83.715, 35.715],
    ["M9", 73.715, 11.715],
    ["M9", 73.715, 17.715],
    ["M9", 73.715, 23.715],
    ["M9", 73.715, 29.715],
    ["M9", 73.715, 35.715],
    ["M9", 63.715, 11.715],
    ["M9", 63.715, 17.715],
    ["M9", 63.715, 23.715],
    ["M9", 63.715, 29.715],
    ["M9", 63.715, 35.715],
    ["M9", 83.715, 61.715],
    ["M9", 83.715, 67.715],
    ["M9", 83.715, 73.715],
    ["M9", 83.715, 79.715],
    ["M9", 83.715, 85.715],
    ["M9", 73.715, 61.715],
    ["M9", 73.715, 67.715],
    ["M9", 73.715, 73.715],
    ["M9", 73.715, 79.715],
    ["M9", 73.715, 85.715],
    ["M9", 63.715, 61.715],
    ["M9", 63.715, 67.715],
    ["M9", 63.715, 73.715],
    ["M9", 63.715, 79.715],
    ["M9", 63.715, 85.715],
    ["M9", 83.715, 111.715],
    ["M9", 83.715, 117.715],
    ["M9", 83.715, 123.715],
    ["M9", 83.715, 129.715],
    ["M9", 83.715, 135.715],
    ["M9", 73.715, 111.715],
    ["M9", 73.715, 117.715],
    ["M9", 73.715, 123.715],
    ["M9", 73.715, 129.715],
    ["M9", 73.715, 135.715],
    ["M9", 63.715, 111.715],
    ["M9", 63.715, 117.715],
    ["M9", 63.715, 123.715],
    ["M9", 63.715, 129.715],
    ["M9", 63.715, 135.715],
    ["M9", 83.715, 161.715],
    ["M9", 83.715, 167.715],
    ["M9", 83.715, 173.715],
    ["M9", 83.715, 179.715],
    ["M9", 83.715, 185.715],
    ["M9", 73.715, 161.715],
    ["M9", 73.715, 167.715],
    ["M9", 73.715, 173.715],
    ["M9", 73.715, 179.715],
    ["M9", 73.715, 185.715],
    ["M9", 63.715, 161.715],
    ["M9", 63.715, 167.715],
    ["M9", 63.715, 173.715],
    ["M9", 63.715, 179.715],
    ["M9", 63.715, 185.715],
    ["M9", 83.715, 211.715],
    ["M9", 83.715, 217.715],
    ["M9", 83.715, 223.715],
    ["M9", 83.715, 229.715],
    ["M9", 83.715, 235.715],
    ["M9", 73.715, 211.715],
    ["M9", 73.715, 217.715],
    ["M9", 73.715, 223.715],
    ["M9", 73.715, 229.715],
    ["M9", 73.715, 235.715],
    ["M9", 63.715, 211.715],
    ["M9", 63.715, 217.715],
    ["M9", 63.715, 223.715],
    ["M9", 63.715, 229.715],
    ["M9", 63.715, 235.715],
    ["M9", 133.715, 11.715],
    ["M9", 133.715, 17.715],
    ["M9", 133.715, 23.715],
    ["M9", 133.715, 29.715],
    ["M9", 133.715, 35.715],
    ["M9", 123.715, 11.715],
    ["M9", 123.715, 17.715],
    ["M9", 123.715, 23.715],
    ["M9", 123.715, 29.715],
    ["M9", 123.715, 35.715],
    ["M9", 113.715, 11.715],
    ["M9", 113.715, 17.715],
    ["M9", 113.715, 23.715],
    ["M9", 113.715, 29.715],
    ["M9", 113.715, 35.715],
    ["M9", 133.715, 61.715],
    ["M9", 133.715, 67.715],
    ["M9", 133.715, 73.715],
    ["M9", 133.715, 79.715],
    ["M9", 133.715, 85.715],
    ["M9", 123.715, 61.715],
    ["M9", 123.715, 67.715],
    ["M9", 123.715, 73.715],
    ["M9", 123.715, 79.715],
    ["M9", 123.715, 85.715],
    ["M9", 113.715, 61.715],
    ["M9", 113.715, 67.715],
    ["M9", 113.715, 73.715],
    ["M9", 113.715, 79.715],
    ["M9", 113.715, 85.715],
    ["M9", 133.715, 111.715],
    ["M9", 133.715, 117.715],
    ["M9", 133.715, 123.715],
    ["M9", 133.715, 129.715],
    ["M9", 133.715, 135.715],
    ["M9", 123.715, 111.715],
    ["M9", 123.715, 117.715],
    ["M9", 123.715, 123.715],
    ["M9", 123.715, 129.715],
    ["M9", 123.715, 135.715],
    ["M9", 113.715, 111.715],
    ["M9", 113.715, 117.715],
    ["M9", 113.715, 123.715],
    ["M9", 113.715, 129.715],
    ["M9", 113.715, 135.715],
    ["M9", 133.715, 161.715],
    ["M9", 133.715, 167.715],
    ["M9", 133.715, 173.715],
    ["M9", 133.715, 179.715],
    ["M9", 133.715, 185.715],
    ["M9", 123.715, 161.715],
    ["M9", 123.715, 167.715],
    ["M9", 123.715, 173.715],
    ["M9", 123.715, 179.715],
    ["M9", 123.715, 185.715],
    ["M9", 113.715, 161.715],
    ["M9", 113.715, 167.715],
    ["M9", 113.715, 173.715],
    ["M9", 113.715, 179.715],
    ["M9", 113.715, 185.715],
    ["M9", 133.715, 211.715],
    ["M9", 133.715, 217.715],
    ["M9", 133.715, 223.715],
    ["M9", 133.715, 229.715],
    ["M9", 133.715, 235.715],
    ["M9", 123.715, 211.715],
    ["M9", 123.715, 217.715],
    ["M9", 123.715, 223.715],
    ["M9", 123.715, 229.715],
    ["M9", 123.715, 235.715],
    ["M9", 113.715, 211.715],
    ["M9", 113.715, 217.715],
    ["M9", 113.715, 223.715],
    ["M9", 113.715, 229.715],
    ["M9", 113.715, 235.715],
    ["M9", 183.715, 11.715],
    ["M9", 183.715, 17.715],
    ["M9", 183.715, 23.715],
    ["M9", 183.715, 29.715],
    ["M9", 183.715, 35.715],
    ["M9", 173.715, 11.715],
    ["M9", 173.715, 17.715],
    ["M9", 173.715, 23.715],
    ["M9", 173.715, 29.715],
    ["M9", 173.715, 35.715],
    ["M9", 163.715, 11.715],
    ["M9", 163.715, 17.715],
    ["M9", 163.715, 23.715],
    ["M9", 163.715, 29.715],
    ["M9", 163.715, 35.715],
    ["M9", 183.715, 61.715],
    ["M9", 183.715, 67.715],
    ["M9", 183.715, 73.715],
    ["M9", 183.715, 79.715],
    ["M9", 183.715, 85.715],
    ["M9", 173.715, 61.715],
    ["M9", 173.715, 67.715],
    ["M9", 173.715, 73.715],
    ["M9", 173.715, 79.715],
    ["M9", 173.715, 85.715],
    ["M9", 163.715, 61.715],
    ["M9", 163.715, 67.715],
    ["M9", 163.715, 73.715],
    ["M9", 163.715, 79.715],
    ["M9", 163.715, 85.715],
    ["M9", 183.715, 111.715],
    ["M9", 183.715, 117.715],
    ["M9", 183.715, 123.715],
    ["M9", 183.715, 129.715],
    ["M9", 183.715, 135.715],
    ["M9", 173.715, 111.715],
    ["M9", 173.715, 117.715],
    ["M9", 173.715, 123.715],
    ["M9", 173.715, 129.715],
    ["M9", 173.715, 135.715],
    ["M9", 163.715, 111.715],
    ["M9", 163.715, 117.715],
    ["M9", 163.715, 123.715],
    ["M9", 163.715, 129.715],
    ["M9", 163.715, 135.715],
    ["M9", 183.715, 161.715],
    ["M9", 183.715, 167.715],
    ["M9", 183.715, 173.715],
    ["M9", 183.715, 179.715],
    ["M9", 183.715, 185.715],
    ["M9", 173.715, 161.715],
    ["M9", 173.715, 167.715],
    ["M9", 173.715, 173.715],
    ["M9", 173.715, 179.715],
    ["M9", 173.715, 185.715],
    ["M9", 163.715, 161.715],
    ["M9", 163.715, 167.715],
    ["M9", 163.715, 173.715],
    ["M9", 163.715, 179.715],
    ["M9", 163.715, 185.715],
    ["M9", 183.715, 211.715],
    ["M9", 183.715, 217.715],
    ["M9", 183.715, 223.715],
    ["M9", 183.715, 229.715],
    ["M9", 183.715, 235.715],
    ["M9", 173.715, 211.715],
    ["M9", 173.715, 217.715],
    ["M9", 173.715, 223.715],
    ["M9", 173.715, 229.715],
    ["M9", 173.715, 235.715],
    ["M9", 163.715, 211.715],
    ["M9", 163.715, 217.715],
    ["M9", 163.715, 223.715],
    ["M9", 163.715, 229.715],
    ["M9", 163.715, 235.715],
    ["M9", 233.715, 11.715],
    ["M9", 233.715, 17.715],
    ["M9", 233.715, 23.715],
    ["M9", 233.715, 29.715],
    ["M9", 233.715, 35.715],
    ["M9", 223.715, 11.715],
    ["M9", 223.715, 17.715],
    ["M9", 223.715, 23.715],
    ["M9", 223.715, 29.715],
    ["M9", 223.715, 35.715],
    ["M9", 213.715, 11.715],
    ["M9", 213.715, 17.715],
    ["M9", 213.715, 23.715],
    ["M9", 213.715, 29.715],
    ["M9", 213.715, 35.715],
    ["M9", 233.715, 61.715],
    ["M9", 233.715, 67.715],
    ["M9", 233.715, 73.715],
    ["M9", 233.715, 79.715],
    ["M9", 233.715, 85.715],
    ["M9", 223.715, 61.715],
    ["M9", 223.715, 67.715],
    ["M9", 223.715, 73.715],
    ["M9", 223.715, 79.715],
    ["M9", 223.715, 85.715],
    ["M9", 213.715, 61.715],
    ["M9", 213.715, 67.715],
    ["M9", 213.715, 73.715],
    ["M9", 213.715, 79.715],
    ["M9", 213.715, 85.715],
    ["M9", 233.715, 111.715],
    ["M9", 233.715, 117.715],
    ["M9", 233.715, 123.715],
    ["M9", 233.715, 129.715],
    ["M9", 233.715, 135.715],
    ["M9", 223.715, 111.715],
    ["M9", 223.715, 117.715],
    ["M9", 223.715, 123.715],
    ["M9", 223.715, 129.715],
    ["M9", 223.715, 135.715],
    ["M9", 213.715, 111.715],
    ["M9", 213.715, 117.715],
    ["M9", 213.715, 123.715],
    ["M9", 213.715, 129.715],
    ["M9", 213.715, 135.715],
    ["M9", 233.715, 161.715],
    ["M9", 233.715, 167.715],
    ["M9", 233.715, 173.715],
    ["M9", 233.715, 179.715],
    ["M9", 233.715, 185.715],
    ["M9", 223.715, 161.715],
    ["M9", 223.715, 167.715],
    ["M9", 223.715, 173.715],
    ["M9", 223.715, 179.715],
    ["M9", 223.715, 185.715],
    ["M9", 213.715, 161.715],
    ["M9", 213.715, 167.715],
    ["M9", 213.715, 173.715],
    ["M9", 213.715, 179.715],
    ["M9", 213.715, 185.715],
    ["M9", 233.715, 211.715],
    ["M9", 233.715, 217.715],
    ["M9", 233.715, 223.715],
    ["M9", 233.715, 229.715],
    ["M9", 233.715, 235.715],
    ["M9", 223.715, 211.715],
    ["M9", 223.715, 217.715],
    ["M9", 223.715, 223.715],
    ["M9", 223.715, 229.715],
    ["M9", 223.715, 235.715],
    ["M9", 213.715, 211.715],
    ["M9", 213.715, 217.715],
    ["M9", 213.715, 223.715],
    ["M9", 213.715, 229.715],
    ["M9", 213.715, 235.715],
]
sources.VSS = [
    ["M9", 58.715, 36.715],
    ["M9", 58.715, 42.715],
    ["M9", 58.715, 48.715],
    ["M9", 58.715, 54.715],
    ["M9", 58.715, 60.715],
    ["M9", 48.715, 36.715],
    ["M9", 48.715, 42.715],
    ["M9", 48.715, 48.715],
    ["M9", 48.715, 54.715],
    ["M9", 48.715, 60.715],
    ["M9", 38.715, 36.715],
    ["M9", 38.715, 42.715],
    ["M9", 38.715, 48.715],
    ["M9", 38.715, 54.715],
    ["M9", 38.715, 60.715],
    ["M9", 58.715, 86.715],
    ["M9", 58.715, 92.715],
    ["M9", 58.715, 98.715],
    ["M9", 58.715, 104.715],
    ["M9", 58.715, 110.715],
    ["M9", 48.715, 86.715],
    ["M9", 48.715, 92.715],
    ["M9", 48.715, 98.715],
    ["M9", 48.715, 104.715],
    ["M9", 48.715, 110.715],
    ["M9", 38.715, 86.715],
    ["M9", 38.715, 92.715],
    ["M9", 38.715, 98.715],
    ["M9", 38.715, 104.715],
    ["M9", 38.715, 110.715],
    ["M9", 58.715, 136.715],
    ["M9", 58.715, 142.715],
    ["M9", 58.715, 148.715],
    ["M9", 58.715, 154.715],
    ["M9", 58.715, 160.715],
    ["M9", 48.715, 136.715],
    ["M9", 48.715, 142.715],
    ["M9", 48.715, 148.715],
    ["M9", 48.715, 154.715],
    ["M9", 48.715, 160.715],
    ["M9", 38.715, 136.715],
    ["M9", 38.715, 142.715],
    ["M9", 38.715, 148.715],
    ["M9", 38.715, 154.715],
    ["M9", 38.715, 160.715],
    ["M9", 58.715, 186.715],
    ["M9", 58.715, 192.715],
    ["M9", 58.715, 198.715],
    ["M9", 58.715, 204.715],
    ["M9", 58.715, 210.715],
    ["M9", 48.715, 186.715],
    ["M9", 48.715, 192.715],
    ["M9", 48.715, 198.715],
    ["M9", 48.715, 204.715],
    ["M9", 48.715, 210.715],
    ["M9", 38.715, 186.715],
    ["M9", 38.715, 192.715],
    ["M9", 38.715, 198.715],
    ["M9", 38.715, 204.715],
    ["M9", 38.715, 210.715],
    ["M9", 58.715, 236.715],
    ["M9", 58.715, 242.715],
    ["M9", 58.715, 248.715],
    ["M9", 58.715, 254.715],
    ["M9", 58.715, 260.715],
    ["M9", 48.715, 236.715],
    ["M9", 48.715, 242.715],
    ["M9", 48.715, 248.715],
    ["M9", 48.715, 254.715],
    ["M9", 48.715, 260.715],
    ["M9", 38.715, 236.715],
    ["M9", 38.715, 242.715],
    ["M9", 38.715, 248.715],
    ["M9", 38.715, 254.715],
    ["M9", 38.715, 260.715],
    ["M9", 108.715, 36.715],
    ["M9", 108.715, 42.715],
    ["M9", 108.715, 48.715],
    ["M9", 108.715, 54.715],
    ["M9", 108.715, 60.715],
    ["M9", 98.715, 36.715],
    ["M9", 98.715, 42.715],
    ["M9", 98.715, 48.715],
    ["M9", 98.715, 54.715],
    ["M9", 98.715, 60.715],
    ["M9", 88.715, 36.715],
    ["M9", 88.715, 42.715],
    ["M9", 88.715, 48.715],
    ["M9", 88.715, 54.715],
    ["M9", 88.715, 60.715],
    ["M9", 108.715, 86.715],
    ["M9", 108.715, 92.715],
    ["M9", 108.715, 98.715],
    ["M9", 108.715, 104.715],
    ["M9", 108.715, 110.715],
    ["M9", 98.715, 86.715],
    ["M9", 98.715, 92.715],
    ["M9", 98.715, 98.715],
    ["M9", 98.715, 104.715],
    ["M9", 98.715, 110.715],
    ["M9", 88.715, 86.715],
    ["M9", 88.715, 92.715],
    ["M9", 88.715, 98.715],
    ["M9", 88.715, 104.715],
    ["M9", 88.715, 110.715],
    ["M9", 108.715, 136.715],
    ["M9", 108.715, 142.715],
    ["M9", 108.715, 148.715],
    ["M9", 108.715, 154.715],
    ["M9", 108.715, 160.715],
    ["M9", 98.715, 136.715],
    ["M9", 98.715, 142.715],
    ["M9", 98.715, 148.715],
    ["M9", 98.715, 154.715],
    ["M9", 98.715, 160.715],
    ["M9", 88.715, 136.715],
    ["M9", 88.715, 142.715],
    ["M9", 88.715, 148.715],
    ["M9", 88.715, 154.715],
    ["M9", 88.715, 160.715],
    ["M9", 108.715, 186.715],
    ["M9", 108.715, 192.715],
    ["M9", 108.715, 198.715],
    ["M9", 108.715, 204.715],
    ["M9", 108.715, 210.715],
    ["M9", 98.715, 186.715],
    ["M9", 98.715, 192.715],
    ["M9", 98.715, 198.715],
    ["M9", 98.715, 204.715],
    ["M9", 98.715, 210.715],
    ["M9", 88.715, 186.715],
    ["M9", 88.715, 192.715],
    ["M9", 88.715, 198.715],
    ["M9", 88.715, 204.715],
    ["M9", 88.715, 210.715],
    ["M9", 108.715, 236.715],
    ["M9", 108.715, 242.715],
    ["M9", 108.715, 248.715],
    ["M9", 108.715, 254.715],
    ["M9", 108.715, 260.715],
    ["M9", 98.715, 236.715],
    ["M9", 98.715, 242.715],
    ["M9", 98.715, 248.715],
    ["M9", 98.715, 254.715],
    ["M9", 98.715, 260.715],
    ["M9", 88.715, 236.715],
    ["M9", 88.715, 242.715],
    ["M9", 88.715, 248.715],
    ["M9", 88.715, 254.715],
    ["M9", 88.715, 260.715],
    ["M9", 158.715, 36.715],
    ["M9", 158.715, 42.715],
    ["M9", 158.715, 48.715],
    ["M9", 158.715, 54.715],
    ["M9", 158.715, 60.715],
    ["M9", 148.715, 36.715],
    ["M9", 148.715, 42.715],
    ["M9", 148.715, 48.715],
    ["M9", 148.715, 54.715],
    ["M9", 148.715, 60.715],
    ["M9", 138.715, 36.715],
    ["M9", 138.715, 42.715],
    ["M9", 138.715, 48.715],
    ["M9", 138.715, 54.715],
    ["M9", 138.715, 60.715],
    ["M9", 158.715, 86.715],
    ["M9", 158.715, 92.715],
    ["M9", 158.715, 98.715],
    ["M9", 158.715, 104.715],
    ["M9", 158.715, 110.715],
    ["M9", 148.715, 86.715],
    ["M9", 148.715, 92.715],
    ["M9", 148.715, 98.715],
    ["M9", 148.715, 104.715],
    ["M9", 148.715, 110.715],
    ["M9", 138.715, 86.715],
    ["M9", 138.715, 92.715],
    ["M9", 138.715, 98.715],
    ["M9", 138.715, 104.715],
    ["M9", 138.715, 110.715],
    ["M9", 158.715, 136.715],
    ["M9", 158.715, 142.715],
    ["M9", 158.715, 148.715],
    ["M9", 158.715, 154.715],
    ["M9", 158.715, 160.715],
    ["M9", 148.715, 136.715],
    ["M9", 148.715, 142.715],
    ["M9", 148.715, 148.715],
    ["M9", 148.715, 154.715],
    ["M9", 148.715, 160.715],
    ["M9", 138.715, 136.715],
    ["M9", 138.715, 142.715],
    ["M9", 138.715, 148.715],
    ["M9", 138.715, 154.715],
    ["M9", 138.715, 160.715],
    ["M9", 158.715, 186.715],
    ["M9", 158.715, 192.715],
    ["M9", 158.715, 198.715],
    ["M9", 158.715, 204.715],
    ["M9", 158.715, 210.715],
    ["M9", 148.715, 186.715],
    ["M9", 148.715, 192.715],
    ["M9", 148.715, 198.715],
    ["M9", 148.715, 204.715],
    ["M9", 148.715, 210.715],
    ["M9", 138.715, 186.715],
    ["M9", 138.715, 192.715],
    ["M9", 138.715, 198.715],
    ["M9", 138.715, 204.715],
    ["M9", 138.715, 210.715],
    ["M9", 158.715, 236.715],
    ["M9", 158.715, 242.715],
    ["M9", 158.715, 248.715],
    ["M9", 158.715, 254.715],
    ["M9", 158.715, 260.715],
    ["M9", 148.715, 236.715],
    ["M9", 148.715, 242.715],
    ["M9", 148.715, 248.715],
    ["M9", 148.715, 254.715],
    ["M9", 148.715, 260.715],
    ["M9", 138.715, 236.715],
    ["M9", 138.715, 242.715],
    ["M9", 138.715, 248.715],
    ["M9", 138.715, 254.715],
    ["M9", 138.715, 260.715],
    ["M9", 208.715, 36.715],
    ["M9", 208.715, 42.715],
    ["M9", 208.715, 48.715],
    ["M9", 208.715, 54.715],
    ["M9", 208.715, 60.715],
    ["M9", 198.715, 36.715],
    ["M9", 198.715, 42.715],
    ["M9", 198.715, 48.715],
    ["M9", 198.715, 54.715],
    ["M9", 198.715, 60.715],
    ["M9", 188.715, 36.715],
    ["M9", 188.715, 42.715],
    ["M9", 188.715, 48.715],
    ["M9", 188.715, 54.715],
    ["M9", 188.715, 60.715],
    ["M9", 208.715, 86.715],
    ["M9", 208.715, 92.715],
    ["M9", 208.715, 98.715],
    ["M9", 208.715, 104.715],
    ["M9", 208.715, 110.715],
    ["M9", 198.715, 86.715],
    ["M9", 198.715, 92.715],
    ["M9", 198.715, 98.715],
    ["M9", 198.715, 104.715],
    ["M9", 198.715, 110.715],
    ["M9", 188.715, 86.715],
    ["M9", 188.715, 92.715],
    ["M9", 188.715, 98.715],
    ["M9", 188.715, 104.715],
    ["M9", 188.715, 110.715],
    ["M9", 208.715, 136.715],
    ["M9", 208.715, 142.715],
    ["M9", 208.715, 148.715],
    ["M9", 208.715, 154.715],
    ["M9", 208.715, 160.715],
    ["M9", 198.715, 136.715],
    ["M9", 198.715, 142.715],
    ["M9", 198.715, 148.715],
    ["M9", 198.715, 154.715],
    ["M9", 198.715, 160.715],
    ["M9", 188.715, 136.715],
    ["M9", 188.715, 142.715],
    ["M9", 188.715, 148.715],
    ["M9", 188.715, 154.715],
    ["M9", 188.715, 160.715],
    ["M9", 208.715, 186.715],
    ["M9", 208.715, 192.715],
    ["M9", 208.715, 198.715],
    ["M9", 208.715, 204.715],
    ["M9", 208.715, 210.715],
    ["M9", 198.715, 186.715],
    ["M9", 198.715, 192.715],
    ["M9", 198.715, 198.715],
    ["M9", 198.715, 204.715],
    ["M9", 198.715, 210.715],
    ["M9", 188.715, 186.715],
    ["M9", 188.715, 192.715],
    ["M9", 188.715, 198.715],
    ["M9", 188.715, 204.715],
    ["M9", 188.715, 210.715],
    ["M9", 208.715, 236.715],
    ["M9", 208.715, 242.715],
    ["M9", 208.715, 248.715],
    ["M9", 208.715, 254.715],
    ["M9", 208.715, 260.715],
    ["M9", 198.715, 236.715],
    ["M9", 198.715, 242.715],
    ["M9", 198.715, 248.715],
    ["M9", 198.715, 254.715],
    ["M9", 198.715, 260.715],
    ["M9", 188.715, 236.715],
    ["M9", 188.715, 242.715],
    ["M9", 188.715, 248.715],
    ["M9", 188.715, 254.715],
    ["M9", 188.715, 260.715],
    ["M9", 258.715, 36.715],
    ["M9", 258.715, 42.715],
    ["M9", 258.715, 48.715],
    ["M9", 258.715, 54.715],
    ["M9", 258.715, 60.715],
    ["M9", 248.715, 36.715],
    ["M9", 248.715, 42.715],
    ["M9", 248.715, 48.715],
    ["M9", 248.715, 54.715],
    ["M9", 248.715, 60.715],
    ["M9", 238.715, 36.715],
    ["M9", 238.715, 42.715],
    ["M9", 238.715, 48.715],
    ["M9", 238.715, 54.715],
    ["M9", 238.715, 60.715],
    ["M9", 258.715, 86.715],
    ["M9", 258.715, 92.715],
    ["M9", 258.715, 98.715],
    ["M9", 258.715, 104.715],
    ["M9", 258.715, 110.715],
    ["M9", 248.715, 86.715],
    ["M9", 248.715, 92.715],
    ["M9", 248.715, 98.715],
    ["M9", 248.715, 104.715],
    ["M9", 248.715, 110.715],
    ["M9", 238.715, 86.715],
    ["M9", 238.715, 92.715],
    ["M9", 238.715, 98.715],
    ["M9", 238.715, 104.715],
    ["M9", 238.715, 110.715],
    ["M9", 258.715, 136.715],
    ["M9", 258.715, 142.715],
    ["M9", 258.715, 148.715],
    ["M9", 258.715, 154.715],
    ["M9", 258.715, 160.715],
    ["M9", 248.715, 136.715],
    ["M9", 248.715, 142.715],
    ["M9", 248.715, 148.715],
    ["M9", 248.715, 154.715],
    ["M9", 248.715, 160.715],
    ["M9", 238.715, 136.715],
    ["M9", 238.715, 142.715],
    ["M9", 238.715, 148.715],
    ["M9", 238.715, 154.715],
    ["M9", 238.715, 160.715],
    ["M9", 258.715, 186.715],
    ["M9", 258.715, 192.715],
    ["M9", 258.715, 198.715],
    ["M9", 258.715, 204.715],
    ["M9", 258.715, 210.715],
    ["M9", 248.715, 186.715],
    ["M9", 248.715, 192.715],
    ["M9", 248.715, 198.715],
    ["M9", 248.715, 204.715],
    ["M9", 248.715, 210.715],
    ["M9", 238.715, 186.715],
    ["M9", 238.715, 192.715],
    ["M9", 238.715, 198.715],
    ["M9", 238.715, 204.715],
    ["M9", 238.715, 210.715],
    ["M9", 258.715, 236.715],
    ["M9", 258.715, 242.715],
    ["M9", 258.715, 248.715],
    ["M9", 258.715, 254.715],
    ["M9", 258.715, 260.715],
    ["M9", 248.715, 236.715],
    ["M9", 248.715, 242.715],
    ["M9", 248.715, 248.715],
    ["M9", 248.715, 254.715],
    ["M9", 248.715, 260.715],
    ["M9", 238.715, 236.715],
    ["M9", 238.715, 242.715],
    ["M9", 238.715, 248.715],
    ["M9", 238.715, 254.715],
    ["M9", 238.715, 260.715],
]
# Feed points end
