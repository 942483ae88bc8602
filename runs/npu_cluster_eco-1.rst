Run npu_cluster_eco-1: metal-only ECO of release 2.0's top
==========================================================

Release 2.1 closes finding E1 (design review) on release 2.0's signed-off
top with a metal-only change: the counters hold through a core reset, clear
in the core's first cycle out of it, and read as 0 while
``STATUS.CORE_RESET`` is 1 (plan, Counters at a core reset). This run is the
ECO stage on the development build of release 2.0 (``build_r20``, whose final
DEFs equal those of the clean release build) and the ECO's sign-off on it.
The bench side of the change is run ``npu_cluster_eco-bench-1``.

Cause and fix
-------------

In release 2.0's netlist the counters' clear and count terms share gates
with the layer control's state machine, so changing the reset input of
those gates would also change ``state``, ``ack``, ``error`` and
``outputs_done``. The change gives the counters their own copies of the two
terms from spares and moves the state machine's loads that shared a net with
the counters to copies of the old terms:

============================  =====================================  ======
Spare                         Function                               Edits
============================  =====================================  ======
``spare_9_oai21_0``           counters' keep term                    4 + 4
``spare_9_nor2_0``            counters' count term                   3
``spare_9_inv_1``             count term inverted                    2 + 8
``spare_9_inv_2``             state machine's old count term         2 + 5
``spare_9_inv_0``             ``request_seen_low``'s old term        2 + 1
``spare_7_nor2_0``            APB read enable of the three counters  3 + 3
============================  =====================================  ======

The edits column gives the spare's own pins and the load pins moved to its
output. With the two state machine pins that move from the keep term's
buffered net back to the old term (``u_control._0050_``) they make the 39
edits of ``eco/pin_edits.csv``, on 22 nets: 6 new, 4 spare tie nets that
lose loads, and 12 existing nets that gain or lose a pin.

Two trials failed ``equiv`` before the list was right. With only the keep
term changed, 64 bits of ``ACCUM_CYCLES`` and ``ARRAY_BEATS`` differed from
the patched RTL: the proof takes every state, and with ``state`` at ``RUN``
in the first cycle out of reset the gates counted where the RTL clears. With
the count term changed on the inverting buffer's loads but not on seven
gates that take it from ``net6427`` directly, 12 high bits still differed.
The list above proves equal.

The stage
---------

``make npu_cluster_eco-final`` ran in under two minutes at 8 threads:

::

    edit: 39 pin edits on 6 spares, 6 new nets, 22 nets to route
    held_patches: 78654 patches on 32257 held nets
    route: 22 nets to route, 70916 nets held as special wiring with 1267522 shapes
    route: 0 violations left by the router
    splice: 22 routed nets written into build/npu_cluster_eco/final/npu_cluster.def
    final_func: ... worst setup slack 18.3 ps, TNS 0.0 ps, worst hold slack 9.7 ps
    final_shift: ... worst setup slack 118.8 ps, TNS 0.0 ps, worst hold slack 9.7 ps

The router laid 562 um of wire and 483 vias for the 22 nets (M2 43, M3 182,
M4 61, M5 121, M6 15, M7 138 um). Against release 2.0 the top's wire grew by
158 um, since the nets' old routes went.

.. image:: npu_cluster_eco-1.png

The ECO'd region, 26 x 117 um of the north-west hub and west band (x 19.5 to
45.7 um, y 76.5 to 193.3 um), drawn by ``make npu_cluster_eco-picture`` from
the final DEF: cell outlines in grey, spare cells in yellow, the six used
spares in red, the wires and vias of the 22 rerouted nets in magenta, and the
two groups that hold used spares labelled. Other nets' wires and the supply
grid are not drawn.

Layers
------

``make npu_cluster_eco-layers`` lists the GDS layers of the top's own cells
(the tile and SRAM cells left out) that differ from release 2.0. It gives no
verdict; ``[frozen]`` judges the layers.

