Run npu_cluster-eco-1: SAT_COUNT by functional ECO
==================================================

This run adds ``SAT_COUNT`` to the top of release 1.1 as a functional ECO on
its final routed database. The start is ``build/npu_cluster/final`` of the
frozen scripts, byte for byte release 1.1's. The RTL change is
``eco/rtl.patch`` and the bench change ``eco/bench.patch``, which make
applies to a copy under ``build/npu_cluster_eco/src``. The stage is
``flow/npu_cluster_eco/eco.tcl`` (``make npu_cluster_eco-final``) and its
sign-off configuration ``signoff/npu_cluster_eco.toml``, which includes the
top's locked limits and adds the ``[frozen]`` table and the ECO's goals.

How the change goes in
----------------------

The patched RTL is synthesized with the frozen synthesis script (49,458
cells, 9,999 registers). The router takes that netlist into the routed
database: its solver proves database nets equal to nets of the new netlist
and keeps every gate that still serves, adds the gates that are missing, and
sweeps those left without loads::

    [INFO ECO-0020] Of 43508 inputs of registers, blocks and output ports 185 get another signal.
      180 gates of the new netlist come, ... The solver proved 7598 nets equal and gave up on 0.
    [INFO ECO-0023] Of 509110 cells 92 go and 328 come; 0 pins of cells that stay change nets;
      480 nets have other pins.

The 185 inputs are the data and clock pins of the 76 new registers and the 33
ports ``apb_prdata`` and ``apb_pslverr``. The first trial gave the router the
resynthesized netlist as it stands, and it took that literally: it turned the
9,919 scan flops back into plain flops and removed 3,852 buffers of the scan
paths and ports. ``scripts/eco_target.py`` therefore writes a target netlist
first: the new netlist with the layout's scan flops, every gate behind an SI
or SE pin or a tile's scan input, the scan outputs' drivers and the 475 port
buffers put back. With it only the changed logic differs.

The stage then gives every new cell the prefix ``eco``, swaps the new
registers for their scan twins in place, joins each to the nearest leaf of
its clock tree below the same source (the ``apb_clk`` and ``core_clk`` trees,
and the gated stage clocks 4 and 12 of the vector engine for the clip flags),
and inserts it into the nearest scan chain of its clock domain behind the
nearest register, which lengthens the nine chains by 76 flops
(``eco_scan.txt``, ``scan_chains.txt``). Every start cell is then held in
place and against repair, and so is every net that no new cell touches, so
that repair reaches only the ECO's logic and the nets into and out of it.

Two faults of the first layouts were mended in the stage. The solver had
joined one new gate straight to ``apb_paddr[7]`` behind no buffer (sign-off's
``port_buffers`` item), so new gates on an input port move to its buffer's
output. And 30 and 26 of the new registers had taken the scan enable of the
same two leaves, whose slew then read 0.377 ns against 0.32 ns at SS; each
leaf now takes at most four new registers.

Timing before and after
-----------------------

The stage judges the ECO on the placed and globally routed database first.
The new gates came in at their smallest size, and the read-value flops'
select had 32 loads on one NAND2 (slew 485 ps), so the first timing read::

    eco_grt_func: ... worst setup slack -387.3 ps, TNS -4831.2 ps, worst hold slack -140.8 ps
    eco_grt_repaired_func: ... worst setup slack 4.6 ps, TNS 0.0 ps, worst hold slack 3.2 ps

Hold is left for the extracted wires. The first layout repaired hold on the
global routes as well, and it put 384 hold buffers on 10 endpoints, mostly at
the SRAMs' write-data pins: on global-route estimates the start's own nets
read hold misses of up to 140 ps that their routed wires do not have. The
stage now repairs setup only there, and both modes on the extracted wires
after detailed routing.

==========================================  ====================  =====================
Figure (flow, one corner a session)         Release 1.1           This run
==========================================  ====================  =====================
Setup, func, SS                             +15.2 ps              +16.4 ps
Hold, func, FF                              +10.1 ps              +10.1 ps
Setup, shift, SS                            +552.8 ps             +503.8 ps
Hold, shift, FF                             +10.1 ps              +10.1 ps
Flat with every tile copy, setup func SS    +21.5 ps              +20.4 ps
Flat with every tile copy, hold func FF     +9.5 ps               +9.5 ps
==========================================  ====================  =====================

