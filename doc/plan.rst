Kamacite-NPU cluster plan
=========================

The Kamacite-NPU cluster is the convolution and attention engine of an edge
imaging SoC. It multiplies INT8 or INT13 activations by INT8 or HP8 weights,
accumulates exact 32-bit sums in partial-sum memories, and turns finished sums
into INT8 or INT13 outputs in a four-lane vector engine. It runs at 1.06 GHz
(943 ps) at the SS corner (0.63 V, 100 C) of ASAP7, with hold also checked at
FF.

The design has two hardened levels. The multiplier tile ``mac_tile`` is
hardened once and placed eight times. The cluster top ``npu_cluster`` holds the
eight tiles, twelve SRAM macros and every other unit. The ports, registers and
programs that you see from outside are in the Kamacite-NPU interfaces guide,
and the numerics of the vector functions are in the vector engine guide. This
plan gives the structure, the sizes and the budgets behind them.

Data flow
---------

A layer is described over APB and then streamed in over the 256-bit load
link. The load engine writes activation words into one of two activation banks
and weight beats into one of two weight banks. While one bank of each pair is
written, the other is read. The activation feeder reads one 128-bit word per
cycle and broadcasts it to all eight tiles. The weight feeder reads the next
pass's weights, 64 bits a cycle, into the tiles' shadow weight sets, one tile
at a time. Each tile returns two column sums per cycle, and its
read-modify-write unit adds them into its own partial-sum bank. After the last
pass of a block the vector engine drains the banks, requantizes the sums and
sends them out over the 128-bit store link.

Arithmetic
----------

Each multiplier forms a 9-bit signed by 8-bit signed product. An HP8 weight
enters as plus or minus its 5-bit magnitude, and the shift-align tree shifts
the product left by four times its exponent. In INT13 mode the odd row of a
pair takes the signed high 5 bits and is shifted by a further 8, and the even
row takes the unsigned low byte. No aligned product is wider than 30 bits.

The order of saturation is part of the specification. A column sum of 16
aligned products can need 34 bits, and the tile clamps it to INT32 at its
output. The read-modify-write unit adds it to the stored sum and clamps the
result to INT32 again. Results are exact whenever no column sum and no running
sum leaves the INT32 range.

Units
-----

Multiplier tile
~~~~~~~~~~~~~~~

The tile has ``ROWS`` rows by 2 columns of multipliers, with ``ROWS`` at 16.
Its latency is exactly 8 cycles from input pins to output pins in every mode,
because the read-modify-write schedule of the top counts on it. The inputs are
registered at the pins, the weight registers are read only in the first
multiplier stage, the products and the trees stay in carry-save form, one
carry-propagate adder per column sits near the end, and the saturated sums
leave from output registers. The mode bits, the swap and each product's sign
and shift travel with their beat, so a mode change, a swap or a reload never
mixes two passes.

Feeders
~~~~~~~

The activation word is captured in a register at the SRAM's pins, because the
218 ps read (240 ps with the 10% derate of a macro that has only a typical
view) plus a long wire cannot reach a distant register in one cycle. It then
passes a register at the hub before it reaches the tile pins. A full weight
reload is 8 tiles x 4 beats = 32 reads. The first read reaches the tiles 2
cycles after the swap beat, as the tile's swap rule allows, so a reload is
hidden behind every pass of 34 cycles or more. A swap is issued only once all
eight shadow sets hold the next pass, so shorter passes stall. A weight word
that the load engine is still writing can be passed straight to the tiles, so
a fill that arrives just in time costs no cycles.

Partial sums
~~~~~~~~~~~~

Each tile has its own 128 x 64 register file of 128 pixels by 2 channels.
Pixel p of group g is at address g P + p. The bank is read 7 cycles after the
beat reaches the tile pins, so that the stored word meets the tile's sum at
the hub, and the saturated sum is written back 3 cycles after the read. A
read and a write of one address in the same cycle return the old word in the
project's model of the register file, and the schedule never relies on it,
because a word is written at least 4 cycles after it is read. The first pass
of a group adds zero instead of reading. A
block holds 128 pixels of one output group of 16 channels, or 64 pixels of
two. With two groups each activation word serves two passes, which halves the
refill rate that a layer with no activation reuse needs.

Throughput
----------

The array performs 16 x ``ROWS`` = 256 INT8 multiplications per cycle, about
271 G/s at 1.06 GHz, and half that in INT13.

A 1 x 1 layer with no activation reuse loads the most per pass. With two
groups of 64 pixels a fill of 64 words serves two passes of 64 cycles each.
The fill takes 32 activation beats, each written as two words in 2 cycles,
and 16 weight beats, each written over 4 cycles into the 64-bit weight bank
on its own write path. The load engine thus needs about 124 of the 128 cycles
that the two passes take, and the array keeps its full rate.

