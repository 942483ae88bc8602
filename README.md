# Kamacite-NPU cluster

The Kamacite-NPU cluster is the convolution and attention engine of an edge
imaging SoC, implemented on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
It has eight copies of one hardened multiplier tile (`mac_tile`, 16 rows by 2
columns of 8-bit multipliers with double-buffered weights and shift-align
adder trees) around a hub of eight partial-sum register files, and a cluster
top (`npu_cluster`) with two ping-pong activation SRAMs, two ping-pong weight
SRAMs, the feeders, the read-modify-write units, a four-lane vector engine,
the layer sequencer on APB3 and the 256-bit load and 128-bit store DMA links.

![Floorplan of the cluster top](runs/npu_cluster-floorplan.png)

The final top of run `npu_cluster-route-3` without its routes, drawn by
`make npu_cluster-floorplan-picture`, which generates the picture. The eight
tile copies stand around the hub, whose eight partial-sum banks form two rows
with the read-modify-write logic beside them. The west band holds the column
of four SRAMs, the south band the DMA interfaces and most of the vector
engine, and the channels between the tiles are at most 10 um wide. The
placed cells are shaded by unit:

| Colour | Unit (instance names) |
|---|---|
| Green | Vector engine (`u_vector`) |
| Yellow | Read-modify-write units and their schedule (`g_rmw`, `u_psum_schedule`) |
| Cyan | Activation and weight feeders (`u_act_feeder`, `u_wt_feeder`) |
| Magenta | Load engine and the load and store skid buffers (`u_load`, `u_load_skid`, `u_store_skid`) |
| Red | APB registers (`u_apb`) |
| Blue | Layer control and sequencer (`u_control`, `u_sequencer`) |
| Dark purple | SRAMs and partial-sum banks |
| Grey | The top's glue logic, repair buffers and clock buffers |

## Release 1.0

Release 1.0 is commit `9a5241a`. A `make signoff` from a clean checkout of
it, with an empty build folder, rebuilt both levels byte for byte and passed
the project's own checks and the hand-off. The sign-off command's recorded
runs and its release runs then ended in `SIGNOFF PASS` at both levels, tile
first (run `release-1.0`, with the level records `mac_tile-route-3` and
`npu_cluster-route-3`). The RTL of both
levels is frozen at commit `13a8140`, in the outlines 70.308 x 70.740 um for
the tile and 272.430 um square for the top. `signoff/pending` was empty at
the release. It now lists the top's global route overflow under the project's
own key `npu_cluster-grt`, which the sign-off command does not judge.

## Figures

Every figure comes from run `release-1.0` unless its row names another run.
Figures marked *estimate* rest on the SRAMs' typical-only timing view (taken
at SS and FF with a 10% derate) or on the macros' planned power.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Tile setup at SS, routed | 943 ps, slack 0 or more | +38.4 ps | `mac_tile-route-3` at `9a5241a` |
| Tile hold, routed | slack 0 or more | +9.8 ps at FF | `mac_tile-route-3` at `9a5241a` |
| Tile latency, pins to pins | at most 8 cycles | 8 cycles (`bench_latency_cycles`) | `mac_tile-route-3` at `9a5241a` |
| Tile cells | 52,000 at most (26,000 planned) | 15,451 synthesized, 18,712 routed with taps | `mac_tile-route-3` at `9a5241a` |
| Tile outline | near square, aspect at most 1.10; die at most 4,973.59 um2 | 70.308 x 70.740 um (1.006), 4,973.59 um2 | `mac_tile-route-3` at `9a5241a` |
| Tile utilization | 54% | 54.1% at the floorplan, 58.6% routed | `mac_tile-route-3` at `9a5241a` |
| Tile global route | no overflow, at most 1% of gcells above 90% on M2 to M6 | 0 overflow; worst M2, 0.38% of gcells; M6 carries no signal (0%) | `mac_tile-route-3` at `9a5241a` |
| Tile static IR drop | 0.5% per rail | VDD 0.28%, VSS 0.30% at 10.13 mW | `mac_tile-route-3` at `9a5241a` |
| SLVT share | at most 25% per level | tile 0%, top 7.2% of the cells | `release-1.0` at `9a5241a` |
| Top setup and hold, routed (*estimate*) | slack 0 or more in every mode | func setup +19.1 ps (SS), hold +10.1 ps (FF); shift setup +518.0 ps (SS) | `npu_cluster-route-3` at `9a5241a` |
| Top with all tile copies, flat, on the flow's extraction (`make check-flat-timing`, *estimate*) | slack 0 or more at SS and FF in both modes | func setup +8.3 ps (SS), hold +10.0 ps (FF); shift setup +518.8 ps (SS), hold +10.0 ps (FF) | `release-1.0` at `9a5241a` |
| Top global route | no overflow | 5 edges one track over the reduced capacity, all with free tracks (limit of the stage: 10) | `npu_cluster-route-3` at `9a5241a` |
| Top routing markers | none | 0 | `npu_cluster-route-3` at `9a5241a` |
| Top static IR drop (*estimate*) | 2.5% per rail | VDD 2.23%, VSS 1.62% at 181.0 mW | `npu_cluster-route-3` at `9a5241a` |
| Top power at TT (*estimate*) | recorded | 181.0 mW, SRAMs 81.1 mW of it | `npu_cluster-route-3` at `9a5241a` |
| Top own cells | 51,000 at most (17,000 planned) | 49,065 synthesized | `npu_cluster-route-3` at `9a5241a` |
| Top outline | square, aspect at most 1.001; die at most 74,218.11 um2 | 272.430 um square, 74,218.10 um2; channels 9.852 to 9.936 um | `npu_cluster-route-3` at `9a5241a` |
| INT8 rate over accumulation | at least 0.95 of 16 x ROWS | 253.4 of 256 (0.990) | `npu_cluster-route-3` at `9a5241a` (top bench `workload` run) |
| INT13 rate | at least 0.475 of 16 x ROWS | 128 of 256 (0.500) | `npu_cluster-route-3` at `9a5241a` (top bench `workload` run) |
| Layer rate with drains and stores | recorded | 167.41 MACs a cycle | `npu_cluster-route-3` at `9a5241a` (top bench `workload` run) |
| DRC, LVS | clean | pass at both levels (DRC beyond the stock classes: none; SRAM cells empty) | `npu_cluster-route-3` at `9a5241a` |
| Sign-off | SIGNOFF PASS at both levels, release bars | SIGNOFF PASS, tile and top | `release-1.0` at `9a5241a` |

