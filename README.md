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

The final top of run `release-2.0` without its routes, drawn by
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

## Release 2.1

Release 2.1 is commit `7061e22` (run `release-2.1`). It is release 2.0's tile
and release 2.0's top changed by a metal-only ECO that closes the counters'
read window at a core reset (design review, E1): `ACCUM_CYCLES`,
`ARRAY_BEATS` and `SAT_COUNT` hold through a core reset, clear in the core's
first cycle out of it, and read as 0 while `STATUS.CORE_RESET` is 1
(Kamacite-NPU interfaces, Counters at a core reset). The change is `eco/rtl.patch` and
`eco/bench.patch`, which make applies to a copy of `rtl/`, `tb/` and
`model/`; those folders stay release 2.0's. Six spare cells carry the new
logic through 39 pin edits on 22 nets (`eco/pin_edits.csv`; plan, Counters
at a core reset), which the ECO stage applies by database calls and routes
alone with every other net held (run `npu_cluster_eco-1`). The ECO's own
sign-off configuration (`signoff/npu_cluster_eco.toml`) holds the result to
release 2.0's top with a `[frozen]` table: no cell added, removed, moved or
resized, fill included, no layer below M1 or above M7 changed, the pins and
the outline kept, and exactly the 22 nets routed again. `make` hands off the
ECO'd top beside release 2.0's tile; the pins, outlines and supplies are
those of release 2.0 (integration notes, Changes in release 2.1).

A `make signoff` from a clean checkout of `7061e22` with an empty build
folder rebuilt release 2.0's tile and top (their final DEFs held to release
2.0's by digest) and the ECO'd top as one command in 120 minutes, ended in
`SIGNOFF PASS` for the tile (28), the base top (30) and the ECO'd top (31,
its record compared), and passed the project's checks and the hand-off
checks; the release runs of all three passed. The ECO'd top's DEF, netlist
and SPEF equal the development build's byte for byte. It gains 2.4 ps of
setup at SS (+19.8 ps) with hold unchanged (+9.7 ps), and 13 masks change
(M1 to M7, V1 to V6; `make npu_cluster_eco-layers`). The ECO'd region, with
the used spares and the rerouted nets, is drawn in
`runs/npu_cluster_eco-1.png` (`make npu_cluster_eco-picture`).

## Release 2.0

Release 2.0 is commit `de6fc49` (run `release-2.0`). A `make signoff` from
a clean checkout of it with an empty build folder rebuilt both levels in 80
minutes as one command, ended in `SIGNOFF PASS` at both, and passed the
project's checks and the hand-off checks, and the release runs of the
sign-off command passed at both levels. It is a respin of both levels from
the RTL of release 1.2, in which `SAT_COUNT` is now part of `rtl/` rather
than an ECO, with spare cells for metal-only changes at both levels and the
top's open layout findings mended where they arose. The function, the
outlines, the pins and the supplies are those of release 1.2, and the hand-off pin tables are unchanged
byte for byte, so an SoC's integration of release 1.2 still holds
(integration notes, Changes in release 2.0).

- Both levels carry groups of spare cells, which the place stage adds and
  fixes before the clock tree: 9 groups in the tile and 37 at the top, 21
  cells each (12 RVT gates, two scan flops and their tie cells). Every logic
  cell lies within 25 um of a group's centre, every register within 25 um
  of a spare flop on its own clock, and the spares take 0.73% and 0.88% of
  the cell area (plan, Spare cells). `make check-spares` holds both final
  DEFs to these rules and refuses its bad cases.
- The global route stage's setup repair changes only the cells of failing
  paths, so its opening sizing pass no longer swaps the threshold of cells
  on paths that meet. The top's own cells are 7.6% SLVT (16.2% in release
  1.2), at 102 uW of TT leakage (195 uW), with +17.4 ps of setup at SS
  (+13.8 ps) (run `npu_cluster-grt-5`, and `make vt-shares` for every stage).
- No cell but the channels' repeaters, taps and end caps stands in a channel
  at any stage, since the flow takes the channels from the placed tiles; the
  floorplan check runs on the layout of every stage.
- The channels' placement blockages are lifted after global placement, so
  the top's GDS holds only the kit's layers, which the hand-off check holds.
- Every pin group of the top is held at its place of release 1.2.
- make keeps the hand-off's views, so a second `make handoff` rewrites
  nothing.

The top's global route still ends with 3 gcell edges one track over the
reduced capacity, listed in `signoff/pending` (see Open).

