Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault that was shown with a failing case, the fix
that the plan took, and the test or run that covers it. A second reading of
the plan added the rows S1 to S4, a reading of the ECO of release 1.2
added E1 and E2, and a reading of the plan of release 2.0 (the respin with
``SAT_COUNT`` in the RTL and spare cells) added P1 to P5. That release's own
change, the spare cells and the global route stage's repair on failing
paths, was read by one reviewer who had no part in it, which added Q1 to Q6.
The plan of release 2.1's metal-only ECO was reviewed before it was written
down, which added T1 to T5, and the plan as written (behaviour, pin edits and
ECO stage) was read before the release's layout was signed off by one
reviewer who had no part in it, which added the rows from U1. The plan of
release 3.0 (the counter change folded into the RTL and the top laid out
again with no global route overflow) was reviewed before it was written
down, which added V1 to V5, and the plan as written, with its trial
layouts, was read by one reviewer with no part in it before the release
build of the top, which added W1 to W7. The mends of three faults of the
top's RTL in release 3.1 (``DONE`` after an APB reset, a load beat taken
after error code 2, and ``ERROR_CODE`` cleared ahead of ``ERROR``) were read
by one reviewer with no part in them while the first development layout of
the mended RTL ran, which added X1 to X3. Their fixes changed the RTL before
the layout that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 16-pass block of 2,048 accumulators is drained by 4 lanes in 512
       cycles while the banks' read ports are needed for accumulation, so the
       layer runs at 80% of the array's rate. A throughput figure that stops at
       the last accumulation write hides it.
     - high
     - The next block's first pass waits until the drain has read every sum.
       ``macs_per_cycle`` measures accumulation, ``layer_macs_per_cycle`` the
       whole layer, and the plan states the drain's cost.
     - Top bench ``workload`` run (both figures, every stored value compared)
   * - R2
     - Group norm over 10 channels x 4,096 pixels, layer norm over 320
       channels and softmax over 4,096 keys span many blocks, so per-block
       statistics are wrong.
     - high
     - Softmax, layer norm and group norm are vector layers over a tensor
       loaded in reduction order, in two sweeps.
     - Top bench ``vector`` run, with reductions longer than a bank
   * - R3
     - With no activation reuse, activation refills and weight beats on one
       write path stretch a 128-cycle pass to 160 cycles (80%).
     - high
     - Separate write paths for activation and weight beats, and blocks of 64
       pixels x 2 groups.
     - Top bench ``workload`` run, 1 x 1 layer
   * - R4
     - A reload right after a swap changes the exponent of products still in
       the pipeline by 16^de.
     - medium
     - Weights are read only in the first multiplier stage, the sign and shift
       travel with each product, and a released set is written from the
       second cycle after its swap.
     - Tile bench ``swaps`` run (reload at the earliest cycle, exponents that
       differ between passes), top bench ``formats`` run
   * - R5
     - An INT13 lane stored little-endian puts the low byte in the even row,
       which the plan had taken as the high part.
     - medium
     - Row r takes byte r; the even row is the unsigned low byte, the odd row
       the signed bits 12 to 8, and bits 15 to 13 are ignored.
     - Tile bench ``extremes`` run, top bench ``formats`` run (INT13 extremes,
       bits 15 to 13 set)
   * - R6
     - No ASAP7 scan flop has an asynchronous reset, so asynchronously reset
       registers stay out of every chain or a shifted 0 clears the chain.
     - high
     - Only synchronizer flops reset asynchronously; the synchronizers are
       bypassed in ``test_mode`` and stay out of the chains.
     - Scan shift simulation through every chain, four-state reset
       simulation
   * - R7
     - A core reset in mid-load desynchronizes the unframed load stream and
       ends a store packet without ``dma_st_last``.
     - high
     - ``dma_ld_last`` marks the end of the load program and a mismatch is an
       error; ready and valid fall at once on reset; the SoC resets both DMA
       channels with the core.
     - Top bench ``reset_core`` and ``errors`` runs
   * - R8
     - An APB reset during the start handshake clears the descriptor while the
       core already holds the request.
     - high
     - Descriptor registers have no reset; no new request until the
       synchronized acknowledge is low; a start that the core has seen runs as
       programmed.
     - Top bench ``reset_apb`` run (reset in each cycle of the crossing)
   * - R9
     - A 16-pixel pass is shorter than the 32-cycle reload, so a swap would
       activate half-loaded weights.
     - medium
     - A swap waits until all eight shadow sets are loaded.
     - Top bench ``short_blocks`` run (16, 8, 4 and 1 pixels)
   * - R10
     - The hub's 12 mW of banks and 5 mW of registers read about 2.2% of drop
       against a 2% top share.
     - high
     - 0.5% inside the tile and 2.5% at the top; bumps as points over their
       pads on the M9 straps.
     - ir check at both levels
   * - R11
     - 800 ps per stage is about 50 ps too generous once scan flops and the
       clock branches between levels are counted, and a stock tree clocked a
       block's registers 85 ps late.
     - medium
     - 750 ps per stage; the top's tree clocks each tile pin early by the
       tile's insertion delay.
     - Placed timing at SS at both levels, flat timing script
   * - S1
     - Softmax over 256 rows of 256 scores spans 16 banks; loading the tensor
       once for each sweep leaves one set of statistics for all rows.
     - high
     - Both sweeps of a reduction finish before the next starts; a reduction
       that fits a bank is loaded once, a longer one twice in succession.
     - Top bench ``vector`` run (several reductions, some longer than a bank)
   * - S2
     - A core reset while the acknowledge is still crossing to ``apb_clk``
       leaves the request high, and the core restarts the aborted layer.
     - high
     - The core's reset state is synchronized into ``apb_clk``, which
       withdraws the request; after reset the core needs the request low
       before it takes one.
     - Top bench ``reset_core`` run (reset during the handshake)
   * - S3
     - With store back-pressure the drain stops, while a next pass that
       started at the planned overlap point overwrites undrained sums.
     - high
     - No overlap: the next block's first pass starts only after the drain's
       last read.
     - Top bench ``backpressure`` run (long store stalls during a drain)
   * - S4
     - A misplaced ``dma_ld_last`` had no defined outcome and could hang or
       misalign the next layer.
     - medium
     - A mismatch stops the layer, holds load ready low, starts no further
       store beat, and keeps busy and error set until a core reset.
     - Top bench ``errors`` run
   * - E1
     - Release 1.2's ``SAT_COUNT``: a core reset while the core is idle
       clears the count about two ``core_clk`` cycles after ``core_rst_n``
       falls, before ``STATUS.CORE_RESET`` can read 1, so a read sampled
       then loads a changing 32-bit value although ``STATUS.BUSY`` is 0.
       ``ACCUM_CYCLES`` and ``ARRAY_BEATS`` of release 1.1 have the same
       window.
     - medium
     - Releases 1.2 and 2.0 specified a read in that window as undefined.
       Release 2.1 fixed it by a metal-only ECO on release 2.0's top, and
       release 3.0 carries the fix in the RTL: ``layer_control`` holds the
       counters through a core reset and clears them in the core's first
       cycle out of it, while ``alive`` is still 0, and ``apb_registers``
       reads them as 0 while ``STATUS.BUSY`` or ``STATUS.CORE_RESET`` is 1
       (Kamacite-NPU interfaces, Counters at a core reset; plan, Counters at
       a core reset).
     - The window test of the top bench's ``reset_core`` run and, at a slow
       ``core_clk``, its ``reset_both`` run: 24 resets of the idle core and
       12 during a layer, every read checked against the model. Of the hand
       mutants of ``make npu_cluster-counter-mutants``, the two that clear
       the counters during the reset as release 2.0 did fail both runs.
   * - E2
     - The plan defined ``SAT_COUNT``'s read register only by when it loads
       the count, which leaves open what a later read, a read while busy
       and an APB reset return through the OR at ``apb_prdata``.
     - medium
     - The plan states that the register takes a new value at every
       access's sample edge (the count for a read of ``0x018`` with
       ``STATUS.BUSY`` at 0, otherwise 0), returns to 0 in the cycle after
       ``apb_pready``, is cleared by ``apb_rst_n``, and decodes the word
       address as the multiplexer does.
     - Top bench (from release 2.0 in ``tb/``): ``SAT_COUNT`` read while
       busy, the reads of other registers after every layer, and the first
       access after an APB reset
   * - P1
     - Spare scan flops with tied clock pins stop the flow's constraint
       check at the clock tree stage on unclocked register pins, and spare
       flops off the chains fail both floorplan checks and the scan shift
       check, which count every scan flop.
     - high
     - The spare flops are clocked by the tree like every register, and the
       checks that count scan flops leave those with the spare prefix to
       the spare check.
     - The spare check and its bad cases (``make check-spares``,
       ``make check-spares-bad``), and both floorplan checks and the scan
       shift check on the final DEFs of release 2.0
   * - P2
     - The pin placer moves a pin group within its span with every new
       netlist, and the respin's top netlist is new, so the load link, APB,
       clock and test groups could move and the SoC's wiring of release 1.2
       would no longer land.
     - high
     - Every pin group's span is set to exactly the group's place in
       release 1.2, as the store link's already was.
     - The hand-off pin tables unchanged byte for byte
       (``make pin-tables-check`` in ``make handoff``); the floorplan of
       the folded RTL has all 496 signal pins where release 1.2 has them
   * - P3
     - With ``SAT_COUNT`` in ``rtl/``, the landing checks would still apply
       the ECO's RTL patch to a copy, which fails, and the hand-off would
       name the ECO's build, whose rules would be gone.
     - medium
     - The fold and the retirement of the ECO's files, rules and hand-off
       source are one commit.
     - The landing checks on the fold's commit, and ``make handoff`` on the
       respin's build
   * - P4
     - The channels and the rows along them hold taps and end caps from the
       floorplan on, about 80 um from the hub's logic, so a 25 um rule on
       every standard cell and a rule of no cell but repeaters in a channel
       both fail on them.
     - medium
     - Both rules cover logic cells only. Taps, end caps, fillers and the
       channels' repeaters are left out.
     - The spare check and the top's floorplan check at every stage
       (``make npu_cluster-check-stages``)
   * - P5
     - The ECO's crossing entry for ``SAT_COUNT`` names its ``eco_``
       register, which the respin's netlist does not have, so the crossings
       check fails on an unmatched name.
     - low
     - The top's configuration names ``u_control.saturation_count``.
     - The crossings check of the respin's sign-off
   * - Q1
     - The global route stage's new second repair calls the channel
       legalization with a margin variable that the channel change had
       removed, so the stage on the merged flow stops with a Tcl error
       before its second route.
     - high
     - The call takes the placed channels alone, as the first one does.
     - The global route stage of release 2.0's development build
   * - Q2
     - Each group's two spare flops took the clock of the one register
       nearest its site, so 33 of 37 groups at the top were on
       ``core_clk``, and 517 of the 913 ``apb_clk`` registers lay more
       than 25 um from a spare flop on their own clock (worst
       ``u_apb.vector_param[0]``, 130 um). A metal-only fix in the APB
       registers would find only ``core_clk`` flops.
     - medium
     - The second flop of a group takes the other clock where a register
       of it lies within 21 um of the site, and the spare check holds every
       register within 25 um of a group with a flop on its own clock.
     - ``make check-spares`` on release 2.0's final DEFs, and its bad case
       with the APB side's spare flops moved to ``core_clk``
       (``make check-spares-bad``)
   * - Q3
     - The spare check holds every cell named ``spare_`` to the rules of an
       unused spare (inputs tied, outputs open, not moved), so it refuses
       every DEF in which a metal-only change has used a spare.
     - low
     - The check takes the change's pin edit list. It holds each listed
       spare pin to its new net, the used spares' other inputs to their tie
       nets, and every other spare to the rules of an unused one.
     - ``make check-spares-bad`` on the build's final top DEF, in which
       the case script finds a spare buffer and a logic net near it and
       puts the buffer in front of one load by a pin edit list of its
       own. The DEF passes with the list, and fails without it, with the
       buffer's input back on its tie net, and with an unused spare of the
       group on the net
   * - Q4
     - The built spare results came from a version of the spare script that
       no commit held, and the spare check had not run on the top.
     - low
     - The script is committed, and both levels were built again from the
       commits and checked.
     - ``make check-spares`` on release 2.0's development and clean builds
   * - Q5
     - The settings cited a plan section on spare cells, and the tools notes
       a run record, that did not exist yet, and the pending row still gave
       the overflow of an older placement.
     - low
     - The plan's section Spare cells, the spare table of the integration
       notes and the run record ``npu_cluster-grt-5`` are written, and the
       pending row follows the build.
     - Reading of the documents at release 2.0
   * - Q6
     - The global route change's figures for three placements had no kept
       builds for two of them, and its SLVT share fell partly because hold
       buffers joined the count (5,499 to 5,527 SLVT cells on seed 1).
     - low
     - The three placements were run again with the change through the
       global route, and the record gives the counts with the shares.
     - Run ``npu_cluster-grt-5``
   * - T1
     - The router's netlist take-over of release 1.2 builds new cells near
       the loads, sweeps unloaded gates and turns scan flops back into plain
       flops from a resynthesized netlist, and a spare with tied inputs
       matches no net of the new netlist, so a spare-only change fails the
       goals of no cell added, removed or resized.
     - high
     - The ECO stage applies a committed list of pin edits by database
       calls, frees only the spares and tie nets that it touches, and runs
       no netlist import, legalization, repair or filler step.
     - ``[frozen]`` with ``base_layers`` and the goals of the ECO's
       sign-off (0 cells added, removed, moved or resized), and
       ``make npu_cluster_eco-check-spares`` with the pin edit list
   * - T2
     - The router moves neighbouring nets and clock trunks even when they
       are fixed, and the top signs off with 9.7 ps of hold at FF, so a moved
       trunk could fail an unrelated path that a metal-only change cannot
       repair.
     - high
     - The 22 nets of the pin edits are routed alone in a scratch session
       with every other net held as special wiring, and spliced into the
       edited DEF. The goal on ``nets_rerouted`` is exactly 22, and the plan
       names the paths near the changed nets and the spare for each.
     - The ``nets_rerouted`` goal and the slack check at every corner and
       mode of the ECO's sign-off
   * - T3
     - A mutant that drops the ``CORE_RESET`` term from a counter's read
       survives a test that stops once ``CORE_RESET`` reads 1, since every
       later read returns 0 anyway.
     - medium
     - After a layer that leaves every counter non-zero, the test reads
       each counter in the window, while ``CORE_RESET`` is 1 (after the
       core's first cycle out of reset among them) and in the first access
       after it falls. Release 3.0 adds resets during a layer, in which
       ``BUSY`` falls while ``CORE_RESET`` is 1 and the counters still hold
       the layer's counts, and resets in which ``ACCUM_CYCLES`` differs from
       ``ARRAY_BEATS``. The hand mutants include the dropped term, the old
       clear during the reset and a swap of the two reads.
     - The top bench's ``reset_core`` and ``reset_both`` runs, and
       ``make npu_cluster-counter-mutants`` (10 of 10 caught) with its bad
       cases in ``make npu_cluster-counter-mutants-bad``
   * - T4
     - The top's design file lists 12 runs and the design check allows
       twelve, so a new run for the window fails the ECO configuration's
       design and bench checks.
     - medium
     - The window test goes into the ``reset_core`` run, and one other
       reset run takes another clock ratio set inside the run. The resets
       during a layer of release 3.0 join the same two runs.
     - The design and bench checks of the top's configuration (CI and
       sign-off)
   * - T5
     - A project script that refuses a shape changed below M1 would repeat
       what ``[frozen]`` already judges.
     - low
     - The release record lists the GDS layers that differ as a figure of
       the change's cost in masks, with no verdict of its own.
     - ``[frozen]`` in the ECO's sign-off; the layer table of the release
       record
   * - U1
     - With ``core_clk`` stopped while ``core_rst_n`` is low for 20 core
       periods, the reset pipeline takes the reset only once the clock
       starts, ``alive`` is low for about 1.9 ns, less than an ``apb_clk``
       cycle, and the counters clear while ``BUSY`` and ``CORE_RESET`` both
       read 0 (30 of 30 such resets in simulation, on release 2.0's and
       2.1's RTL). Power-up has the same gap until ``core_clk`` has run.
     - medium
     - The interface states that both clocks must run while ``core_rst_n``
       is low (16 rising edges of ``core_clk`` and 4 of ``apb_clk``, at
       power-up too), that a read after power-up is undefined until
       ``CORE_RESET`` has read 1 once, and what a stopped clock leaves; the
       integration notes qualify their sentence.
     - An assertion of the top bench counts the rising edges of both
       clocks while ``core_rst_n`` is low and fails a core reset, at
       power-up too, with fewer than 16 of ``core_clk`` or 4 of
       ``apb_clk``. ``make npu_cluster-bench-short-reset-bad`` sees it fail
       on core resets of 12 cycles (14 and 3 edges at power-up). A stopped
       clock is not simulated.
   * - U2
     - The ECO stage and ``[frozen]`` both start from whatever make rebuilt
       in ``build/npu_cluster/final``, so a rebuilt base with a moved cell
       but the same net names would pass the pin edits' old-net checks and
       ``[frozen]`` against itself.
     - medium
     - ``eco/base.md5`` holds the digests of release 2.0's final DEFs of
       both levels, and the edit step refuses a base that differs. The
       merged GDS files carry a date, so only the DEFs are held.
     - ``make npu_cluster_eco-stage-bad``: a copy of the base top with one
       spare cell moved one site is refused for its digest
   * - U3
     - ``[frozen]`` held only the layers above M7, so a change to another
       net on M1 to M7, a supply strap shortened on M5 for one, passed it
       and was caught only by the count of rerouted nets.
     - low
     - ``layers`` holds every layer from M1 to the pads, and ``except``
       names the 22 nets of the pin edits, with its reason.
     - ``frozen`` in the ECO's sign-off (23 items, each changed layer's
       count of allowed changes in its notes)
   * - U4
     - The stage could finish on faults that only sign-off would see: the
       splice took a scratch layout whose routes name a via that the edited
       DEF does not define, the route step counts markers but not open pins,
       and the scratch session has none of the route stage's steering
       obstructions.
     - low
     - The splice refuses a scratch layout whose via definitions differ
       from the edited DEF's. The open pins and the obstructions are left
       to sign-off's routing and DRC checks; this change's wires lie 0.85 um
       or more from the nearest tile (README, Open).
     - ``make npu_cluster_eco-stage-bad``: a scratch layout with a renamed
       via is refused
   * - U5
     - The plan named three spare tie nets among the 22 (there are four),
       its timing table left out two rerouted nets, and the interface said
       that a read after a reset during a layer returns the cut-off counts,
       which the start request's withdrawal prevents but after an APB reset.
     - low
     - Mended in the plan and the interface.
     - Reading of the documents at release 2.1
   * - V1
     - The respin's spare siting and tree mend would go into files that the
       tile's stages also read (the shared spare script and the router hook),
       so the tile's DEF, views and the top's timing would change, and the
       only digest check (the ECO's, DEFs only) left with the ECO.
     - high
     - The top's changes are in its own scripts and settings (its clustering
       bounds by ``set_cts_config``); the tile's final DEF, netlist, SPEF and
       views are held by ``flow/mac_tile/final.md5``, checked before the top's
       floorplan and in ``make signoff``.
     - ``make mac_tile-check-digests`` and its bad case ``mac_tile-check-
       digests-bad`` (one cell moved one site)
   * - V2
     - The outline table gives each layer's space to each edge, which follows
       the layout, so a respun top fails ``outline-tables-check`` if the table
       is to stay byte for byte.
     - high
     - The pin table stays byte for byte; the outline table is written again
       from the respun GDS and committed, and the integration notes say which
       spaces changed.
     - ``make outline-tables-check`` in the hand-off of the release build
   * - V3
     - ``check-spares-bad`` read the ECO's pin-edit list and expected release
       2.0's names, so with the ECO gone its listed cases ran on an empty name
       and ``make checks`` failed.
     - medium
     - The case script chooses a spare buffer and a logic net driven near it
       by query on the build's final top, writes its own pin-edit list and
       expects messages built from that choice; it fails when nothing can be
       chosen.
     - ``make check-spares-bad`` in ``make checks``
   * - V4
     - The top's configuration described the counters' crossings as before the
       fold (gated by the busy synchronizer alone).
     - medium
     - Both counter entries of the ECO's configuration, gated by the busy and
       the alive synchronizers with their reasons, are in
       ``signoff/npu_cluster.toml``.
     - The crossings check of the respin's sign-off
   * - V5
     - Re-siting the spares alone aims at a cause that the records rule out
       (the flow without spares still overflowed), and a site chosen for low
       demand lies at the rim of its reach, so the final spare check could
       fail after the whole flow.
     - medium
     - Each named cause got its own change, judged on three placements beside
       a control without spares; demand-chosen sites reach their cells within
       20 um, and the place stage checks the reach on the legalized groups.
     - Run ``npu_cluster-route-6`` (attempts table), the place stage's reach
       line and ``make check-spares`` on the final DEF
   * - W1
     - The spare siting's trial route left 1.1 million guides and its gcell
       grid in the placed database, and two controls with the same cells in
       the same places ended with different hold buffers and edges, so the
       table could credit the siting with a change it did not make.
     - high
     - The guides and the grid are dropped once the map is read. A trial route
       run and dropped on one placement left its control's clock tree stage
       unchanged (410 buffers, 2,746 hold buffers), so the controls differ by
       the spares created and removed before them. The plan states that spread
       and reads the table for where the edges lie, not for differences of a
       few edges.
     - The place stage's line on the dropped guides; the plan's Layout of the
       top, Global route
   * - W2
     - Zero overflow was not shown for the kept flow at the flow's own thread
       count, and the limit of 0 makes a build stop on a draw that overflows.
     - high
     - The flow's own draw at 8 threads, the build's count (which the tile's
       digests need too), ends with 3 edges in the south band under
       ``u_tile_0``, and the two other draws with none. The pending row
       ``npu_cluster-grt`` stays with that figure and cause, and the stage
       lets 3 pass.
     - The global route of the development build and of ``make npu_cluster-
       draws``, and the clean ``make signoff``
   * - W3
     - The clustering argument added to the shared router hook changed the
       tile's stage keys, so every build reran the tile's clock tree and
       views, and the digests left out the views that the top reads.
     - medium
     - The hook is release 2.0's again and the top sets its bounds by
       ``set_cts_config``; the views are added to the digests (the GDS holds
       the merge's date and is left out).
     - ``make mac_tile-check-digests`` (seven files) and its bad case
   * - W4
     - The plan quoted the tree figures of an earlier trial and said the count
       of 32 binds, while the span of 20 um binds (13 registers a leaf on
       average) and the kept flow's tree is 755 to 816 buffers with 11 levels.
     - medium
     - The plan gives the kept flow's figures and names the span as the
       binding bound, and the record gives the tree's cost in hold buffers.
     - The release record's tree table on three placements
   * - W5
     - A skew bound of 60 ps was not checked against sign-off's port skew and
       hold, and the trees' own skew read 37 to 40 ps, not 20 to 33.
     - medium
     - With the leaf bounds the bound of 30, 40 or 60 ps gave trees within 7%,
       so it stays at release 2.0's 30 ps.
     - The clocks and slack checks of the respin's sign-off, and flat timing
       with every tile copy
   * - W6
     - The banks move inside the hub and the tree and hold buffers grow, which
       changes the drawn supply grid over the hub and the hub's drop (2.23% of
       2.5% at release 2.0, at bank 0), and the global route then keeps M5 off
       the pin columns of 6 SRAMs, not 8.
     - medium
     - The plan says that the drawn grid changes with the banks; M5 is left
       open only where an M5 strap already covers a pin column.
     - The ir, drc and routing checks of the respin's sign-off, and the
       outline table written again
   * - W7
     - The budget's 4.8 um was the group's spread about its centre, not the
       move of the centre off its site, which is what the reach budget needs;
       the place stage and the spare check also take the channels from two
       derivations.
     - low
     - The place stage reports the largest move of a centre off its site (1.3
       um on the flow's draw). The two derivations of the channels stay apart
       on purpose, so that a fault in the flow's is not shared by the check.
     - The place stage's log and ``make check-spares`` on the final DEF
   * - X1
     - A core reset that reaches the core just after its busy level falls at
       the end of a layer cleared the finished level 57 to 189 ps before the
       APB side sampled it in the cycle after its synchronized busy level
       fell, so ``DONE``'s register could go metastable, while the crossing
       entry said that the level held until the next start.
     - medium
     - The finished level holds through a core reset and clears in the
       core's first cycle out of it, while ``alive`` is 0, like the counters;
       it is set while the core is in its acknowledge state, no later than
       its busy level falls. The crossing entry says so.
     - The crossings check of the top's sign-off, and the top bench's
       ``reset_core`` and ``reset_apb`` runs
   * - X2
     - A core reset within about 12 ns of the core's error level rising
       cleared the core's code before the APB side loaded it as its
       synchronized error level rose, so ``STATUS`` read ``ERROR`` 1 with code
       0 (92 of 300 trials in a scratch simulation), as release 3.0 also did.
     - low
     - The core's error code holds through a core reset and clears in the
       core's first cycle out of it.
     - The crossings check of the top's sign-off, and the top bench's
       ``errors`` runs
   * - X3
     - An APB reset during a layer whose busy level falls at the edge at
       which the APB side leaves the reset: the registered busy level is held
       at 0 until then, so ``DONE`` is never set, while the guide left
       ``DONE`` free only for a last store beat that left while ``apb_rst_n``
       was low.
     - low
     - The guide leaves ``DONE`` free for a last store beat that leaves from
       20 ``apb_clk`` cycles before an assertion until the APB side has left
       the reset.
     - The guide (APB registers); the top bench's ``reset_apb`` run checks
       ``DONE`` after APB resets that end well before the layer does
