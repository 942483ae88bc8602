Integration notes
=================

These notes tell you what the SoC must provide around the cluster top
``npu_cluster``, and what the hand-off views of both levels contain. Ports,
registers and programs are in the Kamacite-NPU interfaces guide.

Hand-off views
--------------

``make``, whose default goal is ``handoff``, collects the hand-off of both
levels into ``build/handoff/mac_tile/`` and ``build/handoff/npu_cluster/``.
``make mac_tile-handoff`` or ``make npu_cluster-handoff`` collects one level.
Every file is a copy of a stage result, so these targets first build any
stage that is missing or out of date. Each folder holds the files below, with
``LEVEL`` standing for ``mac_tile`` or ``npu_cluster``.

========================  ================================================================
File                      How it is made
========================  ================================================================
``LEVEL.gds``             The final DEF merged with the cells' layouts. The top's also
                          holds the tile's GDS. The SRAMs have no layout and stay empty.
``LEVEL.lef``             The LEF abstract of the final database, written in the SS
                          session below.
``LEVEL_ss.lib``,         Liberty of the final database at SS (0.63 V, 100 C), TT
``LEVEL_tt.lib``,         (0.70 V, 25 C) and FF (0.77 V, 0 C), one corner a session.
``LEVEL_ff.lib``
``LEVEL.v``               The final netlist, without taps and fillers.
``LEVEL.spef``            The extraction of the final layout, read at SS and at FF alike.
``LEVEL_ss.sdc``,         The functional mode's constraints as plain SDC, generated, one
``LEVEL_ff.sdc``          file for each sign-off corner.
``LEVEL_shift_ss.sdc``,   The scan shift mode's constraints as plain SDC, generated, one
``LEVEL_shift_ff.sdc``    file for each sign-off corner.
========================  ================================================================

Each Liberty view is written in a session that loads its corner alone,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses above it. The constraints are read
without the ports' driving cells, which the model would otherwise count into
every arc. The clock pins of each view carry the clock tree's insertion delay
(``max_clock_tree_path`` and ``min_clock_tree_path``), and your clock trees
must clock the cluster's ``core_clk`` and ``apb_clk`` pins early by that
delay, as the top does for its tiles. The area in each view is that of the
cells, so take the outline from the LEF.

The top's views time its own wires from the final SPEF, with ``scan_en`` and
``test_mode`` held at 0 as in the functional mode, so they hold no scan shift
arcs. Time shift at the cluster on ``npu_cluster.v`` and ``npu_cluster.spef``
with the shift SDC. The tile's views are written with the test inputs free,
as in its layout flow, and time the tile's wires from its final SPEF.

The hand-off targets then check every file. It fails if a file is missing or empty, if
a Liberty view's library name, voltage or temperature is not its corner's, or
if the GDS top cell, the LEF macro, the netlist module or the SPEF design is
not the level. It also fails if any layer of the GDS, with its hierarchy
flattened, reaches past the outline that the LEF gives, and names the layer,
the edge and the distance. ``make handoff-check-bad`` runs the check on copies of the
tile's hand-off with the SS view in place of the FF one, with an empty
netlist, without the SPEF, with an M4 rectangle 0.5 um past the east edge of
the GDS, and with the two SDC cases below, and each of them must fail.

Both levels of release 2.0 are built from the RTL and signed off in run
``release-2.0``. Release 2.1 handed off release 2.0's tile and the top of
release 2.0 changed by a metal-only ECO, which the ECO's own sign-off
configuration judged. In release 1.2 the top's hand-off also came from an
ECO'd database (run ``npu_cluster-eco-1``). From release 3.0 on, the change
of release 2.1 is in the RTL, and ``make`` collects the top from its own
build (``build/npu_cluster``) again.

Changes in release 3.1
----------------------

Release 3.1 lays out the top again from RTL that mends three faults, so the
top's netlist, SPEF, Liberty views and GDS are new. The pins and their order,
the outline, the supply pins and the bump sites are those of release 3.0, and
the pin tables are unchanged byte for byte. The tile and its views are those
of release 2.0. What changed for you (Kamacite-NPU interfaces, APB registers
and Load link errors):

- A layer that the core has taken sets ``DONE`` when it ends without error,
  also after an APB reset during the layer, so a driver that waits for the
  done interrupt after an APB-domain reset now gets it. ``DONE`` is set no
  later than ``BUSY`` falls.
- ``dma_ld_ready`` stays 0 from the cycle after the load program's last beat
  has moved, whether or not that beat carries ``dma_ld_last``, so the cluster
  no longer takes a beat of the next program after error code 2.
- ``STATUS`` shows ``ERROR`` 1 only with its code, and ``ERROR`` and
  ``ERROR_CODE`` clear together at a core reset.

The outline table of the top (Outlines and pins) is written again from the
new GDS, and eight rows changed from release 3.0, all of them the top's own
wiring and cells. M2 now comes to 0.103 um of the west edge (0.535 um) and
0.072 um of the south edge (0.036 um), V2, M3 and V3 to 0.108 um of the west
edge (0.540 um), V2 and M3 to 0.072 and 0.043 um of the south edge (0.036 and
0.031 um), and the SLVT layer to 1.188 um of the west edge and 9.180 um
of the north edge (1.404 and 9.720 um). The M2 pins lie 9.245 um from the
west edge and 3.523 um from the east edge (3.899 and 1.567 um), and the east
spaces of V2 to M4 and of the well pins grew by up to 0.13 um. Keep the SoC's
own shapes clear of these spaces by the kit's rules, as before.

