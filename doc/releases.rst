Release history
===============

A release of the cluster is one commit. A clean checkout of it, with
``build/`` linked to an empty folder, rebuilds every level to GDS with
``make signoff`` as one command, and the release is signed off when that run
ends in ``SIGNOFF PASS`` at every level, passes the project's checks and the
hand-off checks, and the sign-off command's release runs pass on the same
build. Each release has a run of its own name (``release-2.1`` for release
2.1), which records these steps and its figures against the release before.
Every release stays buildable from its commit, so you can rebuild any of
them in this way.

Release 3.1
-----------

Release 3.1 is commit ``4ab6dce`` (run ``release-3.1``). It mends three
faults of the top's RTL and lays out the top again, on release 2.0's tile,
which the tile's digests hold. A layer that runs through an APB reset now
sets ``DONE`` when it ends: the core keeps a finished level until the next
start, and the APB side sets ``DONE`` from it as its synchronized busy level
falls, so ``DONE`` no longer depends on the start request. The load engine
stops taking beats once the program's last beat has moved, whether or not it
carries ``dma_ld_last``, so no beat of the next program is taken after error
code 2. ``ERROR_CODE`` is loaded as the synchronized error level rises and
held until it falls, and the core's code and finished level hold through a
core reset, so ``STATUS`` never shows ``ERROR`` 1 with code 0 (Kamacite-NPU
interfaces, APB registers and Load link errors; design review, X1 to X3).
The top bench tests each fault, and its ``workload`` run gives the rate of
a 1 x 1 layer with one output group, which stays below the specification's
0.95 (plan, Throughput). The global route of the new top ends with no edge
over capacity, so the stage stops on any overflow again and the pending row
``npu_cluster-grt`` is gone.

Release 3.0
-----------

Release 3.0 is commit ``f6a5e95`` (run ``release-3.0``). It folds
release 2.1's counter change into the RTL and lays out the top again, on
release 2.0's tile, which the tile's digests hold. ``rtl/`` is release
2.1's patched RTL, ``tb/`` and ``model/`` take its bench patch, and the ECO's
patches, stage, configuration and make rules are gone (commit ``7061e22``
keeps them). The bench now also reads the counters through a core reset in
the middle of a layer, has resets in which ``ACCUM_CYCLES`` and
``ARRAY_BEATS`` differ, and counts both clocks' edges while ``core_rst_n``
is low (design review, U1); ten hand mutants of the counters, the swap of
the two reads among them, are all caught.

The top's layout aims at the causes of release 2.0's global route overflow
and clock tree swing (run ``npu_cluster-route-6``): each partial-sum bank's
logic is guided to the gap its pins face, each hub row's middle gap is twice
as wide as the outer ones, the spare groups are sited where a trial route's
demand is lowest (64 groups) and their reach is checked in the place stage,
and the clock tree's leaves are bounded at 32 registers within 20 um. The
hub and the west band end with no edge over capacity on three draws, and
the ``core_clk`` tree takes 760 to 813 buffers on them. The flow's own draw
still ends with 3 edges in the south band under ``u_tile_0``, so the pending
row ``npu_cluster-grt`` stays with that figure.

Release 2.1
-----------

Release 2.1 is commit ``7061e22`` (run ``release-2.1``). It hands off
release 2.0's tile and release 2.0's top changed by a metal-only ECO that
closes the counters' read window at a core reset (design review, E1).
``ACCUM_CYCLES``, ``ARRAY_BEATS`` and ``SAT_COUNT`` now hold through a core
reset, clear in the core's first cycle out of it, and read as 0 while
``STATUS.CORE_RESET`` is 1 (Kamacite-NPU interfaces, Counters at a core
reset). At that commit ``rtl/``, ``tb/`` and ``model/`` stay release 2.0's,
and make applies the change to a copy of them as two patches in ``eco/``.

Six spare cells carry the new logic through 39 pin edits on 22 nets (run
``npu_cluster_eco-1``). The ECO stage applied the edits by database calls on
release 2.0's final top, whose DEFs it held to release 2.0's by digest,
routed the 22 nets alone in a scratch session with every other net held, and
spliced them into the edited DEF. The ECO's own sign-off configuration held
the result to release 2.0's top with a frozen table: no cell added, removed,
moved or resized, only the 22 nets routed again, and 13 masks changed (M1 to
M7, V1 to V6). The spare check took the ECO's pin edit list and held each
used spare to its edits (design review, Q3). The patched bench's window test
failed on release 2.0's RTL, passed on the patched RTL and on the ECO'd
netlist, and caught nine hand mutants of the new logic (run
``npu_cluster_eco-bench-1``).

The clean ``make signoff`` took 120 minutes and ended in ``SIGNOFF PASS`` for
the tile (28 checks), the base top (30) and the ECO'd top (31). The ECO'd top
gained 2.4 ps of setup at SS (+19.8 ps), with hold unchanged at +9.7 ps at
FF.

Two findings of the review of the ECO's plan were left to sign-off and ended
with the ECO stage at release 3.0 (design review, U2 and U4). The stage held
its base by the DEFs' digests but not the tile's GDS, whose merge writes a
date. Its route step counted the router's markers but looked for no open
pins, and its scratch session had none of the route stage's steering
obstructions, both of which sign-off's routing and DRC checks judged.

