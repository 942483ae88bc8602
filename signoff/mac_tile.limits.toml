# Kamacite-NPU multiplier tile: the specification's limits for the hardened partition.
# Port budgets of the partition are the project's own and are not given here.

kind = "block"
kit = "asap7"
cells = 52000                     # twice the planned 26,000

[limits]
ir_drop_pct = 0.5                 # the tile's share of the 3% static drop per rail

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_latency_cycles"   # input pins to partial sum at the output pins
max = 8

[[goal]]
figure = "tile_aspect_ratio"      # near-square abstract
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.10

[[goal]]
figure = "die_area_um2"             # 70.308 x 70.740 um, frozen with the RTL
max = 4973.59
