Integration notes
=================

These notes tell you what the SoC must provide around the cluster top
``npu_cluster``, and what the hand-off views of both levels contain. Ports,
registers and programs are in the Kamacite-NPU interfaces guide.

Hand-off views
--------------

``make``, whose default goal is ``handoff``, collects the hand-off of both
levels into ``build/handoff/mac_tile/`` and ``build/handoff/npu_cluster/``.
``make mac_tile-handoff`` or ``make npu_cluster-handoff`` collects one level.
Every file is a copy of a stage result, so these targets first build any
stage that is missing or out of date. Each folder holds the files below, with
``LEVEL`` standing for ``mac_tile`` or ``npu_cluster``.

=====================  ================================================================
File                   How it is made
=====================  ================================================================
``LEVEL.gds``          The final DEF merged with the cells' layouts. The top's also
                       holds the tile's GDS. The SRAMs have no layout and stay empty.
``LEVEL.lef``          The LEF abstract of the final database, written in the SS
                       session below.
``LEVEL_ss.lib``,      Liberty of the final database at SS (0.63 V, 100 C), TT
``LEVEL_tt.lib``,      (0.70 V, 25 C) and FF (0.77 V, 0 C), one corner a session.
``LEVEL_ff.lib``
``LEVEL.v``            The final netlist, without taps and fillers.
``LEVEL.spef``         The extraction of the final layout.
``LEVEL.sdc``          A copy of ``constraints/LEVEL.sdc``, the functional mode.
``LEVEL_shift.sdc``    A copy of ``constraints/LEVEL_shift.sdc``, scan shift.
=====================  ================================================================

Each Liberty view is written in a session that loads its corner alone,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses above it. The constraints are read
without the ports' driving cells, which the model would otherwise count into
every arc. The clock pins of each view carry the clock tree's insertion delay
(``max_clock_tree_path`` and ``min_clock_tree_path``), and your clock trees
must clock the cluster's ``core_clk`` and ``apb_clk`` pins early by that
delay, as the top does for its tiles. The area in each view is that of the
cells, so take the outline from the LEF.

The top's views time its own wires from the final SPEF, with ``scan_en`` and
``test_mode`` held at 0 as in the functional mode, so they hold no scan shift
arcs. Time shift at the cluster on ``npu_cluster.v`` and ``npu_cluster.spef``
with the shift SDC. The tile's views are written with the test inputs free,
as in its layout flow, and time the tile's wires from its final SPEF.

The SDCs of both levels take their port delays from the mean clock arrival at the port
registers, through the procedures of ``/opt/signoff/sdc.tcl`` that they
source. Read them where that file is installed.

The hand-off targets then check every file. It fails if a file is missing or empty, if
a Liberty view's library name, voltage or temperature is not its corner's, or
if the GDS top cell, the LEF macro, the netlist module or the SPEF design is
not the level. ``make handoff-check-bad`` runs the check on copies of the
tile's hand-off with the SS view in place of the FF one, with an empty
netlist and without the SPEF, and each of them must fail.

Both levels are signed off (runs ``mac_tile-route-2`` and
``npu_cluster-route-2``), and their hand-off comes from the databases that
sign-off judged.

Clocks
------

``core_clk`` (943 ps) and ``apb_clk`` (5 ns) are asynchronous to each other.
Both enter on their own pins, ``core_clk`` on the south edge and ``apb_clk``
on the west edge. In scan shift both run at 100 MHz. Inside the top, each
tile's clock pin is clocked early by the insertion delay that the tile's
Liberty view gives, so that the tiles' registers and the top's registers see
the same clock.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
cluster through a synchronizer in their own domain. Hold ``core_rst_n`` low
for at least 4 ``apb_clk`` cycles and 16 ``core_clk`` cycles, whichever is
longer, and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles.

A core reset alone discards every beat that the cluster has accepted and ends
a store packet without ``dma_st_last``. Reset both DMA channels together with
``core_rst_n``. After a load link error (``STATUS.ERROR``) the cluster waits
for the same core reset.

In scan shift hold both resets deasserted. Assert both while ``test_mode``
falls, because the reset synchronizers are bypassed by the raw pins in test
mode.

DMA links
---------

The DMA links are on the south edge. Their inputs are captured and their
outputs launched by registers at the pins, so the SoC has 425 ps of the
943 ps period on each side. The load link may be held valid without a pause,
and the cluster holds ``dma_ld_ready`` low while the bank that the next beat
needs is in use.

Power
-----

The top's grid is an M8 and M9 mesh. The cluster expects its supply from the
SoC bump sites over it, on a 25 um grid centred on the die with the rails
alternating, so that each rail has a bump every 50 um in both directions.
Each bump is taken as a pad of 24 um, and its current enters the M9 straps of
its rail under the pad at points spread over the pad. The static IR limit of
3% per rail is shared as 0.5% inside the tile and 2.5% at the top.

For IR analysis each macro is counted at the figures below.

==========================  ==================
Macro                       Power
==========================  ==================
``fakeram_256x128``         3.0 mW
``fakeram_256x64``          2.0 mW
``fakeregfile_128x64``      1.5 mW
==========================  ==================
