Tile route and sign-off, run 3
==============================

This run rebuilt the tile from its frozen RTL (commit ``13a8140``) with the
flow of the release commit ``9a5241a``, from an empty build folder,
and signed it off under the release bars::

    make signoff
    signoff run signoff/mac_tile.toml --release --record -j 8 --out build/mac_tile/so_release

All layout jobs ran at 8 threads. The flow changed since route run 2 only
where the tile does not reach it (the route stage's marker mending, which
the tile never needs) and in the congestion check, which now reads M6 too.
The final DEF is byte for byte that of route run 2, whose picture and causes
stand (``mac_tile-route-2.png``).

Congestion on M2 to M6
----------------------

The global route stage checks each layer on its own routes, counting the
tracks that the supply grid blocks as taken. The specification limits the
gcells above 90% of their tracks to 1% on each of M2 to M6. M6 is no routing
layer of the tile's route, which keeps M6 for the top between the tile's
supply straps, so its demand is zero in every gcell
(``build/mac_tile/grt/congestion.txt``)::

    layer    gcells   usage%   peak% over bound  share%  overflow
    M2        15126     20.2   100.0         58    0.38         0 ok
    M3        15184     27.9    90.9          1    0.01         0 ok
    M4        15222     37.3   100.0         14    0.09         0 ok
    M5        15237     23.7    80.0          0    0.00         0 ok
    M6        14285      0.0     0.0          0    0.00         0 ok
    check: all passed

``make mac_tile-check-congestion-bad`` saw the check refuse a bound of 0% of
the tracks and a database without global routes. No bad case holds demand on
M6, since the tile's route cannot put any there.

Worst paths
-----------

The tables in ``mac_tile-route-3-paths.rst`` (written by ``make worst-paths``
from the sign-off folder of this layout, and committed as written) list the
ten worst setup paths at SS and the five worst hold paths at FF in both
modes. Each session timed the layout again with sign-off's netlist, SPEF and
Liberty and gave sign-off's own worst slack.

====================================  ============================  =========  ==============  =====================================
Family                                Worst paths                   Stages     Slack           Limited by
====================================  ============================  =========  ==============  =====================================
Column total (setup, func)            ``g_column[0].u_column``      26 to 28   +38.4 to        a ripple of 13 to 14 full-adder
                                      ``merged_sum[2]`` to                     +46.0 ps        carries, clock skew of -26 ps
                                      ``total[25..33]``
Quadrant partial products (setup,     ``u_slice.negate`` and        14 to 19   +39.9 to        5 to 10 adder cells, clock skew of
func)                                 ``multiplicand`` to                      +47.7 ps        -30 to -31 ps
                                      ``u_quadrant.partial``
Output ports (setup, shift)           ``psum_data`` and             3          +4,769.1 ps     the 5 ns port budget of the shift
                                      ``psum_valid`` registers to                              mode
                                      their ports
Scan links (hold, both modes)         flop to the next flop's       1          +9.8 to         the hold repair's margin, clock skew
                                      ``SI`` across two clock-gate             +10.4 ps        of +17 to +19 ps
                                      branches
====================================  ============================  =========  ==============  =====================================

What to try next on each family:

- **Column total.** Nearly all of its 824 ps is cells. Map the 34-bit total
  to a parallel-prefix carry in synthesis, about six prefix levels in place
  of 14 carries, then delay the capture branch (``u_total_gate``) by a leaf
  buffer of some 20 ps where the paths that start at ``total`` leave room.
- **Quadrant partial products.** The slice's ``negate`` flag enters the
  carry chain at its first bit. Fold the negation into a correction term
  added in a later column, which takes it off the chain.
- **Output ports in shift.** Nothing.
- **Scan links.** Nothing. Stitching each chain within one gated branch
  would give them more room.

Sign-off
--------

The run with ``--record`` (``build/mac_tile/so_record``, 18 minutes at 4
cores beside the top's build) ended in ``SIGNOFF PASS``, and its figures
equal those of route run 2 in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 207 s
    PASS  routing      6 of 6 items passed, 232 s
    PASS  ir           2 of 2 items passed, 874 s
    PASS  drc          3 of 3 items passed, 1069 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1077 s
            note: survivor 2 (all): rtl/common/clock_gate.sv:10: g_beat[0].g_set[0].u_weight_gate.test_enable inverted at pin SE of g_column[0].u_column.u_merge_gate.u_icg
            note: survivor 93 (control): rtl/tile/mac_tile.sv:81: stage_enable[2] stuck at 1
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=4973.6 ... power_mw=10.134 period_ns=0.943 setup_slack_ns=0.038412 hold_slack_ns=0.009834 ...
    SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The release run (``build/mac_tile/so_release``, 4 cores) applied the
release bars, among them the comparison of its figures with the record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 718 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Not checked
-----------

The two surviving mutants change only power, as in runs 1 and 2. The deck
ran on a sample of the windows, as sign-off draws them. Only the listed worst
paths were read, so a family with one path just outside the lists is not
named here.
