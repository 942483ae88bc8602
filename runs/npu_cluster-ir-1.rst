Cluster top static drop, run 1
==============================

Route run 1 failed the top's static drop on both rails, at the partial-sum
banks in the hub. This run found where that drop is spent and changed the
power grid. It did not run the top's flow again. Each grid was rebuilt on a
copy of the routed DEF of route run 1, with the supply nets' special wires
and pins removed, the signal wires taken off, the tiles obstructed as the
floorplan does, and the grid script run by the router. The generator drops
straps and vias where signal wires lie, so they were taken off first. Rebuilt
with route run 1's grid script and the signal wires in place, the supply nets
came out identical to the routed DEF's. With the signal wires taken off, 32
M5-M6 vias came out with 3 by 2 cuts instead of 1 by 2, at the same places.

The drop of each grid was estimated with ``analyze_power_grid`` at the
sign-off's sheet and cut resistances, with the instance powers of the
sign-off's power check and its 375 feed points a rail. On the rebuilt
baseline the estimate gave the sign-off's figures to the last digit. The
change was then measured by ``signoff run --only ir`` on a copy of the
configuration whose ``def`` names the rebuilt DEF, with the routed signal
nets put back into it.

Cause
-----

Every bank (``fakeregfile_128x64``) draws about 10.5 mA a rail, all of it
through its M4 pins, and the eight banks fill the hub's height in two rows.
The core's M7 straps of each rail lie 20 um apart, so four of the eight banks
had no M7 strap of a given rail over them. A bank's current went up one or two
M5 straps (0.12 um) to the M6 straps (0.288 um at 5.4 um) and then up to 9 um
sideways on M6 to the nearest M7 strap.

===========  ====================  =============  =============
Bank         VDD M4-M5 vias        Current        M5-M6 vias
===========  ====================  =============  =============
0, 6         44                    10.5 mA        6 and 7
1 to 5, 7    88                    10.5 mA        12 to 14
===========  ====================  =============  =============

The current through the M4-M5 vias of each bank equals its power at 0.7 V,
so no current is lost between the pins and the grid. The worst via of bank 0
carries 0.60 mA.

Setting one layer's resistance to nearly zero at a time shows where the
baseline drop is spent. The reductions overlap, so they do not add up to the
total.

=========================  ===============  ===============
Layer shorted              VDD drop         VSS drop
=========================  ===============  ===============
none                       20.5 mV          18.4 mV
M6                         10.6 mV          11.2 mV
M7                         13.9 mV          13.8 mV
M5                         14.8 mV          14.3 mV
M8                         15.4 mV          15.5 mV
M9                         16.1 mV          15.6 mV
V4 (M4 to M5)              18.4 mV          17.4 mV
V5 (M5 to M6)              19.4 mV          17.8 mV
M4 (the banks' pins)       19.9 mV          16.4 mV
V6, V7, V8                 20.0 mV          17.9 to 18.0 mV
M1 to M3 and V1 to V3      19.6 mV          17.6 mV
=========================  ===============  ===============

The M6 straps between the banks and the M7 straps take about half of the
drop, and the M7 to M9 mesh most of the rest. The M4-M5 vias of the banks'
pins take about 2 mV. Standard cells in the hub read up to 16.1 mV.

Candidates
----------

All figures are estimates on rebuilt grids, with the tiles at 0 W as in the
sign-off of route run 1.

======  ==========================================  ===============  ===============  ====================================
Grid    Change                                      VDD              VSS              Tracks taken
======  ==========================================  ===============  ===============  ====================================
base    none                                        2.93% (20.5 mV)  2.62% (18.4 mV)  \-
a27     M5 straps at 2.7 um in a bank grid          2.81% (19.7 mV)  2.92% (20.5 mV)  M5 over the banks, 3 pairs a bank
d20     M8 and M9 straps 2.0 um wide                2.72% (19.1 mV)  2.50% (17.5 mV)  none
c5      one M7 pair over each bank, halo 2 um       2.44% (17.1 mV)  2.50% (17.5 mV)  M7 over the banks, 2 straps a bank
c5d20   c5 and d20                                  2.18% (15.3 mV)  2.17% (15.2 mV)  as c5
c6      five M7 straps over each bank, halo 0       2.02% (14.1 mV)  2.17% (15.2 mV)  M7, 8 to 24 straps across the hub
c6d20   c6 and d20                                  1.81% (12.7 mV)  1.87% (13.1 mV)  as c6
======  ==========================================  ===============  ===============  ====================================

a27 was rebuilt with the signal wires in place, and moved the banks' M5
straps away from some M7 straps, so VSS got worse at bank 2. Denser M6 was not
tried, because the banks' M6 tracks are 25% to 57% taken by signals. M7 over
the banks was 1% to 4% taken, and M5 2% to 11%. M8 and M9 carry no signals,
and 2.0 um is the widest strap that the technology LEF allows on them.

c6 alone meets 2.2% on both rails. Its VSS worst point is ``u_wt_bank_0`` in
the west band, far from the VSS bumps, which the bank grid does not reach.
The wider mesh of d20 takes that point to 1.87%, so c6d20 is the grid taken.

Result
------

The grid of c6d20 is commit ``1a76e69``. Both sign-off runs used the same
copy of the configuration, whose tile report is now that of the tile's own
whole run, so each tile counts at 10.04 mW and the power is 180 mW in all.
Route run 1's sign-off had the tiles at 0 W::

    signoff run COPY.toml --only ir -j 2 --out build/so/base
    signoff run COPY.toml --only ir -j 2 -D variant_def=build/try/c6d20/signoff.def --out build/so/c6d20

=====  ===============================  ===============================
Rail   Before (route run 1's DEF)       After (grid of c6d20)
=====  ===============================  ===============================
VDD    2.91% (20.3 mV), u_psum_bank_0   1.83% (12.8 mV), hold26806
VSS    2.62% (18.4 mV), u_psum_bank_5   1.90% (13.3 mV), u_wt_bank_0
=====  ===============================  ===============================

The lines of the report after the change::

    pass drop/VDD: 1.8257 % (at most 2.5), 12.8 mV at hold26806 (153.711, 189.81)
    pass drop/VSS: 1.8963 % (at most 2.5), 13.3 mV at u_wt_bank_0.u_macro (9.448, 21.888)
    fail pending/drop/VDD: nothing fails under the pending row npu_cluster:ir:drop/VDD: remove the row

The worst VDD point is now a standard cell in the gap between banks 6 and 7.
The tiles' power moved the baseline by 0.2 mV at most. Sign-off sizes each
feed point to the strap under it, so the 2.0 um straps also got 2.0 um
points. The estimate of c6d20 with 1.6 um points and the tiles at 0 W was
within 0.2 mV of the sign-off's figures. The two ``ir`` rows stay in
``signoff/pending`` until a whole run of the top's flow on the new grid
clears them.

Not checked
-----------

The top was not placed or routed on the new grid, so its routing, DRC,
LVS, timing and the floorplan check were not run on it. The new M7 straps
over the banks and the 2.0 um M8 and M9 straps collide with signal wires
of route run 1 in the DEF that was measured. The V6 cuts of the bank grid
use the 78 nm pitch of the tile grid, and the wider M8 and M9 straps
have not been through DRC. The scripts that rebuilt and estimated the
grids were working scripts outside the repository.
