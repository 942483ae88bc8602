Kamacite-NPU interfaces
=======================

This guide gives what you see at the ports and registers of the two hardened
levels, the multiplier tile ``mac_tile`` and the cluster top ``npu_cluster``.
Cycles are ``core_clk`` cycles unless a table says otherwise. A signal is
sampled at the rising edge that ends the cycle in which it is shown.

Multiplier tile
---------------

The tile multiplies one activation word by ``ROWS`` x 2 weights per cycle and
gives one 32-bit sum per column, exactly 8 cycles after the word is at its
pins. ``ROWS`` is a parameter (12 to 16, default 16). The tile has no
combinational path from an input to an output.

Ports
~~~~~

=================  =====  ===========  ==============================================
Port               Dir    Width        Use
=================  =====  ===========  ==============================================
``core_clk``       in     1            Clock, 943 ps
``core_rst_n``     in     1            Reset, active low, synchronous to ``core_clk``
``test_mode``      in     1            Test mode, held at 0 in functional use
``scan_en``        in     1            Scan shift enable
``scan_in``        in     4            Scan chain inputs
``scan_out``       out    4            Scan chain outputs, test data
``act_valid``      in     1            An activation beat is at the pins
``act_data``       in     8 x ROWS     Row r takes bits 8r+7 to 8r
``act_int13``      in     1            The beat holds INT13 activations
``act_hp8``        in     1            The weights of this beat are HP8
``wt_swap``        in     1            This beat is the first of a new pass
``wt_valid``       in     1            A weight beat is at the pins
``wt_addr``        in     2            Beat index within the weight set
``wt_data``        in     64           Weight beat
``psum_valid``     out    1            The column sums are valid
``psum_data``      out    64           Column 0 in bits 31 to 0, column 1 in bits 63 to 32
=================  =====  ===========  ==============================================

``act_int13``, ``act_hp8`` and ``wt_swap`` are read only in a cycle with
``act_valid`` at 1, and they travel down the pipeline with that beat.

Weight sets
~~~~~~~~~~~

The tile holds two weight sets of ``ROWS`` x 2 bytes. The active set feeds the
multipliers and the shadow set is written by weight beats. Weight w(r, c) of
row r and column c is byte 2r + c of the set, and beat a carries bytes 8a to
8a + 7 (``wt_data`` bits 8k+7 to 8k hold byte 8a + k). A set of 16 rows takes 4
beats, and a set of 12 rows takes 3 (``wt_addr`` 0 to 2). With 13 to 15 rows
the unused bytes of beat 3 are ignored, and a beat whose ``wt_addr`` lies
beyond the set is ignored.

A beat with ``wt_swap`` at 1 at the pins in cycle n makes the shadow set
active before its own multiplication, so every beat of the new pass uses the
new weights. Weight beats at the pins in cycle n - 1 or earlier are in the set
that this swap activates. Weight beats from cycle n + 2 on write the set that
the swap released. The top sends no weight beat in cycles n and n + 1. A pass
may be as short as one beat.

After power-up both sets hold unknown values. A reset leaves the contents of
both sets unchanged and makes set 0 active and set 1 the shadow set.

Arithmetic
~~~~~~~~~~

Each row r forms the product of a 9-bit signed activation operand x(r) and an
8-bit signed weight operand y(r, c), and the column's shift-align tree adds
the products shifted left by s(r, c):

``sum(c) = sat32( sum over r of x(r) * y(r, c) * 2^s(r, c) )``

======================  =======================================================
Case                    Operands
======================  =======================================================
INT8 activation         x(r) is byte r, signed
INT13, even row 2k      x(r) is byte r, unsigned (0 to 255)
INT13, odd row 2k + 1   x(r) is bits 4 to 0 of byte r, signed (-16 to 15); bits 7 to 5 are ignored; 8 is added to s(r, c)
INT8 weight             y(r, c) is w(r, c), signed, and s(r, c) starts at 0
HP8 weight              w(r, c) is sign (bit 7), exponent e (bits 6 to 5) and magnitude m (bits 4 to 0); y(r, c) is m or -m, and s(r, c) starts at 4e
======================  =======================================================