The worst paths through the ECO's cells on the extracted wires, in the
functional mode (``eco_paths_final.txt``)::

    setup SS +49.7 ps  eco_u_control.saturation_count[1] -> eco_u_control.saturation_count[31]
    setup SS +61.7 ps  u_vector.function_on -> eco_u_vector.clipped_count[2]
    hold  FF +12.7 ps  eco_u_control.saturation_count[2] -> g_rmw[3].u_rmw.psum[36] (scan link)
    hold  FF +18.3 ps  eco_u_vector.clipped_count[1] -> eco_u_vector.clipped_count[0] (scan link)
    max-delay +639.9 ps  eco_u_control.saturation_count[17] -> eco_u_apb.saturation_value[17]

The count's 32-bit increment is its longest path. The crossing into the APB
read register has 640 ps to spare under its 943 ps bound.

The ECO's figures
-----------------

The ECO sign-off (``signoff/npu_cluster_eco.toml``, first whole run on the
development build, ``build/npu_cluster_eco/so_full``) passed every check but
the record, which needs the recorded run of the release::

    PASS  frozen       7 of 7 items passed, 307 s
            note: placement: frozen.except allows 92 changes
            note: clock_tree: frozen.except allows 76 changes
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... cells_added=436 cells_removed=92 cells_resized=0 cells_moved=0 nets_rerouted=737

==================  ======  ================================================
Figure              Goal    This run
==================  ======  ================================================
``cells_added``     600     436: 76 registers, 252 gates of the new netlist
                            (50 NAND2, 33 port buffers, 33 INV and others),
                            108 buffers of the repair (61 for hold, 47 for
                            setup and slew)
``cells_removed``   150     92: the 33 old buffers of ``apb_prdata`` and
                            ``apb_pslverr``, 58 repeaters behind them and
                            one inverter, all in the changed cones
``cells_resized``   none    0
``cells_moved``     0       0
``nets_rerouted``   2,000   737
==================  ======  ================================================

The 92 removed cells are listed by name under ``except`` in the
configuration, with the ECO's own ``eco*``. The 76 new registers are on the
clock tree's leaves and in the scan chains, which the scan shift simulation
passes through at their new lengths (``make npu_cluster_eco-checks``)::

    scan npu_cluster-final: PASS (9 chains, lengths 3682 3686 3681 3712 3684 3682 3683 3682 911, ...)
    check-reset-x: PASS
    flat SS func: setup WNS 20.4 ps, TNS 0.0 ps, hold WNS 28.3 ps, ...
    flat FF func: setup WNS 241.1 ps, TNS 0.0 ps, hold WNS 9.5 ps, ...

=======================================  ==========================  ==========================
Figure (sign-off)                        Release 1.1                 This run
=======================================  ==========================  ==========================
Setup, func, SS                          +15.2 ps                    +13.8 ps
Hold, func, FF                           +10.1 ps                    +10.1 ps
Setup, shift, SS                         +552.8 ps                   +513.9 ps
Static drop, VDD and VSS                 2.24% and 1.63%             2.24% and 1.63%
Power at TT                              181.8 mW                    181.9 mW
Top's own cells (placed)                 66,150                      66,494
Cell area                                9,195.7 um2                 9,250.2 um2
Synthesized cells                        49,112                      49,458
Wire length                              672,519 um                  682,600 um
Mutants caught (all, control)            28 of 30, 19 of 20          28 of 30, 19 of 20
=======================================  ==========================  ==========================

The sign-off setup figure at SS reads 2.6 ps below the flow's corner session
(+16.4 ps) on this layout, where release 1.1's agreed within 1.3 ps.

.. image:: npu_cluster_eco.png
   :width: 600

The top after the ECO, drawn by ``make npu_cluster_eco-picture`` with the
ECO's cells marked in green and every other cell left out: the read path and
new port buffers at the APB pins in the north-west corner of the west band,
and the clip flags and count in the vector engine's part of the south band.

SLVT share of both releases
---------------------------

