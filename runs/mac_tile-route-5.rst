Tile route with spare cells, run 5
==================================

This run took the tile through the layout flow with the spare cell groups
that the place stage now adds (Kamacite-NPU cluster plan, Spare cells). The
layouts are those of commit ``4b60889``, at which make found every stage up
to date::

    make mac_tile-final mac_tile-views mac_tile-final-picture THREADS=4
    make mac_tile-check-floorplan mac_tile-check-floorplan-bad mac_tile-checks mac_tile-equiv mac_tile-early
    make check-spares check-spares-bad check-scan-tile check-scan-bad check-reset-x
    signoff run signoff/mac_tile.toml --only slack,electrical -j 4 --out build/mac_tile/so_spares

All layout jobs ran at 4 threads. For the comparison below, the same placed
tile with its spares taken out went through the clock tree, global route,
detailed route and final stages at 4 threads in a scratch folder. That
layout times exactly as release 1.1's (run ``mac_tile-route-4``), so the
differences below are the spares'.

.. image:: mac_tile-route-5.png
   :width: 400

The picture is drawn by ``make mac_tile-final-picture``, with the spare
cells in yellow and each group numbered beside its centre.

Placement
---------

The place stage puts nine groups on a 3 x 3 grid (``build/mac_tile/place/place.log``)::

    spares: 3 x 3 boxes of 21.7 x 22.8 um, 9 with a site
    spares: 0 sites added for logic farther than 21.0 um from the others
    spares: 0 sites dropped whose logic other sites reach, 9 left
    spares: 9 groups of 189 cells, 19.8 um2, clocks core_clk 9; every logic cell within 16.2 um of a group's centre

Every other cell was held while the spares were legalized, and no spare
moved more than 2.9 um, so the placed tile times as it did without them
(setup +21.6 ps, hold +11.3 ps in the flow's stage report).

Clock tree and timing
---------------------

The 18 spare flops join the tree as sinks. The tree's skew rose from 5.1 to
13.7 ps (bound 20 ps), and the hold repair of the clock tree and global
route stages added 97 more buffers. Setup at SS lost 4.5 ps.

===============================================  ===============  ===============
Figure                                           Without spares   With spares
===============================================  ===============  ===============
Setup, func, SS (flow's corner session)          +33.6 ps         +29.1 ps
Hold, func, FF                                   +9.5 ps          +9.2 ps
Setup, shift, SS                                 +4,747.8 ps      +4,743.2 ps
Clock buffers, skew of the tree                  170, 5.1 ps      176, 13.7 ps
Hold buffers, clock tree and global route        511              608
Cells routed, with taps                          18,294           18,597
Cell area with taps, utilization                 2,723.6 um2,     2,753.9 um2,
                                                 58.3%            58.9%
Gcells above 90% on M2, M3, M4, M5               57, 0, 9, 6      55, 5, 15, 1
Global route overflow, router's markers          0, 0             0, 0
===============================================  ===============  ===============

Sign-off's slack and electrical checks on the final layout with spares
passed (``build/mac_tile/so_spares``): setup +29.1 ps at SS and hold
+9.2 ps at FF in the functional mode, with no slew or capacitance fault.

Checks
------

``make check-spares`` passed on the final DEF::

    ok   every group holds 4 INV, 2 BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, XOR2, XNOR2 (RVT), 2 scan flops and ties
    ok   no spare moved since placement
    ok   spares 19.8 um2 of 2731.6 um2 of cells, 0.73% (at most 2%)
    ok   farthest logic cell input1400, 16.2 um from a group centre (at most 25 um)
    check_spares: PASS

``make check-spares-bad`` saw the check refuse the final DEF with group 1
taken out (``groups missing from the final DEF: 1``) and with input ``B`` of
``spare_1_nand2_0`` on no net. The floorplan check passed on the placed and
the final tile with the 18 spare flops left out of its chain count, and
refused its north-pin case. The scan shift check passed on the placed and
final netlists and refused its two broken chains; run on the placed netlist
without the spare prefix, it named the 18 spare flops as on no chain. The
placed netlist proved equal to the RTL, the four-state reset check and the
early sign-off passed, and the cell check and the congestion check passed on
the final layout.

Not run
-------

The whole sign-off (DRC, LVS, drop, the bench on the netlists and the rest)
was not run on this layout, and the hand-off views and tables were not
written again. The tile's views were, for the top's run
``npu_cluster-route-5``.