The hardest case is a 1 x 1 layer with one group of 128 pixels. A fill of 128
words serves one pass of 128 cycles, and takes 64 activation beats and 8
weight beats. The load engine takes the beats in the program's order, so the
next fill's activation beats wait behind the weight beats, and a fill takes
about 154 cycles. Such a layer runs at 0.83 of the array's rate over
accumulation, and lower still with fewer pixels. The activation bank's port
is busy for the whole pass, so the full rate would need about nine beats of
buffering ahead of the banks (some 2,300 flops), more than the top's cell
limit leaves.

The drain of a full block reads 2,048 accumulators at 4 a cycle, which takes
512 cycles, and the next block's first pass waits until the drain has read
every sum. A block of 16 passes of 128 cycles therefore runs at about
2,048 / (2,048 + 512) = 80% of the array's rate over the whole layer. The
figure ``macs_per_cycle`` is the array's rate over accumulation, and
``layer_macs_per_cycle`` includes the drains and stores. The 1 x 1 layer of
one group has its own figure, ``macs_per_cycle_conv1x1_one_group``, which
``macs_per_cycle`` leaves out.

Clocks and resets
-----------------

``core_clk`` (943 ps) drives every unit except the APB register block, which
runs on ``apb_clk`` (5 ns). The clocks are asynchronous. Each crossing uses a
two-flop synchronizer behind a wrapper. The layer start is a four-phase
request and acknowledge handshake whose data (the descriptor registers) is
held stable while the request is high. The end of a layer does not depend on
the request, which an APB reset clears: the core holds a finished level from
the end of a layer without error until the next start, and the APB side sets
``DONE`` from it in the cycle after its synchronized busy level falls.
``ERROR_CODE`` is loaded as the synchronized error level rises and held until
it falls. The finished level and the core's error code hold through a core
reset and clear in the core's first cycle out of it, like the counters, so
neither changes while the APB side reads it.

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Only the synchronizer flops have an asynchronous reset. Every
other register uses a synchronous reset from the synchronizer output, because
no ASAP7 scan flop has an asynchronous reset. The tiles get their reset
through pipelined reset registers. What each reset does alone, and its
minimum length, is stated in the interfaces guide.

Scan and clock gating
---------------------

Clock gates are ASAP7 ICG cells behind a wrapper, with their test enable
driven by ``scan_en`` or ``test_mode``. In ``test_mode`` each reset
synchronizer is bypassed by its raw reset pin, and the synchronizer flops stay
out of the scan chains. Both resets are held deasserted during shift and
asserted while ``test_mode`` falls. Scan chains are stitched after placement.
Each chain stays in one clock domain and never ends on the first stage of a
synchronizer. The tile has 4 chains. The top has one ``core_clk`` chain per
tile copy, which runs through the copy's 4 chains and a share of the top's own
registers, and one ``apb_clk`` chain. In the ``shift`` mode both clocks run at
100 MHz.

Timing budgets
--------------

At SS the 943 ps period is spent as follows.

==================================================  ========
Item                                                ps
==================================================  ========
Setup uncertainty                                   30
On-chip variation of the data path (5%)             about 40
Unshared clock branches between the levels          about 20
Clock-to-output and setup of a scan flop            about 105
Logic and wire of one stage                         750
==================================================  ========

Every pipeline stage is planned at 750 ps of logic and wire.

The tile's port budgets are the project's own. The top drives every tile
input from a hub register and captures every tile output in a hub register,
so a tile port path is a register's clock-to-output plus the wire between the
hub and the farthest tile pin (about 250 ps) on the top's side. The top gets
600 ps of each port path, and the tile keeps 313 ps after uncertainty, which
is enough for its registers at the pins. The top's clock
tree clocks each tile's clock pin early by the insertion delay that the
tile's Liberty gives at each corner, so that the tile's registers and the
top's registers see the same clock. The DMA links' external delays are 425 ps
on each side, so their inputs are captured and their outputs launched by
registers at the pins. The APB delays are 2.5 ns on each side of a 5 ns
period, so APB reads take one wait state and ``apb_prdata`` and
``apb_pready`` leave registers.

Threshold flavours
~~~~~~~~~~~~~~~~~~

Synthesis maps both levels to LVT and RVT cells, and the layout's timing
repairs may also use SLVT. The specification allows 25% SLVT at each level,
and the top aims at 10% or less of its own cells, because an SLVT cell leaks
about nine times an LVT one at TT (the top's 5,107 SLVT cells of release 2.0
leak 73 uW of the 102 uW of its own cells). The setup repair on the global
routes is limited to the cells of failing paths, in both modes and once more
on the new routes of the repaired nets, because the router's full repair
opens with a pass that sizes every cell of the top, threshold swaps
included, also on paths that meet, and that pass stands when the repair
takes its later passes back. It left 16.2% of the top's cells SLVT in
releases 1.1 and 1.2 (runs ``npu_cluster-eco-1`` and ``npu_cluster-grt-5``).
``make vt-shares`` counts the flavours of every stage's layout.

Memories
--------

