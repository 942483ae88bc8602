# Kamacite-NPU cluster

The Kamacite-NPU cluster is the convolution and attention engine of an edge
imaging SoC, implemented on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
It has eight copies of one hardened multiplier tile (`mac_tile`, 16 rows by 2
columns of 8-bit multipliers with double-buffered weights and shift-align
adder trees) around a hub of eight partial-sum register files, and a cluster
top (`npu_cluster`) with two ping-pong activation SRAMs, two ping-pong weight
SRAMs, the feeders, the read-modify-write units, a four-lane vector engine,
the layer sequencer on APB3 and the 256-bit load and 128-bit store DMA links.

![Final layout of the cluster top](runs/release-3.1-npu_cluster.png)

The final top of run `release-3.1` at `4ab6dce` (`make npu_cluster-final-picture`): its
cells and its wires from M4 up, with each of the 61 spare cell groups
numbered in yellow at its centre. The tile copies stand around the hub of
partial-sum banks, the west band holds the four SRAMs, and the south band
the DMA interfaces and most of the vector engine.

Release 3.1 (commit `4ab6dce`, run `release-3.1`) mends three faults of
the top's RTL (`DONE` after an APB reset, a load beat taken after error code
2, and `ERROR_CODE` cleared ahead of `ERROR`) and lays out the top again on
release 2.0's tile. Every release, with its commit, run and change, is described in the
[release history](doc/releases.rst).

## Targets and results of release 3.1

The tile is release 2.0's, held to its digests, so its rows name run
`release-2.0`. The top's rows come from the development build of release
3.1, whose sign-off was recorded, and from the clean build of the release
commit, which rebuilt the same files. Figures marked *estimate* rest on the
SRAMs' typical-only timing view (taken at SS and FF with a 10% derate) or on
the macros' planned power.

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
| SLVT share | at most 25% per level | tile 0%, top 9.0% of the top's own cells (9.6% at release 3.0); TT leakage of the top's own cells 117.6 uW (122.9 uW) | `release-3.1` at `4ab6dce` (`make vt-shares`) |
| Top setup and hold, routed (*estimate*) | slack 0 or more in every mode | func setup +25.0 ps (SS), hold +6.3 ps (FF); shift setup +97.2 ps (SS), hold +6.3 ps (FF) | `release-3.1` at `4ab6dce` |
| Top with all tile copies, flat, on sign-off's extraction (`make check-flat-timing`, *estimate*) | slack 0 or more at SS and FF in both modes | func setup +24.2 ps (SS), hold +6.4 ps (FF); shift setup +97.3 ps (SS), hold +6.4 ps (FF) | `release-3.1` at `4ab6dce` |
| Tile views against flat timing at the tiles' pins (`make check-view-boundary`) | no figure more than 1 ps optimistic | at most 0.2 ps better on the views (hold out of a tile), in both modes | `release-3.1` at `4ab6dce` |
| Flow's extraction against sign-off's | within 1% of wire capacitance, slacks within 2 ps | equal SPEF but the date line at both levels; flow's slack within 1.3 ps where it binds, up to 23 ps off on port and bounded paths (see Open) | `npu_cluster-route-4` at `fee798c` |
| Top global route | no overflow | 0 overflow on the flow's own draw (the stage stops on any); 1 and 3 edges one track over on the two other draws of `make npu_cluster-draws`; 0.48% to 2.31% of gcells above 90% of their free tracks per layer on M2 to M7 | `release-3.1` at `4ab6dce` |
| Top clock tree | the same size on every draw | `core_clk` 730 buffers, 10 levels, with 3,642 hold buffers from the clock tree stage; 827 and 857 buffers on the two other draws (release 3.0: 799, and 760 to 813 on three draws) | `release-3.1` at `4ab6dce` |
| Top routing markers | none | 0 | `release-3.1` at `4ab6dce` |
| Top static IR drop (*estimate*) | 2.5% per rail | VDD 1.93%, VSS 1.85% at 182.3 mW | `release-3.1` at `4ab6dce` |
| Top power at TT (*estimate*) | recorded | 182.3 mW | `release-3.1` at `4ab6dce` |
| Top own cells | 51,000 at most (17,000 planned) | 49,502 synthesized, 68,391 placed and routed with the spares | `release-3.1` at `4ab6dce` |
| Top outline | square, aspect at most 1.001; die at most 74,218.11 um2 | 272.430 um square, 74,218.10 um2; every GDS shape inside, on the kit's layers only | `release-3.1` at `4ab6dce` |
| Spare cells | groups within 25 um of every logic cell, at most 2% of the cell area | tile 9 groups (16.2 um, 0.73%), top 61 groups (18.2 um, 1.44%); every register within 25 um of a spare flop on its clock (`make check-spares`) | `release-2.0` at `de6fc49` (tile), `release-3.1` at `4ab6dce` (top) |
| INT8 rate over accumulation, 3 x 1 and two-group 1 x 1 layers | at least 0.95 of 16 x ROWS | 253.4 of 256 (0.990) | `release-3.1` at `4ab6dce` (top bench `workload` run) |
| INT8 rate over accumulation, 1 x 1 layer with one group of 128 pixels | at least 0.95 of 16 x ROWS | 212.6 of 256 (0.830), missed (see Open) | `release-3.1` at `4ab6dce` (top bench `workload` run) |
| INT13 rate | at least 0.475 of 16 x ROWS | 128 of 256 (0.500) | `release-3.1` at `4ab6dce` (top bench `workload` run) |
| Layer rate with drains and stores | recorded | 162.51 MACs a cycle over the four layers of the run | `release-3.1` at `4ab6dce` (top bench `workload` run) |
| DRC, LVS | clean | pass at both levels (DRC beyond the stock classes: none; SRAM cells empty) | `release-2.0` at `de6fc49` (tile), `release-3.1` at `4ab6dce` (top) |
| Sign-off | SIGNOFF PASS at every level, release bars | SIGNOFF PASS at the tile and the top | `release-3.1` at `4ab6dce` |