Release 2.0
-----------

Release 2.0 is commit ``de6fc49`` (run ``release-2.0``). It respins both
levels from the RTL of release 1.2, with ``SAT_COUNT`` folded into the RTL,
the top's bench and the reference model, and release 1.2's ECO retired
(design review, P3 and P5). The function, the outlines, the pins and the
supplies are release 1.2's, and the hand-off pin tables did not change.

- Both levels carry groups of spare cells for metal-only changes, which the
  place stage adds and fixes before the clock tree: 9 groups in the tile and
  37 at the top, 21 cells each (runs ``mac_tile-route-5`` and
  ``npu_cluster-route-5``). Every logic cell lies within 25 um of a group,
  every register within 25 um of a spare flop on its own clock, and the
  spares take 0.73% and 0.88% of the cell area (plan, Spare cells).
- The global route stage's setup repair changes only the cells of failing
  paths. The top's own cells fell from 16.2% to 7.6% SLVT and its TT leakage
  from 195 uW to 102 uW, with +17.4 ps of setup at SS against +13.8 ps (run
  ``npu_cluster-grt-5``).
- No cell but the channels' repeaters, taps and end caps stands in a channel
  at any stage, and the top's GDS holds only the kit's layers.
- Every pin group of the top is held at its place of release 1.2 (design
  review, P2), and make keeps the hand-off views, so a second hand-off
  rewrites nothing.

One reviewer with no part in the change found six faults, each mended or
given its reason (design review, Q1 to Q6). The clean ``make signoff`` took
80 minutes and ended in ``SIGNOFF PASS`` at both levels. The top's global
route still ended with 3 gcell edges one track over the reduced capacity,
and the pending row ``npu_cluster-grt`` stayed.

Release 1.2
-----------

Release 1.2 is commit ``8230cb8`` (run ``release-1.2``). It adds the
read-only register ``SAT_COUNT`` at ``0x018``, the count of the last layer's
output values that the output stage clipped, to the signed-off top of
release 1.1 by a functional ECO on its routed database (run
``npu_cluster-eco-1``). At that commit ``rtl/`` stays release 1.1's, and make
applies the change to a copy as a patch in ``eco/``, so it rebuilds release
1.1's layouts byte for byte and the ECO'd top on them.

The ECO kept every start cell in place, added 436 cells, removed 92 and
routed 737 nets again. Its own sign-off configuration, with every limit of
the top, a frozen table and the ECO's goals, ended in ``SIGNOFF PASS``
beside the tile and the base top, and make handed off the ECO'd top beside
the tile of release 1.1. The patched bench checks ``SAT_COUNT`` after every
layer and in directed cases, and caught 16 hand mutants of the new logic.
The release also took in three clean-ups of the top's channel scripts, which
left both levels' final DEFs byte for byte release 1.1's, and traced the
top's SLVT share (16.2% against 7.2% at release 1.0) to the global route
stage's setup repair.

Its ``make signoff`` did not run as one command. It stopped at the ECO's
sign-off, whose record had no rows yet, after 50 minutes, and the remaining
goals ran on the same build once ``8230cb8`` had committed the rows.

Release 1.1
-----------

Release 1.1 is commit ``fee798c`` (run ``release-1.1``, with the level runs
``mac_tile-route-4`` and ``npu_cluster-route-4``). It keeps the RTL, the
outlines, the tile placements and the pins of release 1.0, and changes the
flow and the hand-off.

- The flow extracts the routed stages' wires in OpenROAD with the kit's cut
  resistances and rule set, as sign-off does, so its SPEF equals sign-off's.
  The router's own extraction had held 6.0% (top) and 9.6% (tile) more wire
  capacitance.
- Every shape of both GDS files lies inside its LEF outline, which the
  hand-off check holds, and the integration notes give the space on every
  layer and side.
- A buffer beside the tile's clock pin takes the clock net's wire off the
  pin, so the tile's views read no path at the tiles' pins more than 0.2 ps
  better than flat timing.
- The flow's stage lines name what they time.

The clean ``make signoff`` took 85 minutes, and the release runs ended in
``SIGNOFF PASS`` at both levels. The top's global route ended with 4 gcell
edges over the reduced capacity, which the stage let pass, and the project
listed it in ``signoff/pending`` under its own key ``npu_cluster-grt``.

Release 1.0
-----------

Release 1.0 is commit ``9a5241a`` (run ``release-1.0``, with the level runs
``mac_tile-route-3`` and ``npu_cluster-route-3``). It is the first sign-off of
both levels, from the RTL frozen at commit ``13a8140`` in the outlines
70.308 x 70.740 um for the tile and 272.430 um square for the top. The
hand-off SDCs are plain SDC, one a mode and corner, and time both final
layouts to the same worst slacks as the project's constraints.

The clean ``make signoff`` took 52 minutes, and the release runs ended in
``SIGNOFF PASS`` at both levels. The top's global route ended with 5 gcell
edges over the reduced capacity, which the stage let pass, and
``signoff/pending`` was empty.
