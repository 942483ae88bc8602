Cluster top route and sign-off, run 4
=====================================

This run took the cluster top from its frozen RTL (commit ``13a8140``)
through the layout flow of release 1.1, on the tile of run
``mac_tile-route-4``. It corrects the flow's extraction, keeps every shape
inside the die, names the flow's stage lines for what they time, and makes
the tile's views agree with flat timing at the tiles' pins::

    make npu_cluster-final npu_cluster-final-picture npu_cluster-floorplan-picture
    make npu_cluster-draws
    make handoff handoff-timing
    make check-view-boundary TOP_SIGNOFF_DIR=<timing run> TILE_SIGNOFF_DIR=build/mac_tile/so_record
    signoff run signoff/npu_cluster.toml --record -j 8 --out build/npu_cluster/so_record

All layout jobs ran at 8 threads.

.. image:: npu_cluster-route-4.png
   :width: 600

Extraction
----------

At release 1.0 the flow's SPEF held 6.0% (top) and 9.6% (tile) more wire
capacitance than sign-off's on the same final layouts, so the flow timed
about 10 ps of setup short of sign-off. Sign-off's folders hold the script
and log of its extraction (``layout/export.tcl`` and
``parasitics/SS.tcl``): it reads the DEF into a fresh OpenROAD database with
the kit's LEFs, sets the cut layers' resistances (V1 to V3 17.2 ohm, V4 and
V5 11.8, V6 and V7 8.2, V8 and V9 6.3), defines process corner 0 of the
kit's one rule set, and calls OpenROAD's ``extract_parasitics`` with
``rcx_patterns.rules`` and its default coupling threshold of 0.1 fF. The
flow extracted in the router's session on its own database, after
``setRC.tcl``, with the same rules file.

Each input and setting that differs was tried on its own, on the layouts of
release 1.0 (``scripts/spef_compare.py`` for the sums):

=====================================  =======================================  ==========================
Input or setting                       How it was tried                         Share of the difference
=====================================  =======================================  ==========================
The database that each reads           the router's extraction of the DEF in    none (19,379.5 fF either
                                       a fresh database, against its own        way at the tile, 129,190.0
                                       database                                 at the top)
Process corner                         ``define_process_corner`` 0 before the   none
                                       router's extraction
Cut resistances                        OpenROAD's extraction with and without   none of the capacitance;
                                       them                                     they set the vias' 2.8
                                                                                Mohm of the tile's 5.6
Coupling threshold and reach           the router's ``-coupling_threshold``     none
                                       of 0.1 fF, ``-cc_model 10`` and
                                       ``-context_depth 5``
What is drawn                          fillers and taps removed, and the        none of the gap; both
                                       supply wires removed, before each        extractions lose 3.5% and
                                       extraction                               5.7% with the supply wires
The extraction engine                  OpenROAD's and the router's on the same  all of it: 9.56% at the
                                       DEF and rules                            tile, 6.00% at the top
=====================================  =======================================  ==========================

The router's engine puts far more to ground and less into coupling, most of
the excess on M2 and M3. ``set_extraction_version`` with each of its older
engines gave 18,780.1 fF at the tile, still 6.2% over OpenROAD's, and its
``-widenings_file`` did not move it. The comparison on the final layouts of
release 1.0, per micron of wire by layer from a least-squares fit over all
nets (total capacitance C and coupling Cc in fF, resistance R in ohm)::

    tile (20,668 nets)      flow      sign-off  flow/sign-off
    total (fF)              19379.5   17688.7   1.0956
    ground (fF)             14489.2    8704.4   1.6646
    coupling (fF)            4890.3    8984.3   0.5443
    res (ohm)             5527143   5628910     0.9819
    Layer  Length um   C flow  C sign-off  Cc flow  Cc sign-off  R flow   R sign-off
    M2       19460     0.2194    0.1804    0.0185     0.0654     77.19     79.00
    M3       34720     0.1564    0.1430    0.0252     0.0713     63.50     64.69
    M4       33079     0.1843    0.1762    0.0791     0.1052     24.37     24.65
    M5       23081     0.1607    0.1544    0.0789     0.0925     22.89     23.06
    func setup SS: 32 nets, C 45.72 against 43.63 fF (1.0478)
    func hold FF: 6 nets, C 32.71 against 31.63 fF (1.0343)

    top (70,744 nets)       flow      sign-off  flow/sign-off
    total (fF)             129190.0  121881.1   1.0600
    ground (fF)             73281.0   48366.7   1.5151
    coupling (fF)           55909.0   73514.4   0.7605
    res (ohm)            24272518  24655131     0.9845
    Layer  Length um   C flow  C sign-off  Cc flow  Cc sign-off  R flow   R sign-off
    M2       72219     0.2113    0.1688    0.0233     0.0657     71.76     73.32
    M3      130672     0.1709    0.1584    0.0637     0.0947     50.45     51.17
    M4      142426     0.2025    0.1914    0.1055     0.1275     26.62     26.96
    M5      128011     0.2197    0.2103    0.1489     0.1591     21.31     21.42
    M6      112448     0.1635    0.1655    0.0767     0.0890     14.82     14.95
    M7       85665     0.1719    0.1784    0.0860     0.0984     14.86     14.97
    func setup SS: 7 nets, C 54.73 against 53.71 fF (1.0191)
    func hold FF: 7 nets, C 79.23 against 83.40 fF (0.9500)

