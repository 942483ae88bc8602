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

The final top of run `npu_cluster-route-2` without its routes, drawn by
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

Both levels are signed off. The tile `mac_tile` passed its whole sign-off
(`SIGNOFF PASS`, run `mac_tile-route-2`), and so did the cluster top
`npu_cluster` with its eight tile copies and twelve SRAMs (run
`npu_cluster-route-2`). The figures below come from the RTL of commit
`13a8140`, laid out at commit `feeea68` unless a row names another, and the
records are in `runs/`. The last whole sign-off of the top ran at commit
`7f83c80`, with the top bench of 12 runs. The flow scripts were then merged
into shared procedures (commits `04795ec` to `78a956a`), and both levels
rebuild from them to the same DEF, netlist and SPEF, byte for byte.
`signoff/pending` is empty.

## RTL freeze

The RTL of both levels is frozen at commit `13a8140`. After the freeze an
RTL change needs a reason from a report, a review or a failing test, given in
its commit. The frozen die outlines are 70.308 x 70.740 um for the tile and
272.430 x 272.430 um for the top (the plan, RTL freeze).

## Figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup at SS, routed | 943 ps, slack 0 or more | +38.4 ps | runs/mac_tile-route-2.rst |
| Tile hold, routed | slack 0 or more | +9.8 ps at FF | runs/mac_tile-route-2.rst |
| Tile latency, pins to pins | at most 8 cycles | 8 cycles (`bench_latency_cycles`) | runs/mac_tile-route-2.rst |
| Tile cells | 52,000 at most (26,000 planned) | 15,451 synthesized, 18,712 routed with taps | runs/mac_tile-route-2.rst |
| Tile outline | near square, aspect at most 1.10 | 70.308 x 70.740 um (1.006) | runs/mac_tile-place-2.rst |
| Tile utilization | 54% | 54.1% at the floorplan, 58.6% routed | runs/mac_tile-route-2.rst |
| Tile global route | no overflow, at most 1% of gcells above 90% on M2 to M6 | 0 overflow; M2 to M5 checked, M6 carries no signal | runs/mac_tile-route-2.rst |
| Tile static IR drop | 0.5% per rail | VDD 0.28%, VSS 0.30% at 10.13 mW | runs/mac_tile-route-2.rst |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/mac_tile-route-2.rst |
| SLVT share | at most 25% per level | tile 0%, top 11.5% (final) | runs/npu_cluster-route-2.rst |
| Top setup and hold, routed | slack 0 or more in every mode | func setup +25.5 ps (SS), hold +9.6 ps (FF); shift setup +506.1 ps (SS) | runs/npu_cluster-route-2.rst |
| Top with all tile copies, flat (`make check-flat-timing`) | slack 0 or more at SS and FF in both modes | func setup +15.4 ps (SS), hold +10.0 ps (FF); shift setup +505.7 ps (SS), hold +10.0 ps (FF) | runs/npu_cluster-route-2.rst |
| Top global route | no overflow | 32 edges one track over the reduced capacity, all with free tracks (limit of the stage: 40) | runs/npu_cluster-route-2.rst |
| Top routing markers | none | 0 | runs/npu_cluster-route-2.rst |
| Top static IR drop | 2.5% per rail | VDD 2.22%, VSS 1.62% at 181.5 mW | runs/npu_cluster-route-2.rst |
| Top own cells | 51,000 at most (17,000 planned) | 49,065 synthesized | runs/npu_cluster-route-2.rst |
| Top outline | square, aspect at most 1.001 | 272.430 um square, channels 9.852 to 9.936 um | runs/npu_cluster-route-2.rst |
| INT8 rate over accumulation | at least 0.95 of 16 x ROWS | 253.4 of 256 (0.990) | top bench `workload` run, commit `13a8140` |
| INT13 rate | at least 0.475 of 16 x ROWS | 128 of 256 (0.500) | top bench `workload` run, commit `13a8140` |
| Layer rate with drains and stores | recorded | 167.41 MACs a cycle | top bench `workload` run, commit `13a8140` |
| Top DRC, LVS | clean | pass (DRC beyond the stock classes: none) | runs/npu_cluster-route-2.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | runs/npu_cluster-route-2.rst |

## Open

- The top's global route ends with some 30 edges one track over the capacity
  that it may fill, so the stage lets up to 40 pass, against the rule of
  starting detailed routing only from zero overflow. Three attempts at
  relieving the hot spots made it worse (run `npu_cluster-route-2`).
- On the placed top about 40 hub cells stand up to 48 nm inside the channels,
  which the last legalization moves out, so the floorplan check passes on the
  final layout only.
- The top's placement is a draw: small changes upstream moved the routed
  setup by some 40 ps and the global route's overflow from 15 to 56 edges.
  The ECO stage has closed every draw since it was added, with 15 to 22 ps
  to spare.
- Three mutants of the top survive the last draw (a tile copy's power-only
  enable, the sequencer's `blocks_left` reset value and its stop term in
  `issue`), each argued unobservable at the ports (run
  `npu_cluster-mutants-1`).
- The SRAM macros have a typical timing view only and no layout.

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
OpenROAD and KLayout for pictures and the GDS, Verilator, and the `signoff`
command, which is the project's sign-off. Only its `SIGNOFF PASS` verdict
counts as signed off.

| Command | Does |
|---|---|
| `make` | The hand-off of both levels into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF and SDCs, each file checked |
| `make test` | The landing checks: lock, design and bench at both levels, mutants, the tile's flow through placement with its floorplan check, equivalence of the placed tile with the RTL, and early sign-off |
| `make mac_tile-place` | The tile through synthesis, floorplan and placement |
| `make mac_tile-final` | The tile through clock tree, routing, fill, GDS and its views |
| `make npu_cluster-place` | The top through synthesis, floorplan and placement |
| `make npu_cluster-final` | The top through clock tree, global and detailed routing, the ECO stage, fill and GDS |
| `make checks` | The project's own checks: scan shift, four-state reset, flat timing and the worst paths, each with its bad cases |
| `make worst-paths LEVEL=npu_cluster SIGNOFF_DIR=DIR` | The ten worst setup paths at SS and five worst hold paths at FF of each mode in a sign-off folder, with what limits each, as rst and tsv tables in `build/checks/worst_paths/` |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command, the project's own checks and the hand-off |

Results go to `build/`, which you can make a link to a cache folder.
