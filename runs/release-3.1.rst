Release 3.1
===========

Release 3.1 is commit ``4ab6dce``. It mends three faults of the top's
RTL and lays out the top again on release 2.0's tile, which the tile's
digests hold. The faults, each shown at the cluster's ports at the rated
clocks on release 3.0's RTL:

- A layer that ran through an APB reset never set ``DONE``. The reset
  cleared the start request, so the core's acknowledge was a one-cycle pulse
  that the APB side seldom saw, and the set term needed the request anyway.
- After a program's last beat without ``dma_ld_last`` (error code 2) the
  load link took one beat of the next program, 4 to about 40 cycles later,
  because the load engine compared the flag only as the beat left its input
  buffer.
- At a core reset from the error state ``STATUS`` read ``ERROR`` 1 with
  code 0 for one or two reads, because ``ERROR_CODE`` followed the core's
  code in every cycle of the error state and cleared two ``apb_clk`` edges
  before ``ERROR``.

The mends: the core keeps a finished level until the next start, and the
APB side sets ``DONE`` from it in the cycle after its synchronized busy level
falls, with ``BUSY`` held one cycle longer; the load engine finds the
program's last and second-to-last beats from its program walker and stops
accepting as the last one moves; ``ERROR_CODE`` is loaded as the
synchronized error level rises and held until it falls. A reading of the
first mend by one reviewer with no part in it found that a core reset could
clear the finished level and the core's code while the APB side read them,
and that ``DONE`` is lost for a layer whose busy level falls as the APB side
leaves an APB reset (design review, X1 to X3). Both levels now hold through a
core reset and clear as the core leaves it, and the interfaces guide leaves
``DONE`` free in the second case. The review ran while the first
development layout of the mend was built, which was then dropped.

Tests
-----

The top bench gained a test of each fault, folded into its runs. On release
3.0's RTL sign-off's bench check fails 13 of 16 items::

    reset_apb,seed=3: MISMATCH the layer that ran after an APB reset 9 cycles into the start ended with BUSY 0 DONE 0 ERROR 0 code 0 CORE_RESET 0
    errors,seed=6:    MISMATCH dma_ld_ready is 1 4 cycles after the beat that ended the load program moved
    errors,seed=11:   MISMATCH dma_ld_ready is 1 4 cycles after the beat that ended the load program moved

Run with ``+keep_going``, each test fails on its own: the DONE test at all
12 of its points, every program without ``dma_ld_last`` in both link
settings, and 15 and 16 of 24 resets of the error state a run (``STATUS``
0x005 or 0x105), with 9 and 10 of 24 of the resets as the error rises. The
first mend failed the last group, which the second mend passes. On the
mended RTL the bench passes 16 of 16 items, coverage is 99.63% of lines and
99.36% of branches, and the mutants are caught 28 of 30 and 19 of 20 (the
three known survivors). The ``workload`` run now also runs a 1 x 1 layer with
one group of 128 pixels: 212.61 MACs a cycle over accumulation (0.830 of
256), a miss of the specification's 0.95 that the README lists; its figure
stays out of ``macs_per_cycle``, which reads 253.4 as before.

From the last store beat to the set of ``DONE`` took at most 7.0 ``apb_clk``
cycles at the rated clocks and 14.8 with ``core_clk`` at the ``apb_clk``
period (the bench's ``random`` run, seed 9, with a scratch monitor), which
with one late edge in each of the three synchronizers on the way gives the
guide's 20 cycles.

Development build
-----------------

The development build laid out the RTL of ``1ee0acd`` by make with release
3.0's flow, every layout job at 8 threads, and was signed off at ``c05dd2c``
with the bench of ``99b85df``.
The tile repeated release 2.0's digests (``mac_tile-check-digests: PASS``,
seven files) and its sign-off passed (``SIGNOFF PASS mac_tile: 28 passed``,
record 18 of 18).

=====================================  ==========================================================
Run                                    Verdict
=====================================  ==========================================================
Tile, ``so_full``                      ``SIGNOFF PASS mac_tile: 28 passed``
Top, ``--record``, ``so_record``       ``SIGNOFF PASS npu_cluster: 29 passed``
=====================================  ==========================================================

The top's global route ended with no gcell edge over the reduced capacity
after its repair (2 after the first route, in the hub), so the stage stops
on any overflow again and the pending row ``npu_cluster-grt`` is removed.
The two other draws of ``make npu_cluster-draws`` end with 1 edge (south
band, x 125 um) and 3 (south band at x 139 um, hub at y 144 um)::

    grt: 0 congestion entries after the first route
    grt: 0 congestion entries after repair
    draw 2: grt: 1 congestion entries after repair,  worst setup slack 14.9 ps
    draw 3: grt: 3 congestion entries after repair,  worst setup slack 18.5 ps

