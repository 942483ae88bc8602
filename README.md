# Kamacite-NPU cluster

The Kamacite-NPU cluster is the convolution and attention engine of an edge
imaging SoC, implemented on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
It has eight copies of one hardened multiplier tile (`mac_tile`, 16 rows by 2
columns of 8-bit multipliers with double-buffered weights and shift-align
adder trees) around a hub of eight partial-sum register files, and a cluster
top (`npu_cluster`) with two ping-pong activation SRAMs, two ping-pong weight
SRAMs, the feeders, the read-modify-write units, a four-lane vector engine,
the layer sequencer on APB3 and the 256-bit load and 128-bit store DMA links.

![Final layout of the cluster top](runs/release-2.0-npu_cluster.png)

The final top of run `release-2.0` (`make npu_cluster-final-picture`): its
cells and its wires from M4 up, with each spare cell group numbered in yellow
at its centre. The tile copies stand around the hub of partial-sum banks, the
west band holds the four SRAMs, and the south band the DMA interfaces and
most of the vector engine.

The last signed-off release is 2.1 (commit `7061e22`, run `release-2.1`).
Release 3.0 folds release 2.1's counter change into the RTL and lays out the
top again. Every release, with its commit, run and change, is described in
the [release history](doc/releases.rst).

## Targets and results of release 2.1

