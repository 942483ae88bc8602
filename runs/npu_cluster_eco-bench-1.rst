Run npu_cluster_eco-bench-1: counter reads through a core reset
================================================================

Release 2.1 holds ``ACCUM_CYCLES``, ``ARRAY_BEATS`` and ``SAT_COUNT`` through
a core reset, clears them in the core's first cycle out of it, and reads them
as 0 while ``STATUS.CORE_RESET`` is 1 (``eco/rtl.patch``). The bench change is
``eco/bench.patch``, which make applies after the RTL patch to the copy under
``build/npu_cluster_eco/src``. It adds the test to two existing runs, so the
bench keeps its twelve runs.

The test
--------

A layer of one-beat blocks with every output clipped leaves ``ACCUM_CYCLES``
and ``ARRAY_BEATS`` at the block count (1 to 5) and ``SAT_COUNT`` at 16 per
block. The idle core is then reset at its minimum length while the bench
reads ``ACCUM_CYCLES``, ``ARRAY_BEATS``, ``SAT_COUNT`` and ``STATUS`` back to
back, one read sampled at every third ``apb_clk`` edge, from before the fall
of ``core_rst_n`` until a whole turn after ``CORE_RESET`` falls. Each read is
checked against ``core_reset_reads`` in the model, which times the reset from
the pins: the core enters reset at the third ``core_clk`` edge after the fall
and leaves it at the fifth after the rise, and ``CORE_RESET`` follows at the
third ``apb_clk`` edge. 24 resets at different phases are swept in each run,
and the run fails if a counter was not read in every window or at every
``apb_clk`` edge between the fall and ``CORE_RESET`` reading 1.

===========================  ============  ========  ===========================
Run                          ``core_clk``  Resets    Edges before CORE_RESET 1
===========================  ============  ========  ===========================
``reset_core``, seed 2       0.943 ns      24        1 to 3
``reset_both``, seed 4       6.173 ns      24        1 to 6
===========================  ============  ========  ===========================

``reset_both`` changes the ``core_clk`` period inside the run for this test
and restores it afterwards. Before the resets, each test also cuts a 3-fill
block in mid-accumulation with a core reset. The first layer after it must
then give ``ACCUM_CYCLES`` equal to its block count, which the model now
predicts for blocks of one pixel, one pass and one fill.

Release 2.0's RTL
-----------------

``eco/bench.patch`` alone was applied to a copy of ``rtl/``, ``model/`` and
``tb/``, and the bench runs failed in both runs with the test, every time in
the window after the core enters reset and before ``CORE_RESET`` reads 1::

    FAIL  bench        14 of 16 items passed, 32 s
            fail run/test=reset_core,seed=2: BENCH FAIL, after: [52763.800 ns] MISMATCH counters at a core reset:
            SAT_COUNT 0 sampled at 52681.300 ns after alive falls, before CORE_RESET reads 1, expected 16
            fail run/test=reset_both,seed=4: BENCH FAIL, after: [29703.800 ns] MISMATCH counters at a core reset
            with a slow core_clk: ACCUM_CYCLES 0 sampled at 29531.300 ns after alive falls, before CORE_RESET reads 1,
            expected 4

Run by hand with ``+keep_going``, ``reset_core`` gave 12 mismatches and
``reset_both`` 13, which are all the counter reads that the sweeps placed in
that window. The other ten runs passed.

Release 2.1
-----------

On the copy with both patches, ``signoff run signoff/npu_cluster_eco.toml
--only lock,design,bench`` passed (16 of 16 bench items). The runs took
11.6 s together, against 8.6 s before the test:

==============================  ==========  ==========
Run                             Before      After
==============================  ==========  ==========
``reset_core``, seed 2          1.07 s      2.08 s
``reset_both``, seed 4          0.49 s      0.87 s
Other ten runs                  7.07 s      8.64 s
==============================  ==========  ==========

Hand mutants
------------

``make npu_cluster_eco-mutants`` applies each patch of
``tests/cases/eco_mutant_*.patch`` after the ECO's patches to a copy of its
own and runs the bench on it. All nine were caught:

==========================================  ================================================================
Mutant                                      First failing read in ``reset_core``
==========================================  ================================================================
``read_accum_cycles_busy_only``             ``ACCUM_CYCLES`` 5 with ``CORE_RESET`` at 1, before alive rises
``read_array_beats_busy_only``              ``ARRAY_BEATS`` 3 with ``CORE_RESET`` at 1, before alive rises
``read_sat_count_busy_only``                ``SAT_COUNT`` 16 with ``CORE_RESET`` at 1, before alive rises
``counts_clear_in_reset``                   ``ACCUM_CYCLES`` 0 after alive falls, before ``CORE_RESET`` is 1
``counts_clear_once_alive_falls``           ``ACCUM_CYCLES`` 0 after alive falls, before ``CORE_RESET`` is 1
``sat_count_clear_in_reset``                ``SAT_COUNT`` 0 after alive falls, before ``CORE_RESET`` is 1
``counts_no_clear_out_of_reset``            ``ACCUM_CYCLES`` 1 in the first access after ``CORE_RESET`` falls
``sat_count_no_clear_out_of_reset``         ``SAT_COUNT`` 16 in a later access after ``CORE_RESET`` falls
``accumulating_held``                       ``ACCUM_CYCLES`` 38, expected 1, after the mid-accumulation reset
==========================================  ================================================================

Each mutant also failed ``reset_both``. ``make npu_cluster_eco-mutants-bad``
shows the target failing on a comment change, which the bench cannot see,
and on a mutant that does not build.

Drawn mutants and coverage
--------------------------

The ECO configuration's own checks ran on the same copy in 8 minutes 45
seconds on 4 cores::

    signoff run signoff/npu_cluster_eco.toml --only mutants,coverage -j 4

=================  ==========================  =========
Check              Result                      Bar
=================  ==========================  =========
Mutants, all       28 of 30 caught (93.3%)     85%
Mutants, control   19 of 20 caught (95.0%)     70%
Lines              1,313 of 1,318 (99.6%)      90%
Branches           603 of 607 (99.3%)          90%
=================  ==========================  =========

The three survivors are survivors 14, 18 and 105 of run
``npu_cluster-mutants-1``, in the tile and the sequencer, which the ECO does
not touch. No mutant fell in the ECO's lines of ``layer_control`` or
``apb_registers`` in this draw.

Not checked
-----------

The model takes the edge at which the core enters reset from the RTL's reset
pipeline, because the interface guide gives only the release's edges
(Kamacite-NPU interfaces, Cluster top, Resets), and the guide still gives
release 2.0's counter behaviour at a core reset. The one-beat blocks leave
``ACCUM_CYCLES`` equal to ``ARRAY_BEATS``, so a swap of the two registers
would not be seen by this test. Only resets of the idle core are checked read
by read. The test ran on RTL only, with ideal clocks and every event at least
20 ps from the edge that samples it.