Releases 1.0 (commit `9a5241a`, run `release-1.0`), 1.1 (commit `fee798c`,
run `release-1.1`), 1.2 (commit `8230cb8`, run `release-1.2`) and 2.0
(commit `de6fc49`, run `release-2.0`) stay buildable from their commits.

## Release 1.2

Release 1.2 is commit `8230cb8` (run `release-1.2`). It adds one read-only
APB register, `SAT_COUNT` at `0x018`, the count of the last layer's output
values that the output stage clipped, to the signed-off top of release 1.1
by a functional ECO on its routed database (run `npu_cluster-eco-1`). At
that commit `rtl/` stays at release 1.1, and the change is a patch in `eco/`
that make applies to a copy, so make rebuilds release 1.1's layouts byte for
byte and the ECO'd top on them. The
ECO keeps every start cell where it was (cells moved 0), adds 436 cells,
removes 92 and reroutes 737 nets, and the ECO's own sign-off configuration
(`signoff/npu_cluster_eco.toml`, every limit of the top, a `[frozen]` table
and the ECO's goals) ends in `SIGNOFF PASS` beside the tile and the base
top. At that commit `make` hands off the ECO'd top from `build/npu_cluster_eco`
beside the tile's unchanged views. The tile is unchanged since release 1.1.

After release 1.2 the ECO's change is part of `rtl/`, `tb/` and the
reference model, and the ECO's patches, configuration, stage and make rules
are no longer on main, where `make test` would apply the patches a second
time. The commit `8230cb8` keeps them and builds release 1.2. The router
hooks of the ECO stage stay in `tools/` for a later ECO (`tools/README.rst`).

## Release 1.1

Release 1.1 is commit `fee798c`. A `make signoff` from a clean checkout of
it, with an empty build folder, rebuilt both levels byte for byte, passed
the project's own checks and the hand-off, and the sign-off command's
release runs ended in `SIGNOFF PASS` at both levels, tile first (run
`release-1.1`, with the level records `mac_tile-route-4` and
`npu_cluster-route-4`). Against release 1.0 the flow extracts the wires as
sign-off does, so its SPEF is sign-off's; every shape of both GDS files lies
inside its LEF outline, which the hand-off check holds; the tile's views
agree with flat timing at the tiles' pins within 0.2 ps; and the flow's
stage lines name what they time. The RTL of both levels is frozen at commit
`13a8140`, in the outlines 70.308 x 70.740 um for the tile and 272.430 um
square for the top, with the tile placements and pins of release 1.0.
`signoff/pending` lists the top's global route overflow under the project's
own key `npu_cluster-grt`, which the sign-off command does not judge.

## Figures

Every figure comes from the sign-off of run `release-2.0` at `de6fc49` unless its row
names another run. The top's rows that name run `release-2.1` are those of the ECO'd top, which
release 2.1 hands off. What is open is listed under Open below. Figures marked *estimate* rest on the SRAMs' typical-only timing view
(taken at SS and FF with a 10% derate) or on the macros' planned power.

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
| Metal-only ECO of release 2.1 | no cell added, removed, moved or resized; wires on M1 to M7 only; the pin edits' nets alone routed again | 0, 0, 0, 0 cells; 22 nets rerouted; 13 masks changed (M1 to M7, V1 to V6); 6 spares used, every other spare as placed (`make npu_cluster_eco-check-spares`) | `release-2.1` at `7061e22` |
| INT8 rate over accumulation | at least 0.95 of 16 x ROWS | 253.4 of 256 (0.990) | `release-2.0` at `de6fc49` (top bench `workload` run) |
| INT13 rate | at least 0.475 of 16 x ROWS | 128 of 256 (0.500) | `release-2.0` at `de6fc49` (top bench `workload` run) |
| Layer rate with drains and stores | recorded | 167.41 MACs a cycle | `release-2.0` at `de6fc49` (top bench `workload` run) |
| DRC, LVS | clean | pass at both levels (DRC beyond the stock classes: none; SRAM cells empty) | `release-2.0` at `de6fc49`, `release-2.1` at `7061e22` (ECO'd top) |
| Sign-off | SIGNOFF PASS at every level, release bars | SIGNOFF PASS at the tile, the base top and the ECO'd top | `release-2.1` at `7061e22` |

## Closed

- Release 2.1 closes E1 by a metal-only ECO on release 2.0's top with six
  spares: a read of the three counters at any point of a core reset returns
  a defined whole word. The patched bench's window test fails on release
  2.0's RTL and passes on the patched RTL and on the ECO'd netlist, and
  catches nine hand mutants (run `npu_cluster_eco-bench-1`).
- The spare check takes the pin edit list of a change that uses spares and
  holds each used spare to its edits (design review, Q3).
- Release 2.0 folds `SAT_COUNT` into the RTL, the top bench and the
  reference model, and retires release 1.2's ECO from main (design review,
  P3 and P5). The locked benches of release 1.2 pass on it unchanged.
- The top's SLVT share is back under 10% (7.6%), since the global route
  stage's setup repair changes only the cells of failing paths (run
  `npu_cluster-grt-5`).
