# Kamacite-NPU cluster

The Kamacite-NPU cluster is the convolution and attention engine of an edge
imaging SoC, implemented on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).
It has eight copies of one hardened multiplier tile (`mac_tile`, 16 rows by 2
columns of 8-bit multipliers with double-buffered weights and shift-align
adder trees) around a hub of eight partial-sum register files, and a cluster
top (`npu_cluster`) with two ping-pong activation SRAMs, two ping-pong weight
SRAMs, the feeders, the read-modify-write units, a four-lane vector engine,
the layer sequencer on APB3 and the 256-bit load and 128-bit store DMA links.

![Routed cluster top](runs/npu_cluster-route-1.png)

The tile `mac_tile` is signed off (`SIGNOFF PASS`, run `mac_tile-signoff-1`
at commit `2fa00fe`). The cluster top is not: it is routed and has had one
whole sign-off run, which failed (run `npu_cluster-route-1`), so the design as
a whole is not signed off. What is open stands in `signoff/pending`. The table below
gives each target against the figure last measured, with the run that made
it; the records are in `runs/`. The tile's figures come from its RTL at commit
`e876dba` (layout run `mac_tile-route-1`, sign-off run `mac_tile-signoff-1` at
commit `2fa00fe`), and the top's from its RTL at commit `13a8140` (run
`npu_cluster-route-1`), unless a row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup at SS, routed | 943 ps, slack 0 or more | +28.4 ps (TT +178.5, FF +218.9) | runs/mac_tile-route-1.rst |
| Tile hold, routed | slack 0 or more | +10.0 ps at FF | runs/mac_tile-route-1.rst |
| Tile latency, pins to pins | at most 8 cycles | 8 cycles (`bench_latency_cycles`) | runs/mac_tile-signoff-1.rst |
| Tile cells | 52,000 at most (26,000 planned) | 15,451 synthesized, 17,587 routed | runs/mac_tile-route-1.rst |
| Tile outline | near square, aspect at most 1.10 | 70.308 x 70.740 um (1.006) | runs/mac_tile-place-2.rst |
| Tile utilization | 54% | 54.1% at the floorplan, 58.3% routed | runs/mac_tile-route-1.rst |
| Tile global route | no overflow, at most 1% of gcells above 90% on M2 to M6 | 0 overflow, at most 0.10% (M2) | runs/mac_tile-route-1.rst |
| Tile static IR drop | 0.5% per rail | 0.30% at 10.06 mW | runs/mac_tile-route-1.rst |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/mac_tile-signoff-1.rst |
| SLVT share | at most 25% per level | tile 0%, top 9.1% (placed) | runs/mac_tile-route-1.rst, runs/npu_cluster-place-3.rst |
| Top setup at SS, placed | within 5% of 943 ps | +44.1 ps with ideal clocks | runs/npu_cluster-place-3.rst |
| Top setup and hold, routed | slack 0 or more in every mode | func +40.5 ps (SS), hold +9.1 ps (FF); shift -78.7 ps on 8 endpoints | runs/npu_cluster-route-1.rst |
| Top with all tile copies, flat (`make check-flat-timing`) | slack 0 or more at SS and FF in both modes | func setup +5.9 ps (SS), hold +9.1 ps (FF); shift setup +523.8 ps (SS), hold +9.1 ps (FF) | the top and tile layouts that followed `npu_cluster-route-1`, not yet recorded |
| Top global route | no overflow | 22 edges over the reduced capacity | runs/npu_cluster-route-1.rst |
| Top routing markers | none | 91 | runs/npu_cluster-route-1.rst |
| Top static IR drop | 2.5% per rail | VDD 2.93%, VSS 2.62% | runs/npu_cluster-route-1.rst |
| Top own cells | 51,000 at most (17,000 planned) | 49,133 | runs/npu_cluster-place-3.rst |
| Top outline | square, aspect at most 1.001 | 272.430 um square, channels of 10 um | runs/npu_cluster-place-3.rst |
| INT8 rate over accumulation | at least 0.95 of 16 x ROWS | 253.4 of 256 (0.990) | top bench `workload` run, commit `13a8140` |
| INT13 rate | at least 0.475 of 16 x ROWS | 128 of 256 (0.500) | top bench `workload` run, commit `13a8140` |
| Layer rate with drains and stores | recorded | 167.41 MACs a cycle | top bench `workload` run, commit `13a8140` |
| Top DRC, LVS | clean | pass (DRC beyond the stock classes: none) | runs/npu_cluster-route-1.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL | runs/npu_cluster-route-1.rst |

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
| `make` | The hand-off of both levels into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF and SDCs, each file checked (the top's is not signed off) |
| `make test` | The landing checks: lock, design and bench at both levels, mutants, the tile's flow through placement with its floorplan check, equivalence of the placed tile with the RTL, and early sign-off |
| `make mac_tile-place` | The tile through synthesis, floorplan and placement |
| `make mac_tile-final` | The tile through clock tree, routing, fill, GDS and its views |
| `make npu_cluster-place` | The top through synthesis, floorplan and placement |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command, the project's own checks and the hand-off |

Results go to `build/`, which you can make a link to a cache folder.