The router's SPEF also held two nets that OpenROAD's leaves out
(``apb_paddr[1:0]``, which nothing reads, 0.02 fF).

The fix is in the flow's own scripts. The route, ECO and final stages save
their DEF and then call ``flow/common/extract.tcl`` in an OpenROAD session
(``FLOW_EXTRACT``), which reads the DEF as sign-off does, gives the cuts the
kit's via resistances from ``setRC.tcl``, picks model 0 and extracts with
the kit's rules. The router reads that SPEF for its reports, the views and
the hand-off. Its own ``repair_routed_timing`` in the ECO stage still
extracts with the router's engine, so the ECO rounds repair against about 6%
more wire capacitance than sign-off sees.

On the final layouts of this run the flow's SPEF is sign-off's ``SS.spef``
line for line but the date, at both levels (17,734.3 fF at the tile; the
top's comparison is in the sign-off section below).

Flow and sign-off timing
------------------------

The final stage of each level now times func and shift at SS and at FF, one
corner a session, after the SPEF and with the sign-off variables set
(``build/LEVEL/final/corners``). Against sign-off, in ps:

===============  =====  ======  ==========  ========  =========  ========
Level            Mode   Corner  Flow setup  Sign-off  Flow hold  Sign-off
===============  =====  ======  ==========  ========  =========  ========
``mac_tile``     func   SS      +33.6       +33.7     +21.8      +21.2
``mac_tile``     func   FF      +204.2      +217.0    +9.5       +9.5
``mac_tile``     shift  SS      +4,747.8    +4,770.7  +21.8      +21.2
``mac_tile``     shift  FF      +4,861.2    +4,874.0  +9.5       +9.5
``npu_cluster``  func   SS      +16.5       +15.2     +28.3      +28.3
``npu_cluster``  func   FF      +240.6      +243.7    +10.1      +10.1
``npu_cluster``  shift  SS      +543.0      +552.8    +28.3      +28.3
``npu_cluster``  shift  FF      +708.6      +708.3    +10.1      +10.1
===============  =====  ======  ==========  ========  =========  ========

Every hold figure and the setup at SS in the functional mode, which bind,
agree within 1.3 ps. Five setup figures do not agree within 2 ps, and none
binds. Each is a path that the router's timer reads otherwise than OpenSTA,
on the same SPEF:

- The tile's worst setup at FF and in the shift mode ends at the
  output port ``psum_data[31]``, whose output delay counts from a reference
  register. The router takes the capture edge at that register's early
  clock arrival, where OpenSTA takes the late one, 16.7 ps later at FF, and
  the router adds 3.8 ps of reconvergence credit that OpenSTA does not.
- The top's worst setup at FF in the functional mode ends at
  ``u_apb.prdata[2]`` from ``u_control`` across the two clocks, and in the
  shift mode at SS it starts at ``apb_rst_n``; both are bounded by
  ``set_max_delay``, which the two timers read with clock latencies of
  their own.

``make handoff-timing`` times the hand-off's netlist and SPEF in OpenSTA
and gives sign-off's worst slack of every mode and corner at both levels to
the last digit (``build/handoff-timing``), so the hand-off SPEF reproduces
sign-off.

The top inside its outline
--------------------------

The core ran to the die's north and east edges, where the tiles end, so the
M5 straps, their via stacks and the top row of fillers and taps reached 23 nm
beyond the 272.430 um die. The core now keeps 0.54 um (two rows, ten sites)
from those edges and 1.08 um from the others. The tiles, which reach the
north and east edges beyond the core, are placed on the database directly,
at the places of release 1.0, since ``place_macro`` refuses a macro outside
the core. The flow prints ``gds: ... 272.430 x 272.430 um``, and the hand-off
check now refuses any GDS layer outside the LEF's outline (see the
integration notes, Outlines and pins, for both levels' spaces by layer).

Stage lines
-----------

A stage line without a mode times the flow's constraints with ``scan_en``
and ``test_mode`` free, so the scan paths read at the functional period. It
now reads, for example, ``final (no sign-off mode: test inputs free, shift
paths at the functional period): ... -1175.7 ps``, and a line under a mode's
constraints carries the mode's name. The tile reports its two modes as the
top does.

The tile's views at the tiles' pins
-----------------------------------

``make check-view-boundary`` times the top on the tiles' views, as sign-off
does, and again with every tile copy flat on the tile's netlist and
sign-off's SPEFs of both levels, and compares the worst setup at SS and hold
at FF of the paths into and out of the copies. On the layouts of release 1.0
with the new extraction the views read setup into a tile 1.5 ps and hold out
of a tile 1.2 ps better than flat. The cause was the tile's clock pin: the
view gives it the whole 8.5 fF of its net as one load, where flat timing sees
part of it behind the net's resistance, so the top's clock driver of each
copy read up to 1.8 ps slower on the view (``clkbuf_leaf_5_core_clk``: 37.9
against 36.6 ps). A buffer beside the tile's clock pin now drives the tree's
root (run ``mac_tile-route-4``), and the pin's capacitance is 1.3 fF.

On this run's layouts, ``make check-view-boundary`` in the clean build of
release 1.1 (run ``release-1.1``, on the ``so_full`` folders of both levels)
finds no view more than 0.2 ps better than flat (``doc/views/boundary.rst``)::

    =====  =====  ==================  ======  ==========  =========  ===================
    Mode   Check  Paths               Corner  Views (ps)  Flat (ps)  View better by (ps)
    =====  =====  ==================  ======  ==========  =========  ===================
    func   setup  into a tile         SS      +128.5      +128.5     -0.0
    func   setup  out of a tile       SS      +183.3      +183.7     -0.4
    func   hold   into a tile         FF      +55.9       +63.3      -7.4
    func   hold   out of a tile       FF      +33.2       +33.0      +0.2
    shift  setup  into a tile         SS      +9185.5     +9185.5    -0.0
    shift  setup  out of a tile       SS      +9240.3     +9240.7    -0.4
    shift  hold   into a tile         FF      +55.9       +63.3      -7.4
    shift  hold   out of a tile       FF      +33.2       +33.0      +0.2
    func   setup  into a tile, ports  SS      +111.4      +119.2     (-7.8)
    func   hold   into a tile, ports  FF      +48.4       +47.7      (+0.7)
    shift  setup  into a tile, ports  SS      +6593.4     +6601.2    (-7.8)
    shift  hold   into a tile, ports  FF      +48.4       +47.7      (+0.7)
    =====  =====  ==================  ======  ==========  =========  ===================

Paths between the top's ports and the tiles are shown in brackets and not
judged. With the tiles flat, the top's port budgets count from the register
nearest the mean clock arrival among the tiles' registers too (a tile
register, so the worst port path into a tile reads 7.8 ps better flat),
so those rows compare two sets of budgets. The integration notes no longer
ask for a margin on paths at the tiles' pins.