The figures that moved (sign-off, release 3.0 against release 3.1, run
``release-3.1``):

=======================================  ==========================  ==========================
Figure                                   Release 3.0                 Release 3.1
=======================================  ==========================  ==========================
Top setup, functional mode, SS           +23.1 ps                    +25.0 ps
Top hold, both modes, FF                 +9.7 ps                     +6.3 ps
Top setup, shift mode, SS                +5.8 ps                     +97.2 ps
Top power at TT                          182.8 mW                    182.3 mW
Top static drop, VDD and VSS             1.93% and 1.85%             1.93% and 1.85%
Top wire length                          740,893 um                  722,510 um
=======================================  ==========================  ==========================

The power figures rest on the bench's workload run, which holds one more
layer at release 3.1.

Changes in release 3.0
----------------------

Release 3.0 lays out the top again from RTL that holds release 2.1's change
to the counters, in place of release 2.1's metal-only ECO, so the top's
netlist, SPEF, Liberty views and GDS are new, and every layer of the top's
GDS has changed. The function is that of release 2.1, the counters at a
core reset included (Kamacite-NPU interfaces, Counters at a core reset). The
pins and their order, the outline, the supply pins and the bump sites are
those of release 2.1, and the pin tables are unchanged byte for byte, so an
integration of release 2.1 still holds. The tile and its views are those of
release 2.0. The hand-off's top is again the flow's own final top, and no
ECO'd database is handed off.

The outline table of the top (Outlines and pins) is written again from the
new GDS. Nine rows changed from release 2.1, all of them the top's own
wiring and cells near the west and south edges: M2 now comes to 0.535 um of
the west edge and 0.036 um of the south edge (1.080 and 0.072 um), M3 to
0.031 um of the south edge (0.043 um), V2 and M3 to 0.540 um of the west
edge (1.224 um), V3 to 0.540 um of it (1.260 um), the M2 pins to 3.899 um of
the west edge and 1.567 um of the east edge (1.403 and 3.527 um), and the
SLVT layer to 1.404 um of the west edge and 9.720 um of the north edge
(19.926 and 16.740 um). The well and P_SUB pins and the east spaces of V2
to V3 and M4 moved by less than 0.15 um. Keep the SoC's own shapes clear of
these spaces by the kit's rules, as before.

Changes in release 2.1
----------------------

Release 2.1 changes the top's metal layers from M1 to M7 and nothing else.
The tile, every cell of the top and its place, the fill, the layers below M1
and above M7, the pins and their order, the outlines, the supplies and the
bump sites are those of release 2.0, and the pin and outline tables are
unchanged byte for byte, so an integration of release 2.0 still holds. The
top's netlist, SPEF, Liberty views and GDS are new. What changed for you:

- ``ACCUM_CYCLES``, ``ARRAY_BEATS`` and ``SAT_COUNT`` hold their values
  through a core reset and clear as the core leaves it, and read as 0 while
  ``STATUS.CORE_RESET`` is 1. With both clocks running through the reset, a
  read at any point of a core reset now returns a defined value
  (Kamacite-NPU interfaces, Counters at a core reset).
  Software that reads the counters right after a core reset gets 0, as
  before.
- Six spare cells of the top are in use (groups 9 and 7, see Spare cells),
  and 22 nets were routed again. The netlist names the six new nets of the
  change ``eco_*``, and every other net keeps its name.

The figures that moved (sign-off, release 2.0 against release 2.1, run
``npu_cluster_eco-1``):

=======================================  ==========================  ==========================
Figure                                   Release 2.0                 Release 2.1
=======================================  ==========================  ==========================
Top setup, functional mode, SS           +17.4 ps                    +19.8 ps
Top hold, functional mode, FF            +9.7 ps                     +9.7 ps
Top setup, shift mode, SS                +119.2 ps                   +119.0 ps
Top power at TT                          182.2 mW                    182.2 mW
Top static drop, VDD and VSS             2.23% and 1.62%             2.23% and 1.62%
Top wire length                          701,920 um                  702,079 um
=======================================  ==========================  ==========================

Changes in release 2.0
----------------------

Release 2.0 is a respin of both levels from the RTL of release 1.2, with
``SAT_COUNT`` in the RTL in place of the ECO. The function, the ports, the
pins and their order, both outlines, the supply pins and the bump sites are
those of release 1.2, and the pin tables are unchanged byte for byte, so an
integration of release 1.2 still holds. Every hand-off file of both levels is
new. What changed for you:

- Both levels hold spare cells for metal-only changes, 9 groups in the tile
  and 37 at the top (see Spare cells). They are in the netlists, DEFs and
  GDS files, with inputs tied low and outputs open, and their flops are
  clocked but on no scan chain.
- The top's scan chains have new lengths (see Scan): 3,688 ``core_clk``
  cycles and 911 ``apb_clk`` cycles of shift at most.
- The top's GDS holds only the kit's layers. The channels' placement
  blockages on layer 31/0 are gone, and the hand-off check refuses a layer
  that the kit does not list.
- The ECO's port buffers at the APB pins are gone. The nearest wires to the
  west edge are 1.080 um away on M2 and 0.037 um on M4, as in release 1.1.
  The outline tables give the spaces of both levels.
- The top's own cells are 7.6% SLVT, against 16.2% in release 1.2, and the
  top's leakage at TT is about half of release 1.2's.

