Integration notes
=================

These notes tell you what the SoC must provide around the cluster top
``npu_cluster``, and what the hand-off views of both levels contain. Ports,
registers and programs are in the Kamacite-NPU interfaces guide.

Hand-off views
--------------

``make mac_tile-final mac_tile-views`` builds the tile's views under
``build/mac_tile/``: the GDS, DEF, netlist (without taps and fillers) and SPEF
of the final layout, the LEF abstract, and Liberty at SS, TT and FF. Each
Liberty view is written in a session with that corner alone, from a
constraint file without the driving cells of the ports, because a view written
with several corners loaded carries the slow corner's clock-to-output into the
fast view and hides hold misses above it. The SDC of each level is
``constraints/LEVEL.sdc`` (functional) and ``constraints/LEVEL_shift.sdc``
(scan shift).

The top's final layout (``make npu_cluster-final``) is still being closed, so
its views are not handed off yet.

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
