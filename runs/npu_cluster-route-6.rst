Cluster top route, run 6: global route overflow and the clock tree's size
==========================================================================

This run took the top of release 3.0 (the RTL with the counter change,
49,497 synthesized cells) through placement, clock tree and global route to
find and mend the causes of release 2.0's global route overflow and of its
clock tree's swing (Kamacite-NPU cluster plan, Layout of the top, release
3.0). The tile is release 2.0's, held by its digests.

The attempts ran in scratch folders from the floorplan of the flow, each
with the flow's scripts changed as the row says, on placer seeds 1 to 3,
and each placement went on twice: as placed (with spares) and with its
spares taken out (the control). Every scratch job ran at two threads. The
flow that was kept then ran at eight threads, the build's count::

    make npu_cluster-grt THREADS=8            # the flow's own draw, seed 1
    make npu_cluster-draws THREADS=8          # seeds 2 and 3
    make npu_cluster-congestion-map THREADS=8

and the three placements went on without spares in a scratch folder (seed
1 at four threads, seeds 2 and 3 at four threads).

Attempts
--------

Gcell edges over the reduced capacity after the stage's repair, seeds 1, 2
and 3, with the first route's count in brackets, and the ``core_clk`` tree's
buffers:

=================================  ======================  ======================  ===============  ===============
Flow (scratch, two threads)        With spares             Without spares          Tree, with       Tree, without
=================================  ======================  ======================  ===============  ===============
Release 2.1's flow                 1, 6, 2 (5, 7, 5)       3, 8, 1 (3, 19, 0)      395, 528, 575    438, 477, 554
Skew bound 60 ps                   1, 10, 7 (5, 18, 8)     3, 8, 7 (3, 19, 10)     395, 452, 423    438, 477, 463
And the bank guidance              4, 3, 1 (9, 3, 0)       9, 1, 0 (14, 3, 0)      415, 479, 557    410, 434, 476
And spare sites by demand          3, 0, 0 (7, 0, 0)       4, 0, 0 (11, 0, 0)      430, 551, 609    410, 434, 476
And leaf clustering bounds         3, 3, 1 (5, 3, 1)       3, 0, 0 (6, 0, 0)       696, 693, 708    769, 776, 696
And a middle gap twice as wide     1, 0, 0 (2, 0, 0)       2, 0, 0 (4, 0, 0)       799, 755, 816    682, 727, 675
Feeder guidance on the skew bound  8, 4, 84 (11, 4, 2)     10, 7, 1 (10, 11, 2)    412, 436, 431    530, 423, 429
=================================  ======================  ======================  ===============  ===============

Where the edges lay decided the next step, more than their count, because
two controls with the same cells in the same places (the rows of the bank
guidance and of the demand sites) ended 9, 1, 0 and 4, 0, 0: the spares
that the place stage had created and removed changed the order of the
database's objects, and with it the clock tree stage's hold buffers (2,746
and 2,668 on seed 1). A trial route run and dropped on that placement left
its control's clock tree stage unchanged (410 buffers, 2,746 hold buffers).

- Release 2.1's flow left edges at the hub's bank pin columns, in the west
  band at the mouth of the channel between tiles 3 and 5 (x = 21 to 32 um,
  y = 194 to 213 um), and in the south band. Bank 7's logic sat in the east
  gap again, and 90 cells of ``g_rmw[5]`` in the west band on seed 2.
- The bank guidance took every edge out of the west band with the spares,
  and left them at the middle gaps' pin columns: those gaps held the logic
  of two banks (1,316 cells against 662 to 700 in an outer gap).
- A middle gap twice as wide (17.9 um, the outer ones 9.0 um) left the hub
  with no edge on all three draws with the spares.
- The feeder's band logic guided between the activation banks' read pins
  moved the west band's edges above the guide's box on seed 1 and cost 25
  to 540 ps of setup at the global route. Not kept.

The clock tree
--------------

Built alone on the three placements of release 2.1's flow, the ``core_clk``
tree took 395, 528 and 575 buffers at the skew bound of 30 ps, and 395, 452
and 423 at 40, 50, 60 and 63 ps, where the builder's message CTS-0911 said
that its reserve of 44 to 52 ps no longer took up the bound. The leaves
still swung: on one placement most leaves stopped at 14 to 18 registers,
on another they reached 40 (356 and 501 leaves), because each leaf takes
registers until its slew aim binds. Bounds on the leaves:

