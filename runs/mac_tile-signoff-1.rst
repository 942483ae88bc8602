Tile sign-off, run 1
====================

This run judged the routed tile of run ``mac_tile-route-1`` (RTL of commit
``e876dba``, unchanged since) with the committed configuration, once the
tile's testbench and design file had landed (commit ``0ae68f6``)::

    signoff run signoff/mac_tile.toml --record

It ended ``SIGNOFF PASS mac_tile: 27 passed``, in about 6 minutes. The route
record's open items, which had stood only because the design file was
missing, were removed from the pending list.

Report lines
------------

::

    PASS  bench        11 of 11 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  gatesim      16 of 16 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 323 s
            note: survivor 2 (all): rtl/common/clock_gate.sv:10: g_beat[0].g_set[0].u_weight_gate.test_enable inverted at pin SE of g_column[0].u_column.u_merge_gate.u_icg
            note: survivor 93 (control): rtl/tile/mac_tile.sv:81: stage_enable[2] stuck at 1
    PASS  power        3 of 3 items passed, 327 s
    PASS  drc          3 of 3 items passed, 330 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 348 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

================================  ===================
Figure                            Value
================================  ===================
Setup slack at SS                 +28.4 ps
Hold slack at FF                  +10.0 ps
Latency, pins to pins             8 cycles
Power at TT, workload run         10.06 mW
Synthesized cells                 15,451
Die                               4,973.6 um2, aspect 1.006
Wire                              104,839 um
================================  ===================

The figures are recorded in ``runs/signoff.csv``.

Not checked
-----------

The two mutants that survived change only power: the test enable of a weight
clock gate inverted (the gate then stays open in functional use) and the
enable of pipeline rank 2 stuck at 1. No output differs, and the bench has no
way to see them at the ports. The deck ran on 36 of the 64 windows. Flat
timing with the top is not run.
