Cluster top route and sign-off, run 3
=====================================

This run took the cluster top from its frozen RTL (commit ``13a8140``)
through the layout flow again, with three changes against the global route's
overflow and one in the route stage, on the tile of run ``mac_tile-route-3``
(the tile's layout of route run 2, rebuilt unchanged). The layout is the one
that ``make`` builds at commit ``9a5241a`` (release 1.0), and a
``make signoff`` from a clean checkout of that commit rebuilt it byte for
byte (run ``release-1.0``)::

    make npu_cluster-final npu_cluster-final-picture npu_cluster-floorplan-picture
    make npu_cluster-draws
    signoff run signoff/npu_cluster.toml --record -j 7 --out build/npu_cluster/so_record
    signoff run signoff/npu_cluster.toml --release -j 8 --out build/npu_cluster/so_release

All layout jobs ran at 8 threads.

.. image:: npu_cluster-route-3.png
   :width: 600

The picture shows the signal layers M2 to M7 of the routed top. The README
shows the same layout without its routes and with the cells shaded by unit.

The overflow in the south band
------------------------------

Route run 2 ended its global route with 32 gcell edges one track over the
capacity that global routing may fill (75% of the tracks). 27 of them lay in
the south band at x = 95 to 130 um and y = 13 to 35 um, and every one sat on a
column of the M5 supply straps (x = 98, 104, 109, 114, 120 and 125 um, 5.4 um
apart). The picture below shows that window of the global route of commit
``35fef90``: the placed cells by unit, the nets that cross the edges over
capacity darkened along the lines from their first pin to the others, and
those gcells boxed in black. ``scripts/congestion_picture.py`` generated
both window pictures of this record from a global route's DEF and congestion
report, the later one as::

    python3 scripts/congestion_picture.py --def build/npu_cluster/grt/npu_cluster.def \
        --report build/npu_cluster/grt/congestion.rpt --window "80 0 150 45" \
        --out runs/npu_cluster-route-3-band-after.png

.. image:: npu_cluster-route-3-band-before.png
   :width: 560

========================  =============================================
Colour                    Unit
========================  =============================================
Orange                    ``u_vector.u_unpack``
Teal                      ``u_vector.u_scalar``
Light blue                ``u_vector.g_lane``
Red                       ``u_apb.g_channel`` (the channel constants)
Purple                    ``u_apb``
Green                     ``u_control``
Grey                      Glue logic, repair and clock buffers
========================  =============================================

The hot region holds the channel constants' data flow. The APB registers hold
704 bits of per-channel constants, ``u_control`` copies them into 704 flops
for the running layer, and ``u_vector.u_unpack`` selects 22 bits for each of
the four lanes through 8:1 multiplexers. The window holds 833 cells of
``u_vector.u_unpack``, 392 of ``u_control`` and 325 of ``u_apb.g_channel``,
and of the 301 nets through the hot edges most join ``u_control`` to
``u_unpack`` (28) or are the APB registers' gated clocks (55 entries). The
cell density there is 70 to 86%, as in the rest of the band (about 70 to 80%),
so the region is no cell-density hot spot, and no wide bus of the DMA links
or the store path turns there.

The tracks were the cause. Every rail met every M5 strap with a stack of V2
to V4, and each stack's M4 landing took two or three of the twelve M4 tracks
across the strap column: 5.1 to 6.1 M4 tracks of a gcell were blocked at the
columns against 3.0 between them, while the band's horizontal tracks were 95%
used (M2 13.8 of 15, M4 11.3 of 12, M6 8.8 of 9). The M6 strap pairs took five
to eight of the nine M6 tracks in their gcell rows. The static drop in the
band is small (VDD 0.56% at most, 0.12% in the hot region, against 2.22% at
the hub), so the band's grid can give up tracks.

Fixes
-----

- **M3 straps in the south band** (commits ``7722fb7`` and ``82d974f``).
  Below the tile array an M3 strap under each M5 strap joins the rails' V2
  landings, and the stack goes on to M5 only at every tenth rail, so 11,750
  V3 and V4 landings go and 658 stacks stay. The SRAMs' own M4 pin stacks
  stay whole, and a column's strap stops where the rows stop at an SRAM.
- **Half the south band's M6 straps** (the same commits). East of the west
  band every other M6 strap pair goes with its vias and its shapes in the
  supply pins at the die's edge (6 straps, 396 vias).
- **Gated clock trees at the default spacing** (commit ``8b2b6f1``). The
  tree builder gave the root of every gated tree its double-spacing rule,
  and the channel constants' gated trees took two tracks each across the hot
  edges (15 of the 316 net entries of the 17 edges left after the grid
  change). The rule now stays on the trees of ``core_clk`` and ``apb_clk``,
  and 136 nets of trees that are a few microns long, with two to ten loads,
  lose it.
- **M5 kept off the SRAMs' pin columns** (the same commit). With the route
  of the third change, the detailed router reached pin ``wdata_in[11]`` of
  ``u_psum_bank_5.u_macro`` from M5, through a via whose M4 pad touched the
  macro's VDD pin 48 nm inside its edge, and routing the net again, alone or
  with its 15 neighbours, built the same short. An M5 obstruction over the
  signal pin column of each partial-sum bank leaves the pins to M4, on which
  they are drawn. The west SRAMs' columns lie under supply straps already.
- **Mending in the route stage** (commit ``8075ddb``). A short left by the
  router stops the route stage's extraction, so the route stage now runs the
  ECO stage's marker mending first. It did not cure the short above.

Each change was judged on three placements, the flow's own (placer seed 1)
and seeds 2 and 3, each taken through the global route at 8 threads. The
figures are the edges over capacity after the global route's repair, and the
functional setup on the global routes' estimate in brackets.

==========================================  ==============  ===============  ===============
Flow                                        Seed 1          Seed 2           Seed 3
==========================================  ==============  ===============  ===============
Route run 2 (commit ``35fef90``)            32 (-55.2 ps)   77 (-18.5 ps)    45 (-5.4 ps)
One site of padding on the channel          47 (+2.2 ps)    33 (-88.3 ps)    64 (-25.5 ps)
constants' units
M3 straps                                   14 (-33.2 ps)   20 (-57.5 ps)    35 (+7.8 ps)
M3 straps and half the M6 straps            17 (+1.5 ps)    8 (-45.4 ps)     19 (-28.2 ps)
The same with the padding                   14 (+7.0 ps)    9 (-22.9 ps)     28 (+30.8 ps)
The same without padding, gated trees at    7 (+5.6 ps)     2 (-51.1 ps)     10 (+21.5 ps)
the default spacing
The same, M5 off the pin columns (the       5 (-12.2 ps)    1 (-116.9 ps)    9 (-15.3 ps)
flow)
==========================================  ==============  ===============  ===============

The padding spread the channel constants' cells and moved the overflow into
the hub, so it is not in the flow. The third to fifth rows' draws ran with
the grid change's first version, which also dropped the SRAMs' pin stacks in
the band. Seed 1 of the fourth row came out the same with the corrected grid.
Route run 2's record lists three older attempts, each on one trial.

The picture of the same window on the flow's global route shows what is
left there: two edges just west of the strap column of x = 93 um and one
just west of that of x = 99 um.

.. image:: npu_cluster-route-3-band-after.png
   :width: 560

The flow's global route ends with 5 edges, each one track over the reduced
capacity: two in the south band, 0.8 and 1.1 um west of the strap columns at x
= 93.2 and 98.6 um (gcells at x = 91.8 and 96.9 um, y = 25 to 28 um), two in
gcells over partial-sum banks beside their pin columns (x = 150.5 and 179.6
um), where only 6 tracks are free, and one vertical edge in the west band (x =
37.1 um, y = 100.3 um), where the load link's 257-bit bus runs north from the
south pins to ``u_load_skid``. Every one has free tracks in the reserve. The
stage now lets up to 10 pass (``GRT_OVERFLOW_LIMIT``, 20 before), still
against the rule of starting detailed routing from zero overflow, and detailed
routing left no violation.

Why the last edges stay
-----------------------

The router ends its rip-up rounds once every edge over the reduced capacity
still has free tracks, and treats the route as complete, although 100 rounds
are allowed. On the flow's draw the first route went from 961 edges over to
371, 156, 69, 37, 23 and 10 in six rounds and stopped at the seventh with
those 10 edges, and the incremental route after repair stopped the same way
with 5. A trial of the stage on the same clock-tree database without
``-allow_congestion`` (8 threads, on the build of commit ``cbf31ba``) ended
alike, with the same DEF and netlist byte for byte: 10 edges after the first
route, 5 after repair, each with free tracks, and no error. The stage's own
settings therefore cannot make the router take the last rounds. Only less
demand or more capacity at those edges can, and the edges left on the three
draws share no place:

================  ======  ================================================================
Draw              Edges   Where
================  ======  ================================================================
Seed 1 (flow)     5       two in the south band, two at partial-sum banks' pin columns, one
                          in the west band (listed above)
Seed 2            1       in the hub between partial-sum banks 0 and 1 (x = 154.5 um,
                          y = 134.5 um)
Seed 3            9       one in the south band (x = 106.6 um, y = 30.2 um), eight in the
                          west band under ``u_act_bank_0`` (x = 23.4 to 31.4 um, y = 78.7
                          to 80.4 um), among the cells of vector lane 0
================  ======  ================================================================

One of the flow's south-band edges (y = 25.1 to 25.7 um) lies in the gcell
row that holds the kept supply stacks of both rails at every strap column,
since each column keeps the same rails. Staggering the kept rails from column
to column would spread those M4 landings over other rows. It was not tried:
it bears on one edge of one draw, and the draws' spread (1 to 9 edges) would
hide its effect on three placements.

Stages
------

==========  ======  ===========  ==========  =========  ==============  ====================
Stage       Cells   Utilization  Setup WNS   Setup TNS  Hold            Overflow or markers
==========  ======  ===========  ==========  =========  ==============  ====================
Placement   68,064  75.0%        +5.1 ps     0          ideal clock     \-
Clock tree  69,868  75.1%        +8.6 ps     0          -18.9 ps        \-
Global      72,630  75.5%        -12.2 ps    -28.5 ps   +10.1 ps        5 edges
Routed      72,630  75.5%        -11.7 ps    -21.2 ps   +9.0 ps         0 router violations
ECO         73,022  75.5%        +8.3 ps     0          +10.1 ps        0 markers
==========  ======  ===========  ==========  =========  ==============  ====================

Cells include the taps, utilization counts the macros, and the slack is the
functional mode as sign-off times it, from the flow's own reports. In the
shift mode the routed and ECO setup is +518.9 and +518.8 ps.

Worst paths
-----------

The tables in ``npu_cluster-route-3-paths.rst`` (written by
``make worst-paths`` from the sign-off folder of this layout, and committed
as written) list the ten worst setup paths at SS and the five worst hold
paths at FF in both modes, with the paths into and out of the tile copies
apart. Each session timed the layout again with sign-off's netlist, SPEF and
Liberty and gave sign-off's own worst slack. The paths fall into these
families.

======================================  ==========================  =========  ============  ====================================
Family                                  Worst paths                 Stages     Slack         Limited by
======================================  ==========================  =========  ============  ====================================
Read-modify-write add (setup, func)     ``g_rmw[n].u_rmw.psum`` to  20 to 24   +19.1 to      10 to 11 adder cells, clock skew
                                        ``bank_write_data``                    +28.2 ps      of -42 to -58 ps
Lane squares into the scalar            ``u_vector.g_lane[1]``      15 to 19   +20.4 to      clock skew of -64 ps
accumulator (setup, func)               ``norm_lane_squares`` to               +32.5 ps
                                        ``u_scalar.accumulator``
Reader sweep (setup, func)              ``u_vector.reduction_``     24         +33.6 ps      logic depth, clock skew of -61 ps
                                        ``length`` to ``u_reader``
Weights into the far tiles (setup)      ``u_wt_feeder`` to          7          +95.1 ps      5 repeaters (460 ps of route)
                                        ``u_tile_7/wt_data``                   and up
Out of the tiles (setup)                ``u_tile_n`` outputs to     2 to 7     +228.8 ps     the view's clock-to-output
                                        ``g_rmw``, ``u_vector``                and up        (338 to 373 ps)
Reset through the test-mode bypass      ``apb_rst_n`` to            8 to 9     +518.0 ps     the 943 ps bound of the reset
(setup, shift)                          ``u_apb.prdata``                                     exception
Scan links (hold, both modes)           flop to the next flop's     1          +10.1 ps      the hold repair's 10 ps margin,
                                        ``SI`` in ``u_vector`` and                           clock skew of +28 to +29 ps
                                        ``g_rmw``
======================================  ==========================  =========  ============  ====================================

What to try next on each family:

- **Read-modify-write add.** The launch ``psum`` and capture
  ``bank_write_data`` registers sit on different clock-gate branches that
  arrive 42 to 58 ps apart. Balance those branches first, then map the
  adder to a parallel-prefix structure in synthesis.
- **Lane squares into the scalar accumulator.** The 64 ps between the lane's
  and the accumulator's gated branches is most of the loss. Delay the
  accumulator's leaf clock by a buffer on its leaf net, where the paths that
  start at the accumulator leave room.
- **Reader sweep.** Logic depth of 24 stages from a layer parameter. The
  parameter is static during a layer, so a register stage after its decode
  costs no cycle.
- **Weights into the far tiles.** A register stage in the weight feeder near
  tiles 6 and 7, hidden behind compute, if these paths ever bind.
- **Out of the tiles.** Nothing while 229 ps are left.
- **Reset in shift.** Nothing. The bound is the reset exception's.
- **Scan links.** Nothing. Stitching each chain within one gated branch
  would give them more room.

The tile's own families (run ``mac_tile-route-3``) are its column total, a
ripple of 14 full-adder carries with 26 ps of skew between clock-gate
branches (+38.4 ps), and its quadrant partial products (+39.9 ps).

Flat timing against the tile's views
------------------------------------

Route run 2's record gave flat timing of the top at +15.4 ps of setup at SS
against +25.5 ps for the top's sign-off on the tile's Liberty view. Timing
the layouts of that run again in OpenSTA found the cause in the extraction,
neither in the tile's views nor in the timer:

=================================  ==============  ============================  ==========  ==========
Timing                             Tile            SPEF                          Setup (ps)  Hold (ps)
=================================  ==============  ============================  ==========  ==========
Sign-off                           Liberty view    sign-off's extraction         +25.503     +9.643
OpenSTA                            Liberty view    sign-off's                    +25.503     +9.643
OpenSTA, flat                      netlist         sign-off's, both levels       +25.503     +9.643
OpenSTA, flat                      netlist         the flow's, both levels       +15.411     +9.968
The router's timer, flat           netlist         the flow's, both levels       +15.424     +9.973
(``make check-flat-timing``)
OpenSTA                            Liberty view    the flow's, of the top        +15.411     +10.610
=================================  ==============  ============================  ==========  ==========

The worst setup path, ``u_control.array_beats[5]`` to ``array_beats[31]``,
never touches a tile. The flow's extraction holds 6.0% more wire capacitance
than sign-off's at the top and 9.6% at the tile, which adds 10.1 ps to that
path's cells. With the same SPEF the two timers agree within 0.02 ps.

At the tiles' pins the views differ from flat timing by a few ps. Against
flat timing on sign-off's SPEFs, the views read setup into a tile up to
2.4 ps optimistic, setup out of a tile 4.5 to 9.8 ps pessimistic, and hold
out of a tile 1.5 to 3.2 ps optimistic. The views are written on the flow's
extraction, whose slower clock-to-output fits both. The top's port budgets
count from the register nearest the mean clock arrival, and with the tiles
flat that register can be a tile's, which moved the budgets by -11.3 to
+4.3 ps. An integrator who keeps the tiles as views should allow 3 ps of
setup and 4 ps of hold on paths that start or end at a tile's pins, and
should derive any port budget again from the registers that the cluster was
signed off with. Only the functional mode was compared at the tiles' pins.

Sign-off
--------

The run with ``--record`` (``build/npu_cluster/so_record``, 36 minutes at 7
cores, the first 15 of them beside the release's own checks) ended in
``SIGNOFF PASS``, and its figures replace route run 2's in
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 397 s
    PASS  ir           2 of 2 items passed, 973 s
            note: static, with ideal supplies: VDD at the 375 points of power.sources; VSS at the 375 points of power.sources
    PASS  clocks       16 of 16 items passed, 1036 s
    PASS  routing      6 of 6 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1996 s
            note: survivor 14 (all): rtl/tile/mac_tile.sv:81: u_tile_2.stage_enable[7] stuck at 1
            note: survivor 18 (all): rtl/top/conv_sequencer.sv:97: bit 5 of the value after 'if (!reset_n) begin' inverted, in the logic of u_sequencer.blocks_left (Yosys's $mux, pin Y, bit 5 of 16)
            note: survivor 105 (control): rtl/top/conv_sequencer.sv:84: u_control.stop stuck at 0 in '~stop', in the logic of u_sequencer.issue
    PASS  drc          3 of 3 items passed, 2056 s
            note: the deck ran on 157 of the die's 784 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=74218 ... cell_area_um2=9147.7 wire_length_um=6.7144e+05 power_mw=181.02 period_ns=0.943 setup_slack_ns=0.019144 hold_slack_ns=0.010054 ...
    SIGNOFF PASS npu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release run (``build/npu_cluster/so_release``, 28 minutes at 8 cores)
applied the release bars, among them the comparison of its figures with the
new record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 302 s
    PASS  routing      6 of 6 items passed, 722 s
    PASS  ir           2 of 2 items passed, 1087 s
    PASS  drc          3 of 3 items passed, 1682 s
            note: the deck ran on 157 of the die's 784 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1694 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS npu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ================================  ================================
Figure (sign-off)              Route run 2                       Route run 3
=============================  ================================  ================================
Setup, func at SS              +25.5 ps                          +19.1 ps
Setup, shift at SS             +506.1 ps                         +518.0 ps
Hold, both modes at FF         +9.6 ps                           +10.1 ps
Global route overflow          32 edges (limit 40)               5 edges (limit 10)
Router markers                 0                                 0
Static drop VDD / VSS          2.22% / 1.62%                     2.23% / 1.62%
Power at TT                    181.5 mW                          181.0 mW
Cell area                      9,149.5 um2                       9,147.7 um2
Wire                           667,440 um                        671,441 um
Verdict                        SIGNOFF PASS                      SIGNOFF PASS, also under the
                                                                 release bars
=============================  ================================  ================================

The setup slack is 6.4 ps lower than route run 2's, on a different path (the
read-modify-write add in place of ``u_control.array_beats``), and it stays
within the record's 2% of the period.

Own checks
----------

``make checks`` passed in the release run: scan shift through every chain of
the placed and final netlists of both levels, the four-state reset
simulation, flat timing of the top with all eight tile copies, and the worst
paths of both levels, each with its bad cases refused. The flat timing, on
the flow's extraction, read func setup +8.3 ps at SS and hold +10.0 ps at
FF, and shift setup +518.8 ps and hold +10.0 ps. The floorplan check on the
final DEF passed every item (channels 9.852 to 9.936 um, SLVT 7.2% of the
cells, no route above M7).

Not checked
-----------

The SRAMs have a typical timing view only, derated by 10%, and no layout,
so the GDS has empty SRAM cells and the deck and the drop analysis take them
as black boxes with their LEF pins. The deck ran on a sample of the windows.
The three surviving mutants are those of run ``npu_cluster-mutants-1``. The
attempts on other placements were judged at the global route only, and only
the flow's own placement was routed in detail. Only the listed worst paths
were read.
