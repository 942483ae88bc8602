# Kamacite-NPU cluster top: the specification's limits.

kind = "block"
kit = "asap7"
cells = 34000                     # twice the planned 17,000 of the top's own

[limits]
ir_drop_pct = 2.5                 # the top's share of the 3% static drop per rail

[timing]
max_delay_ns = 0.943              # crossings and asynchronous inputs

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0, fakeregfile_128x64 = 1.5 }

[[goal]]
figure = "mac_rate_ratio"         # sustained INT8 accumulation rate against 16 x ROWS
value = "bench_macs_per_cycle / bench_peak_macs_per_cycle"
min = 0.95

[[goal]]
figure = "mac_rate_ratio_int13"   # INT13 runs at half rate
value = "bench_macs_per_cycle_int13 / bench_peak_macs_per_cycle"
min = 0.475

[[goal]]
figure = "bench_peak_macs_per_cycle"   # 16 x ROWS, with ROWS from 12 to 16
min = 192
max = 256

[[goal]]
figure = "die_aspect_ratio"       # square outline
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.001

[[goal]]
figure = "bench_layer_macs_per_cycle"  # whole workload with drains and stores, recorded without a bound

[[goal]]
figure = "die_area_um2"             # 272.430 um square, frozen with the RTL
max = 74218.11