The figures that moved (sign-off, release 1.2 against release 2.0):

=======================================  ==========================  ==========================
Figure                                   Release 1.2                 Release 2.0
=======================================  ==========================  ==========================
Tile setup, functional mode, SS          +33.7 ps                    +29.1 ps
Tile hold, functional mode, FF           +9.5 ps                     +9.2 ps
Tile power at TT                         10.14 mW                    10.21 mW
Tile cell area                           2,701.3 um2                 2,731.6 um2
Top setup, functional mode, SS           +13.8 ps                    +17.4 ps
Top hold, functional mode, FF            +10.1 ps                    +9.7 ps
Top setup, shift mode, SS                +513.9 ps                   +119.2 ps
Top power at TT                          181.9 mW                    182.2 mW
Top static drop, VDD and VSS             2.24% and 1.63%             2.23% and 1.62%
Top cell area                            9,250.2 um2                 9,303.1 um2
Top wire length                          682,600 um                  701,920 um
=======================================  ==========================  ==========================

Changes in release 1.2
----------------------

Release 1.2 adds one read-only register, ``SAT_COUNT`` at ``0x018``, by a
functional ECO on the routed top of release 1.1 (Kamacite-NPU interfaces,
APB registers). The ports, their pins and order, the outline, the supply pins,
the bump sites and the tile's views are those of release 1.1, and the pin
tables are unchanged. The top's netlist, SPEF, GDS and Liberty views are new.
The wires of the new port buffers at the APB pins come nearer the west edge
than any shape of release 1.1 did on M2 to M4: 0.025 um on M4 (0.037 um
before), 0.031 um on M2 and 0.036 um on M3 (1.075 and 1.080 um before). The
outline table of the top gives the new spaces. ``apb_prdata`` and
``apb_pslverr`` now leave through one more gate after their registers (an OR
and an AND), well inside their 2.5 ns budget, and can change in the cycle
after ``apb_pready``. The figures that moved:

=======================================  ==========================  ==========================
Figure (sign-off)                        Release 1.1                 Release 1.2
=======================================  ==========================  ==========================
Setup, functional mode, SS               +15.2 ps                    +13.8 ps
Hold, functional mode, FF                +10.1 ps                    +10.1 ps
Setup, shift mode, SS                    +552.8 ps                   +513.9 ps
Power at TT                              181.8 mW                    181.9 mW
Static drop, VDD and VSS                 2.24% and 1.63%             2.24% and 1.63%
Cell area of the top's own cells         9,195.7 um2                 9,250.2 um2
Wire length                              672,519 um                  682,600 um
=======================================  ==========================  ==========================


Outlines and pins
-----------------

The outlines of both levels were frozen with the RTL at commit ``13a8140``,
and each LEF abstract gives its outline as the ``SIZE`` of a macro of class
``BLOCK`` with its origin at the south-west corner.

===============  ===================  ==========================================
Level            Outline (um)         Supply pins
===============  ===================  ==========================================
``mac_tile``     70.308 x 70.740      ``VDD`` and ``VSS`` straps on M6
``npu_cluster``  272.430 x 272.430    ``VDD`` and ``VSS`` straps on M9, 27 a rail
===============  ===================  ==========================================

The tables below list the signal pins of each level by bus, with the edge and
layer of the bus and its span along that edge. A span is measured from the
south-west corner of the unturned macro, in x on the south edge and in y on
the east and west edges. The top places the tile copies R0, MX, MY or R180,
so that the tile's pin corner faces the hub. ``make pin-tables`` writes the
tables again from the hand-off LEF, and ``make handoff`` fails while a
committed table differs from it.

.. The table below is generated by scripts/pin_table.py from build/handoff/mac_tile/mac_tile.lef.

.. include:: pins/mac_tile.rst

.. The table below is generated by scripts/pin_table.py from build/handoff/npu_cluster/npu_cluster.lef.

.. include:: pins/npu_cluster.rst

Every shape of a level's GDS lies inside the outline of its LEF, from
``ORIGIN`` over ``SIZE``. The top's core keeps 1.08 um from the south and
west edges and 0.54 um from the north and east edges, and the tiles, whose
own shapes lie inside their outlines, reach the top's north and east edges.
The hand-off check prints the least space on each side and refuses each
layer that reaches past an edge. The tables below give the space in um
between each level's outline and the nearest shape of each GDS layer on each
side, with the layers named as in the kit's KLayout layer properties, for
the layouts of release 1.1. A space of 0.000 is a pin at the edge or the
tile's own boundary layers. Layer 31/0 of the top holds the placement
blockages of the channels between the tiles, which the GDS merge copies from
the DEF; it is no mask layer. ``make outline-tables`` writes the tables again
from the hand-off GDS and LEF, and ``make outline-tables-check``, which the
hand-off runs, fails while a committed table differs from them.

.. The tables below are generated by scripts/outline_table.py from build/handoff/LEVEL/LEVEL.gds.

.. include:: outline/mac_tile.rst

.. include:: outline/npu_cluster.rst

Constraints
-----------

