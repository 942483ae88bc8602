# Kamacite-NPU cluster

The Kamacite-NPU cluster is the convolution and attention engine of an edge
imaging SoC, implemented on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
It has eight copies of one hardened multiplier tile (`mac_tile`, 16 rows by 2
columns of 8-bit multipliers with double-buffered weights and shift-align
adder trees) around a hub of eight partial-sum register files, and a cluster
top (`npu_cluster`) with two ping-pong activation SRAMs, two ping-pong weight
SRAMs, the feeders, the read-modify-write units, a four-lane vector engine,
the layer sequencer on APB3 and the 256-bit load and 128-bit store DMA links.

![Final layout of the cluster top](runs/release-3.0-npu_cluster.png)

The final top of run `release-3.0` (`make npu_cluster-final-picture`): its
cells and its wires from M4 up, with each of the 64 spare cell groups
numbered in yellow at its centre. The tile copies stand around the hub of
partial-sum banks, the west band holds the four SRAMs, and the south band
the DMA interfaces and most of the vector engine.

Release 3.0 (commit `f6a5e95`, run `release-3.0`) folds release 2.1's
counter change into the RTL and lays out the top again on release 2.0's
tile. Every release, with its commit, run and change, is described in the
[release history](doc/releases.rst).

## Targets and results of release 3.0

The tile is release 2.0's, held to its digests, so its rows name run
`release-2.0`. The top's rows come from the development build of release
3.0, whose sign-off was recorded, and from the clean build of the release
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
| SLVT share | at most 25% per level | tile 0%, top 9.6% of the top's own cells (7.6% at release 2.0); TT leakage of the top's own cells 122.9 uW (102.0 uW) | `release-3.0` at `f6a5e95` (`make vt-shares`) |
| Top setup and hold, routed (*estimate*) | slack 0 or more in every mode | func setup +23.1 ps (SS), hold +9.7 ps (FF); shift setup +5.8 ps (SS), hold +9.7 ps (FF) | `release-3.0` at `f6a5e95` |
| Top with all tile copies, flat, on sign-off's extraction (`make check-flat-timing`, *estimate*) | slack 0 or more at SS and FF in both modes | func setup +16.8 ps (SS), hold +9.5 ps (FF); shift setup +6.1 ps (SS), hold +9.5 ps (FF) | `release-3.0` at `f6a5e95` |
| Tile views against flat timing at the tiles' pins (`make check-view-boundary`) | no figure more than 1 ps optimistic | at most 0.2 ps better on the views (hold out of a tile), in both modes | `release-3.0` at `f6a5e95` |
| Flow's extraction against sign-off's | within 1% of wire capacitance, slacks within 2 ps | equal SPEF but the date line at both levels; flow's slack within 1.3 ps where it binds, up to 23 ps off on port and bounded paths (see Open) | `npu_cluster-route-4` at `fee798c` |
| Top global route | no overflow | 3 edges one track over the reduced capacity on the flow's own draw, all in the south band's top rows, each with free tracks (limit of the stage: 3; pending row `npu_cluster-grt`); none on the two other draws; 0.57% to 3.36% of gcells above 90% of their free tracks per layer on M2 to M7 | `release-3.0` at `f6a5e95`, `npu_cluster-route-6` at `efc9777` |
| Top clock tree | the same size on every draw | `core_clk` 799 buffers, 11 levels; 760 to 813 on three draws (369 to 709 at release 2.0) | `npu_cluster-route-6` at `efc9777` |
| Top routing markers | none | 0 | `release-3.0` at `f6a5e95` |
| Top static IR drop (*estimate*) | 2.5% per rail | VDD 1.93%, VSS 1.85% at 182.8 mW | `release-3.0` at `f6a5e95` |
| Top power at TT (*estimate*) | recorded | 182.8 mW | `release-3.0` at `f6a5e95` |
| Top own cells | 51,000 at most (17,000 planned) | 49,477 synthesized, 69,187 placed and routed with the spares | `release-3.0` at `f6a5e95` |
| Top outline | square, aspect at most 1.001; die at most 74,218.11 um2 | 272.430 um square, 74,218.10 um2; every GDS shape inside, on the kit's layers only | `release-3.0` at `f6a5e95` |
| Spare cells | groups within 25 um of every logic cell, at most 2% of the cell area | tile 9 groups (16.2 um, 0.73%), top 64 groups (17.9 um, 1.50%); every register within 25 um of a spare flop on its clock (`make check-spares`) | `release-2.0` at `de6fc49` (tile), `release-3.0` at `f6a5e95` (top) |
| INT8 rate over accumulation | at least 0.95 of 16 x ROWS | 253.4 of 256 (0.990) | `release-3.0` at `f6a5e95` (top bench `workload` run) |
| INT13 rate | at least 0.475 of 16 x ROWS | 128 of 256 (0.500) | `release-3.0` at `f6a5e95` (top bench `workload` run) |
| Layer rate with drains and stores | recorded | 167.41 MACs a cycle | `release-3.0` at `f6a5e95` (top bench `workload` run) |
| DRC, LVS | clean | pass at both levels (DRC beyond the stock classes: none; SRAM cells empty) | `release-2.0` at `de6fc49` (tile), `release-3.0` at `f6a5e95` (top) |
| Sign-off | SIGNOFF PASS at every level, release bars | SIGNOFF PASS at the tile and the top | `release-3.0` at `f6a5e95` |

## Open

- The top's global route ends with 3 gcell edges one track over the reduced
  capacity on the flow's own draw, in the south band's top rows under
  `u_tile_0` (x 64 to 71 um) and at x 235 um, and the stage lets up to 3
  pass against the rule of starting detailed routing only from zero
  overflow, so `signoff/pending` keeps the row `npu_cluster-grt`. The hub
  and the west band, where release 2.0's edges lay, end with none on three
  draws, and the two other draws end with none at all. The attempts and
  their figures are in run `npu_cluster-route-6`.
- The bounded clock tree is larger than release 2.0's (799 `core_clk`
  buffers against 530 on the flow's draw) and the clock tree stage inserts
  more hold buffers (3,668 against 3,140), which cost clock power and some
  leakage (run `npu_cluster-route-6`).
- The top's shift-mode setup slack at SS is +5.8 ps, on the path from
  `apb_rst_n` to the `SAT_COUNT` read register `u_apb.saturation_value`,
  which the placement now puts in the south band far from the APB pins
  (+119.0 ps at release 2.1). It is no limit of the specification's, but it
  is the top's smallest margin.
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