An HP8 byte with sign 1 and magnitude 0 is a zero. Every row uses its own
weight. In INT13 mode a row pair forms one INT13 product when both of its rows
hold the same weight, and the load program gives them the same weight. No
aligned product is wider than 30 bits. The sum of ``ROWS`` products can need
34 bits, and ``sat32`` clamps it to -2^31 to 2^31 - 1.

Latency and reset
~~~~~~~~~~~~~~~~~

A beat at the pins in cycle n gives ``psum_valid`` at 1 and its two sums on
``psum_data`` in cycle n + 8, in every mode. ``psum_data`` holds its last
value in a cycle with ``psum_valid`` at 0, across a reset too, and carries no
meaning then.

The tile registers ``core_rst_n`` at its pin. An activation beat or a weight
beat is accepted only in a cycle in which ``core_rst_n`` is 1 at the pins, so
a beat in the first cycle after a reset is accepted, swap included. If ``core_rst_n`` is 0 at the
pins in cycle n, every beat in the pipeline is dropped and ``psum_valid`` is 0
from cycle n + 2 on until beats accepted after the reset come out. The beats
that entered in cycles n - 8 and n - 7 still come out in cycles n and n + 1. One cycle
of reset at the pins is enough. A reset also makes set 0 active.

Cluster top
-----------

The cluster takes a layer descriptor over APB, streams the layer's
activations and weights in over the load link, and streams its results out
over the store link. ``core_clk`` runs every unit except the APB register
block, which runs on ``apb_clk``. The two clocks are asynchronous, and
``core_clk`` must run at least as fast as ``apb_clk``.

Ports
~~~~~

====================  =====  =====  =====================================================
Port                  Dir    Width  Use
====================  =====  =====  =====================================================
``core_clk``          in     1      Core clock, 943 ps
``core_rst_n``        in     1      Core reset, active low, asynchronous assertion
``apb_clk``           in     1      APB clock, 5 ns
``apb_rst_n``         in     1      APB reset, active low, asynchronous assertion
``apb_psel``          in     1      APB3 select
``apb_penable``       in     1      APB3 enable
``apb_pwrite``        in     1      APB3 write
``apb_paddr``         in     12     APB3 byte address (bits 1 to 0 are ignored)
``apb_pwdata``        in     32     APB3 write data
``apb_prdata``        out    32     APB3 read data, from two registers through an OR
``apb_pready``        out    1      APB3 ready, from a register
``apb_pslverr``       out    1      APB3 error response
``irq``               out    1      Interrupt, level, ``apb_clk`` domain, from a register
``dma_ld_valid``      in     1      Load link valid
``dma_ld_ready``      out    1      Load link ready
``dma_ld_data``       in     256    Load link beat
``dma_ld_last``       in     1      Final beat of the load program
``dma_st_valid``      out    1      Store link valid
``dma_st_ready``      in     1      Store link ready
``dma_st_data``       out    128    Store link beat
``dma_st_last``       out    1      Final beat of the layer
``test_mode``         in     1      Test mode (0 in functional use)
``scan_en``           in     1      Scan shift enable
``scan_in``           in     9      Chains 0 to 7 on ``core_clk``, chain 8 on ``apb_clk``
``scan_out``          out    9      Chain outputs, test data
====================  =====  =====  =====================================================

In functional use ``scan_out`` shows the last register of each chain. It
carries no meaning outside shift and can be unknown after a reset until the
first shift, like the tile's ``scan_out``.

A beat moves on a link in a cycle in which valid and ready are both 1. Valid,
once 1, stays 1 with its data unchanged until the beat moves. No ready depends
on a valid in the same cycle.

APB registers
~~~~~~~~~~~~~

