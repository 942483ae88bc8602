Release 1.0
===========

Release 1.0 is commit ``9a5241a``. This run rebuilt both levels from a
clean checkout of that commit with an empty build folder, signed off both
levels, recorded their figures and then applied the release bars::

    git clone <repository> rel && cd rel && ln -s <empty cache folder> build
    make signoff
    signoff run signoff/mac_tile.toml --record -j 4 --out build/mac_tile/so_record
    signoff run signoff/npu_cluster.toml --record -j 7 --out build/npu_cluster/so_record
    signoff run signoff/mac_tile.toml --release -j 4 --out build/mac_tile/so_release
    signoff run signoff/npu_cluster.toml --release -j 8 --out build/npu_cluster/so_release

The sign-off command refuses ``--record`` together with ``--release``
("CI and releases compare figures with the record"), so each level had a
recorded run first and a release run after it. ``make signoff`` ran in one
clean checkout. The four runs of the command ran in a second clean checkout
of the same commit, beside the specification's lock, on the same build
folder, because the lock check has nothing to compare outside it (it reads
N/A in ``make signoff``'s own runs).

make signoff
------------

``make signoff`` took 52 minutes. It rebuilt the tile and the top through
every stage at 8 threads, ran the whole sign-off of each level (tile first),
the project's own checks with their bad cases, and collected, checked and
timed the hand-off of both levels. The final DEFs of both levels are byte for
byte those of the development build that runs ``mac_tile-route-3`` and
``npu_cluster-route-3`` describe.

=====================================  ===========================================================
Step                                   Result
=====================================  ===========================================================
Tile sign-off (``so_full``)            ``SIGNOFF PASS mac_tile: 27 passed``
Top sign-off (``so_full``)             ``SIGNOFF PASS npu_cluster: 29 passed``
``make checks``                        ``checks: PASS`` (scan shift, four-state reset, flat
                                       timing, worst paths, each with its bad cases)
``make handoff``                       11 files a level, ``PASS``, pin tables as committed
``make handoff-check-bad``             every broken copy refused for its own reason
``make handoff-timing``                ``PASS`` at both levels, every figure 0.000 ps from the
                                       project's constraints
``make handoff-timing-bad``            later inputs and a missing SDC refused
=====================================  ===========================================================

The global route of the top ended as in the development build::

    grt: 5 gcell edges over the reduced capacity, within the 10 that this run allows

Recorded and release runs
-------------------------

===================================  ==========================  ===========================================================
Run                                  Output folder               Verdict
===================================  ==========================  ===========================================================
Tile, ``--record``                   ``mac_tile/so_record``      ``SIGNOFF PASS mac_tile: 27 passed``, 16 figures recorded
Top, ``--record``                    ``npu_cluster/so_record``   ``SIGNOFF PASS npu_cluster: 29 passed``, 23 figures
                                                                 recorded
Tile, ``--release``                  ``mac_tile/so_release``     ``SIGNOFF PASS mac_tile: 28 passed``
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

The tile's recorded figures equal those of its route run 2. The top's
replace route run 2's (setup +19.1 ps at SS, hold +10.1 ps at FF, 181.0 mW,
671,441 um of wire); run ``npu_cluster-route-3`` has the report lines and the
comparison. The landing checks (``.ci/run``, with an empty home) passed on a
clean checkout of the release commit in 17 minutes (``landing: 8 passed, 0
failed``).

``runs/signoff.csv`` is the file that the recorded runs wrote.

The README's floorplan picture at the release commit was drawn before the
last two flow changes of the top. The commit that adds this record draws it
again from the release layout (``make npu_cluster-floorplan-picture``), and
adds the routed picture of run ``npu_cluster-route-3``.

Open at the release
-------------------

``signoff/pending`` is empty. The README lists what stays open: the top's
global route ends with 5 edges one track over the reduced capacity, which
the stage lets pass; the SRAMs have a typical view and no layout, so the
top's timing, power and drop are estimates; three mutants of the top
survive; and the flow's extraction reads more wire capacitance than
sign-off's.