==========================  ================================  =====  ==============  ===========
Use                         Macro                             Count  Size (um)       IR power
==========================  ================================  =====  ==============  ===========
Activations, ping-pong      ``fakeram_256x128``               2      16.72 x 84.0    3.0 mW
Weights, ping-pong          ``fakeram_256x64``                2      16.72 x 42.0    2.0 mW
Partial sums, one per tile  ``fakeregfile_128x64`` (1R1W)     8      8.36 x 33.6     1.5 mW
==========================  ================================  =====  ==============  ===========

Every macro sits behind a wrapper module. The macros have only a typical
timing view, so sign-off derates them by 10%.

Sizes
-----

The first synthesis of the full tile gave 16,627 cells, and the tile as
committed with its pipeline settled gives 15,451 (synthesis at SS, LVT with
RVT). That is below the planning estimate of 26,000, so ``ROWS`` stays at 16,
the largest value allowed, which comes nearest to it. With its scan flops,
taps, clock tree and repair buffers the routed tile holds 18,712 cells.

The first synthesis of the top gave 48,159 cells of its own against the
planned 17,000, and the frozen RTL gives 49,065. The four-lane vector
engine takes about 30,700 of them: each lane holds an exact 32 x 16 bit
requantization product, a 16 x 16 bit table product, rounding and saturation
units and five piecewise-linear tables, about 5,200 cells a lane. The count
stays below the 51,000 cells (1.5 times the specification's 34,000) that
synthesis may hold, with about 1,900 cells of room.

The tile's core is sized at 54% utilization from its synthesized area, which
gives a die of 70.308 x 70.740 um. The top's die side is 3 x 70.740 + 2 x 10
+ 40 um, rounded up to whole rows: 272.430 um.

Floorplan
---------

Tile
~~~~

The tile is one near-square abstract at 54% utilization. Its signals are
routed on M2 to M5, and M6 holds only its supply straps, so that the top can
route M6 between the straps and M7 above them. Its 16 rows are placed as a
4 x 4 array of slices, so that each column tree gathers from short quadrant
sub-trees that merge at the center. Its pins sit on the south (M5) and east
(M4) edges, grouped toward the south-east corner, so that every mirrored copy
faces the hub with them. The pins are 0.24 um long, and a ring 0.5 um deep
along every edge holds no tile wire but those on the pins' own tracks, so
that a top wire ending on a pin keeps its end-of-line clearance from the
tile's shapes. Power is M1 and M2 rails with M5 and M6 straps, and the supply
pins are on M6. The abstract keeps the tile's shapes exact within 1 um of its
edges and closes each used layer inside that.

Top
~~~

The top is square and routed on M1 to M7, with M8 and M9 for power only. The
tiles form a 3 x 3 array without its center, with plain channels of at most
10 um between tiles that carry wires and repeaters only. The center slot is
the hub, which holds the eight partial-sum banks, their read-modify-write
units and the last broadcast registers. A 40 um L-shaped band runs along the
west and south edges. The west band holds the four large SRAMs stacked
upright with their pins facing east, the APB block and the sequencer near the
APB pins. The south band holds the DMA interfaces at their pins, the vector
engine and the store path. Each tile copy is placed R0, MX, MY or R180 so
that its pin corner faces the hub. With a tile of side T the die is
3T + 2 x 10 + 40 um on a side.

================  ============================================================
Edge              Ports
================  ============================================================
South             ``dma_ld_*``, ``dma_st_*``, ``core_clk``, ``core_rst_n``
West              ``apb_*``, ``irq``, ``apb_clk``, ``apb_rst_n``, ``scan_*``, ``test_mode``
================  ============================================================

Macros are placed R0 or MY only.

Power
~~~~~

The top's grid is an M8 and M9 mesh of 2.0 um straps at 10 um for each rail,
with M7 straps at the same pitch, that reaches the tiles' M6 pins and the
top's own M5 and M6 straps. M7 at half that pitch left the partial-sum banks'
current to run up to 9 um sideways on the M6 straps, and the hub's drop over
the top's share. The static IR limit of 3% per rail is shared out
as 0.5% inside the tile and 2.5% at the top, because the hub's banks and
registers make it the densest area of the top. The feed points are the SoC
bump sites over the cluster at a 50 um pitch per rail, each given to
sign-off as points spread over its pad on the M9 straps.

Spare cells
-----------

Both levels carry groups of spare cells, so that you can mend a fault found
late by a change to the metal layers alone. A metal-only change may use M1 to
M6 at the tile and M1 to M7 at the top. The cells, their places and every
layer below M1 stay as they are. M6 at the tile holds its supply straps and
pins, and the top routes over the tile on M6 between the straps, so a tile
change that adds M6 wires changes the abstract and needs the top's wires over
the tile checked again.

Each group holds the RVT cells below. Inverters and buffers serve most fixes
(a polarity, a repeater or a hold delay). NAND2 and NOR2 with the inverters
give any function of two inputs. AOI21 and OAI21 give an enable or half a
multiplexer in one cell, XOR2 and XNOR2 a compare or a controlled inversion,
and the two scan flops a new state bit or pipeline stage. RVT is used because
a spare leaks for the life of the part and a fix rarely lands on a critical
path. The x1 sizes keep clear of the barred sizes with poor pin access
(``*xp*``).

===============  =====  ==============================================
Cell (RVT)       Count  Inputs held by
===============  =====  ==============================================
``INVx1``        4      three ``TIELOx1`` cells shared by the gates,
``BUFx2``        2      at most eight inputs each
``NAND2x1``      2
``NOR2x1``       2
``AOI21x1``      1
``OAI21x1``      1
``XOR2x1``       1
``XNOR2x1``      1
``SDFHx1``       2      one ``TIELOx1`` each, on ``D``, ``SI`` and ``SE``
===============  =====  ==============================================

A group has 21 cells and 2.2 um2 of cell area. Every output is left open.
The names start with ``spare_``: cell N of one kind in group G is
``spare_G_KIND_N`` (``spare_4_nand2_1``), and its tie cells are
``spare_G_tie_N``. The integration notes list the groups of both levels.

Placement
~~~~~~~~~

The place stage adds the groups after its last timing repair and before the
clock tree. Every other cell is held while the legalizer sets the spares into
the free rows nearest their sites, so the placed logic keeps its places. The
spares are then fixed (``FIRM``), and no later legalization or repair moves
or resizes them. At the top the channels between tiles, grown by 0.5 um, are
closed to them, and the macros' halos hold no rows.

Every logic cell must lie within 25 um of the centre of a group, the mean of
its cells' centres. Taps, fillers, decaps, the spares and the top's channel
repeaters do not count. The flow meets the rule in two parts:

- The sites reach every logic cell within 21 um. The bounding box of the
  placed logic is cut into equal boxes of at most 28 um a side, and each box
  with at least 20 logic cells gets a site at the logic cell nearest its
  cells' centroid, so that the site stands among the logic that it serves.
  A cell in a box of 28 um is at most 28 x 0.707 = 19.8 um from the box's
  middle. Where a box is partly filled and its site stands off the
  middle, a cell can be farther, and the flow adds a site for each cell that
  is still more than 21 um from every site. It then drops every site whose
  cells all lie within 21 um of another site, which removes the pairs that a
  box edge leaves across one strip of logic.
- The 4 um from 21 to 25 um are for the group's own spread. Its cells are
  laid out in three rows around the site and legalized into free rows, which
  moves the group's centre off its site.

That is the tile's rule, unchanged since release 2.0. From release 3.0 the
top sites its groups where the routing demand is lowest, because release
2.0's edges over capacity lay 7 to 9 um from two groups whose sites stood at
the logic cell nearest the centroid of their box's logic, where pin and wire
demand peak:

- The place stage routes the placed logic globally once, without the nets
  of more than 200 pins (the clocks and the unbuffered enables), and takes
  each gcell's demand as its used tracks over its tracks on M2 to M7. The
  route is a map only. Its guides and grid are dropped once it is read, and
  the global route stage routes every net again.
- The grid's sites reach every logic cell within 16 um. Each site then
  moves to the logic cell within 4 um of it whose window of 5 x 5 gcells
  has the lowest mean demand. A site so reaches its cells within 20 um.
  Legalization moves a group's centre off its site (the place stage reports
  the largest such move), which the 5 um left to 25 um must cover.
