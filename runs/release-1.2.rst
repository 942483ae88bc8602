Release 1.2
===========

Release 1.2 is commit ``8230cb8``. It adds ``SAT_COUNT`` to the signed-off
top of release 1.1 by a functional ECO on its routed database (run
``npu_cluster-eco-1``). This run rebuilt the tile, the base top and the
ECO'd top from a clean checkout with an empty build folder, signed off all
three configurations, recorded their figures and then applied the release
bars::

    git clone <repository> rel && cd rel && ln -s <empty cache folder> build
    make signoff
    signoff run signoff/mac_tile.toml --record -j 4 --out build/mac_tile/so_record
    signoff run signoff/mac_tile.toml --release -j 4 --out build/mac_tile/so_release
    signoff run signoff/npu_cluster.toml --record -j 8 --out build/npu_cluster/so_record
    signoff run signoff/npu_cluster.toml --release -j 8 --out build/npu_cluster/so_release
    signoff run signoff/npu_cluster_eco.toml --record -j 8 --out build/npu_cluster_eco/so_record
    signoff run signoff/npu_cluster_eco.toml --release -j 8 --out build/npu_cluster_eco/so_release

``make signoff`` started in a clean checkout of ``6e74d16``. The runs of the
command ran in a second clean checkout, beside the specification's lock, on
the same build folder, each as soon as the files it reads were built. The
commits between ``6e74d16`` and ``8230cb8`` add the ECO's rows to
``runs/signoff.csv``, the flavour count (``make vt-shares``, which
``make checks`` does not run) and documents, none of which a stage reads.

make signoff
------------

``make signoff`` rebuilt the tile and the base top through every stage at 8
threads, with final DEFs byte for byte those of release 1.1 (so the three
channel-script clean-ups change no layout), and the ECO'd top, whose final
DEF is byte for byte that of the development build of run
``npu_cluster-eco-1``. The tile's and the base top's sign-offs passed. The
ECO's sign-off then passed 30 checks and failed the record, because
``runs/signoff.csv`` had no row for ``npu_cluster_eco`` yet, and make
stopped there (50 minutes in)::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS npu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for npu_cluster_eco: run once with --record, and commit it
    SIGNOFF FAIL npu_cluster_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The ECO's ``--record`` run wrote its rows, which ``8230cb8`` commits. The
remaining goals of ``make signoff`` then ran on the same build: ``make checks
handoff handoff-check-bad handoff-timing handoff-timing-bad`` in the first
checkout, the ECO's sign-off with the command of its make rule at
``8230cb8`` in the second, and ``make npu_cluster_eco-signoff`` (the ECO's
checks and its views against flat timing on that sign-off folder) in the
first, by then at ``8230cb8``. The first attempt at that sign-off was ended
by the kernel's out-of-memory killer while three sign-off runs shared the
machine, and was run again alone with the release runs.

=====================================  ===========================================================
Step                                   Result
=====================================  ===========================================================
Tile sign-off (``so_full``)            ``SIGNOFF PASS mac_tile: 28 passed``
Top sign-off (``so_full``)             ``SIGNOFF PASS npu_cluster: 30 passed``
ECO sign-off (``so_full``)             ``SIGNOFF PASS npu_cluster_eco: 31 passed`` (at ``8230cb8``)
``make checks``                        ``checks: PASS`` (scan shift, four-state reset, flat
                                       timing, worst paths, views against flat timing, each
                                       with its bad cases)
``make npu_cluster_eco-signoff``       ``npu_cluster_eco-checks: PASS`` (scan shift through the
                                       9 chains at their new lengths, four-state reset of the
                                       patched RTL and the ECO's netlists, flat timing) and
                                       ``check-view-boundary: PASS`` (no view figure more than
                                       0.2 ps better than flat)
``make handoff``                       11 files a level, ``PASS``; the top's from the ECO'd
                                       build; pin and outline tables as committed
``make handoff-check-bad``             every broken copy refused for its own reason
``make handoff-timing``                ``PASS`` at both levels, within 0.5 ps
``make handoff-timing-bad``            later inputs and a missing SDC refused
=====================================  ===========================================================


Recorded and release runs
-------------------------

=======================================  ==============================  ===========================================================
Run                                      Output folder                   Verdict
=======================================  ==============================  ===========================================================
Tile, ``--record``                       ``mac_tile/so_record``          ``SIGNOFF PASS mac_tile: 27 passed``, figures unchanged
Tile, ``--release``                      ``mac_tile/so_release``         ``SIGNOFF PASS mac_tile: 28 passed``
Top, ``--record``                        ``npu_cluster/so_record``       ``SIGNOFF PASS npu_cluster: 29 passed``, figures unchanged
Top, ``--release``                       ``npu_cluster/so_release``      ``SIGNOFF PASS npu_cluster: 30 passed``
ECO, ``--record``                        ``npu_cluster_eco/so_record``   ``SIGNOFF PASS npu_cluster_eco: 30 passed``, 23 figures written
ECO, ``--release``                       ``npu_cluster_eco/so_release``  ``SIGNOFF PASS npu_cluster_eco: 31 passed``
=======================================  ==============================  ===========================================================

The landing checks (``.ci/run``, with an empty home) passed on a clean
checkout of ``6e2dcfe``, which adds only documents to the release, in 16
minutes (``landing: 9 passed, 0 failed``), the ECO configuration's lock,
design and bench on the patched copy among them.

The recorded runs of the tile and the base top wrote the figures of release
1.1 again, so ``runs/signoff.csv`` changed only by the ECO's rows. The ECO's flat timing with every tile copy read::

    flat SS func: setup WNS 20.4 ps, TNS 0.0 ps, hold WNS 28.3 ps, in a tile setup 33.6 ps and hold 32.7 ps
    flat FF func: setup WNS 241.1 ps, TNS 0.0 ps, hold WNS 9.5 ps, in a tile setup 257.9 ps and hold 9.5 ps
    scan npu_cluster-final: PASS (9 chains, lengths 3682 3686 3681 3712 3684 3682 3683 3682 911, polarity NNINNNINI)

The ECO's release run's last lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 269 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS npu_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults


Against release 1.1
-------------------

Figures of sign-off unless marked. Release 1.1's come from run
``release-1.1``, release 1.2's from this run. The tile has not changed, so
its figures are those of release 1.1.

==============================================  ==============================  ==============================
Figure                                          Release 1.1 (``fee798c``)       Release 1.2 (``8230cb8``)
==============================================  ==============================  ==============================
Top setup, func, SS                             +15.2 ps                        +13.8 ps
Top hold, func, FF                              +10.1 ps                        +10.1 ps
Top setup, shift, SS                            +552.8 ps                       +513.9 ps
Top hold, shift, FF                             +10.1 ps                        +10.1 ps
Flat top, setup func SS, on the flow's SPEFs    +21.5 ps                        +20.4 ps
Flat top, hold func FF, on the flow's SPEFs     +9.5 ps                         +9.5 ps
Top power at TT                                 181.8 mW                        181.9 mW
Top static drop, VDD and VSS                    2.24% and 1.63%                 2.24% and 1.63%
Top's own cells, placed                         66,150                          66,494
Top cell area                                   9,195.7 um2                     9,250.2 um2
Top synthesized cells                           49,112                          49,458
Top wire length                                 672,519 um                      682,600 um
SLVT share of the top's cells                   16.2%                           16.2%
ECO: cells added, removed, resized, moved       none                            436, 92, 0, 0
ECO: nets rerouted                              none                            737
==============================================  ==============================  ==============================
