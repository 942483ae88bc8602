Cluster top mutants, run 1
==========================

This run drew the mutants of the cluster top against the top bench at commit
``9fdfb35``, with the bench unchanged. It ran the command of ``make
ci-mutants-npu_cluster`` on 4 cores::

    signoff run signoff/npu_cluster.toml --only mutants -j 4

It passed both bars in 9 minutes 20 seconds and left four survivors. Each was
then worked through against the interface guide (Kamacite-NPU interfaces) to
find a port-visible behaviour that the guide specifies and that the mutant
changes. None was found, so the bench was left as it is. The reasons follow,
with the simulations that were run by hand on mutated copies of the RTL.

Report lines
------------

::

    PASS  mutants      2 of 2 items passed, 557 s
            note: survivor 14 (all): rtl/tile/mac_tile.sv:81: u_tile_2.stage_enable[7] stuck at 1
            note: survivor 18 (all): rtl/top/conv_sequencer.sv:97: bit 5 of the value after 'if (!reset_n) begin' inverted, in the logic of u_sequencer.blocks_left
            note: survivor 90 (control): rtl/common/reset_synchronizer.sv:15: u_core_reset_sync.stage_1 is never reset
            note: survivor 105 (control): rtl/top/conv_sequencer.sv:84: u_control.stop stuck at 0 in '~stop', in the logic of u_sequencer.issue

==================  ===========  ========  =========
Draw                Caught       Result    Bar
==================  ===========  ========  =========
All modules         28 of 30     93.3%     85%
Control logic       18 of 20     90.0%     70%
==================  ===========  ========  =========

No mutant was replaced by a proof in this draw, so all four stood as
survivors.

Survivors
---------

==========  ====================================  ==========================================
Survivor    Effect inside                         Seen at a port
==========  ====================================  ==========================================
14          Delay rank of tile 2 loads in every   never
            cycle
18          ``blocks_left`` resets to 32          never
90          Core leaves reset one edge early      only at ``STATUS.CORE_RESET``, at an
                                                  ``apb_clk`` edge that the guide leaves open
105         Sequencer issues after an error       never
==========  ====================================  ==========================================

Survivor 14 holds the clock gate of the tile's delay rank (``delayed``) open,
so the rank loads ``column_result`` in every cycle. The output rank loads
``delayed`` only at an edge with ``valid[7]`` and ``reset_q`` at 1, and
``valid[7]`` is 1 only after an edge at which ``valid[6]`` and ``reset_q``
were both 1. At that edge the real enable is also 1 and loads the same
``column_result``. The output rank therefore takes the same value at every
load, and ``psum_data`` and ``psum_valid`` are those of the real tile. The
extra loads cost power only, like survivor 93 of the tile's own draw.

Survivor 18 resets ``blocks_left`` to 32 instead of 0. The register is read
only through ``last_block``, which is used only in a cycle that issues, and
issuing needs ``active``. A reset clears ``active``, and only ``start`` sets
it again, in the same cycle in which ``start`` loads ``blocks_left`` with NB
minus 1. The reset value is therefore overwritten before it is read. A core
reset in mid-layer followed by a layer whose NB differs in bit 5 starts that
layer from NB minus 1 in both designs.

Survivor 105 lets the sequencer issue while ``stop`` is 1. ``stop`` is the
core's error level, which rises only as the core enters its error state and
stays until a core reset. In that state the load engine dispatches nothing and
``dma_ld_ready`` is 0, the store buffer refuses every new beat and drops one
that waits behind the beat on the link, the counters behind ``ACCUM_CYCLES``
and ``ARRAY_BEATS`` are frozen, and ``STATUS`` shows the busy, error and code
that were set on entry. The extra beats reach the tiles, the partial-sum banks
and possibly the drain, but no port. The core reset then clears every pipeline
that they touched. What it leaves is memory contents. The partial-sum banks
are written by the write-only pass (g, 0, 0) of fill 0 before any sum of the
next layer is read, the tiles' weight sets are written only by weight beats,
which the weight feeder stops on the error, and a new layer loads a whole
weight set before its first swap. The activation and weight banks are written
only by the load engine.

Survivor 90 leaves the first stage of the core's reset synchronizer
unreset. With ``core_clk`` running during the reset that stage holds 1, so
the second stage rises at the first edge after ``core_rst_n`` rises instead
of the second, and the core's logic leaves reset at the third edge instead of
the fourth. The guide fixes both edges (Kamacite-NPU interfaces, Cluster top,
Resets), but neither can be seen at the DMA ports. ``dma_ld_ready`` and
``dma_st_valid`` are also held at 0 by the core's own logic, which stays idle
until a layer starts, and a layer can only start through the APB crossing.
The one port that shows the edge is ``STATUS.CORE_RESET``. It is taken from
``u_control.alive``, which rises one edge after the core's logic leaves reset,
through a two-flop synchronizer on ``apb_clk``. The guide says only that
``CORE_RESET`` is 1 "while the core is in reset, as seen through the
synchronizer", which does not fix the ``apb_clk`` edge at which it falls. A
design in which ``CORE_RESET`` follows the core's reset directly, without
the extra register, would give the mutant's timing exactly and still meet the
guide. A bench written from the guide as it stands cannot reject the mutant.

To make it testable, the guide's Resets section would need a sentence such
as:

    An access samples ``STATUS`` at the rising edge of ``apb_clk`` that ends
    the first cycle of its access phase. ``CORE_RESET`` reads 0 in an access
    sampled at or after the third rising edge of ``apb_clk`` that follows the
    fifth rising edge of ``core_clk`` after ``core_rst_n`` rises, and reads 1
    in one sampled before it.