- After the groups are legalized the place stage checks the reach rules on
  them, every logic cell within 25 um of a group's centre and every register
  within 25 um of a group with a spare flop on its own clock, and stops on a
  miss. Cells that later stages add (clock and hold buffers) are judged by
  the spare check on the final DEF alone.

The shorter reach gives the top some 60 groups in place of 37 (about 1.5%
of the cell area), and the moves took the mean demand at the sites from 0.36
to 0.27 on three draws.

The figures below and under Area come from the development build of run
``release-2.0``. The tile's utilization figures come from run
``mac_tile-route-5``, whose tile has the same spares in the same places.

==========================  ======================  ======================
Figure                      ``mac_tile``            ``npu_cluster``
==========================  ======================  ======================
Boxes                       3 x 3, 21.7 x 22.8 um   10 x 10, 26.6 x 26.1 um
Groups                      9                       37
Spare flops by clock        18 ``core_clk``         55 ``core_clk``,
                                                    19 ``apb_clk``
Spare cells                 189                     777
Farthest logic cell         16.2 um                 21.6 um
Farthest register from a    15.6 um                 21.2 um (``core_clk``),
spare flop on its clock                             17.1 um (``apb_clk``)
Largest spread of a group   3.1 um                  4.8 um
==========================  ======================  ======================

Clocks and scan pins
~~~~~~~~~~~~~~~~~~~~

