Cluster top global route, run 5: SLVT share and overflow
========================================================

This run mends the rise of the top's SLVT share at the global route stage and
takes the stage's overflow down from 7 gcell edges to 1 on the flow's own
placement. It starts from the top of commit ``146b078`` (the folded RTL with
``SAT_COUNT``, 49,478 synthesized cells) and the tile of release 1.1. Every
layout job ran at 4 threads, so the figures differ from the 8-thread records
before it. The builds are named by the commit whose flow made them::

    make npu_cluster-final THREADS=4
    make vt-shares
    make vt-shares-bad
    signoff run signoff/npu_cluster.toml --only slack -j 4 --out build/npu_cluster/so_slack

The hook file of the router is part of the tile's clock tree and view keys,
so the first make after the new hook rebuilt the tile's clock tree and views.
The tile's clock tree came out the same, and the top's placement too (equal
content sums), so only the top's later stages changed. Placer seeds 2 and 3
went through placement, clock tree and global route with the stages' command
lines in a scratch folder of the build, and every variant of the global route
stage ran on the clock-tree databases of seeds 1 to 3 the same way.

The SLVT share
--------------

The setup repair of the global route stage, in the functional mode and again
in the shift mode, opens with a pass that sizes every cell of the top
together, threshold swaps included, also on paths that meet. Where the repair
takes its later passes back, that pass stands. Run ``npu_cluster-eco-1``
traced release 1.1's 16.2% to it. On the new netlist the same flow gave very
different shares on three placements, because the repair kept its later
passes on seed 1, took them all back on seed 2 and some of them on seed 3:

=====  =====  =====  ================================  ================================
Seed   place  cts    grt, flow of ``146b078``          grt, flow of ``5b8d39e``
=====  =====  =====  ================================  ================================
1      8.4%   8.7%   6.9% (4,561 cells), 91.97 uW      8.3% (5,527 cells), 104.17 uW
2      6.2%   8.6%   13.0% (8,648 cells), 154.81 uW    8.2% (5,477 cells), 107.15 uW
3      8.4%   8.6%   10.7% (7,008 cells), 124.15 uW    8.3% (5,433 cells), 103.32 uW
=====  =====  =====  ================================  ================================

The shares are ``make vt-shares``'s count of the top's own cells with their
leakage at TT. Part of seed 1's fall from 8.7% to 8.3% between the clock tree
and the global route is the hold buffers that join the count there (its SLVT
cells went from 5,499 to 5,527). The opening pass resized 7,377 cells on seed 2 (5,081 of them
to another threshold) although the repair started with every end met by its
own measure, and it lowered that measure from +14.9 to +4.6 ps. The shift-mode
repair did the same to the functional paths, which have 10 ns in that mode.
On seed 3 it took the functional setup from +11.5 to -49.0 ps.

The stage now repairs setup on the cells of the failing paths alone, through
the router hook ``hook_repair_failing_setup`` (Tools, Setup repair before
detailed routing), in both modes. The hold repair, the legalization and the
new routes of the repaired nets still took 52 to 67 ps of functional setup
on seeds 2 and 3, so the stage routes the changed nets
and then repairs functional setup once more on the new routes, in a second
incremental session. The three setup repairs now resize 60 to 72 cells on a
placement, where the two of the old flow resized 7,649 to 25,840, and the
share at the global route stays within half a point of the share after the
clock tree.

Other ways of running the repair were tried on seed 2 first. All but the last
two rows change the functional repair alone and keep the full shift repair:

==================================================  ==========  ===========
Repair                                              SLVT, grt   Setup, grt
==================================================  ==========  ===========
Full repair (flow of ``146b078``)                   13.0%       -14.0 ps
The worst path alone (TNS share 0)                  13.0%       -14.0 ps
Phase WNS alone                                     13.0%       -14.0 ps
Every kind of move listed                           13.0%       -14.0 ps
No threshold swaps                                  8.2%        -34.6 ps
Power recovery after the full repair                13.0%       -14.0 ps
Failing paths' cells only, both modes               8.2%        -43.9 ps
The same, and a second repair on the new routes     8.2%        +16.0 ps
==================================================  ==========  ===========

The options that narrow the moves leave the opening pass in place. Without
threshold swaps the repair still resized 3,819 cells, and the power recovery
changed nothing while setup failed. The last row is the flow.

The overflow
------------

