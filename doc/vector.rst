Vector functions
================

The vector engine turns 32-bit partial sums and INT8 or INT13 activations
into INT8 or INT13 outputs. It has four lanes that work in fixed point, and
every nonlinear function comes from a 32-segment piecewise-linear table held
in logic. It does two kinds of work:

* After the last pass of a convolution block it drains the partial-sum banks,
  requantizes every sum and can apply SiLU or GELU (``KIND`` 0).
* It runs softmax, layer norm and group norm as vector layers (``KIND`` 1 to
  3). Each reduction is read in two sweeps. The first sweep gathers the
  statistics in engine registers and the second one writes the outputs.

This guide defines every result bit-exactly. A model that follows the
formulas below gives the same output bits as the RTL for every input.

Notation
--------

All quantities are integers unless a value is called real.

==========================  ==================================================
Term                        Meaning
==========================  ==================================================
``floor(v)``                Largest integer not above v, also for negative v
``v >> n``                  ``floor(v / 2^n)``, for any n of 0 or more
``rhe(v / 2^n)``            v / 2^n rounded to the nearest integer, ties to the even integer; for n = 0 it is v
``sat16(v)``                v clamped to -32768 to 32767
``sat_out(v)``              v clamped to -128 to 127 if ``OUT_INT13`` is 0, or to -4096 to 4095 if it is 1
``ilog2(v)``                floor(log2(v)) for v of 1 or more, the position of the leading one
==========================  ==================================================

Piecewise-linear tables
-----------------------

Each table holds 32 segments. A table input is a 5-bit segment index s and a
10-bit remainder r, and the table output is

``T(s, r) = A[s] + floor(B[s] * r / 1024)``

The constants come from 33 rounded knot values Y[0] to Y[32]:

``Y[i] = floor(f(x[i]) * 2^Q + 1/2)``, ``A[s] = Y[s]`` and ``B[s] = Y[s+1] -
Y[s]``

so every segment runs from its own knot to the next one and the table is
continuous. B[s] is negative where f falls, and the floor in T then rounds
toward minus infinity. No knot value lies within 1/100 of a rounding tie, so
double-precision arithmetic gives exactly these integers. The generator
``scripts/gen_pwl_tables.py`` computes the constants and checks that margin.

==========  ==============================  ================================================  ====  ================
Table       f(x)                            Knots x[i], i = 0 to 32                           Q     Output range
==========  ==============================  ================================================  ====  ================
``SILU``    x / (1 + e^x)                   i / 4                                             16    0 to 18,244
``GELU``    x * erfc(x / sqrt(2)) / 2       i / 4                                             16    0 to 11,139
``EXP2``    2^x                             i / 32                                            15    32,768 to 65,534
``RECIP``   1 / x                           1 + i / 32                                        15    16,384 to 32,768
``RSQRT``   1 / sqrt(x)                     1 + i / 16 up to i = 16, then 2 + (i - 16) / 8    15    16,384 to 32,768
==========  ==============================  ================================================  ====  ================

The SiLU and GELU tables hold the residue h(u) = u - silu(u) or u -
gelu(u) for u of 0 or more (u times the sigmoid or the normal distribution
function of -u), because this even, bounded function needs far fewer
segments than the function itself. The ``RSQRT`` table covers 1 to 4 with 16
segments from 1 to 2 and 16 twice as wide from 2 to 4, so that the even and
odd exponents of a normalized input each get half of the table.

How each function takes s and r from its input is given with the function.
Every table output fits in 16 unsigned bits.

Requantization in the drain
---------------------------

The drain reads, for each output group g and each pixel p of the block, the
sums of the group's 16 channels at bank address ``g * P + p``. Channel j of
the group is in bank j / 2 (bits 31 to 0 for even j, 63 to 32 for odd j), and
it is requantized with ``CHANNEL[16 g + j]``: a signed 16-bit ``scale`` and a
6-bit ``shift`` (0 to 63). With a sum a (signed 32 bits) the product ``a *
scale`` is exact (48 bits).

With ``FUNCTION`` 0 the output is

``q = sat_out(rhe(a * scale / 2^shift))``

With ``FUNCTION`` 1 (SiLU) or 2 (GELU) the sum is first requantized to a
16-bit pre-activation r with F fractional bits, the function is applied, and
the result is shifted right by an output shift:

#. ``r = sat16(rhe(a * scale / 2^shift))``, the real value r / 2^F.
#. ``u = |r|`` (0 to 32,768), and ``v = min(floor(u * 2^(12 - F)), 32767)``,
   the magnitude in 3 integer and 12 fractional bits. For F above 12 this is
   ``u >> (F - 12)``.
#. ``s = v >> 10`` and ``r' = v mod 1024``, and ``H = T(s, r')`` from the
   ``SILU`` or ``GELU`` table, the residue in units of 2^-16.