## Closed

- Both levels pass the whole sign-off under the release bars, with the
  outline goals in the limits.
- The top's global route overflow is down from 32 edges to 5, at its cause
  (the south band's supply stacks and M6 straps, and the gated clock trees'
  spacing rule), judged on three placements (run `npu_cluster-route-3`).
- The tile's congestion check reads M2 to M6.
- The hand-off SDCs are plain SDC, one a mode and corner, and time both
  final layouts to the same worst slacks as the project's constraints
  (`make handoff-timing`, limit 0.5 ps, difference 0.000 ps). One SPEF serves both corners, because the kit has
  one RC rule set.

## Open

- The top's global route still ends with 5 edges one track over the reduced
  capacity (1 and 9 on two other placements), so the stage lets up to 10
  pass, against the rule of starting detailed routing only from zero
  overflow. Detailed routing leaves no violation. The router stops its
  rounds once every such edge still has free tracks, and the edges left on
  the three placements share no place. The causes and each attempt are in
  run `npu_cluster-route-3`.
- On the placed top about 40 hub cells stand up to 48 nm inside the channels,
  which the last legalization moves out, so the floorplan check passes on the
  final layout only.
- Three mutants of the top survive (a tile copy's power-only enable, the
  sequencer's `blocks_left` reset value and its stop term in `issue`), each
  argued unobservable at the ports (run `npu_cluster-mutants-1`).
- The SRAM macros have a typical timing view only and no layout. The top's
  timing, power and drop are estimates until the SoC puts in the real
  memories (integration notes, SRAMs).
- The flow's extraction holds 6.0% (top) and 9.6% (tile) more wire
  capacitance than sign-off's, so the flow's own and flat timing read about
  10 ps less setup than sign-off (+8.3 against +19.1 ps at release 1.0).
  Sign-off's extraction is the reference.
- The tile's Liberty views are written on the flow's extraction. At the
  tiles' pins they read up to 2.4 ps optimistic for setup and 3.2 ps for hold
  against flat timing on sign-off's extraction (run `npu_cluster-route-3`).

## Documents

- `doc/plan.rst`: the plan, with the data flow, sizes, budgets, floorplan
  and clocking.
- `doc/interface.rst`: ports, registers, descriptor and the load and store
  programs of both levels, with the outcome where requests meet.
- `doc/vector.rst`: the numerics of the vector functions.
- `doc/integration.rst`: what the SoC provides around the cluster, and the
  hand-off files of both levels.
- `doc/design_review.rst`: the review's failing cases, their fixes and the
  tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Building

The project needs the machine's synthesis, layout, simulation and
equivalence tools (listed with their versions and steps in `tools/README.rst`),
OpenROAD and KLayout for pictures, timing of the hand-off and the GDS,
ImageMagick, Verilator, and the `signoff` command, which is the project's
sign-off. Only its `SIGNOFF PASS` verdict counts as signed off.

| Command | Does |
|---|---|
| `make` | The hand-off of both levels into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF and SDCs, each file checked, the GDS against the LEF's outline too |
| `make outline-tables-check` | The space between each level's outline and its GDS layers, compared with the tables in `doc/outline/` (`make outline-tables` writes them) |
| `make test` | The landing checks: lock, design and bench at both levels, mutants, the tile's flow through placement with its floorplan check, equivalence of the placed tile with the RTL, and early sign-off |
| `make mac_tile-final` | The tile through clock tree, routing, fill, GDS and its views |
| `make npu_cluster-final` | The top through clock tree, global and detailed routing, the ECO stage, fill and GDS |
| `make npu_cluster-draws` | Other placements of the top (`DRAW_SEEDS`, default 2 and 3) through the global route |
| `make checks` | The project's own checks: scan shift, four-state reset, flat timing and the worst paths, each with its bad cases |
| `make handoff-timing` | Each level's final netlist and SPEF timed with the hand-off SDCs against the project's constraints |
| `make worst-paths LEVEL=npu_cluster SIGNOFF_DIR=DIR` | The ten worst setup paths at SS and five worst hold paths at FF of each mode in a sign-off folder |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command, the project's own checks, and the hand-off with its checks and timing |

Results go to `build/`, which you can make a link to a cache folder.