Every access takes one wait state: ``apb_pready`` is 1 in the second cycle of
the access phase. Sample ``apb_prdata`` and ``apb_pslverr`` only in that
cycle. Both can change in the next cycle, while ``apb_pready`` is 0. An access to an address that the table does not list, a
write to a read-only register, and a write to a descriptor register or to
``CTRL`` while ``STATUS.BUSY`` is 1 complete with ``apb_pslverr`` at 1 and
change nothing. A write takes effect at its sample edge. Reads of write-only
bits return 0, and bits that the table does not list read as 0.

=========  ================  ======  ========  ===============================================
Address    Name              Access  Reset     Fields
=========  ================  ======  ========  ===============================================
``0x000``  ``CTRL``          W       none      bit 0 ``START``: write 1 to start the layer
``0x004``  ``STATUS``        R/W1C   see text  bit 0 ``BUSY``, bit 1 ``DONE`` (W1C), bit 2 ``ERROR``, bits 7 to 4 ``ERROR_CODE``, bit 8 ``CORE_RESET``
``0x008``  ``IRQ_ENABLE``    R/W     0         bit 0 done, bit 1 error
``0x00C``  ``CONFIG``        R       constant  bits 7 to 0 ``ROWS``
``0x010``  ``ACCUM_CYCLES``  R       0         cycles of block accumulation in the last layer
``0x014``  ``ARRAY_BEATS``   R       0         activation beats sent to the tiles in the last layer
``0x018``  ``SAT_COUNT``     R       0         output values clipped in the last layer
``0x040``  ``LAYER_MODE``    R/W     none      descriptor, see below
``0x044``  ``BLOCK_SHAPE``   R/W     none      descriptor
``0x048``  ``BLOCK_COUNT``   R/W     none      descriptor
``0x04C``  ``VECTOR_SHAPE``  R/W     none      descriptor
``0x050``  ``VECTOR_PARAM``  R/W     none      descriptor
``0x080``  ``CHANNEL[0]``    R/W     none      descriptor: bits 15 to 0 scale (signed), bits 21 to 16 shift
...        ...               ...     ...       ...
``0x0FC``  ``CHANNEL[31]``   R/W     none      channel 31
=========  ================  ======  ========  ===============================================

``STATUS.BUSY`` is 1 from a write of ``START`` until the core has finished the
layer, and while the core is in its error state. ``DONE`` is set when a layer
ends without error, which is once its last beat has left on the store link,
also after an APB reset during the layer. It is set no later than the
``apb_clk`` edge at which ``BUSY`` falls, so no access between the layer's
``START`` and the setting of ``DONE`` reads ``BUSY`` at 0. ``DONE`` is free
for a layer whose last store beat leaves less than 20 ``apb_clk`` cycles
before ``core_rst_n`` or ``apb_rst_n`` is asserted, or while an APB reset
lasts, up to the edge at which the APB side leaves it (see Resets). ``START``
leaves ``DONE`` as it is, and a write that clears ``DONE`` at the edge at
which ``DONE`` is set leaves it set. A write of ``START`` while
``STATUS.CORE_RESET`` is 1 and ``STATUS.BUSY`` is 0 raises no request and
completes without an error. ``ERROR`` and ``ERROR_CODE`` show the core's error
state and clear only with a core reset.
``CORE_RESET`` is 1 while the core is in reset, as seen through the
synchronizer. ``irq`` is ``(DONE and IRQ_ENABLE[0]) or (ERROR and
IRQ_ENABLE[1])``.

``ACCUM_CYCLES`` counts the ``core_clk`` cycles from the one in which the
first beat of a block's first pass is sent to the tiles to the one in which
the last beat of its last pass is sent, both included, summed over the blocks
of the layer. ``ARRAY_BEATS`` counts the activation beats sent to the tiles.
Both are cleared when the core takes a start and are frozen when the layer
ends, and they can be read only while ``STATUS.BUSY`` and
``STATUS.CORE_RESET`` are 0 (a read while either is 1 returns 0). A core
reset clears them as the core leaves it (see Counters at a core reset
below). A beat carries 16 x ``ROWS`` multiplications in INT8 and 8 x ``ROWS``
in INT13. A vector layer sends no beat to the tiles, so both read 0 after it.