In silicon the synchronizer can resolve one ``apb_clk`` edge later, so the
sentence would describe simulation with ideal clocks. With it, a case in the
``reset_core`` run would release ``core_rst_n`` where an ``apb_clk`` edge lies
between the fourth and fifth ``core_clk`` edges after the release, and check
the reads sampled on either side of that edge.

Simulation of the mutants
-------------------------

Each mutant was written into a copy of the RTL outside the repository, and the
11 runs of the top bench were run on it in the sign-off's simulator, with a
module bound into ``npu_cluster`` that printed the APB and DMA outputs and
``irq`` at every rising edge of both clocks (``dma_st_data`` in cycles with
``dma_st_valid`` at 1). All 44 runs ended ``BENCH PASS``, and every port trace
was identical to that of the real RTL, cycle for cycle.

Binding a counter into the real RTL showed which runs reach each mutant's
condition:

==========  ==========================================  ===========================================
Survivor    Condition counted                           Runs that reach it
==========  ==========================================  ===========================================
14          a beat at stage 6 dropped by a reset, or    ``reset_core`` (3 and 2,852),
            an idle cycle with ``column_result``        ``reset_both`` (1 and 1,010)
            unlike ``delayed``
18          a core reset                                every run, at its power-up reset
90          a release of ``core_rst_n``                 every run, at its power-up reset
105         a cycle that would issue under ``stop``     none at the listed seeds
==========  ==========================================  ===========================================

The ``errors`` run at seed 6 never raises the error while a pass is in
progress, so it does not reach survivor 105. Seeds 11, 13, 16, 17, 20, 21,
23, 24, 26 and 28 of the same run do (600 to 1,400 such cycles each). At
seeds 11, 16, 17 and 23 the mutant's port traces were again identical to the
real RTL's, through the core reset and the layers that follow it.

For survivor 90 a separate testbench released ``core_rst_n`` at 100 offsets
after an ``apb_clk`` edge (0.01 to 4.96 ns in steps of 0.05 ns) and read
``STATUS`` with its sample at the second to sixth ``apb_clk`` edge, 500 reads
in all. Against the sentence proposed above, the real RTL differed in 0 reads
and the mutant in 19. Each of the 19 read ``CORE_RESET`` as 0 one ``apb_clk``
edge early, at offsets where the fourth and fifth ``core_clk`` edges after the
release lie on either side of an ``apb_clk`` edge. The probe gave the same
results in the project's simulator and in the one that the sign-off's bench
check uses.

Proofs
------

Two of the arguments were also proved by k-induction in SymbiYosys (smtbmc
with z3, depth 4), each on a miter run by hand.

- Survivor 18: the sequencer and its mutant side by side, each with its state
  brought out to ports, from equal start states and with every input free.
  The outputs stay equal, with the invariant that all state but
  ``blocks_left`` is equal and ``blocks_left`` is equal while ``active`` is
  1.
- Survivor 14: the tile's valid pipeline and its two last ranks, transcribed
  with the clock gates taken as enables and ``column_result`` free in every
  cycle, beside the mutant's ranks. ``psum_data`` stays equal, with the
  invariant that ``delayed`` is equal while ``valid[7]`` is 1.

Each miter failed, as it should, on a copy with a visible change (the
sequencer issuing under ``stop``, and the output rank loading without
``reset_q``).

Other checks of the same commit
-------------------------------

==============================  ======================================  =========
Target                          Result                                  Time
==============================  ======================================  =========
``ci-bench-npu_cluster``        11 of 11 runs pass, 15 of 15 items      31 s
``ci-coverage-npu_cluster``     lines 99.6% (1,293 of 1,298),           46 s
                                branches 99.3% (594 of 598)
``ci-mutants-npu_cluster``      28 of 30 and 18 of 20 caught            557 s
==============================  ======================================  =========

In the bench check, the simulator's conversion took 11 seconds and the C++
build about 13. The runs went side by side, and each took 0.3 to 2.5 seconds
(``reset_apb`` is the longest, at 76 us of simulated time).

Not checked
-----------

The argument for survivor 105 was not proved formally, and the proof for
survivor 14 rests on a transcription of the tile's last ranks. The simulations
show only that the runs tried do not tell the mutants from the real RTL. The
mutated copies, the trace module, the reset probe and the miters were not
kept.

The bench's ``errors`` run at its listed seed leaves an error in the middle of
a pass untried, so what the guide specifies after such an error (Kamacite-NPU
interfaces, Cluster top, Load link errors) rests on seeds that are not in the
list. Seed 11 as a twelfth run would try it, at the cost of the bench's last
free run, and only as long as the layer's timing stays as it is, because the
bench cannot see whether a pass is in progress.

Later
-----

The interface guide now states when ``STATUS.CORE_RESET`` reads 0 after a
core reset (Kamacite-NPU interfaces, Resets), and the ``reset_core`` run
checks it over 300 releases (commit ``11ec1db``). A copy of the RTL with
``u_core_reset_sync.stage_1`` never reset gave 18 wrong reads there. The
top's whole sign-off at commit ``7f83c80`` drew survivors 14, 18 and 105
only. The new ``errors`` run at seed 11 reaches survivor 105's condition, a
load link error while a pass is in progress, which still changes nothing at
the ports.