``make vt-shares`` counts the top's own cells (no tiles, SRAMs, fillers,
taps or decaps) by flavour in a final DEF. Release 1.0's top was rebuilt at
8 threads from its commit to its recorded 66,180 cells and 9,147.7 um2. The
leakage is the TT Liberty's unconditional ``leakage_power`` (the mean over
the states), because the kit gives no ``cell_leakage_power``.

=======  =======  ======  =====  ========  =====  ==========  =====
Flavour  Release  Cells   Share  Area um2  Share  Leakage uW  Share
=======  =======  ======  =====  ========  =====  ==========  =====
LVT      1.0      12571   19.0%  1641.1    17.9%  19.76       20.8%
RVT      1.0      48868   73.8%  6975.6    76.3%  7.85        8.3%
SLVT     1.0      4741    7.2%   531.0     5.8%   67.28       70.9%
Total    1.0      66180          9147.7           94.89
LVT      1.1      9723    14.7%  1296.1    14.1%  16.28       8.4%
RVT      1.1      45733   69.1%  6560.9    71.3%  7.34        3.8%
SLVT     1.1      10694   16.2%  1338.7    14.6%  169.33      87.8%
Total    1.1      66150          9195.7           192.96
SLVT     1.2      10772   16.2%  1348.5    14.6%  170.85      87.8%
Total    1.2      66494          9250.2           194.55
=======  =======  ======  =====  ========  =====  ==========  =====

The top's leakage at TT doubles from release 1.0 to 1.1, nearly all of it in
SLVT, and the ECO leaves the shares as they were. The share moves at the
global route stage:

=======  =====  =====  =====  =====  =====  =====
Release  place  cts    grt    route  eco    final
=======  =====  =====  =====  =====  =====  =====
1.0      6.9%   9.4%   7.2%   7.2%   7.2%   7.2%
1.1      9.5%   8.7%   16.2%  16.2%  16.2%  16.2%
=======  =====  =====  =====  =====  =====  =====

That stage and its settings are the same in both releases. Its setup repair
in the functional mode opens with a pass that sizes every cell of the top
together, threshold swaps included. In release 1.1 one endpoint failed
before it (-8.8 ps at ``g_rmw[6].u_rmw.bank_write_data[19]``), the pass
resized 9,373 cells (6,576 of them by threshold), and the repair took back
its later buffering and finishing passes, so that sizing stood: of the
cells kept from the clock tree stage, 4,649 went from LVT to SLVT and 784
from RVT to SLVT, 4,502 of them in the vector engine. In release 1.0 the
same repair kept nine passes and its finish (29,865 resizes, 21,629 by
threshold), and 1,611 cells went from SLVT back to LVT against 800 the
other way, so the share fell from 9.4% to 7.2%.

No single change of release 1.1 makes the rise. The global route of each
commit between the releases that moved the placement or the tile's views
gave 10.6% (``4d6dbd4``), 9.3% (``e7e487d``), 16.3% (``572d6b8``), 10.1%
(``070bf4b``), 16.3% (``56ce41b``), 12.5% (``6bb4856``) and 16.2%
(``cbae68a``, as ``fee798c``); three of them stopped on overflow and were
run again with ``GRT_OVERFLOW_LIMIT=100``. Placement draws 2 and 3 gave
8.6% and 9.3% at release 1.0 and 11.0% and 12.0% at release 1.1, so release
1.1 is higher on every draw. Whether that repair keeps or takes back its
later passes decides the share, and its log does not say why it takes them
back on some placements. A repair of the failing paths' cells alone, or one
without threshold swaps, kept 8.4% at the global route of release 1.1 at a
worse setup slack there (-58.4 and -73.4 ps against -49.0 ps), and was not
carried further. The base layout does not change in this job, so the flow
is as it was.

In the release
--------------

The clean build of run ``release-1.2`` rebuilt this layout byte for byte
(the same final DEF as the development build), and its ECO sign-off passed
with ``--record`` and ``--release`` beside the tile and the base top.

Not done or left open
---------------------

- The goal ``cells_moved`` holds because every start cell is fixed for the
  legalizer. The router's repair moved 95 start cells by a site or two in
  the first layout, in which they were only held against repair.