The ``core_clk`` tree took 730 buffers with 10 levels on the flow's draw and
827 and 857 on the two others (760 to 813 on release 3.0's three draws), and
the clock tree stage inserted 3,642, 3,633 and 3,175 hold buffers.

Lines of the top's recorded sign-off::

    slack setup/func/SS   0.024968 ns, u_vector.u_scalar.multiplicand[1]$_DFFE_PP_/QN to u_vector.u_scalar.accumulator[61]$_DFFE_PP_/D
    slack hold/func/FF    0.006344 ns, u_vector.u_reader.g_entry[1].content[45]$_DFF_P_/QN to u_vector.u_reader.g_entry[0].content[45]$_DFF_P_/SI
    slack setup/shift/SS  0.097186 ns, apb_rst_n to u_apb.prdata[31]$_DFFE_PP_/D
    crossings             12 of 12 items passed
    ir drop/VDD           1.9281 % (at most 2.5), 13.5 mV at u_psum_bank_2.u_macro
    power total           182.3 mW on the run test=workload, mode func, corner TT
    size cells            49461 cells (at most 51000), buffers and ties aside

The project's checks on that build::

    flat SS func: setup WNS 24.2 ps, TNS 0.0 ps, hold WNS 21.6 ps, in a tile setup 29.1 ps and hold 28.1 ps
    flat FF func: setup WNS 217.6 ps, TNS 0.0 ps, hold WNS 6.4 ps, in a tile setup 264.0 ps and hold 9.5 ps
    spares: 61 groups of 1281 cells, 134.3 um2, clocks core_clk 94 apb_clk 28; every logic cell within 18.1 um of a group's centre
    npu_cluster final: 68391 cells, LVT 20.8% 21.69 uW, RVT 70.2% 7.59 uW, SLVT 9.0% 88.29 uW, leakage 117.58 uW at TT
    npu_cluster-counter-mutants: PASS

Clean build and release runs
----------------------------

A clean checkout of ``4ab6dce`` with an empty build folder ran ``make
signoff`` as one command, and the release bars were applied on the same
build, every layout job at 8 threads::

    git clone <repository> rel && cd rel && ln -s <empty cache folder> build
    make signoff
    signoff run signoff/mac_tile.toml --release -j 4 --out build/mac_tile/so_release
    signoff run signoff/npu_cluster.toml --release -D tile_signoff=build/mac_tile/so_full -j 8 --out build/npu_cluster/so_release

``make signoff`` ended with exit 0 in 6,136 s (102 minutes, with the landing
checks and the release runs sharing the machine for part of it), each stage
built once::

    mac_tile-check-digests: PASS
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS npu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    npu_cluster-counter-mutants: 10 of 10 caught
    checks: PASS
    handoff: npu_cluster: 11 files, PASS
    pin_table npu_cluster: PASS doc/pins/npu_cluster.rst matches build/handoff/npu_cluster/npu_cluster.lef
    outline_table npu_cluster: PASS doc/outline/npu_cluster.rst matches build/handoff/npu_cluster/npu_cluster.gds
    handoff_timing npu_cluster: worst slacks in ps, sign-off's reading of the project's SDC against the hand-off SDC, at most 0.5 ps apart: PASS

The hand-off's bad cases were refused. The top's synthesized netlist, final
DEF, netlist and SPEF are byte-identical to the development build's, and the
tile's files hold release 2.0's digests. The release runs gave ``SIGNOFF
PASS mac_tile: 28 passed`` and ``SIGNOFF PASS npu_cluster: 30 passed``, with
the records compared (18 of 18 and 26 of 26).

The landing checks (``.ci/run``) on a clean clone with an empty ``HOME``
passed (``landing: 9 passed, 0 failed``, 1,349 s, beside the clean build). A
first attempt under an emptied environment failed in the tile's synthesis on
the unset ``FLOW_HOME`` after 870 s; the tool check now refuses that at once.

Before and after
----------------

=======================================  ==================  ==================
Figure (sign-off, top)                   Release 3.0         Release 3.1
=======================================  ==================  ==================
Setup, functional mode, SS               +23.1 ps            +25.0 ps
Hold, both modes, FF                     +9.7 ps             +6.3 ps
Setup, shift mode, SS                    +5.8 ps             +97.2 ps
Global route, flow's draw                3 edges             0
Synthesized cells                        49,477              49,502
Placed and routed own cells              69,187              68,391
Spare groups, reach, share               64, 17.9 um, 1.50%  61, 18.2 um, 1.44%
``core_clk`` tree buffers, hold buffers  799, 3,668          730, 3,642
Power at TT (workload run)               182.8 mW            182.3 mW
Static drop, VDD and VSS                 1.93%, 1.85%        1.93%, 1.85%
Wire length                              740,890 um          722,510 um
=======================================  ==================  ==================

The workload run holds one more layer than at release 3.0, so the power
figures rest on different activity.

Not run or left open
--------------------

- Real metastability is not simulated: the crossings check judges the
  structure and the bench the RTL's cycles, and the new qualified crossing of
  the finished level rests on its written reason (X1).
- The bench's weaknesses that the README lists: the store check after a load
  link error is bounded only by the bench's own reads of ``STATUS``, the load
  link monitor starts at a write of ``START``, and the phase of the reads
  against the fall of ``BUSY`` is not swept.