With the new repair the flow's placement still ended with 7 edges over the
reduced capacity (9 after the first route), all horizontal and all in the
south band between x = 97 and 125 um and y = 17 and 29 um. The global route's
gcell grid in the stage's database shows why. In the window x = 85 to 130 um,
y = 10 to 35 um the horizontal layers are at the reduced capacity over a wide
area, while the vertical layers, and the band further east, have room:

===========================  =========================  =========================
Layer                        x = 85 to 130 um           x = 150 to 195 um
===========================  =========================  =========================
M2 (horizontal)              21% of gcells full, 83%    1% full, 63%
M4 (horizontal)              28% full, 88%              0% full, 57%
M6 (horizontal)              50% full, 92%              1% full, 68%
M3, M5, M7 (vertical)        0 to 4% full, 47 to 55%    0 to 4% full, 41 to 46%
Cell density                 70.7%                      58.7%
===========================  =========================  =========================

A gcell is full when it is at the reduced capacity, and the second figure is
the share of the tracks in use, the 25% reserve included (build of
``5b8d39e``, seed 1, y = 10 to 35 um). The 118 nets through the 7 edges are
the unpacker's select nets (27 to 46 loads over 35 um), the channel
constants' gated clock roots (22 registers over 35 to 45 um) and scan enables,
and long nets of the scalar unit. The edges are the rim of a broad horizontal
shortage, not a local one, so the three attempts went for the band's
horizontal demand as a whole. Each was judged on seeds 1 to 3, as edges over
after the repair, with the first route's count in brackets and the
functional setup at the global route:

==================================  ================  ================  ================
Flow                                Seed 1            Seed 2            Seed 3
==================================  ================  ================  ================
New repair, aim 0.9 (``5b8d39e``)   7 (9), +17.3 ps   5 (4), +16.0 ps   5 (5), +18.5 ps
1. Clock nets on M2 to M7           2 (2), +1.4 ps    4 (3), +17.9 ps   3 (3), +19.2 ps
2. Routability aim 0.75             1 (0), +19.3 ps   0 (0), +20.0 ps   0 (0), +15.9 ps
1 and 2 together                    7 (10), +14.0 ps  1 (2), +15.9 ps   1 (3), +16.3 ps
3. Full route after the repair,     3 (0), +15.8 ps   \-                \-
on top of 2
==================================  ================  ================  ================

1. **Clock nets on M2 to M7.** Every clock net is held to M4 to M7, so its
   horizontal runs take M4 and M6, the fullest layers, while M2 has room.
   Opening M2 and M3 to the clock nets lowered the count, but routing only
   the gated trees' 505 nets as signals left 6 edges on seed 1, the 292 leaf
   nets of the two clocks' trees 6, and their 395 nets 7. The gain did not
   come from the nets that cross the edges, and seed 1 lost 16 ps of setup.
   Not kept.
2. **Routability aim at the global route's share.** The placer judges demand
   on the full tracks, and its routability pass swelled cells only where the
   demand passed 0.9 of them, while the global route may fill 0.75. At 0.75
   the pass spread the band's cells east: the window above fell from 70.7% to
   56.3% cell density and the one east of it rose from 58.7% to 70.6%, and its
   gcells at the reduced capacity fell to 7% (M2), 6% (M4) and 25% (M6). No
   draw has an edge over after the first route. Kept (commit ``b17d008``).
3. **A full route after the repair.** The repair's incremental route reroutes
   the changed nets and their neighbours for a few passes and stops once
   every edge over has free tracks, while the first route of the same
   placement had none. A full route of all nets after the repair left 3 edges
   on seed 1 (and 10 on the flow of ``5b8d39e``, against 7). Not kept.

``-critical_nets_percentage 0``, which routes without timing, was also tried
on the flow of ``5b8d39e``: 4, 3 and 2 edges, at -5.0, +15.1 and -15.1 ps of
setup and 570 to 1,250 more cells. It rests on no cause that the report or the
map showed, and was not kept.

What is left
~~~~~~~~~~~~

The flow's placement ends with one edge one track over the reduced capacity
after the repair, at (179.6, 173.9) um, and none after the first route::

    grt: 0 congestion entries after the first route
    grt: 1 congestion entries after repair
    grt: 1 gcell edges over the reduced capacity, within the 3 that this run allows