#. ``z = max(r, 0) * 2^(16 - F) - H``, silu(r) or gelu(r) in units of 2^-16.
#. ``q = sat_out(rhe(z / 2^(16 - F + OUT_SHIFT)))``

A magnitude of 8 or more is clamped in step 2, so the residue keeps its value
near 8 (about 0.0027 for SiLU and below 10^-13 for GELU). The output of a
function is, for example, gelu(r / 2^F) * 2^(F - OUT_SHIFT), rounded.

FUNCTION 3 is reserved and computes as FUNCTION 0. ``VECTOR_PARAM`` holds F
and ``OUT_SHIFT`` for convolution layers:

==========  ==============  =================================================
Bits        Field           Use
==========  ==============  =================================================
3 to 0      ``FRAC``        F, fractional bits of r, 0 to 15
7 to 4      ``OUT_SHIFT``   Right shift of the function's output, 0 to 15
31 to 8     none            Ignored, write 0
==========  ==============  =================================================

Store program of a block
~~~~~~~~~~~~~~~~~~~~~~~~

For g = 0 to G - 1 and p = 0 to P - 1 the drain stores one beat in INT8
(channel j in bits 8j + 7 to 8j) or two beats in INT13 (channels 0 to 7, then
8 to 15, channel j in the 16-bit lane j mod 8, sign-extended). ``dma_st_last``
is on the last beat of the last block of the layer.

Vector layers
-------------

A vector layer works on ``COUNT`` reductions of ``LENGTH`` elements each.
Softmax (``KIND`` 1), layer norm (2) and group norm (3) take one output per
input element, in the order of the input. Layer norm and group norm compute
the same function. They differ only in how you arrange the tensor so that
each reduction is contiguous (the channels of one pixel for layer norm, the
pixels and channels of one group for group norm). No affine step is applied:
a gain and bias, where needed, go into the next layer's weights or into a
following convolution's ``CHANNEL`` scale.

==================  ========  ==============  ==================================
Register            Bits      Field           Limits
==================  ========  ==============  ==================================
``VECTOR_SHAPE``    15 to 0   ``LENGTH`` L    1 to 65,535 elements per reduction
``VECTOR_SHAPE``    31 to 16  ``COUNT``       1 to 65,535 reductions
==================  ========  ==============  ==================================

``BLOCK_SHAPE``, ``BLOCK_COUNT``, ``WT_HP8``, ``FUNCTION``, ``GROUPS`` and
the ``CHANNEL`` registers are not used by a vector layer. ``ACT_INT13`` gives
the input format and ``OUT_INT13`` the output format, in any combination.

Load program
~~~~~~~~~~~~

An input element is INT8 (16 per 128-bit word, element i in bits 8i + 7 to
8i) or INT13 (8 per word, element i in bits 16i + 12 to 16i, bits 16i + 15 to
16i + 13 ignored), by ``ACT_INT13``. With E elements per word a reduction
takes ``ceil(L / E)`` words. It starts at word 0 of a fresh fill, and the
unused elements of its last word are ignored.

A reduction of at most 256 words is one fill, loaded once, and both sweeps
read it. A longer reduction is split into fills of 256 words (the last one
partial), and the whole sequence of its fills is loaded twice in succession,
once for each sweep. Fills go to the activation banks alternately, starting
with bank 0 at the start of the layer, two words per beat (word 2i in bits
127 to 0, word 2i + 1 in bits 255 to 128). ``dma_ld_last`` is on the last beat
of the layer. Both sweeps of one reduction finish before the next reduction
starts, so you can run reductions of any length up to the limit without
losing statistics.

Store program
~~~~~~~~~~~~~

Outputs go out in the order of the inputs, 16 INT8 outputs (in bytes) or 8
INT13 outputs (sign-extended 16-bit lanes) per beat, by ``OUT_INT13``. Every
reduction's outputs start on a fresh beat, and the unused lanes of its last
beat are 0. A reduction therefore takes ``ceil(L / 16)`` or ``ceil(L / 8)``
beats. ``dma_st_last`` is on the last beat of the layer.

Elements and lanes
~~~~~~~~~~~~~~~~~~

Element e of a reduction (e = 0 to L - 1) is handled by lane ``e mod 4``, and
each lane takes its elements in increasing order of e. The lane assignment
matters only for softmax, whose first sweep rounds in each lane.

Softmax
-------

Softmax computes ``y = exp(c * x) / sum(exp(c * x))`` over each reduction,
with the logit scale c given through ``VECTOR_PARAM``. The engine works in
base 2 with 15 fractional bits.

