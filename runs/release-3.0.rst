Release 3.0
===========

Release 3.0 is commit ``f6a5e95``. It folds release 2.1's counter
change into the RTL and lays out the top again on release 2.0's tile, with
the top's layout aimed at the causes of release 2.0's global route overflow
and clock tree swing (run ``npu_cluster-route-6``). The ECO of release 2.1
is retired: its patches, stage, configuration and make rules stay at
``7061e22``.

The development build (``build_r30``) of ``efc9777`` was signed off with
``--record`` at both levels, and the release commit carries its figures with
the documents. Then a clean checkout of the release commit with an empty
build folder ran ``make signoff`` as one command, and the release bars were
applied on the same build::

    git clone <repository> rel && cd rel && ln -s <empty cache folder> build
    make signoff
    signoff run signoff/mac_tile.toml --release -j 4 --out build/mac_tile/so_release
    signoff run signoff/npu_cluster.toml --release -D tile_signoff=build/mac_tile/so_full -j 8 --out build/npu_cluster/so_release

Every layout job ran at 8 threads.

Development build
-----------------

The plan of the layout (Kamacite-NPU cluster plan, Layout of the top,
release 3.0) was read by one reviewer with no part in it before the
development build's top was laid out by make with the planned flow (design
review, W1 to W7). The trial layouts behind the plan ran before the review:
the attempts in scratch folders, and a first make run of release 2.1's flow
on the new netlist in the development build, as the baseline. The review's findings changed the flow before the build: the
clustering bounds moved out of the shared router hook into the top's clock
tree stage, the skew bound stayed at 30 ps, the trial route's guides are
dropped, and the tile's views joined its digests.

=====================================  ==========================================================
Run (build of ``efc9777``)             Verdict
=====================================  ==========================================================
Tile, ``--record``, ``so_full``        ``SIGNOFF PASS mac_tile: 27 passed``
Top, ``--record``, ``so_record``       ``SIGNOFF PASS npu_cluster: 29 passed``
=====================================  ==========================================================

The top's crossings check passed 11 of 11 items with the counters' two
entries gated by the busy and the alive synchronizers (design review, V4),
and its gate-level simulation ran the strengthened bench on the final
netlist (24 of 24 items). The project's checks on that build, the tile's
digests, the hand-off and its tables::

    mac_tile-check-digests: PASS  (7 files, release 2.0's)
    check_spares npu_cluster: 64 groups, 1.50% of the cell area, farthest logic cell 17.9 um, apb_clk register 15.6 um
    flat SS func: setup WNS 16.8 ps, TNS 0.0 ps, hold WNS 24.2 ps, in a tile setup 29.1 ps and hold 28.1 ps
    flat FF func: setup WNS 232.0 ps, TNS 0.0 ps, hold WNS 9.5 ps, in a tile setup 255.8 ps and hold 9.5 ps
    npu_cluster final: 69187 cells, LVT 21.5% 22.44 uW, RVT 68.9% 7.58 uW, SLVT 9.6% 92.90 uW, leakage 122.93 uW at TT
    npu_cluster-counter-mutants: PASS  (10 of 10 caught)
    pin_table npu_cluster: PASS doc/pins/npu_cluster.rst matches build/handoff/npu_cluster/npu_cluster.lef

``make checks`` then ended in ``checks: PASS``: the scan shift check of
both levels on the layouts of every stage, the four-state reset check, flat
timing, the worst paths of both levels, the tile views against flat timing
at the tiles' pins (at most 0.2 ps better on the views, hold out of a tile),
the spare check with its six bad cases (the used spare chosen by query was
``spare_26_buf_0`` on ``g_rmw[3].u_rmw._0178_``), and the counters' ten hand
mutants, each check with its bad cases refused. The hand-off wrote 11 files
a level with the pin tables unchanged, its bad cases were refused, and its
timing read sign-off's worst slacks within 0.5 ps at both levels (top, func
SS: setup 23.110 ps, hold 24.250 ps; func FF: hold 9.698 ps).

The outline table of the top failed its check on the new GDS, as the plan
expected (design review, V2), and was written again by ``make
outline-tables``; the integration notes list the nine rows that changed.

Global route
------------

The flow's own draw ends with 3 edges over the reduced capacity after the
global route stage's repair (7 after the first route), all horizontal and
one track over: two in the south band under ``u_tile_0`` and one at x 234.8
um. The two other draws of ``make npu_cluster-draws`` end with none, and
so do their first routes. The edges and the attempts are discussed in run
``npu_cluster-route-6``. The stage lets 3 pass (``GRT_OVERFLOW_LIMIT``), and
the pending row ``npu_cluster-grt`` stays with this figure.

.. image:: release-3.0-congestion-before.png
   :width: 480

.. image:: release-3.0-congestion-after.png
   :width: 480

The global route of release 2.1's top (above, release 2.0's layout, which
release 2.1 kept below M1 and around its 22 changed nets) and of release
3.0's top (below), drawn by ``make npu_cluster-congestion-map`` from each
build's global route stage database. Each square is one gcell of 0.57 um,
painted by the fuller of its two directions: the tracks that the routed nets
use over the tracks that the supply grid and the macros leave free, summed
over the layers of that direction on M2 to M7, white at none, yellow at
half, red at all of them and black above. The grey boxes are the outlines of
the tiles, the SRAMs and the partial-sum banks, and the blue rings mark the
gcell edges of the stage's congestion report. Wires over the tiles and the
banks are the top's own (M6 and M7), and the tiles' inner wiring is not
drawn.