- No logic cell stands in a channel at any stage of the top, and the top's
  GDS holds only the kit's layers.
- Every pin group of the top is held at its place of release 1.2 (design
  review, P2).
- The review of release 2.0's own change found six faults, each mended or
  given its reason in the design review (Q1 to Q6).
- Release 1.2 adds `SAT_COUNT` by a functional ECO on the routed top of
  release 1.1, with the RTL and bench changes as patches in `eco/`. The ECO
  holds every start cell in place, stays within its cell and net targets,
  and its configuration passes every limit of the top with its `[frozen]`
  table (run `npu_cluster-eco-1`). The patched bench checks `SAT_COUNT`
  after every layer and in directed cases, and catches 16 hand mutants of
  the new logic.
- The three clean-ups of the top's channel scripts named at release 1.1 (one
  procedure for the cells in the channels, one repeater pattern with clock
  inverters, the ECO stage's channel step named by a level setting) are in,
  and both levels' final DEFs stay byte for byte those of release 1.1.
- The top's SLVT share (16.2% against 7.2% at release 1.0) is traced to the
  global route stage's setup repair, with the shares by flavour of both
  releases (run `npu_cluster-eco-1`, SLVT share of both releases).
- Both levels pass the whole sign-off under the release bars, with the
  outline goals in the limits (run `release-1.1`).
- The flow extracts the routed stages' wires in OpenROAD with the kit's cut
  resistances and rule set, as sign-off does, so its SPEF equals sign-off's
  at both levels; the router's own extraction held 6.0% (top) and 9.6%
  (tile) more wire capacitance (run `npu_cluster-route-4`, Extraction).
  `make handoff-timing` gives sign-off's worst slack of every mode and
  corner on the hand-off's netlist and SPEF.
- The tile's views read no path at the tiles' pins more than 0.2 ps better
  than flat timing, after a buffer beside the tile's clock pin took the
  clock net's wire off the pin, so the integration notes ask for no margin.
- Every shape of both GDS files lies inside its LEF outline. The hand-off
  check refuses a layer outside, and the integration notes give the space on
  every layer and side.
- The flow's stage line without a mode says that it times the test inputs
  free, at the functional period.
- Both levels carry groups of spare cells for metal-only changes, which the
  place stage adds and fixes: 9 groups in the tile and 37 at the top, each
  within 25 um of every logic cell, at 0.73% and 0.88% of the cell area
  (plan, Spare cells). `make check-spares` holds both final DEFs to the rules.
- The hand-off SDCs are plain SDC, one a mode and corner, and time both
  final layouts to the same worst slacks as the project's constraints
  (`make handoff-timing`, limit 0.5 ps, difference 0.000 ps). One SPEF
  serves both corners, because the kit has one RC rule set.

## Open

- The top's global route ends with 3 gcell edges one track over the
  reduced capacity with the spare cells (1 without them on the same flow, 0
  after the first route on two other placements), so the stage lets up to 3
  pass, against the rule of starting detailed routing only from zero
  overflow, and `signoff/pending` keeps the row `npu_cluster-grt`. Detailed
  routing leaves no violation. Three attempts and their causes are in run
  `npu_cluster-grt-5`, the earlier ones in `npu_cluster-route-3` and
  `npu_cluster-route-4`.
- Both clocks must run through a core reset for the counters' reads to be
  defined (design review, U1); no bench assertion counts the clock edges
  while `core_rst_n` is low, and a stopped `core_clk` during the reset is
  not tested.
- The ECO stage holds its base to release 2.0's final DEFs by their digests
  (`eco/base.md5`), but not the tile's GDS, whose merge writes a date, so a
  rebuilt tile GDS with other shapes under the same cell would reach the
  ECO'd top's GDS unseen by the stage (design review, U2). Its route step
  counts the router's markers but does not look for open pins, and its
  scratch session has none of the route stage's steering obstructions; both
  are left to sign-off's routing and DRC checks (design review, U4).