The spare flops are clocked by the tree like every register. Before the tree
is built, each flop's ``CLK`` joins the ungated clock net of a domain. At the
tile both take ``core_clk``. At the top the first flop takes the domain of the
register nearest to the group's site, and the second flop takes the other
domain where a register of it lies within 21 um of the site, so that a fix in
the APB registers, which spread over much of the west and south bands, finds
an ``apb_clk`` flop as near as a fix in the core finds a ``core_clk`` one.
``make check-spares`` holds every register to the 25 um rule against the
groups with a spare flop on its own clock. A flop with a tied clock pin would
leave its data pin unconstrained, and the flow's constraint check stops on
that. The gates, the tie cells and the tie nets are ``dont_touch``.
The flops are not, because the tree builder must connect their clock pins
(a ``dont_touch`` flop stops it with ODB-0370).

``D``, ``SI`` and ``SE`` of each flop are held by a tie cell of its own, and
no spare flop is on a scan chain. To use a flop, take ``D`` off the tie cell
and join it to the new logic. To join the flop to a chain of its own domain,
take ``SE`` to the nearest net of the ``scan_en`` buffer tree, take ``SI``
from the ``QN`` of the flop that is to come before it, and give its ``QN`` to
the ``SI`` that this flop took over. ``SDFHx1`` has only ``QN``, so the chain
gets one more inversion. The chain record of the place stage
(``scan_chains.txt``) must then list the flop, or the scan shift check fails.

Note that the database refuses to take a pin off a ``dont_touch`` net or
cell (ODB-0372), so clear ``dont_touch`` on the tie net and cell that you
change first. A DEF carries no ``dont_touch``, so a change made from a DEF
must set it again on the spares that it leaves unused.

A change that puts spares to use lists every pin that it moves, one row a
pin with the columns ``instance,pin,old_net,new_net``. The old net of a
spare output that had no net is left empty. Give that list
to ``make check-spares`` as ``SPARES_USED``, with one level in
``CHECK_SPARES_LEVELS`` and its DEFs in ``SPARES_DEF`` and
``SPARES_PLACED_DEF``, and the check holds each spare that the list names to
it:

- every listed pin is on its new net,
- every other input but a flop's clock is on its net at placement, its tie
  net, and every other output is left open,
- the old net of each listed pin is the one that it had at placement.

Every spare that the list does not name is held to the rules of an unused
spare, and rows on other cells are counted only. Without a list, every spare
is held as unused, so a DEF in which a change has used spares fails. The
mix, reach and share rules count the used spares as placed spares, because
they state what the release placed and a metal-only change neither adds nor
removes a cell. The check reports how many are used and which cells of the
mix each group has left unused.

``make check-spares-bad`` finds a spare buffer and a logic net driven near it
in the top's final DEF, puts the buffer in front of one load of the net by a
list of its own, and sees the check pass with the list. It must refuse the
same DEF without the list, with the buffer's input back on its tie net, and
with an unused spare of the group joined to the net.

Area
~~~~

The spares may take at most 2% of each level's own cell area (standard cells
without taps, fillers and decaps). ``make check-spares`` holds each level's
final DEF to this and to the rules above.

===============================  ============  ===============
Figure                           ``mac_tile``  ``npu_cluster``
===============================  ============  ===============
Cell area without spares         2,711.8 um2   9,221.6 um2
Spare area                       19.8 um2      81.5 um2
Share of the level's cell area   0.73%         0.88%
===============================  ============  ===============

The tile's utilization, with taps counted as the flow's stage reports count
them against its core of 4,673.6 um2, is 56.6% without and 57.1% with the
spares at placement, and 58.5% without and 58.9% with them routed.

RTL freeze
----------

The RTL of both levels is frozen at commit ``13a8140`` (``rtl/`` has not
changed in function since). After the freeze an RTL change needs a reason
from a report, a review or a failing test, given in its commit. The frozen
die outlines are:

===============  ==============================
Level            Die outline (um)
===============  ==============================
``mac_tile``     70.308 wide x 70.740 high
``npu_cluster``  272.430 wide x 272.430 high
===============  ==============================

Saturation count
----------------

``SAT_COUNT`` (Kamacite-NPU interfaces, APB registers) was added to release
1.1's routed top by a functional ECO in release 1.2 and is part of the RTL
from release 2.0 on, in the same logic. The new logic sits in five units:

============================  ================================================
Unit                          New logic
============================  ================================================
``vector_saturate`` (x8)      a clip flag beside the saturated value, from the
                              same comparisons
``vector_lane`` (x4)          a register for the clip flag of the early output
                              (stage 4) and of the late output (stage 12), on
                              the same gated stage clocks as the values
``vector_engine``             the count of clipped values among the masked
                              lanes of a group that goes to the store path,
                              registered (0 to 4)
``layer_control``             the 32-bit count, cleared when the core takes a
                              start, beside ``ACCUM_CYCLES``
``apb_registers``             a read register for ``0x018`` and a one-bit flag
                              of a ``SAT_COUNT`` read, beside the read
                              multiplexer
============================  ================================================

