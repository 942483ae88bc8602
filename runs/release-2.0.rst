Release 2.0
===========

Release 2.0 is commit ``de6fc49``. It is a respin of both levels from the
RTL of release 1.2, in which ``SAT_COUNT`` is part of ``rtl/`` in place of
the ECO, with spare cells at both levels for metal-only changes and the
top's open layout findings mended where they arose: the global route
stage's setup repair (run ``npu_cluster-grt-5``), logic in the channels, the
channels' layer 31/0 in the GDS, the pin groups held at their places of
release 1.2, and the hand-off views kept by make. The spare cells came in
runs ``mac_tile-route-5`` and ``npu_cluster-route-5``.

The development build of ``f55e517`` was signed off with ``--record`` at
both levels, and ``de6fc49`` commits its figures with the documents. Then a
clean checkout of ``de6fc49`` with an empty build folder ran ``make
signoff`` as one command, and the release bars were applied on the same
build::

    git clone <repository> rel && cd rel && ln -s <empty cache folder> build
    make signoff
    signoff run signoff/mac_tile.toml --release -j 4 --out build/mac_tile/so_release
    signoff run signoff/npu_cluster.toml --release -j 8 --out build/npu_cluster/so_release

Every layout job ran at 8 threads.

Development build
-----------------

The development build is the one in which the review's findings were mended
(design review, Q1 to Q6). Its first recorded runs stopped in four checks
of both levels, because sign-off's netlist reader refused a wire and a cell
of one name::

    ERROR rtl          0 of 1 items passed, 5 s
            error run: yosys exited with 1: .../layout/final.v:89796: ERROR: Cannot add cell `\spare_0_tie_0'
            because a signal with the same name was already created at .../layout/final.v:20148.7-20148.20!

Each tie cell of the spares drove a net of its own name. The nets now end in
``_low`` (``f55e517``), which changed no place or wire. The top's next
recorded run failed ``levels`` and read release 1.1's tile power, because it
ran beside the tile's and the top's configuration takes the tile's run from
``build/mac_tile/so_full``, which still held release 1.1's report. The
tile's recorded run was then made into that folder, and the top's after it:

=====================================  ==========================================================
Run (build of ``f55e517``)             Verdict
=====================================  ==========================================================
Tile, ``--record``, ``so_full``        ``SIGNOFF PASS mac_tile: 27 passed``, 16 figures written
Top, ``--record``, ``so_record``       ``SIGNOFF PASS npu_cluster: 29 passed``, 23 figures written
=====================================  ==========================================================

The project's checks on that build: the spare check at both levels (9 and 37
groups, farthest logic cell 16.2 and 21.6 um, farthest register from a
spare flop on its clock 15.6 um at the tile, 21.2 um on ``core_clk`` and
17.1 um on ``apb_clk`` at the top) and its three bad cases, the scan shift
check of both levels and its bad cases, the four-state reset check and its
bad case, flat timing and its bad cases, ``make vt-shares``, both floorplan
checks on every stage's layout, and the hand-off (11 files a level, pin
tables unchanged, outline tables written again). A second ``make handoff``
rewrote no file::

    scan npu_cluster-final: PASS (9 chains, lengths 3688 3687 3687 3687 3687 3687 3687 3682 911, polarity NIIIIIINI, 103 s)
    flat SS func: setup WNS 17.4 ps, TNS 0.0 ps, hold WNS 28.1 ps, in a tile setup 29.1 ps and hold 28.1 ps
    flat FF func: setup WNS 236.7 ps, TNS 0.0 ps, hold WNS 9.5 ps, in a tile setup 257.6 ps and hold 9.5 ps
    npu_cluster final: 67013 cells, LVT 19.7% 21.02 uW, RVT 72.7% 7.96 uW, SLVT 7.6% 73.04 uW, leakage 102.03 uW at TT

make signoff
------------

``make signoff`` ran as one command in a clean checkout of ``de6fc49`` with
an empty build folder and ended with exit 0 after 4,788 s (80 minutes). It
rebuilt both levels at 8 threads, with final DEFs, netlists and SPEFs byte
for byte those of the development build (equal content sums), ran the tile's
and the top's sign-off (with the record compared against ``de6fc49``'s
rows), the top's floorplan check on the layout of every stage, the project's
checks with their bad cases, and the hand-off with its checks and timing::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS npu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cts: check: 0 failed
    grt: check: 0 failed
    route: check: 0 failed
    eco: check: 0 failed
    scan npu_cluster-final: PASS (9 chains, lengths 3688 3687 3687 3687 3687 3687 3687 3682 911, polarity NIIIIIINI, 71 s)
    ok   farthest logic cell load_slew14491, 21.6 um from a group centre (at most 25 um)
    ok   farthest apb_clk register u_apb.g_channel\[6\].value\[18\]$_DFF_P_, 17.1 um from a group with a spare flop on apb_clk (at most 25 um)
    view boundary: hold out of a tile at FF, func: view +33.3 ps, flat +33.2 ps, view better by +0.2 ps (at most 1.0) ok
    checks: PASS
    handoff: mac_tile: 11 files, PASS
    handoff: npu_cluster: 11 files, PASS
    check_handoff refused the case foreign_layer, as it must
    handoff_timing npu_cluster: worst slacks in ps, sign-off's reading of the project's SDC against the hand-off SDC, at most 0.5 ps apart: PASS

The pin tables and the outline tables of both levels matched their
committed copies. The GDS files differ from the development build's only in
their header's date.

Release runs
------------

The release runs ran on the same build, the tile's beside the top's
``make signoff`` sign-off and the top's after it:

=======================================  ==============================  ===========================================================
Run                                      Output folder                   Verdict
=======================================  ==============================  ===========================================================
Tile, ``--release``                      ``mac_tile/so_release``         ``SIGNOFF PASS mac_tile: 28 passed``
Top, ``--release``                       ``npu_cluster/so_release``      ``SIGNOFF PASS npu_cluster: 30 passed``
=======================================  ==============================  ===========================================================

The landing checks (``.ci/run``, with an empty home) passed on a clean
checkout of ``de6fc49`` in 1,035 s (``landing: 8 passed, 0 failed``).

Against release 1.2
-------------------

Figures of sign-off unless marked. Release 1.2's come from run
``release-1.2`` (the ECO'd top, and the tile of release 1.1), release 2.0's
from this run.

==============================================  ==============================  ==============================
Figure                                          Release 1.2 (``8230cb8``)       Release 2.0 (``de6fc49``)
==============================================  ==============================  ==============================
Tile setup, func, SS                            +33.7 ps                        +29.1 ps
Tile hold, func and shift, FF                   +9.5 ps                         +9.2 ps
Tile setup, shift, SS                           +4,770.7 ps                     +4,764.7 ps
Top setup, func, SS                             +13.8 ps                        +17.4 ps
Top hold, func and shift, FF                    +10.1 ps                        +9.7 ps
Top setup, shift, SS                            +513.9 ps                       +119.2 ps
Flat top, setup func SS (project's check)       +20.4 ps                        +17.4 ps
Flat top, hold func FF (project's check)        +9.5 ps                         +9.5 ps
Tile power at TT                                10.14 mW                        10.21 mW
Top power at TT                                 181.9 mW                        182.2 mW
Tile static drop, VDD and VSS                   0.28% and 0.30%                 0.27% and 0.27%
Top static drop, VDD and VSS                    2.24% and 1.63%                 2.23% and 1.62%
Tile synthesized cells                          15,451                          15,451
Top synthesized cells                           49,458                          49,402
Tile's own cells, placed (``make vt-shares``)   17,530                          17,833
Top's own cells, placed (``make vt-shares``)    66,494                          67,013
Tile cell area                                  2,701.3 um2                     2,731.6 um2
Top cell area                                   9,250.2 um2                     9,303.1 um2
Tile wire length                                110,101 um                      112,088 um
Top wire length                                 682,600 um                      701,920 um
Tile SLVT share, TT leakage of its own cells    0%, 14.54 uW                    0%, 14.55 uW
Top SLVT share, TT leakage of its own cells     16.2%, 194.55 uW                7.6%, 102.03 uW
Spare groups and cells, tile                    none                            9 and 189
Spare groups and cells, top                     none                            37 and 777
Global route edges over, tile                   0                               0
Global route edges over, top                    4                               3
``make signoff``                                not one command (50 minutes     80 minutes, 4,788 s
                                                to the ECO's record)
==============================================  ==============================  ==============================

The top's shift-mode setup falls because the global route stage's shift
repair now mends only failing paths. Before, its opening pass sized the
functional paths, which have 10 ns in that mode, along with the rest. The
top's leakage at TT halves with the SLVT share, and the tile's cells and
area grow by its 189 spares. The top's synthesized count is sign-off's own
count of the new RTL's netlist, and release 1.2's is that of the ECO's
synthesis of the same RTL.

Pictures
--------

.. image:: release-2.0-mac_tile.png
   :width: 400

.. image:: release-2.0-npu_cluster.png
   :width: 600

Both are drawn by ``make mac_tile-final-picture`` and
``make npu_cluster-final-picture`` from the development build's final
layouts, whose DEFs equal the clean build's, with the spare cells in yellow
and each group numbered beside its centre.

Not done or left open
---------------------

- The top's global route ends with 3 gcell edges one track over the
  reduced capacity, so the pending row ``npu_cluster-grt`` stays with its
  figure and cause. Two are vertical edges in the west band at x 31.4 um, y
  199 to 200 um, on feeder, load and APB nets, and one is a horizontal edge
  in the hub at x 133.4 um, y 168.2 um. Without the spares the same flow
  ended with 1 edge, and the three attempts are in run
  ``npu_cluster-grt-5``. No attempt was made on the layout with the spares.
- The spare check treats every ``spare_`` cell as unused, so the metal-only
  ECO that follows must give it the list of the spares that it uses (design
  review, Q3).
- No metal-only change was made with the spares in this release, so their
  use is shown by the plan's steps and not by a run.