``SAT_COUNT`` counts the output values of
the last layer that the output stage clipped: values whose rounded result lay
outside the output format's range (-128 to 127 in INT8, -4096 to 4095 in
INT13) and which left on the store link at the nearer limit. Every output
value that leaves on the store link counts once, so a layer's count is at
most the number of its output values. The outputs of every layer kind can
clip:

==============================  ==============================================
Layer                           Clipped value
==============================  ==============================================
Convolution, ``FUNCTION`` 0     the requantized sum ``q`` before saturation
Convolution with SiLU or GELU   the function's output after ``OUT_SHIFT``
Softmax                         the output after ``OUT_FRAC``
Layer norm and group norm       the normalized output
==============================  ==============================================

The intermediate saturation to INT16 ahead of SiLU and GELU is not counted,
because its value is not an output. The unused lanes of a vector layer's last
beat of a reduction are not output values and are never counted. A value
counts when it leaves the vector engine for the store path. In a layer that
ends without an error, each of these values leaves on the store link. After a
load link error ``STATUS.BUSY`` stays 1, so the register reads 0 until a core
reset clears it.

``SAT_COUNT`` is 32 bits wide, because a layer within the descriptor's limits
has at most 65,535 x 65,535 = 4,294,836,225 outputs (a vector layer of the
largest ``COUNT`` and ``LENGTH``) and so cannot overflow it. A convolution
layer has at most 65,535 blocks of 128 x 16 outputs, which is 134,215,680.
Like ``ACCUM_CYCLES``, it is cleared when the core takes a start and frozen
when the layer ends, it can be read only while ``STATUS.BUSY`` and
``STATUS.CORE_RESET`` are 0 (a read while either is 1 returns 0), and a write
completes with ``apb_pslverr`` at 1 and changes nothing. The count lives in
the ``core_clk`` domain. ``apb_rst_n`` alone leaves it as it is, so a read
after an APB reset returns the count of the last layer (or 0 while a layer
that the core has already taken is still running).

Counters at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

``ACCUM_CYCLES``, ``ARRAY_BEATS`` and ``SAT_COUNT`` hold their values while
the core is in reset and clear in the core's first cycle out of it, before
``STATUS.CORE_RESET`` can read 0. Both clocks must run while ``core_rst_n``
is low, for at least 16 rising edges of ``core_clk`` and 4 of ``apb_clk``,
at power-up too. A read then always returns a whole word that the counter
held in one ``core_clk`` cycle. The table gives what a read returns, by the
point of a core reset at which the access is sampled:

=============================================  ==========================================
Sampled                                        Read value of each counter
=============================================  ==========================================
Before ``core_rst_n`` falls                    as without a reset
From the fall of ``core_rst_n`` until          0 while ``STATUS.BUSY`` reads 1, else the
``CORE_RESET`` reads 1                         count of the last layer
While ``CORE_RESET`` reads 1                   0
After ``CORE_RESET`` falls                     0 until the core takes a start, then as
                                               without a reset
After power-up, until ``CORE_RESET`` has       undefined
read 1 once
=============================================  ==========================================

A reset during a layer stops the counts at the ``core_clk`` edge at which
the core's busy level falls. At a core reset while ``STATUS.BUSY`` is 1,
during a layer or in the error state, the start request is withdrawn at the
``apb_clk`` edge after ``CORE_RESET`` rises. ``BUSY`` reads 1 in every access
that reads ``CORE_RESET`` at 0, 1 or 0 in the first access that reads it at 1,
and 0 after it until the next start, so every read of a counter returns 0
until then. If ``core_clk`` is stopped while ``core_rst_n`` is low, the
core's reset pipeline takes the reset only once the clock starts, ``alive``
can be low for less than an ``apb_clk`` cycle, and a read can then meet the
counters clearing with ``CORE_RESET`` at 0, as in release 2.0.
A build of release 2.0's RTL without the change of release 2.1 clears the
counters during the reset instead, and a read sampled from the fall of
``core_rst_n`` until ``CORE_RESET`` reads 1 returns an undefined value.