==========  =============  ============  ==================
Layer       Shapes before  Shapes after  Area changed (um2)
==========  =============  ============  ==================
M1 (19/0)   1,814,327      1,814,333     0.0000
V1 (21/0)   2,664,722      2,664,728     0.0168
M2 (20/0)   849,557        849,606       0.7403
V2 (25/0)   307,925        307,955       0.0667
M3 (30/0)   599,936        600,053       3.4905
V3 (35/0)   107,331        107,379       0.0553
M4 (40/0)   231,447        231,532       1.9207
V4 (45/0)   66,869         66,878        0.0294
M5 (50/0)   128,597        128,636       2.7568
V5 (55/0)   24,141         24,151        0.0138
M6 (60/0)   53,191         53,205        0.8348
V6 (65/0)   84,015         84,015        0.0266
M7 (70/0)   21,561         21,560        6.8921
==========  =============  ============  ==================

Thirteen masks change, M1 to M7 and V1 to V6. M1 gains six shapes that lie
inside existing ones (the new vias' landings on pins), so its area does not
change. No layer below M1 or above M7 differs.

Sign-off
--------

The first whole run of ``signoff/npu_cluster_eco.toml`` passed 29 checks and
failed ``frozen`` and ``record``. ``frozen`` failed because the table listed
M1 to M7 under ``layers``, which names the layers that must stay unchanged;
the table now holds V7, M8, V8, M9, V9 and Pad, with ``base_layers`` for the
cells, fill and every layer below M1, and passes (9 of 9 items). ``record``
failed because the configuration had no row yet. The recorded run
(``--record``) on the same layout:

::

    PASS  frozen       9 of 9 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  rtl          7 of 7 items passed, 862 s
    PASS  bench        16 of 16 items passed, 129 s
    PASS  gatesim      24 of 24 items passed, 645 s
    PASS  routing      6 of 6 items passed, 575 s
    PASS  drc          3 of 3 items passed, 1030 s
    PASS  lvs          7 of 7 items passed, 510 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.019795 hold_slack_ns=0.009736 power_mw=182.22
             wire_length_um=7.0208e+05 cell_area_um2=9303.1 synth_cells=49477
    SIGNOFF PASS npu_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make npu_cluster_eco-checks`` on the same build passed: the scan shift
check traced and shifted all nine chains at their release 2.0 lengths (no
spare flop is used), the four-state reset check passed on the patched RTL
and the ECO's synthesis and final netlists, flat timing with every tile copy
read +18.3 ps setup at SS and +9.5 ps hold at FF in the functional mode, the
top's floorplan check passed on the ECO'd layout with its routes, and the
spare check passed with the pin edit list (6 spares used, each joined as the
list gives, every other spare as placed).

Before and after
----------------

============================================  ================  ================
Figure (sign-off)                             Release 2.0       Release 2.1
============================================  ================  ================
Setup, functional mode, SS                    +17.4 ps          +19.8 ps
Hold, functional mode, FF                     +9.7 ps           +9.7 ps
Setup, shift mode, SS                         +119.2 ps         +119.0 ps
Hold, shift mode, FF                          +9.7 ps           +9.7 ps
Flat setup at SS and hold at FF, func         +17.4 / +9.5 ps   +18.3 / +9.5 ps
Power at TT                                   182.22 mW         182.22 mW
Static drop, VDD and VSS                      2.23% and 1.62%   2.23% and 1.62%
Wire length                                   701,920 um        702,079 um
Vias                                          640,292           640,395
Cells added, removed, moved, resized          (start)           0, 0, 0, 0
Nets rerouted                                 (start)           22
============================================  ================  ================

The worst functional setup path at SS is release 2.0's
(``u_control.block_shape[14]`` to ``u_control.pixel_product[14]``, 15
stages, 735.6 ps of cells). Its clock skew moved from -132.0 to -129.6 ps,
which took its slack from 17.4 to 19.8 ps. No clock net was routed again, so
the move comes from the extracted wires around the clock nets, which the new
routes changed (not traced further). The counters' count term lost the most: its paths
keep 23.0 ps at SS in the flow's timing, down from 142.1 ps (plan, Counters
at a core reset).

Not checked
-----------

- The sign-off's ``gatesim`` check ran all twelve runs of the patched bench,
  the two reset runs with the window test among them, on the synthesized and
  the ECO'd final netlists from four start states each, and passed. It
  simulates without the layout's delays, so the window test's phase sweep
  there says nothing about the synchronizers' timing in silicon.
- The view boundary check (``make check-view-boundary``) was not run on the
  ECO'd top: the tile is release 2.0's, and the check judges the tile's
  views, which did not change.