Each level hands off one SDC a mode and corner: ``LEVEL_ss.sdc`` and
``LEVEL_ff.sdc`` for the functional mode, and ``LEVEL_shift_ss.sdc`` and
``LEVEL_shift_ff.sdc`` for scan shift. Time SS with the ``_ss`` files and FF
with the ``_ff`` files. ``make handoff`` generates them with
``scripts/handoff_sdc.py``, which reads ``constraints/LEVEL.sdc`` or
``constraints/LEVEL_shift.sdc`` in OpenROAD as sign-off reads them, at each
corner on the final netlist and SPEF with the clocks propagated, and writes
out the timer's own ``write_sdc`` of what it read. The result is plain SDC in
ps and fF. It sources no file and holds no Tcl procedure, variable or
expression, so you can read it in any SDC reader. A header names the
generator, the source file and the corner, and you should never edit the
file by hand.

Each file holds the clocks, their uncertainty (30 ps setup, 10 ps hold), the
5% early and late derates on cells and nets, the mode's case analysis, the
port drivers and loads, the port delays and the exceptions. At the top, the
SRAM macros take 10% each way, because they have only a typical view. Every
case analysis, instance derate and exception carries its reason as a comment
above it.

======================  ==========================  ==========================
Control                 ``LEVEL_*.sdc``             ``LEVEL_shift_*.sdc``
======================  ==========================  ==========================
``scan_en``             0                           1
``test_mode``           0                           1
``core_clk`` period     943 ps                      10 ns
``apb_clk`` period      5 ns (top only)             10 ns (top only)
======================  ==========================  ==========================

The tile has no exceptions. The top bounds both reset pins and every
crossing between ``core_clk`` and ``apb_clk`` to 943 ps without the clock
trees' latency, and checks no hold on them.

The project's constraints count each port delay from the clock's arrival at
the register nearest the clock tree's mean latency at the level's registers,
which sign-off picks at each corner on its own. The hand-off writes each
delay as a number against its clock, with ``-reference_pin`` naming that
register's clock pin, so each corner has its own file. One file for both
corners, with one register chosen to come nearest at SS and FF, read up to
1.1 ps away from sign-off on the top's port paths.

Because the reference registers are named in the final netlist, each SDC serves only
with its own level's ``LEVEL.v`` and ``LEVEL.spef``. Where you place the tile
or the cluster as a macro, time it by its Liberty views instead.

Read the SDC before the SPEF, or read the SPEF again after the SDC. In
OpenSTA, a port load that is set after the SPEF is read is timed wrongly
until the SPEF is read again.

The ASAP7 clock gate (``ICGx*``) conditions its clock arc on
``ENA + !ENA * SE``, and OpenSTA then passes no clock edge through a gate
whose test enable is held at 1. With the kit's Liberty as it is, the shift
mode therefore leaves every register behind a clock gate untimed (at the
tile, 7,546 of 7,653 register inputs had no setup check, against 2,583
with the copy below, the same count as in the functional mode). Sign-off times these registers. To time shift in
OpenSTA, read a copy of the kit's sequential Liberty without that condition,
as ``make handoff-timing`` does (``scripts/clock_gate_liberty.py``).

The hand-off check refuses an SDC that sources a file, sets or reads a
variable, or calls any command outside SDC 2.1 (only object queries may
stand in brackets). ``make handoff-check-bad`` shows it refusing the
project's own ``constraints/mac_tile.sdc`` in place of the generated file,
and a shift SDC with a port budget set and read as a variable.

``make handoff-timing`` times each level's final netlist and SPEF at SS and
FF in both modes, once with the project's constraints read as sign-off reads
them and once with the hand-off SDCs. It fails if a worst setup or hold
slack differs by more than 0.5 ps, if the count of untimed register inputs
differs, or if any result is missing. ``make handoff-timing-bad`` shows it
failing on a hand-off SDC whose tile inputs arrive 10 ps later, and on a
missing shift SDC. The figures below are worst slacks in ps from the
development build of release 2.0 (run ``release-2.0``) on the final layouts
that the hand-off holds. Every figure of the hand-off SDCs equals that of the project's
constraints to the last digit, on the port paths too.

===============  ======  ======  ==============  ==============  ==============  ==============
Level            Mode    Corner  Setup, project  Setup,          Hold, project   Hold,
                                                 hand-off                        hand-off
===============  ======  ======  ==============  ==============  ==============  ==============
``mac_tile``     func    SS      +29.112         +29.112         +15.975         +15.975
``mac_tile``     func    FF      +214.113        +214.113        +9.175          +9.175
``mac_tile``     shift   SS      +4,764.702      +4,764.702      +15.975         +15.975
``mac_tile``     shift   FF      +4,871.113      +4,871.113      +9.175          +9.175
``npu_cluster``  func    SS      +17.421         +17.421         +28.584         +28.584
``npu_cluster``  func    FF      +246.850        +246.850        +9.690          +9.690
``npu_cluster``  shift   SS      +119.164        +119.164        +28.584         +28.584
``npu_cluster``  shift   FF      +506.023        +506.023        +9.690          +9.690
===============  ======  ======  ==============  ==============  ==============  ==============

The hand-off SPEF is extracted as sign-off extracts it, with OpenROAD's
extraction, the kit's rules and its via resistances, and it equals sign-off's
own SPEF but for its date line. These figures are therefore sign-off's own
worst slacks of each mode and corner (run ``release-2.0``).

Parasitics
----------

One SPEF serves both corners. Sign-off times SS with maximum and FF with
minimum RC, but the ASAP7 platform has a single RC rule set: its OpenRCX
rules (``rcx_patterns.rules``) hold one density model, its ``setRC.tcl``
one set of layer values, and the flow extracts each level once with those
rules, in OpenROAD as sign-off does. So you should read ``LEVEL.spef`` at SS and at FF alike (in OpenSTA,
``read_spef -corner`` once for each corner when both are loaded). The SPEF
is in ns and pF, and the SDC in ps and fF.