Two faults of the check itself were found on the way. Timing on the views
beside the flat timing, in one output folder, read 17.03 ps where sign-off
reads 16.18 ps, so the two run one after the other again. And the top's
session on the views, linked from the netlist, picked another register than
sign-off for the port budgets, among several within a femtosecond of the
mean arrival, and read the same 17.03 ps on its own. ``scripts/worst_paths.py``
now reads sign-off's own database wherever no copy is timed flat, in
OpenROAD, and gives sign-off's worst slack in every session.

The layout
----------

The new tile views changed the top's synthesis (49,112 cells against
49,065), and with it every placement. Three more changes came out of
reading that layout:

- **Store link pins.** The pin placer moved the store group 9.0 um east on
  the new netlist, though the pins are part of the hand-off. Its span now
  holds exactly the group, at its places of release 1.0.
- **South band stacks.** The global route of the flow's placement ended
  with 14 edges over the reduced capacity, 8 of them beside the M5 strap
  columns of the south band, where the V3 and V4 stacks' M4 landings take
  tracks. The rails now go on to M5 at every twentieth rail (10.8 um) in
  place of every tenth, which left 7 on that netlist.
- **Routability aim.** The timing-driven placement's routability pass
  swelled cells only where the estimated demand passed the whole capacity,
  while the global route may fill 75% of it. With the store pins held, the
  flow's placement left 17 edges over the reduced capacity in the south
  band and the hub. Aiming the pass at 0.9 of the capacity left 4, and two
  other placements 3 and 9.
