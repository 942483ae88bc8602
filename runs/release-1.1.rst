Release 1.1
===========

Release 1.1 is commit ``fee798c``. This run rebuilt both levels from a
clean checkout of that commit with an empty build folder, signed off both
levels, recorded their figures and then applied the release bars::

    git clone <repository> rel && cd rel && ln -s <empty cache folder> build
    make signoff
    signoff run signoff/mac_tile.toml --record -j 4 --out build/mac_tile/so_record
    signoff run signoff/mac_tile.toml --release -j 4 --out build/mac_tile/so_release
    signoff run signoff/npu_cluster.toml --record -j 8 --out build/npu_cluster/so_record
    signoff run signoff/npu_cluster.toml --release -j 8 --out build/npu_cluster/so_release

``make signoff`` ran in one clean checkout. The four runs of the command ran
in a second clean checkout of the same commit, beside the specification's
lock, on the same build folder, each as soon as the files it reads were
built, while ``make signoff`` went on with the top and its checks.

make signoff
------------

``make signoff`` took 85 minutes, the runs of the command beside it. It
rebuilt the tile and the top through every stage at 8 threads, ran the whole
sign-off of each level (tile first), the project's own checks with their bad
cases, and collected, checked and timed the hand-off of both levels. The
final DEFs of both levels are byte for byte those of the development build
that runs ``mac_tile-route-4`` and ``npu_cluster-route-4`` describe.

=====================================  ===========================================================
Step                                   Result
=====================================  ===========================================================
Tile sign-off (``so_full``)            ``SIGNOFF PASS mac_tile: 28 passed``
Top sign-off (``so_full``)             ``SIGNOFF PASS npu_cluster: 30 passed``
Top final floorplan and scan check     ``check: 0 failed``
``make checks``                        ``checks: PASS`` (scan shift, four-state reset, flat
                                       timing, worst paths, views against flat timing, each
                                       with its bad cases)
``make handoff``                       11 files a level, ``PASS``, GDS inside the outline, pin
                                       and outline tables as committed
``make handoff-check-bad``             every broken copy refused for its own reason, the shape
                                       past the outline too
``make handoff-timing``                ``PASS`` at both levels, every figure 0.000 ps from the
                                       project's constraints
``make handoff-timing-bad``            later inputs and a missing SDC refused
=====================================  ===========================================================

The global route of the top ended as in the development build::

    grt: 4 gcell edges over the reduced capacity, within the 10 that this run allows

Flat timing of the top with every tile copy (``make check-flat-timing``, on
the flow's SPEFs, which are sign-off's)::

    flat SS func: setup WNS 21.5 ps, TNS 0.0 ps, hold WNS 28.3 ps, in a tile setup 33.6 ps and hold 32.7 ps
    flat SS shift: setup WNS 543.0 ps, TNS 0.0 ps, hold WNS 28.3 ps, in a tile setup 6600.0 ps and hold 32.7 ps
    flat FF func: setup WNS 242.0 ps, TNS 0.0 ps, hold WNS 9.5 ps, in a tile setup 260.0 ps and hold 9.5 ps
    flat FF shift: setup WNS 708.6 ps, TNS 0.0 ps, hold WNS 9.5 ps, in a tile setup 6742.0 ps and hold 9.5 ps

The tile views against flat timing at the tiles' pins
(``make check-view-boundary``, ``doc/views/boundary.rst``): no view figure
more than 0.2 ps better than flat, ``check-view-boundary: PASS``.

Recorded and release runs
-------------------------

===================================  ==========================  ===========================================================
Run                                  Output folder               Verdict
===================================  ==========================  ===========================================================
Tile, ``--record``                   ``mac_tile/so_record``      ``SIGNOFF PASS mac_tile: 27 passed``, 16 figures recorded
Tile, ``--release``                  ``mac_tile/so_release``     ``SIGNOFF PASS mac_tile: 28 passed``
Top, ``--record``                    ``npu_cluster/so_record``   ``SIGNOFF PASS npu_cluster: 29 passed``, figures recorded
Top, ``--release``                   ``npu_cluster/so_release``  ``SIGNOFF PASS npu_cluster: 30 passed``
===================================  ==========================  ===========================================================

The release runs' last lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS npu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's recorded figures equal those of its development run
(``mac_tile-route-4``). The top's replace those of the development run of
the layout before the channel fix (setup +15.2 ps at SS against +16.2 ps,
672,519 um of wire against 672,433). ``runs/signoff.csv`` is the file that
the recorded runs wrote. The landing checks (``.ci/run``, with an empty
home) passed on a clean checkout of commit ``eb9e285`` in 15 minutes
(``landing: 8 passed, 0 failed``). The commits from there to the release
change the top's flow after placement, its floorplan check, the worst-path
and view checks and documents, none of which the landing checks run. They
passed again on a clean checkout of ``6607d46``, after the release
(``landing: 8 passed, 0 failed``).

Against release 1.0
-------------------

Figures of sign-off unless marked. Release 1.0's come from run
``release-1.0`` and its level records, release 1.1's from this run.

==============================================  ==============================  ==============================
Figure                                          Release 1.0 (``9a5241a``)       Release 1.1 (``fee798c``)
==============================================  ==============================  ==============================
Tile setup, func, SS                            +38.4 ps                        +33.7 ps
Tile hold, func, FF                             +9.8 ps                         +9.5 ps
Tile setup, shift, SS                           +4,769.1 ps                     +4,770.7 ps
Top setup, func, SS                             +19.1 ps                        +15.2 ps
Top hold, func, FF                              +10.1 ps                        +10.1 ps
Top setup, shift, SS                            +518.0 ps                       +552.8 ps
Flat top, setup func SS, on the flow's SPEFs    +8.3 ps                         +21.5 ps
Flat top, hold func FF, on the flow's SPEFs     +10.0 ps                        +9.5 ps
Flow's wire capacitance over sign-off's         +9.6% (tile), +6.0% (top)       0.0% at both levels
Tile power at TT                                10.13 mW                        10.14 mW
Top power at TT                                 181.0 mW                        181.8 mW
Tile static drop, VDD and VSS                   0.28%, 0.30%                    0.28%, 0.30%
Top static drop, VDD and VSS                    2.23%, 1.62%                    2.24%, 1.63%
Tile cell area                                  2,714.4 um2                     2,701.3 um2
Top cell area                                   9,147.7 um2                     9,195.7 um2
Tile wire length                                110,341 um                      110,101 um
Top wire length                                 671,441 um                      672,519 um
Top global route overflow (other placements)    5 edges (1, 9)                  4 edges (9, 3)
Top GDS extent                                  272.430 x 272.453 um            272.430 x 272.430 um
Views at the tiles' pins, most optimistic       setup into 2.4 ps, hold out     hold out of 0.2 ps
against flat                                    of 3.2 ps (func only)           (func and shift)
Tile ``core_clk`` pin capacitance (SS view)     8.54 fF                         1.34 fF
==============================================  ==============================  ==============================

The flat figures of release 1.0 were timed on the router's SPEFs, which
read about 10 ps of setup less than sign-off; those of release 1.1 are on
sign-off's extraction.

Open at the release
-------------------

``signoff/pending`` holds the project's own row ``npu_cluster-grt``: the
top's global route ends with 4 edges over the reduced capacity, which the
stage lets pass. The README lists what else stays open: the router's timer
reads five non-binding setup figures more than 2 ps away from sign-off, its
ECO rounds extract with its own engine, the SRAMs have a typical view and no
layout, and three mutants of the top survive.
