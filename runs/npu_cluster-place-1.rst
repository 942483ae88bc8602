Cluster top placement, run 1
============================

This run took the cluster top from its RTL at commit ``a87f767`` through
synthesis, floorplan, power grid, scan stitching and placement with timing
repair. The tile entered by the abstract and the SS, TT and FF views of the
tile's own routed run, copied from ``build/mac_tile/views``::

    make npu_cluster-place npu_cluster-picture npu_cluster-check-floorplan \
         npu_cluster-check-floorplan-bad npu_cluster-bumps THREADS=8
    signoff run signoff/npu_cluster.toml --early build/npu_cluster/place/npu_cluster.def

.. image:: npu_cluster-place-1.png
   :width: 600

Results
-------

==================================  ==========================================
Figure                              Run 1
==================================  ==========================================
Synthesized cells                   49,293, of which 8 tiles and 12 SRAMs
Top's own cells                     49,273 (plan: 17,000)
Registers                           9,924
Die                                 272.430 um square (3 x 70.740 + 2 x 10 + 40, rounded up to whole rows)
Placed cells                        60,317 and 6,822 taps
Cell area                           8,830 um2, 32.7% of the 27,010 um2 of rows outside the macros
SLVT share                          8.7% of the placed cells
Worst setup slack at SS             +31.2 ps (functional mode as sign-off times it)
TNS                                 0 ps
Worst hold slack at FF              -8.7 ps (ideal clock, before hold repair)
Scan chains                         8 on core_clk with 1,125 to 1,132 top flops behind one tile each, 1 on apb_clk with 877
Floorplan check                     0 failed; the case with a turned tile failed on that tile alone
Early sign-off                      SIGNOFF PARTIAL: lock, placement, sdc, constrained and exceptions passed
==================================  ==========================================

The first synthesis of the top, on its first RTL (commit ``37ebb0b``, with the
vector engine as it then stood in the working copy), gave 48,159 cells and
9,154 registers, nearly three times the planned 17,000. A synthesis of the
same RTL with cells named by module gave 49,665 cells, of which the four vector
lanes held 24,600, the eight read-modify-write units 5,000 and the scalar unit
4,100. The specification's limit of 1.5 x 34,000 = 51,000 cells leaves this
run about 1,700 cells of room.

The worst path runs inside one vector lane, from the interpolation remainder
through the slope multiplier, mostly in FAx1 and MAJx2 cells::

    Startpoint: u_vector.g_lane[2].u_lane.remainder_6[2]$_DFF_P_
    Endpoint: u_vector.g_lane[2].u_lane.slope_product_7[19]$_DFF_P_
      58.0 ^ ...remainder_6[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     848.6   data arrival time
     879.8   data required time
      31.2   slack (MET)

The next ones are the scalar unit's accumulator (+32.6 ps) and the layer
control's fill product (+33.9 ps). With scan_en and test_mode left free, as
the flow SDC has them, the worst slack is -858.2 ps, on scan_en into the scan
enables at 943 ps, which no mode requires. Shift runs at 10 ns, and scan_en
arrives at the farthest flop 1.7 ns after its edge, input delay included. The worst hold slacks are
the write data of the partial-sum banks at FF (-8.7 ps against the banks' 60 ps
hold requirement), which the hold repair after the clock tree is to mend.

Cause and fix
-------------

The first placements missed setup in the vector engine. Its multipliers each
take one stage and read operand registers that the four lanes share. At a
target density of 0.55 the engine spread over the whole south band, and SLVT
and a density of 0.70 brought it close to meeting. With the tile's own views
the same flow missed by 93 ps: the repair had spent its effort on the paths of
scan_en and test_mode, which the flow SDC leaves free. Holding both at 0 for
timing-driven placement and setup repair, as sign-off's functional mode does,
closed setup.

==========================================  ===========  =========  ===========
Step                                        Tile view    WNS (ps)   TNS (ps)
==========================================  ===========  =========  ===========
Density 0.55, LVT and RVT                   stand-in     -116.0     -12,697.6
SLVT added                                  stand-in     -68.8      -2,563.5
Density 0.70                                stand-in     -5.1       -10.5
Tile's own views (commit ``edca993``)       own          -93.3      -7,779.8
Test inputs held for repair (this run)      own          +31.2      0
==========================================  ===========  =========  ===========

The stand-in rows used a 78 um abstract of the tile with fixed setup and
clock-to-output times, and the RTL changed between rows, so the rows show the
direction of each step rather than its exact size. On one netlist the setup
repair with the test inputs held gave +14 to +50 ps over densities of 0.55 to
0.70.

An earlier placement also missed the path from ``core_rst_n`` through the
reset synchronizer's test-mode multiplexer to ``dma_st_valid`` by 108.6 ps of
its 518 ps, because the synchronizer sat in the west band. The core reset pin
now lies between ``dma_ld_ready`` and ``dma_st_valid``, and the synchronizer
starts next to it. The RTL has since taken the port gating from the
synchronizer's second stage without the multiplexer, so in this run no timed
path runs from ``core_rst_n`` to either port: the timer does not time a flop's
clear through to its output.

Not checked
-----------

The clock tree, hold repair, routing, global route overflow, extracted
parasitics, DRC and the static IR drop are not part of this run, and the slack
uses an ideal clock. The SRAMs have a typical timing view only, derated by 10%,
so slack figures on their paths are estimates. The power grid was built but
not analyzed; the bump feed points were written into the sign-off
configuration for a later drop analysis.
