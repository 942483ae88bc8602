Release 2.1
===========

Release 2.1 is commit ``7061e22``. It is release 2.0's tile and release
2.0's top changed by a metal-only ECO that closes the counters' read window
at a core reset (design review, E1): the counters hold through a core reset,
clear in the core's first cycle out of it, and read as 0 while
``STATUS.CORE_RESET`` is 1. The ECO came in run ``npu_cluster_eco-1``, its
bench in run ``npu_cluster_eco-bench-1``.

The development build of release 2.0 (``build_r20``) was signed off for the
ECO with ``--record`` at ``6eb92a2``, which commits its figures. The review of
the plan (design review, U1 to U5) then changed the ECO's frozen table, the
stage's base and splice checks and the documents, which changed no figure and
no layout file (``0bce947``). A clean ``make signoff`` of ``0bce947`` ran for
101 minutes and stopped in the project's checks:

::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS npu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS npu_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    npu_cluster_eco-checks: PASS
    check-spares-bad: build/npu_cluster_eco/final/npu_cluster.def fails with , see build/checks/spares-bad/listed.log
    check-spares-bad: the used_tied case failed for another reason, see build/checks/spares-bad/used_tied.log
    checks: FAIL (check-spares-bad)

The spare check's bad cases named the pin edit list by a make variable that
the merge of the ECO's make file had renamed, so they ran the used-spare
cases without a list. ``7061e22`` names it by the right variable, and
``make check-spares-bad`` then refused every case for its reason. The
release runs of all three levels had passed on that build (tile 28, base top
30, ECO'd top 31). A clean checkout of ``7061e22`` with an empty build folder
then ran ``make signoff`` as one command, and the release bars were applied
on the same build::

    git clone <repository> rel && cd rel && ln -s <empty cache folder> build
    make signoff
    signoff run signoff/mac_tile.toml --release --out build/mac_tile/so_release
    signoff run signoff/npu_cluster.toml --release --out build/npu_cluster/so_release
    signoff run signoff/npu_cluster_eco.toml --release --out build/npu_cluster_eco/so_release

Every layout job ran at 8 threads.

Clean build
-----------

=================================================  ===========================================================
Step (build of ``7061e22``)                        Result
=================================================  ===========================================================
Tile sign-off                                      ``SIGNOFF PASS mac_tile: 28 passed``
Base top sign-off                                  ``SIGNOFF PASS npu_cluster: 30 passed``
ECO stage                                          base DEFs equal to release 2.0's by digest; 39 pin edits,
                                                   22 nets routed, 0 violations
ECO'd top sign-off                                 ``SIGNOFF PASS npu_cluster_eco: 31 passed`` (frozen 23 of
                                                   23, goals 12 of 12, record 25 of 25 compared)
ECO checks                                         scan shift, four-state reset, flat timing, floorplan,
                                                   spares with the list, the stage's bad cases: PASS
Project's checks (``make checks``)                 ``checks: PASS`` (spares bad cases with the list
                                                   refused for their reasons)
Hand-off, its bad cases and its timing             11 files a level PASS (top from the ECO'd build), pin
                                                   and outline tables unchanged, every bad case refused,
                                                   ``handoff_timing`` PASS at both levels
``--release``                                      tile 28, base top 30, ECO'd top 31, all
                                                   ``SIGNOFF PASS``
=================================================  ===========================================================

The ECO'd top's final DEF, netlist and SPEF equal the development build's
byte for byte, and the base top's and the tile's final DEFs equal release
2.0's (``eco/base.md5``). The ECO checks' own make call parsed the make
files again once the tile's views existed, which changed the base top's
content keys, so it rebuilt the base top and the ECO stage a second time in
the same command; both came out byte for byte as before (the base check
held the DEF digests). The first clean build of ``0bce947`` did the same.

Before and after
----------------

=============================================  ==================  ==================
Figure (sign-off of the top)                   Release 2.0         Release 2.1
=============================================  ==================  ==================
Setup, functional mode, SS                     +17.4 ps            +19.8 ps
Hold, functional mode, FF                      +9.7 ps             +9.7 ps
Setup, shift mode, SS                          +119.2 ps           +119.0 ps
Hold, shift mode, FF                           +9.7 ps             +9.7 ps
Flat timing with the tile copies, func SS/FF   +17.4 / +9.5 ps     +18.3 / +9.5 ps
Power at TT                                    182.22 mW           182.22 mW
Static drop, VDD and VSS                       2.23% and 1.62%     2.23% and 1.62%
Spares used, by kind and group                 none                group 9: OAI21 1,
                                                                   NOR2 1, INV 3;
                                                                   group 7: NOR2 1
Pin edits                                      none                39
Nets rerouted                                  none                22
Wire added (sign-off's wire length)            701,920 um          702,079 um (+158)
Wire of the rerouted nets                                          562 um, 483 vias
Masks changed                                  none                13 (M1 to M7, V1 to
                                                                   V6)
Cells added, removed, moved, resized                               0, 0, 0, 0
``make signoff`` from an empty build           80 min (tile and    120 min (tile, top
                                               top)                and ECO'd top)
=============================================  ==================  ==================

The tile is release 2.0's: its final DEF, netlist and SPEF equal release
2.0's byte for byte, and its sign-off figures are unchanged.

.. image:: npu_cluster_eco-1.png

The ECO'd region, 26 x 117 um of the north-west hub and west band (x 19.5 to
45.7 um, y 76.5 to 193.3 um), drawn by ``make npu_cluster_eco-picture`` from
the final DEF: cell outlines in grey, spare cells in yellow, the six used
spares in red, the wires and vias of the 22 rerouted nets in magenta, and the
two groups that hold used spares labelled. Other nets' wires and the supply
grid are not drawn.

Not checked
-----------

- The view boundary check of the tile's views was not run on the ECO'd top;
  the tile and its views are release 2.0's.
- The open items of the stage and the bench that the review named (U1's
  edge count, U2's tile GDS, U4's open pins and obstructions) are in the
  README's Open list.