============  =========================================================
Error code    Cause
============  =========================================================
1             ``dma_ld_last`` on a beat that is not the last of the load program
2             The last beat of the load program came without ``dma_ld_last``
3             The descriptor is out of its limits (checked at the start)
============  =========================================================

Layer descriptor
~~~~~~~~~~~~~~~~

===============  ========  ===================================================
Register         Bits      Field
===============  ========  ===================================================
``LAYER_MODE``   1 to 0    ``KIND``: 0 convolution, 1 softmax, 2 layer norm, 3 group norm
                 2         ``ACT_INT13``: activations are INT13
                 3         ``WT_HP8``: weights are HP8
                 4         ``OUT_INT13``: outputs are INT13
                 6 to 5    ``FUNCTION``: 0 none, 1 SiLU, 2 GELU (convolution only)
                 7         ``GROUPS``: 0 one output group, 1 two output groups
``BLOCK_SHAPE``  7 to 0    ``WIDTH`` W, output block width in pixels
                 15 to 8   ``HEIGHT`` H, output block height in pixels
                 17 to 16  ``TAPS_X`` TX, 1 to 3
                 19 to 18  ``TAPS_Y`` TY, 1 to 3
``BLOCK_COUNT``  15 to 0   ``FILLS`` NF, activation fills per block, 1 or more
                 31 to 16  ``BLOCKS`` NB, blocks in the layer, 1 or more
===============  ========  ===================================================

``VECTOR_SHAPE`` and ``VECTOR_PARAM`` serve the vector layers and the SiLU
and GELU drains, and are given in the vector engine guide (Vector functions).
Unused bits of the descriptor registers are not stored and read as 0,
except in ``VECTOR_PARAM``, which stores all 32 bits.

Convolution layers
~~~~~~~~~~~~~~~~~~

A block is W x H output pixels of G output groups (G is 1 or 2) of 16
channels. Pixel p = y W + x. Its limits are W H G of at most 128, R of at most
256 and TX TY G of at most 8, where R = (H + TY - 1)(W + TX - 1) is the size of
an activation fill in words. W, H, TX, TY, NF and NB of a convolution
layer, and ``LENGTH`` and ``COUNT`` of a vector layer, must be 1 or more. A
descriptor out of these limits ends the layer at once with error code 3.

Each block is computed as NF fills. A fill loads R activation words into an
activation bank and TX TY G passes of weights into a weight bank. The passes
of a fill run in the order g, then ty, then tx (tx fastest). Pass (g, ty, tx)
sends the words at addresses (y + ty)(W + TX - 1) + x + tx of the fill, for p
= 0 to P - 1, and tile t column c adds its sums into channel 16 g + 2 t + c of
pixel p. Pass (g, 0, 0) of fill 0 starts the block's sums of group g, and every
other pass adds to them. In INT8 a word holds 16 input channels, and in INT13
it holds 8.

The load program of a convolution layer is, for each block and for each fill
in order: the fill's activation words, two per beat (word 2i in bits 127 to 0
and word 2i + 1 in bits 255 to 128, the upper half of a last odd beat unused),
then 8 weight beats for each pass in pass order. Weight beat t of a pass is
tile t's whole weight set (bits 64a + 63 to 64a are beat a of the set). The
last beat of the layer carries ``dma_ld_last``. The SoC can send the whole
program without a pause, and the cluster holds ``dma_ld_ready`` low while a
bank that the next beat needs is still in use.

A 1 x 1 layer (TX and TY 1) keeps the array's full rate only with two output
groups of 64 pixels. With one group of 128 pixels the cluster writes each
fill's activation beats only after the previous fill's weight beats, and the
layer runs at about 0.83 of the full rate over accumulation (``ARRAY_BEATS``
against ``ACCUM_CYCLES``), and lower with fewer pixels.

