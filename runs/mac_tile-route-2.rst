Tile route and sign-off, run 2
==============================

This run took the tile from the unchanged RTL of commit ``e876dba`` through
the layout again with three changes that the first routed top called for, and
signed it off::

    make mac_tile-final mac_tile-views mac_tile-checks THREADS=8
    signoff run signoff/mac_tile.toml --record -j 8 --out build/mac_tile/so_full

.. image:: mac_tile-route-2.png
   :width: 400

Cause
-----

The first routed top (run ``npu_cluster-route-1``) had 76 end-of-line
keep-out markers on M4 and M5 at the tiles' pin edges, and two shorts and
three spacing markers on M3 to M6 at the south edges of ``u_tile_5`` and
``u_tile_7``. The tile's own wires reached the die edge beside its pins (a
wire of another net ran from 12 nm inside the edge), its pins were only 84 nm
long, and its abstract grew every shape by ten spacings and merged them, so
that one obstruction on M5 covered 18 pins and the gaps between them. A top
wire that ended on a pin then had the tile's obstruction inside its keep-out.

The abstract's timing views were also wrong: the views stage extracted the
wires but never read them into the timer, so the Liberty views had
clock-to-output 44 to 108 ps too short at SS and 25 to 55 ps at FF.

Fix
---

- The floorplan draws obstructions 0.5 um deep along every edge on M2 to M6,
  open only on each pin's own track, with the 72 nm wide-shape spacing on
  each side, and over the pin on the layers above and below for its vias.
  The final stage removes them before the abstract is written.
- Pins are 0.24 um long.
- Signals route on M2 to M5 only. M6 holds the supply straps alone, so the
  top can route M6 between them over the tile.
- The abstract keeps every shape exact within 1 um of the edges and closes
  each used layer inside that (1,033 rectangles, 62 kB). Written with every
  shape exact (570,000 rectangles, 23 MB), it kept sign-off's routing check of
  the top on one window for over half an hour.
- The views read the final stage's SPEF.

Results
-------

==============================  ==================  ==================
Figure                          Run 1               Run 2
==============================  ==================  ==================
Setup at SS, sign-off           +28.4 ps            +38.4 ps
Hold at FF, sign-off            +10.0 ps            +9.8 ps
Router violations               0                   0
Wire                            104,839 um          110,341 um
Power at TT                     10.06 mW            10.13 mW
Static drop VDD / VSS           0.28% / 0.30%       0.28% / 0.30%
Congestion check                M2 to M6 pass       M2 to M5 pass
==============================  ==================  ==================

The sign-off ended ``SIGNOFF PASS mac_tile: 27 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults, record`` in about 8
minutes, with the tile bench's nine runs (the new ``reset_weights`` run
included)::

    PASS  slack        30 of 30 items passed, 47 s
    PASS  routing      6 of 6 items passed, 194 s
    PASS  bench        12 of 12 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 472 s
            note: survivor 2 (all): rtl/common/clock_gate.sv:10: g_beat[0].g_set[0].u_weight_gate.test_enable inverted at pin SE of g_column[0].u_column.u_merge_gate.u_icg
            note: survivor 93 (control): rtl/tile/mac_tile.sv:81: stage_enable[2] stuck at 1
    SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures replace run 1's in ``runs/signoff.csv``.

Not checked
-----------

The congestion check no longer reads M6, whose gcells hold no signal route.
The two surviving mutants change only power, as in run 1. The deck ran on 36
of the 64 windows.