## Open

- The INT8 rate of a 1 x 1 layer with one output group of 128 pixels is
  212.6 MACs a cycle over accumulation, 0.830 of 16 x `ROWS`, below the
  specification's 0.95, and lower with fewer pixels. The load engine takes
  the program's beats in order, so each fill's activation beats wait behind
  the previous fill's weight beats, and the buffering that would hide them
  does not fit the top's cell limit (plan, Throughput). With two groups of 64
  pixels the same layer reaches 0.990, which the goal's figure
  `macs_per_cycle` measures; the one-group layer has its own figure,
  `macs_per_cycle_conv1x1_one_group`.
- The top's global route ends with no overflow on the flow's own draw, but
  the two other draws of `make npu_cluster-draws` end with 1 and 3 gcell
  edges one track over (in the south band, and in the hub at y 144 um), so
  the margin is thin and a change of the netlist or the thread count can
  bring edges back.
- The bounded clock tree is larger than release 2.0's (730 `core_clk`
  buffers against 530 on release 2.0's draw) and the clock tree stage
  inserts more hold buffers (3,642 against 3,140), which cost clock power and
  some leakage (run `npu_cluster-route-6`). On the new netlist it also
  spreads more between draws, 730 to 857 buffers on three (within 7% at
  release 3.0).
- The top's hold slack at FF is +6.3 ps in both modes (+9.7 ps at release
  3.0), on a scan link inside the vector engine's reader. It meets the
  specification, but it is the top's smallest margin.
- The top bench checks the store link after a load link error only against
  its own reads of `STATUS`: a store beat may start until a read shows
  `ERROR`, and the reads come about 20 ns apart, so it gives no exact bound.
  Its load link monitor starts at a write of `START`, not when the core takes
  the start, and the phase between the reads and the fall of `BUSY` in the
  test of `DONE` after an APB reset is not swept.
- The counters' reads are defined through a core reset only while both
  clocks run (design review, U1). The bench fails any core reset with fewer
  than 16 `core_clk` or 4 `apb_clk` edges, but a reset with `core_clk`
  stopped is not simulated.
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
- The router's repair warns about the spares' tie outputs in every round.
  The warnings change nothing.

## Building

The project needs the synthesis, layout, simulation and equivalence tools
(the [tools notes](tools/README.rst) give their versions and the steps that
each runs), OpenROAD and KLayout for the pictures, the hand-off timing and
the GDS, ImageMagick, Verilator, and the `signoff` command. `signoff` is
required, since it is the project's sign-off, and only its `SIGNOFF PASS`
verdict counts as signed off.

| Command | Does |
|---|---|
| `make test` | The landing checks that CI runs: lock, design and bench at both levels, the bench refusing a too short core reset, coverage, mutants, the tile's flow through placement with its floorplan check, equivalence of the placed tile with the RTL, early sign-off of the top on the final tile, and the tile digests' bad case |
| `make` | The hand-off of the tile and the top into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF and SDCs, each file checked |
| `make mac_tile-final` | The tile through clock tree, routing, fill and GDS |
| `make npu_cluster-final` | The top through clock tree, routing, the repair stage after routing (`eco`), fill and GDS |
| `make npu_cluster-draws` | Other placements of the top (`DRAW_SEEDS`, default 2 and 3) through the global route |
| `make npu_cluster-congestion-map` | The top's global route as a congestion map, with each layer's share of gcells above 90% of their free tracks |
| `make mac_tile-check-digests` | The final tile's DEF, netlist, SPEF and views against release 2.0's digests (and its bad case, `-bad`) |
| `make checks` | The project's own checks (scan shift, four-state reset, flat timing, the worst paths, the tile views against flat timing, the spare cells and the counters' hand mutants), each with its bad cases |
| `make handoff-timing` | Each level's final netlist and SPEF timed with the hand-off SDCs against the project's constraints |
| `make outline-tables-check` | The space between each level's outline and its GDS layers against the committed tables (`make outline-tables` writes them) |
| `make signoff` | Every level from a clean checkout to GDS, the tile held to its digests, then the sign-off command on the tile and the top, the project's own checks, and the hand-off with its checks and timing |

Results go to `build/`, which you can make a link to a cache folder. The
documents are in `doc/`, and the run table and run records in `runs/`.

The scripts and patches of release 2.1's metal-only ECO on release 2.0's top
(`eco/`, `flow/npu_cluster_eco/`, `signoff/npu_cluster_eco.toml`,
`designs/npu_cluster_eco.json`, `scripts/gds_layers.py` and
`tests/cases/eco_base_moved_cell.py`) stay in the tree, outside the build and
CI, since the top is now laid out from RTL that holds the change. They run at
commit `7061e22` (`make npu_cluster_eco-final` and `make signoff` there).