The edge lies over the pin column of partial-sum bank 4, at the east edge of
the pair of banks 7 and 4, where M6 alone carries horizontal wires over the
macros (capacity 3). Its four nets join two cells of bank 7's wrapper and
two registers of ``g_rmw[7]``, placed on bank 4's side at x = 182 to 187 um,
to logic and hold buffers beside bank 7's pins at x = 158 to 160 um. The cure
is to keep each bank's wrapper and read-modify-write logic on its own pin
side, in the placement's hub regions, which this run did not change. The
stage now lets up to 3 edges pass (10 before), the row ``npu_cluster-grt``
stays in ``signoff/pending`` with this figure, and detailed routing left no
violation.

Before and after
----------------

The table follows the flow's placement (seed 1) through the final stage. The
flow of ``146b078`` was taken from the global route to the final stage with
the stages' command lines, and the other two are make builds.

===============================  =================  =================  =================  ================
Figure                           Flow of            Flow of            Flow of            Release 1.2
                                 ``146b078``        ``5b8d39e``        ``5a18bf0``
===============================  =================  =================  =================  ================
SLVT, place                      8.4%               8.4%               10.2%              9.5% (1.1)
SLVT, cts                        8.7%               8.7%               9.2%               8.7% (1.1)
SLVT, grt, route                 6.9%               8.3%               8.7%               16.2%
SLVT, eco, final                 6.9%               8.3%               8.7%               16.2%
Own cells, final                 66,467             66,358             67,054             66,494
Leakage at TT, final             92.11 uW           104.17 uW          111.69 uW          194.55 uW
Func setup, grt (SS)             -22.4 ps           +17.3 ps           +19.3 ps           \-
Hold, grt (FF)                   +11.0 ps           +10.0 ps           +10.0 ps           \-
Func setup, final corner (SS)    +9.5 ps            +26.4 ps           +14.4 ps           \-
Func setup, sign-off (SS)        not run            +27.2 ps           +16.1 ps           +13.8 ps
Shift setup, final corner (SS)   +486.1 ps          +92.3 ps           +53.3 ps           \-
Shift setup, sign-off (SS)       not run            +98.3 ps           +64.3 ps           \-
Hold, final corner and sign-off  +10.5 ps, not run  +9.9 ps, +9.9 ps   +9.7 ps, +9.6 ps   +10.1 ps
(FF)
Edges over, grt                  7                  7                  1                  4
===============================  =================  =================  =================  ================

The stage lines of the flow of ``5a18bf0``::

    grt_func: cells 73514, cell area 55640.4 um2, utilization 75.9%, worst setup slack 19.3 ps, TNS 0.0 ps, worst hold slack 10.0 ps
    final_func at ss: worst setup slack 14.4 ps, worst hold slack 28.6 ps
    final_func at ff: worst setup slack 225.5 ps, worst hold slack 9.7 ps
    final_shift at ss: worst setup slack 53.3 ps, worst hold slack 28.6 ps

The top's final DEF is 8.7% SLVT, within the 10% that this work aimed at, and
its functional setup at SS is +14.4 ps in the final stage and +16.1 ps at
sign-off, above release 1.2's +13.8 ps. The routability aim cost 11 to 12 ps
of the margin and 7.5 uW of leakage against the flow of ``5b8d39e``. It raised
the SLVT share at placement by 1.8 points (10.2% against 8.4%), of which 0.4
are left after the global route (8.7% against 8.3%). The shift setup margin
fell from some 500 ps to 53 ps because the shift repair no longer sizes the
whole top, and it stays well above zero. ``make vt-shares``
gives the share by stage of both levels, and the tile stays at 0% SLVT
(17,530 cells, 14.54 uW at TT, unchanged).

Not checked
-----------

- Only the slack group of the sign-off ran, on the final layouts of the flows
  of ``5b8d39e`` and ``5a18bf0``. The flow of ``146b078`` on this netlist was
  timed by the final stage only. No whole sign-off, DRC, drop analysis or
  ``make checks`` ran on these layouts.
- Seeds 2 and 3 went only through the global route. On seed 2 with the
  routability aim the global route left +4.4 ps of hold at FF on the input
  ``apb_pwdata[30]`` (10.1 ps before), which the route and ECO stages were not
  run to mend. There the routability aim added 2,865 and 4,439 of the top's
  own cells at the global route (330 on seed 1), with SLVT at 9.3% and 8.4%
  and leakage at 124.87 and 113.11 uW (107.15 and 103.32 uW before). Where
  those cells come from was not traced.
- Spare cells that the placement stage is to get will shift every
  placement, so the last edge and the shares will move with them.
- The worst-path tables and the flat timing with the tile copies were not
  written again.
