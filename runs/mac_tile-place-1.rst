Tile placement, run 1
=====================

This run took the multiplier tile through synthesis, the floorplan and
placement for the first time at full size (``ROWS`` = 16), and chose how the
row slices are guided. The RTL was that of commit ``eedea80``, copied out of
the repository and passed as ``MAC_TILE_RTL``, because the working tree was
being edited at the time.

::

    make mac_tile-picture mac_tile-check-floorplan THREADS=8 MAC_TILE_RTL="..."

Results
-------

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Synthesized cells              15,549 (2,283 registers), 2,276.4 um2
Cell area at scan size         2,442.9 um2
Die                            69.444 x 69.660 um (aspect 1.003)
Core                           67.284 x 67.500 um, 250 rows of 1,246 sites
Placed cells                   17,376 with taps, 2,564.7 um2
Utilization after placement    56.5% (54.3% at the floorplan)
Worst setup slack at SS        +22.8 ps (ideal clock, placement parasitics)
TNS                            0 ps
Worst hold slack               +10.7 ps (ideal clock, not meaningful yet)
Scan chains                    4 chains of 570 and 571 flops, all core_clk
Global route trial             0 overflow, 22.6% of tracks used
=============================  ==============================================

The floorplan check passed every item, and early sign-off on the placed DEF
gave ``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions, constrained
and sdc passing. That run used a stand-in for ``designs/mac_tile.json``,
which the repository did not hold yet. With the committed configuration the
early run stops at the missing file.

The placement repair added 206 input and 69 output buffers at the ports and 42
buffers inside, and resized 3,652 cells (2,885 of them to another flavour).

Slice guides
------------

The placer was run three ways from the same floorplan. The fences hold each
group's registers (found by name) and the logic that only they feed or that
only feeds them, and the channels between the fences take the rest.

========================  ============  ==============  ============  ================
Guide                     Setup slack   Global wire     Track use     Tightest gcells
========================  ============  ==============  ============  ================
None                      +23.0 ps      119,809 um      19.1%         78%
Four quadrant fences      +22.9 ps      128,676 um      20.9%         83%
4 x 4 slice fences        +22.8 ps      137,142 um      22.6%         86%
========================  ============  ==============  ============  ================

Without guides the placer stacked the sixteen slices in one column down the
middle of the die, spread the odd rows' registers over 20 to 30 um, and put
the merge registers of column 1 at the west edge, 60 um from the output pins.
With the 4 x 4 fences every slice's registers lie within 4 um of their centre,
the four quadrant sums sit at the quadrant centres, and both column merges sit
near the middle of the die, as the floorplan intends. The slice fences were
kept. They cost 14% more wire than no guide, with no overflow and no loss of
slack at this stage. Whether they pay after the clock tree and routing is not
known yet.

The fences are lifted once global placement ends, because the buffers of the
repairs and of the clock tree join no fence and could otherwise go only to the
channels. Rerun so, the tile gave +22.9 ps and 136,782 um of global wire, and
the slices kept their places.

Worst path
----------

The worst paths all run from a slice's operand registers through the Booth
multiplier, the shift and the quadrant's carry-save tree into the quadrant's
sum registers. The path arrives at 850 ps, of which 85 ps is the register's
clock-to-output, so about 765 ps is logic and wire against the 750 ps that the
plan gives a stage::

    Startpoint: g_quadrant[1].u_quadrant.g_slice[2].u_slice.digit_two[0]$_DFF_P_
    Endpoint: g_quadrant[1].u_quadrant.sum[15]$_DFF_P_
       85.2 ^ ...digit_two[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      850.1 ^ g_quadrant[1].u_quadrant.sum[15]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
      872.9   data required time
       22.8   slack (MET)

Not checked
-----------

The clock tree, routing, hold at FF and extracted parasitics are not part of
this run. The slack above uses an ideal clock, so it does not yet contain the
skew, the clock-to-output spread of the tree or hold buffers. The congestion
figures come from a trial global route outside the flow. The 1% limit on
gcells above 90% of tracks was not measured, since no script computes it
yet.

Picture
-------

``runs/mac_tile-place-1.png`` shows the placed tile, with the sixteen slice
fences, the M5 and M6 straps, the south pins (M5) and the east pins (M4).