- The window test reads each counter at every third `apb_clk` edge, with the
  phase swept over 24 resets a run, on resets of an idle core; a reset in
  the middle of a layer is checked only by the reads after it, and
  `ACCUM_CYCLES` and `ARRAY_BEATS` are equal in every reset that it checks
  (run `npu_cluster_eco-bench-1`).
- The top's shift-mode setup slack at SS fell from +513.9 ps to +119.2 ps,
  because the global route stage's shift-mode repair now mends only failing
  paths and no longer sizes up the functional paths, which have 10 ns in
  that mode. It is no limit.
- The router's repair warns about the spares' tie outputs in every round
  (148 at the top and 36 at the tile); the warnings change nothing.
- The top's tree builder gives trees of very different size for nearly the
  same sinks: 387 `core_clk` buffers with no spare flop on the clock and 709
  with one, on one placement, and 369 to 666 without spares over three
  placements. The trees set the hold repair's buffer count and, through
  it, the global route's overflow (run `npu_cluster-route-5`).
- The router's timer reads five setup figures of the final layouts more
  than 2 ps away from sign-off, none of them binding: the tile's output
  port paths at FF and in shift (13 to 23 ps, the router takes a reference
  register's early clock arrival for an output delay) and the top's paths
  bounded by `set_max_delay` (3.1 and 9.8 ps). The router's ECO rounds still
  extract with its own engine, about 6% more wire capacitance than
  sign-off's.
- Three mutants of the top survive (a tile copy's power-only enable, the
  sequencer's `blocks_left` reset value and its stop term in `issue`), each
  argued unobservable at the ports (run `npu_cluster-mutants-1`).
- The SRAM macros have a typical timing view only and no layout. The top's
  timing, power and drop are estimates until the SoC puts in the real
  memories (integration notes, SRAMs).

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
| `make` | The hand-off of the tile and of the top into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF and SDCs, each file checked, the GDS against the LEF's outline too |
| `make outline-tables-check` | The space between each level's outline and its GDS layers, compared with the tables in `doc/outline/` (`make outline-tables` writes them) |
| `make test` | The landing checks: lock, design and bench at both levels, mutants, the tile's flow through placement with its floorplan check, equivalence of the placed tile with the RTL, and early sign-off |
| `make mac_tile-final` | The tile through clock tree, routing, fill, GDS and its views |
| `make npu_cluster-final` | The top through clock tree, global and detailed routing, the ECO stage, fill and GDS |
| `make npu_cluster-draws` | Other placements of the top (`DRAW_SEEDS`, default 2 and 3) through the global route |
| `make checks` | The project's own checks: scan shift, four-state reset, flat timing, the worst paths, the tile views against flat timing at the tiles' pins and the spare cells, each with its bad cases |
| `make npu_cluster_eco-final` | Release 2.1's metal-only ECO on the final top: the pin edits, the route of the changed nets alone, the final database, netlist, SPEF and GDS in `build/npu_cluster_eco` |
| `make npu_cluster_eco-signoff` | The ECO'd top's sign-off with its frozen table and goals, then its scan shift, four-state reset, flat timing, floorplan and spare checks and its worst paths |
| `make npu_cluster_eco-check-spares` | The spare cells of the ECO'd top, with the spares that its pin edit list uses (plan, Spare cells) |
| `make npu_cluster_eco-mutants` | The hand mutants of the ECO's logic, each of which the patched bench must fail, with `make npu_cluster_eco-mutants-bad` |
| `make npu_cluster_eco-picture`, `make npu_cluster_eco-layers` | The ECO'd region's picture with the used spares and rerouted nets, and the GDS layers that differ from release 2.0 |
| `make handoff-timing` | Each level's final netlist and SPEF timed with the hand-off SDCs against the project's constraints |
| `make worst-paths LEVEL=npu_cluster SIGNOFF_DIR=DIR` | The ten worst setup paths at SS and five worst hold paths at FF of each mode in a sign-off folder |
| `make vt-shares` | The cells, area and TT leakage of each threshold-voltage flavour in every stage's DEF of both levels, with `make vt-shares-bad` for its refused inputs |
| `make signoff` | Every level from a clean checkout to GDS and the ECO'd top, the floorplan check on every stage of the top, then the sign-off command on the tile, the top and the ECO'd top, the project's own checks, and the hand-off with its checks and timing |

Results go to `build/`, which you can make a link to a cache folder.
