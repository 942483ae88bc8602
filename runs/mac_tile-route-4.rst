Tile route and sign-off, run 4
==============================

This run took the tile from its frozen RTL (commit ``13a8140``) through the
layout flow of release 1.1, with two changes against release 1.0 (run
``mac_tile-route-3``): the routed stages extract their wires as sign-off
does, and a clock buffer beside the clock pin drives the tree's root. The
run record of the top (``npu_cluster-route-4``) gives the extraction's cause
and the comparison of the views with flat timing in full::

    make mac_tile-final mac_tile-views mac_tile-final-picture
    signoff run signoff/mac_tile.toml --record -j 4 --out build/mac_tile/so_record

All layout jobs ran at 8 threads.

.. image:: mac_tile-route-4.png
   :width: 400

The clock pin's buffer
----------------------

The tile's timing view gives each pin one capacitance. At release 1.0 the
tree's root stood 59 um from the clock pin, and the pin's net held 7.4 fF of
wire behind 1.2 kohm, so the view gave ``core_clk`` 8.5 fF. Flat timing sees
part of that load behind the net's resistance, and the top's clock driver of
each tile copy read 1.3 to 1.8 ps faster flat than on the view. The tile's
registers then clocked later on the view, which made setup into a tile and
hold out of a tile up to 1.5 ps optimistic (``make check-view-boundary`` on
the layouts of release 1.0 with the new extraction).

The clock tree stage now puts a ``BUFx12`` (``clkbuf_pin_core_clk``) beside
the pin after the tree is built, and it drives the root. The pin's net is a
stub of 0.17 fF, and the view gives ``core_clk`` 1.3 fF. The buffer delays
every register alike, so the insertion delay of the view grows by its delay
and the tile's own timing barely moves. Moving the root itself to the pin
was tried first. It kept the insertion delay, but it left the functional
hold of the tile's input ports at +1.9 ps at SS, where the port budgets
counted from another register.

============================  =============  =============
Figure (sign-off)             Run 3          Run 4
============================  =============  =============
Setup, func, SS               +38.4 ps       +33.7 ps
Hold, func, FF                +9.8 ps        +9.5 ps
Setup, shift, SS              +4,769.1 ps    +4,770.7 ps
Cell area                     2,714.4 um2    2,701.3 um2
Wire length                   110,341 um     110,101 um
Power at TT                   10.134 mW      10.139 mW
Static drop, VDD and VSS       0.28%, 0.30%   0.28%, 0.30%
``core_clk`` pin capacitance  8.54 fF        1.34 fF
============================  =============  =============

Congestion on M2 to M6
----------------------

``build/mac_tile/grt/congestion.txt``::

    layer    gcells   usage%   peak% over bound  share%  overflow
    M2        15126     20.0   100.0         57    0.38         0 ok
    M3        15184     27.8    83.3          0    0.00         0 ok
    M4        15222     37.0   100.0          9    0.06         0 ok
    M5        15237     24.0   100.0          6    0.04         0 ok
    M6        14285      0.0     0.0          0    0.00         0 ok
    check: all passed

Extraction
----------

The flow's SPEF of the final layout is sign-off's ``SS.spef`` line for line
but the date (17,734.3 fF of wire capacitance in both), and the flow's own
timing of each mode at each corner agrees with sign-off's at SS setup
(+33.6 against +33.7 ps) and FF hold (+9.5 against +9.5 ps). At FF setup and
in the shift mode's SS setup, where an output port path is worst, the
router's timer reads 13 and 23 ps less than sign-off (the record of
``npu_cluster-route-4``, Flow and sign-off timing, gives why).

Sign-off
--------

The run with ``--record`` (``build/mac_tile/so_record``, 14 minutes at 4
cores) ended in ``SIGNOFF PASS``::

    PASS  slack        30 of 30 items passed, 141 s
    PASS  routing      6 of 6 items passed, 360 s
    PASS  ir           2 of 2 items passed, 693 s
    PASS  drc          3 of 3 items passed, 849 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 850 s
            note: survivor 2 (all): rtl/common/clock_gate.sv:10: g_beat[0].g_set[0].u_weight_gate.test_enable inverted at pin SE of g_column[0].u_column.u_merge_gate.u_icg
            note: survivor 93 (control): rtl/tile/mac_tile.sv:81: stage_enable[2] stuck at 1
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2701.3 wire_length_um=1.101e+05 power_mw=10.139 period_ns=0.943 setup_slack_ns=0.033661 hold_slack_ns=0.009476 ...
    SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Not checked
-----------

The two surviving mutants change only power, as in runs 1 to 3. The deck ran
on a sample of the windows, as sign-off draws them. The worst-path tables of
run 3 were not written again for this layout.