- **Port buffers.** Setup repair at placement took out the buffers of
  ``apb_paddr[8]`` and ``apb_paddr[9]``, which sign-off's electrical check
  refused. The nets between the ports and their buffers now stay as they
  are, which keeps all 492 buffers.
- **A gate in a channel.** The first clean build of the release commit
  failed the final floorplan check, which the development build had not
  run: the routed repair had upsized a NOR2 of ``g_rmw[1]`` and legalized
  it into the row that straddles a channel's edge, 86 nm inside the
  channel. The ECO stage now moves such cells out after the repair, with
  the channels closed to all but repeaters, and routes their nets again (one
  cell, three nets, no marker). Hard blockages over the channels during the
  repair were tried first; the repair then mended no setup and the layout
  ended at -48.3 ps.
- **The check's scan trace.** The same check stopped chain 5 at a
  ``CKINVDCx20`` that the repair had put into the link to ``scan_out[5]``.
  The check now counts clock inverters as repeaters and follows them.

The global route of the final layout::

    grt: 7 congestion entries after the first route
    grt: 4 congestion entries after repair
    grt: 4 gcell edges over the reduced capacity, within the 10 that this run allows

The four edges lie in the south band at (116.3, 22.2) um, under the hub at
(149.3, 34.2) um and in the west band at (23.9, 73.0) and (23.9, 73.5) um;
three are one track over and one two tracks, all within the 25% reserve.
``make npu_cluster-draws`` gave::

    draw 2: grt: 9 congestion entries after repair,  worst setup slack 10.2 ps
    draw 3: grt: 3 congestion entries after repair,  worst setup slack -2.7 ps

Detailed routing and the ECO left no marker. ``signoff/pending`` keeps the
project's own row ``npu_cluster-grt`` with these figures.

Sign-off
--------

The development build's run with ``--record`` of the layout before the
channel fix (``build/npu_cluster/so_record``, 27 minutes at 8 cores) ended in
``SIGNOFF PASS`` at +16.2 ps of setup and +10.1 ps of hold. After the fix the
final layout was signed off in the clean build of release 1.1 (run
``release-1.1``): the run with ``--record`` (25 minutes at 8 cores, beside
``make signoff``'s checks) ended in ``SIGNOFF PASS``, and its figures are
those of ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 283 s
    PASS  routing      6 of 6 items passed, 732 s
    PASS  power        4 of 4 items passed, 767 s
            note: each mac_tile counts with the 10.14 mW of its own run
    PASS  ir           2 of 2 items passed, 967 s
            note: static, with ideal supplies: VDD at the 375 points of power.sources; VSS at the 375 points of power.sources
    PASS  drc          3 of 3 items passed, 1508 s
            note: the deck ran on 157 of the die's 784 windows; --seed draws others
    figures: ... synth_cells=49112 ... cell_area_um2=9195.7 wire_length_um=6.7252e+05 power_mw=181.83 period_ns=0.943 setup_slack_ns=0.015243 hold_slack_ns=0.010105 ...
    SIGNOFF PASS npu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flow's SPEF of the layout before the channel fix equals sign-off's
``SS.spef`` but for the date line (123,327.1 fF over 70,710 nets in both);
the hand-off timing of the final layout gives sign-off's figures to the last
digit.

============================  ======================  ======================
Figure (sign-off)             Run 3 (release 1.0)     Run 4 (release 1.1)
============================  ======================  ======================
Setup, func, SS               +19.1 ps                +15.2 ps
Hold, func, FF                +10.1 ps                +10.1 ps
Setup, shift, SS              +518.0 ps               +552.8 ps
Static drop, VDD and VSS      2.23%, 1.62%            2.24%, 1.63%
Power at TT                   181.0 mW                181.8 mW
Cell area                     9,147.7 um2             9,195.7 um2
Wire length                   671,441 um              672,519 um
Global route overflow         5 edges (1, 9)          4 edges (9, 3)
Synthesized cells             49,065                  49,112
============================  ======================  ======================

Not checked
-----------

The worst-path tables of run 3 were not written again for this layout. The
router's own repair in the ECO stage still extracts with its own engine. The
three surviving mutants are those of run 3. The deck ran on a sample of the
windows, as sign-off draws them.