Clocks
------

``core_clk`` (943 ps) and ``apb_clk`` (5 ns) are asynchronous to each other.
Both enter on their own pins, ``core_clk`` on the south edge and ``apb_clk``
on the west edge. In scan shift both run at 100 MHz. Inside the top, each
tile's clock pin is clocked early by the insertion delay that the tile's
Liberty view gives, so that the tiles' registers and the top's registers see
the same clock.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
cluster through a synchronizer in their own domain. Hold ``core_rst_n`` low
for at least 4 ``apb_clk`` cycles and 16 ``core_clk`` cycles, whichever is
longer, and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles.

A core reset alone discards every beat that the cluster has accepted and ends
a store packet without ``dma_st_last``. Reset both DMA channels together with
``core_rst_n``. After a load link error (``STATUS.ERROR``) the cluster waits
for the same core reset.

In scan shift hold both resets deasserted. Assert both while ``test_mode``
falls, because the reset synchronizers are bypassed by the raw pins in test
mode.

DMA links
---------

The DMA links are on the south edge. Their inputs are captured and their
outputs launched by registers at the pins, so the SoC has 425 ps of the
943 ps period on each side. The load link may be held valid without a pause,
and the cluster holds ``dma_ld_ready`` low while the bank that the next beat
needs is in use.

Scan
----

The layout flow stitches the chains after the first global placement, so the
chains of the final netlists ``LEVEL.v`` are the ones to test. Each chain
stays in one clock domain. The figures below are those of the scan shift
check (``make check-scan-tile`` and ``make check-scan-top``), which traced
every chain in the final netlists and shifted a pattern through each one in
simulation. An inverted chain gives on its ``scan_out`` the complement of
the bit shifted in.

=====  ===================  ===================  ======  ============  =========
Level  Input                Output               Length  Clock         Polarity
=====  ===================  ===================  ======  ============  =========
Tile   ``scan_in[0]``       ``scan_out[0]``      637     ``core_clk``  inverted
Tile   ``scan_in[1..3]``    ``scan_out[1..3]``   638     ``core_clk``  true
Top    ``scan_in[0]``       ``scan_out[0]``      3,688   ``core_clk``  true
Top    ``scan_in[1..6]``    ``scan_out[1..6]``   3,687   ``core_clk``  inverted
Top    ``scan_in[7]``       ``scan_out[7]``      3,682   ``core_clk``  true
Top    ``scan_in[8]``       ``scan_out[8]``      911     ``apb_clk``   inverted
=====  ===================  ===================  ======  ============  =========

The tile holds 2,551 scan flops. Chain k of the top (k from 0 to 7) enters
at ``scan_in[k]``, runs through the four chains of ``u_tile_k``, which the
top's RTL joins in series, and then through 1,137 (chain 0), 1,136 (chains 1
to 6) or 1,131 (chain 7) of the top's own flops nearest to that tile. Chain 8
holds the top's 911 ``apb_clk`` flops. The four flops of the two reset
synchronizers and the spare flops are on no chain.

==========  =============  ===========  ===============================================
Mode        ``test_mode``  ``scan_en``  Effect
==========  =============  ===========  ===============================================
Functional  0              0            Clock gates and reset synchronizers work as designed
Shift       1              1            Every flop takes its scan input, every clock gate is open
Capture     1              0            Every flop takes its functional input, every clock gate is open
==========  =============  ===========  ===============================================

In test mode each reset synchronizer is bypassed by its raw pin, so the
resets act at once. To test the cluster, follow these steps:

1. Set ``test_mode`` to 1, and hold both resets deasserted until you leave
   test mode.
2. Set ``scan_en`` to 1 and shift with both clocks at 100 MHz, for at least
   as many cycles as the longest chain of each clock (3,688 ``core_clk`` and
   911 ``apb_clk`` cycles at the top, 638 at the tile). The shift SDCs give
   the tester 3 ns at the top's ports and the top 5 ns at the tile's ports on
   each side of a shift edge.
3. Set ``scan_en`` to 0, apply the capture clocks, set ``scan_en`` to 1 and
   shift the result out while the next pattern goes in.
4. To leave, assert both resets, set ``test_mode`` to 0, and release the
   resets as in functional use.

Note that no sign-off mode times capture. The functional mode times the
same paths at 943 ps with ``test_mode`` at 0, but neither with the clock
gates held open nor with the resets taken from the raw pins. Time a capture
mode of your own before you apply capture clocks. No test patterns were
generated and no capture was simulated.

Timing views
------------

Each Liberty view holds one cell with the arcs below, at every corner. No
view has a combinational arc, so no input reaches an output in the same
cycle. Each output arc stands in two groups, a late one and an early one
marked with ``sdf_cond``, and a timer that keeps both (OpenSTA does) takes
the early one for hold.

======================  ===============================================  =================================================
Pins                    ``mac_tile``                                     ``npu_cluster``
======================  ===============================================  =================================================
Inputs                  Setup and hold to ``core_clk`` on all 206,       Setup and hold to ``core_clk`` on 267 and to
                        resets and test inputs included                  ``apb_clk`` on 46
Resets                  As the other inputs                              ``core_rst_n`` and ``apb_rst_n``: setup only,
                                                                         from the SDC's bound of 943 ps