==========  ==================  ==============================================
Bits        Field               Use
==========  ==================  ==============================================
15 to 0     ``SCALE`` K         Unsigned, c * log2(e) = K / 2^(KSHIFT + 15)
20 to 16    ``SCALE_SHIFT``     KSHIFT, 0 to 31
23 to 21    none                Ignored, write 0
27 to 24    ``OUT_FRAC``        OF, fractional bits of the output, 0 to 15
31 to 28    none                Ignored, write 0
==========  ==================  ==============================================

For K to fit 16 bits, c * log2(e) must be below 2, so c must be below about
1.386 per input step. To program c, take ``KSHIFT`` as the largest value for
which ``K = round(c * log2(e) * 2^(KSHIFT + 15))`` stays below 65,536. An
output of 1.0 is 2^OF. With OF = 7 in INT8 or OF = 12 in INT13 the output
step is 1/128 or 1/4096, and a probability of 1 saturates to 127 or 4095.

Exponent of an element
~~~~~~~~~~~~~~~~~~~~~~

For an element x (signed, -128 to 127 or -4096 to 4095):

#. ``T = (x * K) >> KSHIFT``, the base-2 logit in units of 2^-15
   (-2^28 to 2^28 - 1).
#. ``n = T >> 15`` (-8192 to 8191) and ``f = T mod 2^15`` (0 to 32767).
#. ``G = T(f >> 10, f mod 1024)`` from the ``EXP2`` table, so that 2^(T /
   2^15) is about G * 2^(n - 15).

First sweep
~~~~~~~~~~~

Each lane l holds a running exponent R[l] and a running sum S[l], both
cleared at the start of the reduction to R[l] = -8192 and S[l] = 0. For each
of its elements, in order:

* If n > R[l]: ``S[l] = (S[l] >> (n - R[l])) + G`` and ``R[l] = n``.
* Otherwise: ``S[l] = S[l] + (G >> (R[l] - n))``.

After the last element the lanes are merged:

``R = max(R[0], R[1], R[2], R[3])`` and ``S = sum over l of (S[l] >> (R -
R[l]))``

S is at least 2^15 and below 2^32. It is normalized and inverted by the
``RECIP`` table:

#. ``e = ilog2(S)`` (15 to 31) and ``m = S - 2^e``.
#. ``s = m >> (e - 5)`` and ``r = (m >> (e - 15)) mod 1024``.
#. ``RCP = T(s, r)`` from the ``RECIP`` table, so that 1 / S is about
   RCP * 2^(-e - 15).

Second sweep
~~~~~~~~~~~~

For each element, with n and G computed again as above:

#. ``P = G * RCP`` (below 2^31).
#. ``sh = (R - n) + e + 15 - OF`` (15 or more).
#. ``q = sat_out(rhe(P / 2^sh))``

Every output is 0 or more.

Layer norm and group norm
-------------------------

These compute ``y = (x - mean) / sqrt(var + eps)`` over each reduction, with
the population variance, and give ``y * 2^OF`` rounded and saturated.

==========  ==================  ==============================================
Bits        Field               Use
==========  ==================  ==============================================
11 to 0     ``EPSILON``         eps = EPSILON / 256, in squared input steps
23 to 12    none                Ignored, write 0
27 to 24    ``OUT_FRAC``        OF, fractional bits of the output, 0 to 15
31 to 28    none                Ignored, write 0
==========  ==================  ==============================================

An input step is the value of one LSB of x, so with an input scale of 2^-4
per step an eps of 10^-3 is 0.256 squared steps and ``EPSILON`` is 66.

Statistics
~~~~~~~~~~

The first sweep forms the exact sums ``SX = sum(x)`` (below 2^28 in
magnitude) and ``SQ = sum(x^2)`` (below 2^40). The engine then computes

``V = 256 * (L * SQ - SX^2) + EPSILON * L^2``

which is 256 L^2 (var + eps), exactly (0 to below 2^65). If V is 0, then
RS = 0 and k = 0. Otherwise V is normalized to an even exponent and inverted
by the ``RSQRT`` table:

#. ``h = ilog2(V)`` (0 to 64), ``k = h >> 1`` and ``m = V - 2^h``.
#. ``s = 16 * (h mod 2) + floor(m * 2^4 / 2^h)`` and ``r = floor(m * 2^14 /
   2^h) mod 1024``.
#. ``RS = T(s, r)`` from the ``RSQRT`` table, so that 1 / sqrt(V) is about
   RS * 2^(-k - 15).

From these it forms ``C1 = L * RS`` and ``C0 = SX * RS``.

Outputs
~~~~~~~

For each element:

#. ``P = x * C1 - C0``, which is (L x - SX) RS (below 2^44 in magnitude).
#. ``sh = max(11 + k - OF, 0)``
#. ``q = sat_out(rhe(P / 2^sh))``

The maximum with 0 changes no output, because a nonzero P with a negative
shift would saturate in any case. A reduction whose elements are all equal
gives 0 everywhere.

