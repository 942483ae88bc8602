Tile placement, run 2
=====================

This run repeated run 1 on the RTL of commit ``e876dba``, in which the last
3:2 level of each quadrant tree moved into the column merge and the 34-bit
column total gained a register before its saturation. The flow was that of
commit ``c579ba3`` (fences lifted after global placement)::

    make mac_tile-place mac_tile-check-floorplan mac_tile-equiv THREADS=8

Before and after
----------------

=============================  ======================  ======================
Figure                         Run 1 (``eedea80``)     Run 2 (``e876dba``)
=============================  ======================  ======================
Synthesized cells              15,549                  15,451
Registers                      2,283                   2,551
Cell area at scan size         2,442.9 um2             2,505.7 um2
Die                            69.444 x 69.660 um      70.308 x 70.740 um
Utilization after placement    56.5%                   56.7%
Worst setup slack at SS        +22.8 ps                +38.6 ps
TNS                            0 ps                    0 ps
Global route trial             137,142 um, 0 overflow  137,324 um, 0 overflow
=============================  ======================  ======================

The worst path still runs from a slice's operand register through the Booth
multiplier into the quadrant tree, now ending at the quadrant's partial-sum
register, and arrives at 836.6 ps against 875.2 ps required::

    Startpoint: g_quadrant[1].u_quadrant.g_slice[2].u_slice.negate[0]$_DFF_P_
    Endpoint: g_quadrant[1].u_quadrant.partial[18]$_DFF_P_
       49.7 ^ ...negate[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
      836.6   data arrival time
      875.2   data required time

The four chains hold 637 and 638 flops. The floorplan check passed, and the
placed netlist was proved equivalent to the RTL with ``scan_en`` held at 0.
The repair resized 9,589 cells, 7,827 of them to another flavour, and added
136 buffers besides the port buffers.

Trial of the next stages
------------------------

A script outside the flow built a clock tree on the placed database (BUFx4 to
BUFx12, clock wires valued as M5), repaired setup and then hold with a 5 ps
margin, and routed globally. It gave a latency of 182 to 191 ps with 9 ps of
skew at the registers, +12.5 ps of setup slack and +5.9 ps of hold slack on
global-route parasitics, with 216 hold buffers and 58% utilization. These
figures are from the trial alone and are no part of the flow yet.

Not checked
-----------

As in run 1, the clock tree, routing, hold at FF and extracted parasitics are
not part of this run, and the slack uses an ideal clock. The picture of run 1
(``runs/mac_tile-place-1.png``) still shows the arrangement.