Test inputs             As the other inputs                              ``scan_en`` and ``test_mode``: none, held at 0
Unread inputs           None                                             ``apb_paddr[1:0]``: none
Outputs                 Clock to output from ``core_clk`` on all 69      From ``core_clk`` on 139 and ``apb_clk`` on 36
Clock pins              Minimum pulse width, minimum period, and the     The same on ``core_clk`` and ``apb_clk``
                        clock tree's insertion delay (``max_`` and
                        ``min_clock_tree_path``)
======================  ===============================================  =================================================

The insertion delays below are the rising ones at an input slew of 20 ps,
which is an index of every table.

===============  ======  ============  =============  =============  ==============
View             Corner  Clock         Late (ps)      Early (ps)     Minimum period
===============  ======  ============  =============  =============  ==============
``mac_tile``     SS      ``core_clk``  215.4          195.8          909.4 ps
``mac_tile``     TT      ``core_clk``  163.1          145.3          637.3 ps
``mac_tile``     FF      ``core_clk``  132.8          116.3          492.4 ps
``npu_cluster``  SS      ``core_clk``  449.3          362.3          920.6 ps
``npu_cluster``  SS      ``apb_clk``   357.0          278.7          1,569.4 ps
``npu_cluster``  TT      ``core_clk``  334.2          270.5          667.8 ps
``npu_cluster``  TT      ``apb_clk``   263.6          210.2          1,068.8 ps
``npu_cluster``  FF      ``core_clk``  267.8          217.6          541.1 ps
``npu_cluster``  FF      ``apb_clk``   209.6          169.2          791.4 ps
===============  ======  ============  =============  =============  ==============

The tile's views are timed against flat timing of the top at the tiles'
pins. ``make check-view-boundary`` times the top on the tiles' views, as
sign-off does, and again with every tile copy flat on the tile's netlist and
sign-off's SPEFs of both levels. It takes the worst setup at SS and hold at
FF of the paths into and out of the tile copies, in both modes, and fails
where a view reads more than 1 ps better than flat. The table below is that
of release 2.0 (run ``release-2.0``). No view figure reads more than 0.2 ps
better than flat, so you need no margin on paths that start or end at a
tile's pins when you keep the tiles as views. Setup out of a tile reads
1.2 ps worse on the views.

The paths between the top's ports and the tiles are shown apart, in
brackets, and not judged. With the tiles flat, the top's port budgets count
from the register nearest the mean clock arrival among the tiles' registers
too, so those rows compare two sets of budgets rather than the views. If you
keep the tiles flat, derive any port budget again from the registers that
the cluster was signed off with.

.. The table below is generated by scripts/view_boundary.py.

.. include:: views/boundary.rst

The comparison below is that of the tile's layout of release 1.0 (run
``mac_tile-route-3``) and was not repeated for release 1.1. The tile's views
were compared with the tile's own sign-off at its boundary paths, at SS for
setup and at FF for hold, in the functional mode.

- The sign-off figures are the worst slacks of the paths from an input port
  and to an output port among the endpoint slacks of the sign-off's timing
  of run ``mac_tile-route-2``, whose layout run ``mac_tile-route-3`` rebuilt
  unchanged (its ``timing/func/SS`` and ``timing/func/FF``
  reports).
- The view figures come from ``make view-timing`` (``scripts/view_timing.py``),
  which instantiates the view of the corner in a wrapper and times it in
  OpenSTA under the tile's SDC budgets: 600 ps and 20 ps on the inputs,
  600 ps and 0 ps on the outputs, the SDC's uncertainty, drivers and loads,
  and ``scan_en`` and ``test_mode`` at 0. The SDC counts its port delays
  from the mean clock arrival at the tile's registers, which the view does
  not hold, so the wrapper counts them from the clock pin plus the view's
  insertion delay (late on the launch side, early on the capture side). The
  wrapper adds no on-chip variation, because the views were written under
  the SDC's derates. Adding the 5% once more lowers the view's output
  slacks by another 9 to 19 ps, away from the sign-off's.

====================  ======  =================================  =================================
Path                  Corner  Tile sign-off                      Tile view in the wrapper
====================  ======  =================================  =================================
Worst input setup     SS      +126.4 ps (``core_rst_n``)         +131.7 ps (``core_rst_n``)
Worst output setup    SS      +112.1 ps (``psum_data[31]``)      +105.6 ps (``psum_data[31]``)
Worst input hold      FF      +12.6 ps (``wt_data[54]``)         +14.5 ps (``wt_data[54]``)
Worst output hold     FF      +54.9 ps (``psum_data[13]``)       +48.3 ps (``psum_data[16]``)
====================  ======  =================================  =================================

The view and the sign-off agree within 7 ps at every boundary path, and the
view reads the output paths up to 6.6 ps worse. The top's views were not
compared in this way.

Power
-----

The top's grid is an M8 and M9 mesh. The cluster expects its supply from the
SoC bump sites over it, on a 25 um grid centred on the die with the rails
alternating, so that each rail has a bump every 50 um in both directions.
Each bump is taken as a pad of 24 um, and its current enters the M9 straps of
its rail under the pad at points spread over the pad. The static IR limit of
3% per rail is shared as 0.5% inside the tile and 2.5% at the top.

For IR analysis each macro is counted at the figures below.

==========================  ==================
Macro                       Power
==========================  ==================
``fakeram_256x128``         3.0 mW
``fakeram_256x64``          2.0 mW
``fakeregfile_128x64``      1.5 mW
==========================  ==================