The read path is kept apart from the register multiplexer, as the ECO built
it. The multiplexer refuses ``0x018``, and at the port an OR of the new read
register goes into ``apb_prdata``, and ``apb_pslverr`` is cleared for a read
of ``0x018``. ``apb_prdata`` and ``apb_pslverr``
still leave registers through one gate and a buffer each, well inside their
2.5 ns budget.

The read register takes a new value at the sample edge of every access:
the count for a read of ``0x018`` while ``STATUS.BUSY`` is 0 (and, from
release 2.1, ``STATUS.CORE_RESET`` is 0), and 0 for every other access, a
read while busy included. It returns to 0 in the cycle
after ``apb_pready``, ``apb_rst_n`` clears it, and it decodes the word
address from ``apb_paddr[11:2]``, as the multiplexer does. The one-bit flag
that clears ``apb_pslverr`` follows the same rules for a read of ``0x018``
whatever ``STATUS.BUSY`` is.

``SAT_COUNT`` crosses to ``apb_clk`` as ``ACCUM_CYCLES`` does: it is frozen
while ``STATUS.BUSY`` is 0, and the read register loads it only while
``STATUS.BUSY`` is 0, which the synchronized busy level sets. The crossing is
listed in the top's sign-off configuration. In release 2.0 a core reset while
the core is idle clears the count before the APB side sees the reset, so a
read in that window is undefined. Release 2.1 closes that window, as the next
section describes.

Counters at a core reset
------------------------

Release 2.1 changes how ``ACCUM_CYCLES``, ``ARRAY_BEATS`` and ``SAT_COUNT``
behave at a core reset, so that an APB read never samples a counter while it
changes (design review, E1). Release 2.1 made the change on release 2.0's
signed-off top in the metal layers alone, with its spare cells, and kept the
RTL change as a patch. From release 3.0 on the change is part of ``rtl/``,
and the top is synthesized and laid out from it.

Behaviour
~~~~~~~~~

The counters, and the flag that marks an accumulating block, hold their
values while the core's reset is asserted. They clear in the core's first
cycle out of reset, in which ``alive`` is still 0, so the clear lands at the
``core_clk`` edge at which ``alive`` rises. They still clear when the core
takes a start. The APB side reads ``ACCUM_CYCLES`` and ``ARRAY_BEATS`` as 0
while ``STATUS.BUSY`` or ``STATUS.CORE_RESET`` is 1, and the ``SAT_COUNT``
read register loads the count only while both are 0.

A read sampled between the fall of ``core_rst_n`` and ``CORE_RESET`` reading
1 therefore returns the held counts, and one sampled while ``CORE_RESET`` is
1 returns 0. ``CORE_RESET`` falls only after the APB side's two-flop
synchronizer has taken ``alive`` at 1, which is at least one full ``apb_clk``
cycle after the clear, at any clock ratio. A read after it returns 0 until
the next layer. The saturation total keeps adding the vector engine's count
of clipped outputs while the reset is asserted, but that count clears at the
reset's first edge, so the total holds from then on. A reset in the middle of
a layer stops the counts at the edge at which the core's busy level falls,
which is also the edge that the APB side's busy synchronizer starts from.

These behaviours were weighed against it:

- Clearing during the reset as before and reading 0 from the fall of
  ``core_rst_n``. The APB side sees the pin only through a synchronizer,
  which is as slow as the alive synchronizer, and a read gated by the pin
  itself can mix bits of the count and 0 in one word. It does not close the
  window.
- Holding through the reset and never clearing on it. That needs one term
  fewer, but a core reset is the documented way to clear the counters, and a
  read after a reset would return the last layer's counts.
- Clearing once the APB side acknowledges the reset. That needs a crossing
  back to ``core_clk``, a spare flop in each domain and new scan links, where
  the chosen behaviour adds no register and no crossing.
- Gating the counters' clock during the reset. No spare is a clock gate.

Power-up, an APB reset alone and back-to-back resets need nothing more.
During a power-up reset the counters hold whatever they started with, and
the first cycle out of reset clears them while ``CORE_RESET`` still reads 1.
``apb_rst_n`` alone resets neither the counters nor the alive synchronizer,
so reads after it are as before. Every rise of ``alive`` comes with a clear,
so a second core reset before the APB side has seen the first one end can
only leave the counters at 0. The ``SAT_COUNT`` read register's rules of
release 2.0 (design review, E2) stay as they were, with ``CORE_RESET`` added
to its load condition.

Logic and spares
~~~~~~~~~~~~~~~~

In release 2.0's netlist the counters' clear and count terms are shared with
the control state machine: one gate forms ``reset_n and not take`` and
another ``not (state is RUN and reset_n)``, and both also feed ``state``,
``ack``, ``error``, ``error_code``, ``outputs_done`` and
``request_seen_low``. So the counters get new copies of these terms, and the
state machine's loads that share a net with the counters move to copies of
the old terms. Six spares in two groups carry the logic:

