Cluster top placement, run 2
============================

This run repeated run 1 at commit ``342c936``, on the same views of the tile,
after the floorplan had been changed to keep the power grid off the tiles'
own layers::

    make npu_cluster-place npu_cluster-picture npu_cluster-check-floorplan \
         npu_cluster-check-floorplan-bad npu_cluster-bumps THREADS=8
    signoff run signoff/npu_cluster.toml --early build/npu_cluster/place/npu_cluster.def

Cause and fix
-------------

A count of the grid's shapes over each tile after run 1 found top-level M5
and M6 straps inside the tiles' outlines. The tile's abstract obstructs M1 to
M6 shape by shape, so the grid generator ran the top's M5 and M6 straps into
its gaps, one M5 strap 12 um into a tile, and dropped M5-M6 vias from them onto
the tile's M6 pins. The floorplan now puts obstructions on M1 to M6 over every
tile before the grid is built, and removes the M6 ones afterwards, so that the
vias from the M7 straps to the tile's M6 pins have no obstruction under them.
The M1 to M5 obstructions stay, to keep the top's signal wires off the tile.

===========================================  ===================  ===================
Grid shapes over tile ``u_tile_3``, a rail   Run 1 (``a87f767``)  Run 2 (``342c936``)
===========================================  ===================  ===================
M5 straps                                    13                   0
M6 straps of the top                         15 and 21            0
M5-M6 vias                                   27                   0
M6-M7 vias                                   68 and 69            52
===========================================  ===================  ===================

The 52 vias a rail that remain all land on the tile's M6 pins from the M7
straps. Both rails pass the grid's connectivity check (every shape of VDD and
of VSS is connected).

Results
-------

==================================  ==========================================
Figure                              Run 2
==================================  ==========================================
Synthesized cells                   49,287, of which 8 tiles and 12 SRAMs
Registers                           9,922
Die                                 272.430 um square
Placed cells                        59,547 and 6,822 taps
Cell area                           8,612 um2
SLVT share                          8.8% of the placed cells
Worst setup slack at SS             +30.9 ps (functional mode as sign-off times it)
TNS                                 0 ps
Worst hold slack at FF              -8.9 ps (ideal clock, before hold repair)
Scan chains                         8 on core_clk with 1,125 to 1,131 top flops, 1 on apb_clk with 877
Floorplan check                     0 failed; the case with a turned tile failed on that tile alone
Early sign-off                      SIGNOFF PARTIAL: lock, placement, sdc, constrained and exceptions passed
==================================  ==========================================

The worst path is again the slope multiplier of a vector lane::

    Startpoint: u_vector.g_lane[2].u_lane.slope_6[1]$_DFF_P_
    Endpoint: u_vector.g_lane[2].u_lane.slope_product_7[17]$_DFF_P_
      30.9   slack (MET)

The worst hold slack is again the write data of a partial-sum bank
(``g_rmw[4].u_rmw.bank_write_data[62]`` into ``u_psum_bank_4`` at FF, -8.9 ps). The
picture of run 1 (``runs/npu_cluster-place-1.png``) still shows the
arrangement.

Trial of global routing
-----------------------

A script outside the flow routed the placed top globally on M2 to M7, with
the test inputs held at 0 for timing. At the platform's 25% reduction of every
layer's tracks, 777 track overflows remained, all on the horizontal layers M2,
M4 and M6, and 93% of the congested gcell edges lie in the channel between
``u_tile_0`` and ``u_tile_3`` (x 70 to 100 um, y 110 to 120 um). That stretch takes the pins of
both tiles' hub-facing edges and the wires between the west band and the hub,
which have no other horizontal layer, since M8 and M9 carry only supplies. At
a 10% reduction the overflow was zero, with 17% of the tracks used overall and
+15.0 ps of setup slack on the global routes (+23.8 ps at 25%). These figures
are from the trial alone; the clock tree and detailed routing, which decide
whether the channel routes, are still to come.

Not checked
-----------

As in run 1, the clock tree, hold repair, routing, global route overflow,
extracted parasitics, DRC and the static IR drop are not part of this run, the
slack uses an ideal clock, and the SRAMs' paths rest on a typical view derated
by 10%.