The power and static drop of both levels come from their whole sign-off
runs, on the ``workload`` run of each level's bench in the functional mode
at TT (0.70 V, 25 C), with ``core_clk`` at 943 ps and ``apb_clk`` at 5 ns.
The top counts each tile copy at the power of the tile's own run, and each
SRAM at the power of its typical Liberty on the workload plus its figure
above, so the SRAMs' share is an estimate.

===============  =========  ==================================================  ========================
Level            Power      Made up of                                          Run
===============  =========  ==================================================  ========================
``mac_tile``     10.13 mW   Cells only, the clock tree 1.50 mW of it, over      ``mac_tile-route-3``
                            1,964 ns of workload
``npu_cluster``  181.0 mW   Its own cells 18.8 mW, tile copies 8 x 10.13 mW,    ``npu_cluster-route-3``
                            SRAMs 81.1 mW (59.1 mW from their Liberty and
                            22.0 mW planned), over 17,612 ns of workload
===============  =========  ==================================================  ========================

The drops of the two levels add, and together they stay within 3% per rail
(VDD 2.51%, VSS 1.92%). The tile is fed over its own M6 supply pins, and
the top over 375 bump points per rail. The tile uses 56% (VDD) and 61%
(VSS) of its share, and the top 89% and 65% of its.

===============  ====  =====  ================  ===========================  ========================
Level            Rail  Share  Static drop       Worst at                     Run
===============  ====  =====  ================  ===========================  ========================
``mac_tile``     VDD   0.5%   0.28% (1.98 mV)   ``clkbuf_leaf_12_core_clk``  ``mac_tile-route-3``
``mac_tile``     VSS   0.5%   0.30% (2.12 mV)   ``output1571``               ``mac_tile-route-3``
``npu_cluster``  VDD   2.5%   2.23% (15.6 mV)   ``u_psum_bank_0.u_macro``    ``npu_cluster-route-3``
``npu_cluster``  VSS   2.5%   1.62% (11.3 mV)   ``u_wt_bank_0.u_macro``      ``npu_cluster-route-3``
===============  ====  =====  ================  ===========================  ========================

The top's drop rests on the SRAMs' estimated power, and its worst points are
at SRAMs. The planned figures above are added to each SRAM's Liberty power,
as the specification's limits state them, so the SRAMs' share may count some
power twice and the drop errs high.

SRAMs
-----

The twelve SRAMs are the kit's ``fakeram`` macros, each behind a wrapper
module (``activation_sram``, ``weight_sram`` and ``psum_regfile``).

==========================  ========================================================  =====
Macro                       Instances                                                 Count
==========================  ========================================================  =====
``fakeram_256x128``         ``u_act_bank_0.u_macro`` and ``u_act_bank_1.u_macro``     2
``fakeram_256x64``          ``u_wt_bank_0.u_macro`` and ``u_wt_bank_1.u_macro``       2
``fakeregfile_128x64``      ``u_psum_bank_0.u_macro`` to ``u_psum_bank_7.u_macro``    8
==========================  ========================================================  =====

They have a Liberty view at the typical corner only (0.70 V, 25 C), which
the top's timing uses at SS and FF alike. Their arcs take a derate of 10%
each way in place of the 5% of every other cell (``constraints/npu_cluster.sdc``
and ``constraints/npu_cluster_shift.sdc``), so the 218 ps read counts as
240 ps at the late edge. In the top's sign-off timing of run
``npu_cluster-route-3`` the worst path into an SRAM had +89.1 ps of setup at
SS (from ``u_vector.u_store`` into ``u_psum_bank_4.u_macro``) and +17.1 ps of
hold at FF (from ``u_load`` into ``u_act_bank_0.u_macro``), and the worst
read path +291.3 ps of setup (from ``u_psum_bank_6.u_macro`` into
``u_vector.u_reader``). The SRAMs have no layout, so the top's GDS holds
an empty cell of each, and the DRC and LVS decks and the drop analysis take
them as black boxes with the pins of their LEF.

Before tape-out you must put in the real memories' views and check the top
again with them.

- Replace the Liberty of each memory with views at SS, TT and FF, and its
  LEF and GDS, under the names that the netlist instantiates or with the
  wrappers mapped to the real names.
- Time the top at SS and FF in both modes with the real views, after taking
  the 10% derate out of both SDCs, and write the top's views again, since
  they hold the SRAM paths.
- Run DRC and LVS on the GDS merged with the real memories.
- Run the static drop analysis with the real memories' power in place of
  the estimate.

Tile routing
------------

The tile routes its signals on M2 to M5, and M6 holds only its supply
straps, so that the top can route M6 between them. Its global route may have
no overflow and at most 1% of gcells above 90% of their tracks on each of M2
to M6. The global route stage checks each layer on its own routes
(``scripts/check_congestion.tcl``). It counts the tracks that the supply grid
blocks as taken, and a gcell with no free track as neither full nor free. The
figures are those of the layout of run ``release-2.0``, with the spare cells
(``build/mac_tile/grt/congestion.txt``).

=====  ================  =====  ======  =========  =====  ========
Layer  Gcells counted    Usage  Peak    Above 90%  Share  Overflow
=====  ================  =====  ======  =========  =====  ========
M2     15,126            21.0%  100.0%  55         0.36%  0
M3     15,184            28.3%  91.7%   5          0.03%  0
M4     15,222            37.8%  100.0%  15         0.10%  0
M5     15,237            23.9%  100.0%  1          0.01%  0
M6     14,285            0.0%   0.0%    0          0.00%  0
=====  ================  =====  ======  =========  =====  ========