=====================  ==========  ==========================================
Spare                  Cell        Function
=====================  ==========  ==========================================
``spare_9_oai21_0``    OAI21x1     ``not ((not alive or take) and reset_n)``,
                                   the counters' keep term, which replaces
                                   ``reset_n and not take``
``spare_9_nor2_0``     NOR2x1      ``state is RUN and reset_n and alive``,
                                   the counters' count term
``spare_9_inv_1``      INVx1       its inverse, for the gates that take the
                                   count term inverted
``spare_9_inv_2``      INVx1       ``state is RUN and reset_n`` again, for the
                                   five state machine pins that shared the
                                   count term's net
``spare_9_inv_0``      INVx1       ``not reset_n or take`` again, for
                                   ``request_seen_low``, which shared the
                                   keep term's inverted net
``spare_7_nor2_0``     NOR2x1      ``not busy and not core_reset``, the read
                                   enable of the three counters
=====================  ==========  ==========================================

Group 9 lies 1.9 um from the middle of the counters' clear logic in the
north-west hub, and ``alive`` is 19 um south of it. The APB read enable joins
the busy and alive synchronizers near y = 152 um to the read multiplexer near
y = 81 um, so no group lies within 25 um of both ends, and group 7 at y =
118 um takes the middle. No spare flop is used, so the scan chains stay as
they are.

Release 2.1's list (``eco/pin_edits.csv`` at commit ``7061e22``) gives the
39 pin edits, one row a pin with its old and new net, on 22 nets (six of
them new, four of them spare tie nets). The patched netlist was proved equal
to the synthesis of the patched RTL by sign-off's ``equiv`` check. The count term is needed although a reset puts
the state machine in ``IDLE``: the proof takes every state, and with only the
keep term changed (the first trial) 64 counter bits counted where the RTL
clears them, with ``state`` at ``RUN`` in the first cycle out of reset. A
second trial, which left seven gates on the old inverted count term, failed
on 12 bits.

Timing near the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst slack of any path through each group of changed
nets, in the functional mode, before and after the change (run
npu_cluster_eco-1, flow timing on the extracted wires, setup at SS and hold
at FF). The shift mode's worst paths through these nets have more slack.

============================  ==============  ==============  ==============================
Nets                          Setup (ps)      Hold (ps)       Spare that would serve
============================  ==============  ==============  ==============================
Count term (``net6427``,      142.1 to 23.0   77.9 to 73.9    ``spare_9_buf_0`` takes the
``net19052``, new nets)                                       seven gates off
                                                              ``spare_9_inv_1``
Keep term (``_0048_``,        154.3 to 69.9   68.1 to 68.1    ``spare_9_buf_1`` between the
``_0049_``, ``net7856``,                                      keep term and ``rebuffer7856``
new net)
``alive`` (``_04315_``)       790.3 to 76.1   19.9 to 40.6    none needed, hold rose
``reset_n`` copy and the      184.9 to 132.1  63.7 to 64.5    none needed
inverted keep term
(``net11243``, ``net11375``)
State machine's copies        181.1 to 491.8  91.4 to 76.8    ``spare_9_inv_3`` and
(``_0050_``, new nets)                                        ``spare_8_inv_0`` as a delay
                                                              pair on ``outputs_done``
APB read enable               3,474.8 to      161.4 to 164.6  none needed
(``_0085_``, ``_0209_``,      3,492.1
``_0016_``, new net)
============================  ==============  ==============  ==============================

The count term's paths lost most, because ``state`` now reaches the counters
through a NOR2 and an inverter before the INVx11 that drove them. They keep
23 ps at SS, more than the top's worst path (18.3 ps), so no repair was
needed.

The ECO stage
~~~~~~~~~~~~~

Release 2.1 made the change with a stage of its own on release 2.0's final
top. It applied the pin edits by database calls, routed the 22 changed nets
alone with every other net held as it was, and spliced their routes into the
edited DEF. A sign-off configuration of its own held the result to release
2.0's final top with ``[frozen]``. The stage and its configuration stay at
commit ``7061e22``. From release 3.0 on, the change is in the RTL and make
has no ECO stage.

Layout of the top, release 3.0
-------------------------------

Release 3.0 lays out the top again from the RTL with the counter change, on
release 2.0's tile. Every change to the layout flow is in the top's own
scripts and settings: the tree's clustering bounds are set by
``set_cts_config`` in the top's clock tree stage, so the router hook that
both levels share is unchanged.

The tile is held to release 2.0 by the digests of its final DEF, netlist and
SPEF and of its abstract and timing views (``flow/mac_tile/final.md5``). The
GDS is left out because the merge writes the date into it. ``make
mac_tile-check-digests`` compares them before the top's floorplan and at
the start of ``make signoff``, and ``make mac_tile-check-digests-bad`` must
see it refuse a tile DEF with one cell moved by one site. The tile repeats
these files only at the flow's thread count of 8, so a build at another
count stops at the check.

Global route
~~~~~~~~~~~~

