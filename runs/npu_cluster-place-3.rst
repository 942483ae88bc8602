Cluster top placement, run 3
============================

This run built the tile and then the top from a clean copy of commit
``8f27966``, in which the placement clears the channels of all but repeaters
and the floorplan check holds them to that::

    make npu_cluster-place npu_cluster-picture npu_cluster-check-floorplan \
         npu_cluster-check-floorplan-bad npu_cluster-bumps THREADS=8
    signoff run signoff/npu_cluster.toml --early build/npu_cluster/place/npu_cluster.def

The tile's flow ran first from the same commit and gave the same abstract as
in runs 1 and 2 (70.308 x 70.740 um).

Cause and fix
-------------

The channels between the tiles are soft blockages, which bind only the first
global placement. Run 2 left 112 cells other than repeaters in them, most of
them partial-sum registers of the read-modify-write units, pulled toward the
tiles' pins. The plan allows only wires and repeaters there. The placement now
holds the channels' buffers and inverters in place, closes the channels with
hard blockages for one more legalization, and repairs setup once more before
it opens them again. On one netlist the extra legalization alone cost 136 ps
of setup slack, which the second repair won back.

==================================  ===================  ===================
Figure                              Run 2 (``342c936``)  Run 3 (``8f27966``)
==================================  ===================  ===================
Cells in channels, not repeaters    112                  0
Repeaters and taps in channels      5,391                4,992
Placed cells                        59,547               60,927
Cell area                           8,612 um2            8,893 um2
SLVT share                          8.8%                 9.1%
Worst setup slack at SS             +30.9 ps             +44.1 ps
TNS                                 0 ps                 0 ps
Worst hold slack at FF              -8.9 ps              -0.1 ps
==================================  ===================  ===================

The RTL moved between the runs as well (49,287 against 49,133 synthesized
cells), so the slack of the two columns is not from the same netlist. On run
2's netlist the new placement gave the same +30.9 ps.

The worst path is still the slope multiplier of a vector lane::

    Startpoint: u_vector.g_lane[2].u_lane.remainder_6[2]$_DFF_P_
    Endpoint: u_vector.g_lane[2].u_lane.slope_product_7[22]$_DFF_P_
      44.1   slack (MET)

Scan chains, floorplan check and early sign-off
-----------------------------------------------

The eight core_clk chains hold 1,130 or 1,131 of the top's flops behind one
tile each, and the apb_clk chain holds 878. The floorplan check passed the
placed top and refused both of its cases: the tile turned away from the hub,
on that tile alone, and the flop moved into the channel above the south-west
tile, on that cell alone. The early sign-off gave SIGNOFF PARTIAL, with lock,
placement, sdc, constrained and exceptions passed.

Not checked
-----------

As in runs 1 and 2, the clock tree, hold repair, routing, global route
overflow, extracted parasitics, DRC and the static IR drop are not part of
this run, the slack uses an ideal clock, and the SRAMs' paths rest on a
typical view derated by 10%.