M6 is no routing layer of the tile's route, so its demand is zero in every
gcell. Its gcells counted are fewer than on the other layers, because the
supply straps leave no free track in some of them.

Spare cells
-----------

Both levels hold groups of spare cells for metal-only changes (Kamacite-NPU
cluster plan, Spare cells). Every spare's name starts with ``spare_``, and
group G holds ``spare_G_inv_0`` to ``_3``, ``spare_G_buf_0`` and ``_1``,
``spare_G_nand2_0`` and ``_1``, ``spare_G_nor2_0`` and ``_1``,
``spare_G_aoi21_0``, ``spare_G_oai21_0``, ``spare_G_xor2_0``,
``spare_G_xnor2_0``, the scan flops ``spare_G_sdfh_0`` and ``_1``, and the
tie cells ``spare_G_tie_0`` to ``_4``, 21 cells in all. The gates are RVT
at size x1 (``BUFx2`` for the buffers), the flops ``SDFHx1`` in RVT.

The hand-off netlists, DEFs and GDS files contain them. Their inputs are
tied low, their outputs are open, and the flops are clocked by the tree but
are on no scan chain, so an SoC check that reports unloaded outputs, constant
registers or flops outside the chains will name them. That is expected.
Each of the eight tile copies holds the tile's nine groups.

The centres below are the means of each group's cell centres, in um from the
lower left corner of the level's own outline, as ``make check-spares``
printed them for the final DEFs of the development build of release 2.0
(run ``release-2.0``). A tile copy at the top is turned as its orientation
says, so its groups turn with it. The tile's groups (``mac_tile``) stand on
a 3 x 3 grid over its core.

=====  ==============  ============
Group  Centre (um)     Clock
=====  ==============  ============
0      14.4, 13.1      ``core_clk``
1      14.3, 35.6      ``core_clk``
2      14.2, 58.0      ``core_clk``
3      36.2, 12.3      ``core_clk``
4      36.1, 35.5      ``core_clk``
5      35.5, 57.6      ``core_clk``
6      57.8, 12.6      ``core_clk``
7      57.6, 36.0      ``core_clk``
8      56.9, 57.7      ``core_clk``
=====  ==============  ============

The top's groups (``npu_cluster``) stand in the west band beside the SRAM
column, in the south band and in the hub's three strips of logic between and
beside the partial-sum banks. None stands in a channel between tiles or
within 2 um of a macro. A group whose site has registers of both clocks
within 21 um holds one flop of each, so every register has a spare flop on
its own clock within 25 um (``apb_clk`` 17.1 um at most, ``core_clk``
21.2 um).

=====  ==============  ============================  ================================
Group  Centre (um)     Clock                         Where
=====  ==============  ============================  ================================
0      23.8, 17.3      ``core_clk``                  south-west corner of the band
1      23.6, 40.4      ``apb_clk`` and ``core_clk``  south-west corner of the band
2      23.9, 195.0     ``apb_clk`` and ``core_clk``  west band
3      41.5, 14.5      ``core_clk``                  south-west corner of the band
4      38.5, 37.5      ``apb_clk`` and ``core_clk``  south-west corner of the band
5      33.8, 65.8      ``apb_clk`` and ``core_clk``  west band
6      33.4, 91.6      ``apb_clk`` and ``core_clk``  west band
7      32.9, 118.6     ``apb_clk`` and ``core_clk``  west band
8      32.0, 145.9     ``apb_clk`` and ``core_clk``  west band
9      32.8, 171.3     ``apb_clk`` and ``core_clk``  west band
10     33.2, 224.4     ``apb_clk`` and ``core_clk``  west band
11     32.8, 244.1     ``apb_clk`` and ``core_clk``  west band
12     67.2, 14.5      ``core_clk``                  south band
13     66.9, 33.1      ``apb_clk`` and ``core_clk``  south band
14     93.8, 14.2      ``apb_clk`` and ``core_clk``  south band
15     92.2, 32.7      ``apb_clk`` and ``core_clk``  south band
16     119.4, 12.7     ``apb_clk`` and ``core_clk``  south band
17     120.4, 33.3     ``apb_clk`` and ``core_clk``  south band
18     125.9, 126.6    ``core_clk``                  hub
19     126.6, 145.0    ``core_clk``                  hub
20     126.4, 171.8    ``core_clk``                  hub
21     148.1, 14.0     ``apb_clk`` and ``core_clk``  south band
22     147.1, 33.2     ``apb_clk`` and ``core_clk``  south band
23     156.6, 126.3    ``core_clk``                  hub
24     157.0, 144.5    ``core_clk``                  hub
25     156.8, 171.7    ``core_clk``                  hub
26     173.4, 15.1     ``apb_clk`` and ``core_clk``  south band
27     175.4, 32.7     ``apb_clk`` and ``core_clk``  south band
28     184.4, 126.5    ``core_clk``                  hub
29     184.2, 145.5    ``core_clk``                  hub
30     184.4, 186.8    ``core_clk``                  hub
31     201.1, 14.8     ``core_clk``                  south band
32     200.4, 32.3     ``core_clk``                  south band
33     227.7, 14.7     ``core_clk``                  south band
34     227.5, 32.5     ``core_clk``                  south band
35     251.8, 14.7     ``core_clk``                  south band
36     1.9, 259.3      ``core_clk``                  west band, north end
=====  ==============  ============================  ================================