After the last pass of a block, the sums are drained, requantized, passed
through ``FUNCTION`` and stored. The first pass of the next block starts only
after the drain has read every sum of the banks. The store program
is, for each block, for g, for p: one beat in INT8 (channel j of the group in
byte j) or two in INT13 (channels 0 to 7, then 8 to 15, each sign-extended into
a 16-bit lane). The last beat of the layer carries ``dma_st_last``.

Requantization of a sum a of channel k uses ``CHANNEL[k]``: ``q =
sat(round_half_even(a * scale / 2^shift))``, to -128 to 127 in INT8 or -4096
to 4095 in INT13. The product is exact (48 bits).

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain.

``core_rst_n`` alone stops the layer and discards every beat that was
accepted. ``dma_ld_ready`` and ``dma_st_valid`` fall as soon as the reset is
asserted, and a store packet in flight ends without ``dma_st_last``. The SoC
must reset both DMA channels with it. The APB side sees ``STATUS.CORE_RESET``,
withdraws a pending start, and raises no new request while it is 1. After the
reset the core takes a request only once it has seen the request low. The
minimum length of ``core_rst_n`` is 4 ``apb_clk`` cycles and 16 ``core_clk``
cycles, whichever is longer. The synchronizer's second stage rises at the
second rising edge of ``core_clk`` after ``core_rst_n`` rises and gates
``dma_ld_ready`` and ``dma_st_valid``, and two further register stages carry
the reset to the core's logic, which leaves reset at the fourth edge.

An access samples ``STATUS`` at the rising edge of ``apb_clk`` that ends the
first cycle of its access phase. After a core reset of at least its minimum
length, ``CORE_RESET`` reads 1 in an access sampled from the rise of
``core_rst_n`` up to the third rising edge of ``apb_clk`` that follows the
fifth rising edge of ``core_clk``, and reads 0 in one sampled at or after that
edge. In silicon the ``apb_clk`` synchronizer can resolve one edge later, so
this timing holds only in simulation with ideal clocks. A core reset asserted
again within 5 ``core_clk`` edges of a release can let the core out of reset
for one cycle, and one access can then read ``CORE_RESET`` at 0 before it
reads 1.

``apb_rst_n`` alone clears ``STATUS.DONE``, ``IRQ_ENABLE`` and the APB
outputs. The descriptor registers have no reset. A start that the core has
already seen runs to its end with the descriptor as programmed. After the
reset no new request is raised until the synchronized acknowledge is low. The
minimum length of ``apb_rst_n`` is 4 ``apb_clk`` cycles. The APB side leaves
reset at the second rising edge of ``apb_clk`` after ``apb_rst_n`` rises and
samples an access first at the third, so an access held in its access phase
across the release completes at the fourth edge. An access whose sample edge
has passed when ``apb_rst_n`` is asserted has taken effect, and if it is held
over the release it is carried out again as a new access.

No port accepts a transfer while the logic behind it is in reset:
``dma_ld_ready`` is 0 and ``dma_st_valid`` is 0 during a core reset, and an
APB access during an APB reset gets no response.

Load link errors
~~~~~~~~~~~~~~~~

A ``dma_ld_last`` that does not match the load program (error codes 1 and 2)
stops the layer. From the cycle after the beat that carries the wrong
``dma_ld_last``, or the program's last beat that lacks it, has moved,
``dma_ld_ready`` stays 0 until a core reset. The cluster checks
``dma_ld_last`` as it writes the beat into its bank, which waits while the
bank is in use, and sets ``ERROR`` then. Until then the blocks loaded before
the beat compute and store as usual. Once ``ERROR`` is set, no further store
beat is started, and ``STATUS.BUSY`` and ``STATUS.ERROR`` stay 1 until a core
reset, which the SoC applies together with resets of both DMA channels.