Before and after
----------------

=================================================  ==========================  ==========================
Figure                                             Release 2.1                 Release 3.0
=================================================  ==========================  ==========================
Edges over, first route and after repair           3 and 3                     7 and 3 (other draws 0, 0)
Gcells above 90% of free tracks, M2, M3, M4        1.17%, 2.71%, 0.66%         0.97%, 3.36%, 0.57%
Gcells above 90% of free tracks, M5, M6, M7        0.68%, 1.92%, 1.14%         0.84%, 1.45%, 1.32%
``core_clk`` buffers, levels                       530, 11                     799, 11 (760 to 813 on
                                                                               three draws)
``core_clk`` insertion delay and skew at SS        369.1 to 503.0 ps, 133.9    352.2 to 457.2 ps, 105.0
                                                   ps                          ps
``apb_clk`` buffers                                253                         315
Hold buffers of the clock tree stage               3,140                       3,668
Spare groups, cells, share of cell area            37, 777, 0.88%              64, 1,344, 1.50%
Farthest logic cell from a group                   21.6 um                     17.9 um
Farthest register from a spare flop on its clock   21.2 um (core), 17.1 um     17.9 um (core), 15.6 um
                                                   (APB)                       (APB)
Edges' distance to the nearest spare group         7 to 9 um (groups 2, 20)    4.6 to 7.0 um (groups 21,
                                                                               45)
Setup, functional mode, SS                         +19.8 ps                    +23.1 ps
Hold, functional mode, FF                          +9.7 ps                     +9.7 ps
Setup, shift mode, SS                              +119.0 ps                   +5.8 ps
Hold, shift mode, FF                               +9.7 ps                     +9.7 ps
Flat timing with the tile copies, func SS and FF   +18.3 and +9.5 ps           +16.8 and +9.5 ps
Power at TT                                        182.22 mW                   182.80 mW
Static drop, VDD and VSS                           2.23% and 1.62%             1.93% and 1.85%
SLVT share of the top's own cells, leakage at TT   7.6%, 102.0 uW              9.6%, 122.9 uW
Top's own cells, final                             67,013                      69,187
Synthesized cells (sign-off's count)               49,477 (patched RTL)        49,477
Sign-off's wire length                             702,079 um                  740,893 um
``make signoff`` from an empty build               120 min (tile, top and      78 min (tile and top)
                                                   ECO'd top)
=================================================  ==========================  ==========================

Release 2.1's top is release 2.0's layout with the ECO's 22 nets, so its
global route, tree and spare figures are release 2.0's development build's.
The tree figures come from the clock tree stage's report at SS, with the
tiles' clock pins counted with the clock-tree delay of the tile's view. The
shift-mode setup at SS fell to +5.8 ps on the path from ``apb_rst_n`` to the
``SAT_COUNT`` read register ``u_apb.saturation_value[25]``, which the new
placement puts in the south band far from the APB pins; the ECO stage's
shift repair stops at its margin of 5 ps. The SLVT share rose by two points
with the larger tree and the hold buffers' repairs (10.1% after the clock
tree stage, 9.6% at the end).

.. image:: release-3.0-npu_cluster.png
   :width: 600

The final top, drawn by ``make npu_cluster-final-picture`` from the
development build's final DEF: the cells, the wires from M2 up, the spare
cells in yellow and each of the 64 groups numbered beside its centre.

Clean build
-----------

``make signoff`` ran as one command in a clean checkout of ``f6a5e95`` with
an empty build folder and ended with exit 0 after 4,662 s (78 minutes). It
built every stage of both levels once (the top's sub-make of the checks no
longer rebuilt the top), and its final DEFs, netlists and SPEFs equal the
development build's byte for byte; the tile's equal release 2.0's by its
digests.

=================================================  ===========================================================
Step (build of ``f6a5e95``)                        Result
=================================================  ===========================================================
Tile digests and their bad case                    ``mac_tile-check-digests: PASS`` (7 files), the moved cell
                                                   refused
Tile sign-off                                      ``SIGNOFF PASS mac_tile: 28 passed`` (record 18 of 18
                                                   compared)
Top's global route                                 7 edges after the first route, 3 after the repair
Top sign-off                                       ``SIGNOFF PASS npu_cluster: 30 passed`` (record 25 of 25
                                                   compared)
Project's checks (``make checks``)                 ``checks: PASS``
Hand-off, its bad cases and its timing             11 files a level PASS, pin tables unchanged, the top's new
                                                   outline table matched, every bad case refused,
                                                   ``handoff_timing`` PASS at both levels
``--release``                                      ``SIGNOFF PASS mac_tile: 28 passed``,
                                                   ``SIGNOFF PASS npu_cluster: 30 passed``
=================================================  ===========================================================

``.ci/run`` on a clean clone of ``f6a5e95`` with an empty home folder ended
with ``landing: 9 passed, 0 failed`` after 985 s, beside the clean build.

Not done or left open
---------------------

- The flow's own draw ends with 3 edges over capacity in the south band, a
  cause that none of the attempts aimed at; the row ``npu_cluster-grt``
  stays (run ``npu_cluster-route-6``).
- The trial layouts behind the plan, and a baseline make run of release
  2.1's flow on the new netlist, ran before the plan's review; the review
  preceded the development build's layout with the planned flow.
- The figures of the attempts table come from scratch runs at two threads,
  and two controls of one logic differ by as much as two rows of the table
  (run ``npu_cluster-route-6``).
