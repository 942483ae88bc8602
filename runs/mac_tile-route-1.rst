Tile route, run 1
=================

This run took the placed tile of run 2 (RTL of commit ``e876dba``) through
the clock tree, global and detailed routing, fill and the GDS merge, wrote its
abstract and timing views, and ran the whole sign-off on the result::

    make mac_tile-final mac_tile-views mac_tile-checks mac_tile-checks-bad THREADS=8
    signoff run signoff/mac_tile.toml --out build/mac_tile/so_full

Stages
------

The clock tree is built on M5 from LVT buffers (BUFx12, BUFx8, BUFx4) with
its skew bounded at 20 ps. Setup and hold are repaired at SS and FF after the
tree and again on the global routes, with a hold margin of 10 ps for the flat
timing at the top. Detailed routing, the antenna check and the fill run on the
repaired design. Figures from the flow's own reports:

==========  ======  =========  ===========  =========  ===========  =========
Stage       Cells   Cell area  Utilization  Setup WNS  Hold (both)  Overflow
==========  ======  =========  ===========  =========  ===========  =========
Placement   17,646  2,649.4    56.7%        +38.6 ps   ideal clock  (trial) 0
Clock tree  18,117  2,713.2    58.1%        +26.6 ps   +10.0 ps     -
Global      18,351  2,725.4    58.3%        +14.3 ps   +10.9 ps     0
Routed      18,351  2,725.4    58.3%        +22.2 ps   +9.8 ps      -
==========  ======  =========  ===========  =========  ===========  =========

Cell areas are in um2 and include the taps. The placement and tree slacks use
estimated wires, the global route's the routes' estimate, and the routed
slack the extracted wires. The tree has a latency of 203 to 211 ps at SS on
estimated wires, with 8 ps of skew and at most 41 ps of slew at a register.
The repairs after the tree added 358 hold buffers and those on the global
routes 234 more, nearly all on the scan paths from one flop's QN to the next
flop's SI. The scan enable is driven by a tree of 146 buffers and inverters,
7 levels deep, with no net over 33 loads. Detailed routing ended with no
violation, and the antenna check found none.

Congestion
----------

``scripts/check_congestion.tcl`` read the gcell grid of the global routes.
Each gcell's tracks are counted without those that the supply grid blocks,
which are found by routing no net on the same grid, so the usage below equals
the router's own congestion report::

    layer    gcells   usage%   peak% over bound  share%  overflow
    M2        15252     14.5   100.0         16    0.10         0 ok
    M3        15252     25.2    91.7          4    0.03         0 ok
    M4        15252     25.8    87.5          0    0.00         0 ok
    M5        15252     21.5    75.0          0    0.00         0 ok
    M6        14520     22.2    66.7          0    0.00         0 ok

Counted against all tracks, blocked ones included, M6 would show 732 gcells
(4.8%) at or above 90%, which are exactly the gcells that the M6 straps cover
whole and that carry no route. The check does not count them, because they
have no track to route on. The same check refuses a bound of 0% and a
database without global routes.

Sign-off
--------

The run on ``signoff/mac_tile.toml`` stopped at once on every check::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file designs/mac_tile.json
    SIGNOFF FAIL mac_tile (not signed off): 1 passed; failed: design, bench, ...

The repository does not hold the tile's design file yet. To judge the layout,
the same configuration was run whole once more with a design file written for
the run in ``build/tile_back/standin`` (RTL files, ``core_clk`` at 0.943 ns,
``core_rst_n`` low and synchronous, the bench ``mac_tile_tb`` with the runs
``+test=formats`` and ``+test=workload``). That file is no part of the
repository, and its verdict stands only until the committed one exists::

    PASS  equiv        5 of 5 items passed, 96 s
    PASS  slack        30 of 30 items passed, 108 s
    PASS  drc          3 of 3 items passed, 451 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
    FAIL  bench        0 of 2 items passed, 249 s
            fail run/test=formats: BENCH FAIL, after: [1088] mismatch: no beat came out, ...
    ERROR power        0 of 1 items passed, 384 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mac_tile: run once with --record, and commit it
    SIGNOFF FAIL mac_tile (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record

All layout, timing, deck and logic checks passed: placement, grid, routing,
lvs, drc, parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, size, structure, crossings, equiv and rtl. The failures all come
from the testbench, whose runs fail on the RTL itself in the working copy of
that time, so bench, coverage, mutants and gatesim fail, power and ir have no
workload, and the goal ``bench_latency_cycles`` has no figure. The record
check has no row yet, since a run with ``--record`` is only useful once the
configuration is complete. Each of these items stands in ``signoff/pending``.

Once the testbench's working copy passed its runs on the RTL, the stand-in
configuration was run whole again on the same layout. Every check then passed
but the record, and the rows listed for the testbench's failures were the
only other items that failed, because nothing failed under them::

    PASS  slack        30 of 30 items passed, 57 s
    FAIL  power        3 of 4 items passed, 276 s
            fail pending/*: nothing fails under the pending row mac_tile:power: remove the row
    FAIL  ir           2 of 3 items passed, 296 s
            fail pending/*: nothing fails under the pending row mac_tile:ir: remove the row
    figures: bench_latency_cycles=8 ... power_mw=10.034 ... setup_slack_ns=0.028405 hold_slack_ns=0.009964

That run gave 10.03 mW at TT on the workload, a static drop of 0.30% (2.13 mV)
against the tile's 0.5%, 96.7% of all mutants and 85% of the control mutants
caught, and the latency goal of 8 cycles met. The open items now list each
check of the committed configuration, which all stop on the missing design
file, with the figure that this run gave, and the committed configuration
ends ``SIGNOFF OPEN``.

The drc check was run twice more on its own, with ``--seed 2`` and
``--seed 3``, each on another draw of 36 windows, and passed both times.

===============================  ==========================================
Figure (sign-off, stand-in run)  Value
===============================  ==========================================
Setup WNS, SS / TT / FF          +28.4 / +178.5 / +218.9 ps
Hold WNS, FF / TT / SS           +10.0 / +12.5 / +12.8 ps
TNS                              0 ps
Worst setup path                 ``g_slice[2].u_slice.negate[0]`` to
                                 ``g_quadrant[1].u_quadrant.partial[18]``
Clock latency at SS (mean)       188 ps, skew 7.6 ps
Clock slew at TT                 27.9 ps (limit 60 ps)
Router violations, DRC markers   0, 0 beyond the stock classes
Die, core                        4,973.6 um2, 4,673.6 um2
Cell area (no fill or taps)      2,703.2 um2, 17,587 cells
Utilization                      58.3%
Wire                             104,839 um
===============================  ==========================================

Views
-----

The LEF and the Liberty at SS, TT and FF are written from the final database
into ``build/mac_tile/views``, each corner in a session of its own and without
the ports' driving cells. The clock tree delay that the views give at a sharp
clock edge is 114 to 154 ps at SS, 84 to 106 ps at TT and 68 to 81 ps at FF.

Not checked
-----------

The committed configuration judges nothing until its design file exists, and
the stand-in's verdicts rest on a testbench that is not committed. Flat
timing with the top is not run. Each drc run covers 36 of the 64 windows of
the die, and the three draws were not checked for whether they cover all 64. No ECO was needed, since setup and hold are met at both corners.

Picture
-------

``runs/mac_tile-route-1.png`` shows the routed tile at 0.2 um a pixel, with
the M5 and M6 straps, the south pins on M5 and the east pins on M4.