===============================  ==================  ==================
Leaf bounds (skew bound 60 ps)   Bank guidance       And demand sites
===============================  ==================  ==================
None                             415, 479, 557       430, 551, 609
24 registers within 30 um        692, 679, 685       719, 633, 706
24 within 20 um                  \-                  802, 786, 831
28 within 22 um                  \-                  711, 709, 740
32 within 20 um                  \-                  696, 693, 708
24 within 15 um                  \-                  920, 899, 923
===============================  ==================  ==================

The columns are the placements of the two rows of the attempts table, seeds
1 to 3, with the tree built alone.

The flow takes 32 registers within 20 um. The span binds first, at 13
registers a leaf on average. With these bounds the skew bound of 30, 40 or
60 ps gave 799, 813 and 760, 799, 755 and 816, and 799, 755 and 816
buffers on the kept flow's placements, so the flow keeps release 2.0's 30
ps.

The flow at eight threads
-------------------------

=====================================  ==================  ==================  ==================
Figure                                 Seed 1 (the flow)   Seed 2              Seed 3
=====================================  ==================  ==================  ==================
Edges over, first route, repair        7, 3                0, 0                0, 0
Without spares (four threads)          3, 3                0, 0                0, 0
``core_clk`` registers and clock pins  9,192               9,190               9,189
``core_clk`` buffers, levels           799, 11             813, 9              760, 11
``core_clk`` insertion delay at SS     352.2 to 457.2 ps   363.1 to 504.9 ps   392.0 to 531.0 ps
``core_clk`` skew at SS                105.0 ps            141.7 ps            139.0 ps
``apb_clk`` buffers                    315                 326                 414
Hold buffers of the clock tree stage   3,668               4,115               3,989
Without spares: buffers, hold          682, 3,377          756, 3,791          737, 3,479
Functional setup at the global route   +18.2 ps            +15.6 ps            +19.0 ps
=====================================  ==================  ==================  ==================

Insertion delay and skew are those of the stage's tree report at SS, with
the tiles' clock pins counted with the clock-tree delay of the tile's view
(the tiles' pins are clocked early by design). The ``core_clk`` tree's
buffers lie within 7% of each other on the three placements; release 2.0's
flow gave 530 on its own draw.

The flow's own draw ends with 3 edges after the repair, each one track over
the reduced capacity: two at x = 64.4 to 70.7 um, y = 33.6 to 34.8 um, in
the south band just under ``u_tile_0``, and one at x = 234.8 um, y = 31.9
um. The congestion map shows a horizontal shortage along the band's top
rows under ``u_tile_0`` (M2, M4 and M6 at 80 to 100% of their free tracks,
the vertical layers at 30 to 50%). The nets through it are buffered nets
of the scalar unit, the lanes, the unpacker and the APB channels, with no
unit dominant. The edges lie 4.6 to 7.0 um from spare groups 21 and 45. The
same placement without spares ends with 3 edges at bank 0's pin column
instead. None of the four causes covers the south band's top rows, so the
stage lets 3 pass and the pending row ``npu_cluster-grt`` stays with this
figure.

Spares
------

The place stage on the flow's draw::

    spares: trial route on a 477 x 477 gcell grid, 7191 gcells at 90% of their tracks or more
    spares: 1120767 guides of the trial route dropped
    spares: 10 x 10 boxes of 27.0 x 26.1 um, 52 with a site
    spares: 17 sites added for logic farther than 16.0 um from the others
    spares: 5 sites dropped whose logic other sites reach, 64 left
    spares: 64 of 64 sites moved to less crowded logic within 4.0 um, mean demand 0.36 to 0.27
    spares: legalized group centres lie up to 1.3 um from their sites
    spares: farthest cell u_vector.g_lane\[2\].u_lane.value_9\[28\]$_DFF_P_, 18.0 um from a legalized group that serves it (at most 25.0 um)

Not run
-------

No sign-off ran on the scratch layouts, and their setup figures are those
of the global route stage's functional report. The feeder row's setup loss
was not traced.