The global route must end with no gcell edge over the reduced capacity
(``GRT_OVERFLOW_LIMIT`` of 0). Release 2.0 allowed 3. The records name four
causes, and each has its own change. Each was judged on three placements
(placer seeds 1 to 3) with the spares and on the same placements with the
spares taken out, through the global route, and each change was kept on top
of the ones before it. The figures are gcell edges over the reduced
capacity after the stage's repair, seeds 1, 2 and 3 (run
``npu_cluster-route-6``).

- **Each bank's logic on its own pin side.** Release 2.0's edges over bank
  4's pin column came from bank 7's wrapper and read-modify-write registers,
  which sat in the east gap beside bank 4's pins while bank 7's pins face
  the middle gap. The first global placement now guides each bank's wrapper
  (``u_psum_bank_N``) and read-modify-write unit (``g_rmw[N]``) into the gap
  that the bank's pins face, from the bank's row to the middle of the hub.
  The middle gaps then held the logic of two banks each and the outer gaps
  that of one, and every edge left in the hub lay on the middle gaps' pin
  columns. The banks are therefore placed with the middle gap of each row
  twice as wide as each outer gap (17.9 um against 9.0 um, from 11.9 um
  each). The banks move within the hub, so the drawn supply grid over the
  hub (the macro grids' vias and the straps that cross the banks' pin
  columns) changes with them, while the grid's rules, the outline, the pins
  and the bumps stay. The global route stage keeps M5 off a bank's pin
  column only where no M5 strap covers it already.
- **The west band's vertical demand.** The edges at x = 21 to 32 um and
  y = 194 to 213 um lay at the west mouth of the channel between tiles 3 and
  5, where the vertical layers were full across the band's width. The nets
  through them were chiefly the activation banks' read data to the
  activation feeder and buffered APB and control nets. Part of that demand
  was the hub's own logic pulled into the band (90 cells of ``g_rmw[5]`` on
  one draw), which the bank guidance keeps in the hub. Guiding the feeder's
  band logic between the two banks' read pin columns was tried and not kept:
  it moved the edges above its box on one draw and cost 25 to 540 ps of
  setup at the global route.
- **Spare sites where the demand is lowest.** See Spare cells, Placement.
- **The clock tree's size.** See Clock tree below.

==========================================  ============  ==============
Flow                                        With spares   Without spares
==========================================  ============  ==============
Release 2.1's flow                          1, 6, 2       3, 8, 1
Skew bound 60 ps                            1, 10, 7      3, 8, 7
And the bank guidance                       4, 3, 1       9, 1, 0
And spare sites by demand                   3, 0, 0       4, 0, 0
And leaf clustering bounds                  3, 3, 1       3, 0, 0
And a middle gap twice as wide              1, 0, 0       2, 0, 0
Feeder guidance on the skew bound (not      8, 4, 84      10, 7, 1
kept)
==========================================  ============  ==============

These figures come from scratch runs at two threads a job. A control is not
fixed by its logic alone: the two controls of the bank guidance and of the
demand sites hold the same cells in the same places, and yet their clock
tree stages inserted 2,746 and 2,668 hold buffers and their global routes
ended with 9, 1, 0 and 4, 0, 0 edges, because the spares that the place
stage had created and removed changed the order of the database's objects.
The trial route of the spare siting was ruled out as the cause (a trial
route run and removed on the first placement left its control's clock tree
stage unchanged). A difference of a few edges between two rows is within
that spread. What the table does show is where the edges lie: in the hub at
the bank pin columns, in the west band at the channel mouth, and on the
last row only in the south band, which none of the four causes names. The
flow's own draw runs at eight threads and is another draw of the same flow,
so its figure and those of ``make npu_cluster-draws`` are given in the
release record.

Clock tree
~~~~~~~~~~

Release 2.0's ``core_clk`` tree took 369 to 709 buffers on nearly the same
registers. Built alone on three placements of the folded netlist, it took
395, 528 and 575 buffers. The builder fills each leaf with registers until
the leaf's slew aim binds. On one draw most leaves stopped at 14 to 18
registers, on another they reached 40, so the leaf count alone went from
356 to 501 on three draws. The top now bounds each leaf at 32 registers
within a span of 20 um. The span binds first (13 registers a leaf on
average), so the leaves follow where the registers lie, and on the three
placements of the kept flow the tree took 760, 813 and 799 buffers
(within 7%), built alone at the skew bound of 30 ps.

The skew bound of 30 ps lies below the 44 to 52 ps that the builder keeps
back for legalizing and routing (CTS-0911), and without the leaf bounds it
added levels there (11 against 9 at 40 ps). With the leaf bounds the bound
of 30, 40 or 60 ps gave trees within 7% of each other, so it stays at 30 ps,
which keeps the ports' clock skew and the hold margins of release 2.0.

The bounded tree is larger, about 800 buffers where release 2.0's had 647,
and costs clock power and hold buffers. The release record gives the
``core_clk`` tree's buffers, levels, skew and insertion delay at SS on the
three placements, and the hold buffers of each.
