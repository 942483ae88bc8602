Cluster top route with spare cells, run 5
=========================================

This run took the cluster top through the layout flow with the spare cell
groups that the place stage now adds (Kamacite-NPU cluster plan, Spare
cells), on the tile of run ``mac_tile-route-5``. The new tile views made the
top run again from synthesis. The layouts are those of commit ``4b60889``,
at which make found every stage up to date::

    make npu_cluster-place THREADS=4
    PICTURE_SPARES=1 make npu_cluster-picture
    make npu_cluster-check-floorplan npu_cluster-check-floorplan-bad npu_cluster-early
    make npu_cluster-final npu_cluster-final-picture THREADS=4
    make npu_cluster-check-final npu_cluster-check-final-bad
    make check-spares check-spares-bad check-scan-top check-reset-x check-flat-timing
    make npu_cluster-draws THREADS=4
    signoff run signoff/npu_cluster.toml --only slack,electrical -j 4 --out build/npu_cluster/so_spares

All layout jobs ran at 4 threads. For the comparison below, the same placed
top with its spares taken out went through the clock tree, global route,
detailed route, ECO and final stages at 4 threads in a scratch folder.

.. image:: npu_cluster-route-5.png
   :width: 600

The picture is drawn by ``make npu_cluster-final-picture``, with the spare
cells in yellow and each group numbered beside its centre.

First placement: 53 groups
--------------------------

The first version of the site search put a group in every box of the grid
with 20 logic cells or more, which gave 53 groups (1,113 cells, 116.7 um2)
and a worst reach of 19.3 um. The global route stage then stopped::

    grt: 16 congestion entries after the first route
    grt: 12 congestion entries after repair
    Error: grt.tcl, 146 grt: 12 gcell edges over the reduced capacity, see build/npu_cluster/grt/congestion.rpt

Nine of the twelve edges lay in the south band under the channel between
``u_tile_0`` and ``u_tile_1`` (x 113 to 121 um, y 17 to 23 um), on APB
descriptor, clock and unpacker nets. With the spares taken out of the same
placement the clock tree and global route stages ended with 4 edges.

The difference came from the clock tree stage. The spare flops join the
ungated clock nets of their domains, and the tree builder built both trees
anew around them: ``core_clk`` got 601 buffers in place of 369 and two more
levels, ``apb_clk`` 240 in place of 165, and the hold repair of the stage
3,880 buffers in place of 3,284. The builder's result does not follow the
spares in proportion. Trees built alone on the same placement gave 387
``core_clk`` buffers with every spare flop off the clock, 709 with one spare
flop on it (``spare_4_sdfh_0``, 0.4 um from a register on the same net), and
641 with only the 14 flops taken off that stand more than 20 um from every
other register on their clock's ungated net, so those 14 are not the cause.
The flops in LVT in place of RVT gave 736. The other draws below show that
a tree of 369 buffers is the exception on this netlist even without spares.

Fix: fewer, better placed groups
--------------------------------

The 53 sites held pairs a few microns apart where a box edge cut one strip
of the hub's logic (sites near x 154 and x 158 um in the hub, for one). The
site search now drops every site whose logic cells all lie within 21 um of
another site, those that serve the fewest cells first
(``build/npu_cluster/place/place.log``)::

    spares: 10 x 10 boxes of 25.7 x 26.3 um, 51 with a site
    spares: 2 sites added for logic farther than 21.0 um from the others
    spares: 16 sites dropped whose logic other sites reach, 37 left
    spares: 37 groups of 777 cells, 81.5 um2, clocks core_clk 33 apb_clk 4; every logic cell within 20.0 um of a group's centre

The tile keeps its nine groups. With 37 groups the global route ended with 2
edges over the reduced capacity, and detailed routing with no violation.
The trees are still larger than without spares, and that cost is paid in
hold buffers. Setup came out better than on the same placement without
spares, which says more about the spread of the repairs from one tree to
the next than about the spares.

===============================================  ===============  ===============
Figure                                           Without spares   With 37 groups
===============================================  ===============  ===============
Clock buffers, ``core_clk`` and ``apb_clk``      369, 165         647, 244
``core_clk`` latency                             182 to 418 ps    173 to 412 ps
Hold buffers of the clock tree stage             3,318            3,973
Global route edges over the reduced capacity     4                2
Detailed route violations, ECO markers           0, 0             0, 0
Setup, func, SS (flow's corner session)          +1.0 ps          +13.9 ps
Hold, func, FF                                   +10.5 ps         +10.5 ps
Setup, shift, SS                                 +537.7 ps        +546.5 ps
Cells of the final layout                        72,726           75,274
===============================================  ===============  ===============

Sign-off's slack and electrical checks on the final layout with spares
passed (``build/npu_cluster/so_spares``): setup +17.5 ps at SS and hold
+10.5 ps at FF in the functional mode, shift setup +546.8 ps at SS, with no
slew or capacitance fault. The SRAM paths are estimates, as in every run.
Flat timing with the eight tile copies gave setup +16.7 ps at SS and hold
+9.5 ps at FF in the functional mode.

Checks
------

``make check-spares`` passed on the final DEF::

    ok   spare flops clocked from core_clk 66 apb_clk 8
    ok   no spare in a channel or within 2.0 um of a macro
    ok   spares 81.5 um2 of 9375.2 um2 of cells, 0.87% (at most 2%)
    ok   farthest logic cell u_vector.g_lane\[3\].u_lane._10253_, 20.2 um from a group centre (at most 25 um)
    check_spares: PASS

The floorplan check passed on the final layout with the 74 spare flops left
out of its chain count, and refused its case with a wire above M7. On the
placed top it failed as before on the 31 hub cells that stand up to 48 nm
inside the channels, none of them a spare, which the global route stage's
legalization moves out; its two bad cases were refused. The scan shift check
passed on the placed and final netlists of the top with every tile copy, the
four-state reset check and the early sign-off passed.

Draws
-----

``make npu_cluster-draws`` took two other placements of the same inputs
through the global route with the spares, and the same placements with their
spares taken out went through the same stages in a scratch folder. The spares
change the global route's result by no more than the draw does.

====  ===================  ====================  =====================
Draw  Edges over capacity  Clock buffers,        Setup, func, at the
      without, with        ``core_clk`` and      global route,
                           ``apb_clk``, without  without, with
                           and with
====  ===================  ====================  =====================
1     4, 2                 369 and 165,          -3.7 ps, -12.2 ps
                           647 and 244
2     3, 3                 666 and 246,          -17.8 ps, -46.1 ps
                           530 and 275
3     3, 4                 540 and 236,          -32.0 ps, +5.0 ps
                           565 and 230
====  ===================  ====================  =====================

Draw 1 is the flow's own. The setup figures are those of the global route
stage's functional report, before the detailed route and the ECO stage
repair on extracted wires.

Not run
-------

The whole sign-off was not run on this layout, and neither were the hand-off
and its timing, the views against flat timing at the tiles' pins or the
worst paths, which read a whole sign-off's folder. The README's figures and
floorplan picture stay those of release 1.2.