Timing
------

The order of the beats on the store link is the only contract. No output
depends on when the load link or the store link delivers or accepts a beat.

The drain reads two banks (four sums) per cycle and takes 4 cycles per INT8
output beat and 2 per INT13 beat, so a full block of 2,048 sums takes at least
512 cycles. When the store link holds ``dma_st_ready`` low, the drain stops
reading and resumes where it stopped, and the next block's first pass waits
until the drain has read every sum of the block.

A vector layer takes E / 4 cycles per input word in each sweep, plus a number
of cycles between the sweeps of every reduction in which the statistics are
merged and inverted. Softmax and the norms need their statistics before the
first output of a reduction, so the outputs of a reduction leave only after
its first sweep.

Engine boundary
---------------

The engine ``vector_engine`` sits in the cluster top on ``core_clk``. Its
synchronous reset ``rst_n`` clears its control state at the end of the first
cycle in which it is 0, so one cycle is enough, and ends any drain or vector
layer. Read enables can still be 1 in that first cycle. The sequencer starts
a drain with ``drain_start`` and a vector layer with ``vector_start``. The
engine registers both pulses together with the descriptor inputs, so its
first bank read comes two cycles after a start.

==========================  ===  =======  ==========================================================
Port                        Dir  Width    Use
==========================  ===  =======  ==========================================================
``core_clk``, ``rst_n``     in   1        Clock and synchronous reset (active low)
``test_mode``, ``scan_en``  in   1        For the clock-gate wrappers only
``layer_kind``              in   2        ``LAYER_MODE.KIND``, stable for the layer
``out_int13``               in   1        ``LAYER_MODE.OUT_INT13``
``act_int13``               in   1        ``LAYER_MODE.ACT_INT13``
``function_sel``            in   2        ``LAYER_MODE.FUNCTION``
``two_groups``              in   1        ``LAYER_MODE.GROUPS``
``block_pixels``            in   8        P = W H of the block (1 to 128)
``block_count``             in   16       ``BLOCK_COUNT.BLOCKS``
``channel_param``           in   32 x 22  ``CHANNEL[k]`` bits 21 to 0 in bits 22k + 21 to 22k
``vector_shape``            in   32       ``VECTOR_SHAPE``
``vector_param``            in   32       ``VECTOR_PARAM``
``drain_start``             in   1        Pulse: the block's last pass has written its last sum
``drain_read_done``         out  1        Pulse: the drain has read the last sum of the block
``psum_read_en``            out  8        Read enable per partial-sum bank
``psum_read_addr``          out  7        Read address, common to all banks
``psum_read_data``          in   8 x 64   Bank b in bits 64b + 63 to 64b, one cycle after the enable
``vector_start``            in   1        Pulse: start a vector layer
``vector_done``             out  1        Pulse: the store path has taken the layer's last beat
``act_bank_full``           in   2        Level: bank i holds a complete fill
``act_fill_words``          in   2 x 9    Words in bank i's fill, valid while it is full
``act_bank_release``        out  2        Pulse: the engine has finished with bank i's fill
``act_read_en``             out  1        Read one activation word
``act_read_bank``           out  1        Bank of the read
``act_read_addr``           out  8        Word address of the read
``act_read_data``           in   128      Read data, two cycles after the enable
``store_valid``             out  1        A store beat
``store_ready``             in   1        The store path takes the beat
``store_data``              out  128      Beat
``store_last``              out  1        Last beat of the layer
``busy``                    out  1        A drain or a vector layer is in progress
==========================  ===  =======  ==========================================================

The drain owns the read ports of the banks from ``drain_start`` until
``drain_read_done``. The pulse comes in the cycle in which the data of the
last read arrives, so every sum of the block has been read once it is seen,
whatever the store link did, and the banks may be written from the next
cycle. The next block's ``drain_start`` may follow in that next cycle, while
outputs of the previous block are still in the engine. The engine counts its
own drains and sets ``store_last`` on the last beat of drain number
``BLOCKS``. ``store_valid`` and ``store_data`` follow the link's rule: once
valid, the beat stays until it is taken.

A vector layer reads a fill only while its bank is full, and releases it
after the data of its last read has arrived: a fill of a reduction loaded
once after the second sweep, and each fill of a reduction loaded twice after
the reads of its own sweep. After a release the engine reads that bank again
only once ``act_bank_full`` has been 0 for at least one cycle and is 1 again.
It takes the size of each fill from ``LENGTH`` and does not use
``act_fill_words``. ``vector_done`` is asserted once, in the cycle after the
store path takes the last beat of the layer.

Start a vector layer, or the first drain of a convolution layer, only while
``busy`` is 0. ``busy`` stays 1 until the last beat of the work in progress
has been taken by the store path.