Release 3.0 is not yet signed off, so every figure below is that of release
2.1, which hands off release 2.0's tile and release 2.0's top changed by a
metal-only ECO. The top's rows that name run `release-2.1` are those of the
ECO'd top, and a row that names run `release-2.0` holds a figure that the ECO
did not change. Figures marked *estimate* rest on the SRAMs' typical-only
timing view (taken at SS and FF with a 10% derate) or on the macros' planned
power.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Tile setup at SS, routed | 943 ps, slack 0 or more | +29.1 ps (func), +4,764.7 ps (shift) | `release-2.0` at `de6fc49` |
| Tile hold, routed | slack 0 or more | +9.2 ps at FF in both modes | `release-2.0` at `de6fc49` |
| Tile latency, pins to pins | at most 8 cycles | 8 cycles (`bench_latency_cycles`) | `release-2.0` at `de6fc49` |
| Tile cells | 52,000 at most (26,000 planned) | 15,451 synthesized, 17,833 placed with the spares | `release-2.0` at `de6fc49` |
| Tile outline | near square, aspect at most 1.10; die at most 4,973.59 um2 | 70.308 x 70.740 um (1.006), 4,973.59 um2 | `release-2.0` at `de6fc49` |
| Tile utilization | 54% | 57.1% placed and 58.9% routed with the spares (56.6% and 58.5% without) | `release-2.0` at `de6fc49`, `mac_tile-route-5` at `4b60889` |
| Tile global route | no overflow, at most 1% of gcells above 90% on M2 to M6 | 0 overflow; worst M2, 0.36% of gcells; M6 carries no signal (0%) | `release-2.0` at `de6fc49` |
| Tile static IR drop | 0.5% per rail | VDD 0.27%, VSS 0.27% at 10.21 mW | `release-2.0` at `de6fc49` |
| SLVT share | at most 25% per level | tile 0%, top 7.6% of the top's own cells (16.2% at release 1.2); TT leakage of the top's own cells 102.0 uW (194.6 uW) | `release-2.0` at `de6fc49` (`make vt-shares`) |
| Top setup and hold, routed (*estimate*) | slack 0 or more in every mode | func setup +19.8 ps (SS), hold +9.7 ps (FF); shift setup +119.0 ps (SS), hold +9.7 ps (FF) | `release-2.1` at `7061e22` |
| Top with all tile copies, flat, on sign-off's extraction (`make check-flat-timing`, *estimate*) | slack 0 or more at SS and FF in both modes | func setup +18.3 ps (SS), hold +9.5 ps (FF); shift setup +118.8 ps (SS), hold +9.5 ps (FF) | `release-2.1` at `7061e22` |
| Tile views against flat timing at the tiles' pins (`make check-view-boundary`) | no figure more than 1 ps optimistic | at most 0.2 ps better on the views (hold out of a tile), in both modes | `release-2.0` at `de6fc49` |
| Flow's extraction against sign-off's | within 1% of wire capacitance, slacks within 2 ps | equal SPEF but the date line at both levels; flow's slack within 1.3 ps where it binds, up to 23 ps off on port and bounded paths (see Open) | `npu_cluster-route-4` at `fee798c` |
| Top global route | no overflow | 3 edges one track over the reduced capacity, all with free tracks (limit of the stage: 3; pending row `npu_cluster-grt`) | `release-2.0` at `de6fc49` |
| Top routing markers | none | 0 | `release-2.1` at `7061e22` |
| Top static IR drop (*estimate*) | 2.5% per rail | VDD 2.23%, VSS 1.62% at 182.2 mW | `release-2.1` at `7061e22` |
| Top power at TT (*estimate*) | recorded | 182.2 mW | `release-2.1` at `7061e22` |
| Top own cells | 51,000 at most (17,000 planned) | 49,402 synthesized, 67,013 placed with the spares (49,477 in the synthesis of the patched RTL, which the ECO'd netlist is proved equal to) | `release-2.0` at `de6fc49`, `release-2.1` at `7061e22` |
| Top outline | square, aspect at most 1.001; die at most 74,218.11 um2 | 272.430 um square, 74,218.10 um2; every GDS shape inside, on the kit's layers only | `release-2.0` at `de6fc49` |
| Spare cells | groups within 25 um of every logic cell, at most 2% of the cell area | tile 9 groups (16.2 um, 0.73%), top 37 groups (21.6 um, 0.88%); every register within 25 um of a spare flop on its clock (`make check-spares`) | `release-2.0` at `de6fc49` |
| INT8 rate over accumulation | at least 0.95 of 16 x ROWS | 253.4 of 256 (0.990) | `release-2.0` at `de6fc49` (top bench `workload` run) |
| INT13 rate | at least 0.475 of 16 x ROWS | 128 of 256 (0.500) | `release-2.0` at `de6fc49` (top bench `workload` run) |
| Layer rate with drains and stores | recorded | 167.41 MACs a cycle | `release-2.0` at `de6fc49` (top bench `workload` run) |
| DRC, LVS | clean | pass at both levels (DRC beyond the stock classes: none; SRAM cells empty) | `release-2.0` at `de6fc49`, `release-2.1` at `7061e22` (ECO'd top) |
| Sign-off | SIGNOFF PASS at every level, release bars | SIGNOFF PASS at the tile, the base top and the ECO'd top | `release-2.1` at `7061e22` |

## Open

- The top's global route ends with 3 gcell edges one track over the reduced
  capacity (two in the west band at x 31.4 um, one in the hub), and the
  stage lets up to 3 pass against the rule of starting detailed routing only
  from zero overflow, so `signoff/pending` keeps the row `npu_cluster-grt`.
  Without the spares the flow ended with 1 edge. The attempts and their
  causes are in runs `npu_cluster-route-3`, `npu_cluster-route-4` and
  `npu_cluster-grt-5`.
- The top's tree builder gives `core_clk` trees of very different size for
  nearly the same sinks: 387 buffers with no spare flop on the clock and 709
  with one on one placement, and 369 to 666 without spares over three
  placements. The tree sets the hold repair's buffer count and, through it,
  the global route's overflow (run `npu_cluster-route-5`).
- The counters' reads are defined through a core reset only while both
  clocks run (design review, U1). No bench assertion counts the clock edges
  while `core_rst_n` is low, and a reset with `core_clk` stopped is not
  tested.
- The window test reads each counter at every third `apb_clk` edge, with the
  phase swept over 24 resets a run, on resets of an idle core. A reset in
  the middle of a layer is checked only by the reads after it, and
  `ACCUM_CYCLES` and `ARRAY_BEATS` are equal in every reset that it checks
  (run `npu_cluster_eco-bench-1`).
- Three mutants of the top survive (a tile copy's power-only enable, the
  sequencer's `blocks_left` reset value and its stop term in `issue`), each
  argued unobservable at the ports (run `npu_cluster-mutants-1`).
- The SRAM macros have a typical timing view only and no layout, so the
  top's timing, power and drop are estimates until the SoC puts in the real
  memories (integration notes, SRAMs).
- The router's timer reads five setup figures of the final layouts more than
  2 ps away from sign-off, none of them binding: the tile's output port paths
  at FF and in shift (13 to 23 ps, because the router takes a reference
  register's early clock arrival for an output delay) and the top's paths
  bounded by `set_max_delay` (3.1 and 9.8 ps). The repair rounds of the
  top's `eco` stage after detailed routing still extract with the router's
  own engine, with about 6% more wire capacitance than sign-off's.
- The top's shift-mode setup slack at SS fell from +513.9 ps to +119.2 ps at
  release 2.0, because the shift-mode repair no longer sizes up the
  functional paths, which have 10 ns in that mode. It is no limit.
- The router's repair warns about the spares' tie outputs in every round
  (148 at the top and 36 at the tile). The warnings change nothing.

## Building

The project needs the synthesis, layout, simulation and equivalence tools
(the [tools notes](tools/README.rst) give their versions and the steps that
each runs), OpenROAD and KLayout for the pictures, the hand-off timing and
the GDS, ImageMagick, Verilator, and the `signoff` command. `signoff` is
required, since it is the project's sign-off, and only its `SIGNOFF PASS`
verdict counts as signed off.

| Command | Does |
|---|---|
| `make test` | The landing checks that CI runs: lock, design and bench at both levels, coverage, mutants, the tile's flow through placement with its floorplan check, equivalence of the placed tile with the RTL, and early sign-off |
| `make` | The hand-off of the tile and the top into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF and SDCs, each file checked |
| `make mac_tile-final` | The tile through clock tree, routing, fill and GDS |
| `make npu_cluster-final` | The top through clock tree, routing, the repair stage after routing (`eco`), fill and GDS |
| `make npu_cluster-draws` | Other placements of the top (`DRAW_SEEDS`, default 2 and 3) through the global route |
| `make checks` | The project's own checks (scan shift, four-state reset, flat timing, the worst paths, the tile views against flat timing and the spare cells), each with its bad cases |
| `make handoff-timing` | Each level's final netlist and SPEF timed with the hand-off SDCs against the project's constraints |
| `make outline-tables-check` | The space between each level's outline and its GDS layers against the committed tables (`make outline-tables` writes them) |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command on the tile and the top, the project's own checks, and the hand-off with its checks and timing |

Results go to `build/`, which you can make a link to a cache folder. The
documents are in `doc/`, and the run table and run records in `runs/`.
