Colour front
============

1 Function
----------

The colour front turns each block of 16 sRGB8 texels into the first pair of
565 endpoints for the refinement loop. Three units work on three blocks at
once. ``block_stats`` forms the sums of products of scaled colour deviations,
``principal_axis`` finds the dominant direction of that matrix by power
iteration, and ``endpoint_init`` projects the texels on the direction and
quantizes the two extreme texels. The block's ``block_info_t`` and texels pass
through unchanged with it. Every result is defined in integers below, and the
Python model ``bcenc.color_front.front`` computes the same values.

The chain accepts a block every 22 cycles when ``init_ready`` stays high, a
rate set by ``block_stats``. With no unit waiting, ``init_valid`` rises on the
57th rising edge after the edge that accepts the block at ``stats_in_valid``.
Back-pressure on ``init_ready`` stalls the chain without loss or reordering.

2 Arithmetic
------------

2.1 Notation
~~~~~~~~~~~~

Texel *i* (0 to 15) has channels *r*\ :sub:`i`, *g*\ :sub:`i` and
*b*\ :sub:`i`, taken from bits [7:0], [15:8] and [23:16] of ``rgb_t``. Pair *k*
is texels 2\ *k* (even) and 2\ *k* + 1 (odd). L(*x*) is the bit length of a
non-negative integer, with L(0) = 0. A right shift of a signed value is
arithmetic, so it rounds toward minus infinity.

2.2 Block statistics
~~~~~~~~~~~~~~~~~~~~

For each channel *c*, the first pass finds low\ :sub:`c` and high\ :sub:`c`,
the smallest and largest value in the block. From them:

* spread = (high\ :sub:`r` − low\ :sub:`r`) | (high\ :sub:`g` − low\ :sub:`g`) | (high\ :sub:`b` − low\ :sub:`b`), a bitwise OR of 8-bit values
* centre\ :sub:`c` = (low\ :sub:`c` + high\ :sub:`c` + 1) >> 1
* *s* = max(0, L(spread) − 4), from 0 to 4

The second pass forms the deviation *d*\ :sub:`i,c` = (*c*\ :sub:`i` −
centre\ :sub:`c`) >> *s* of every texel, which always lies in −8 to 7, and the
six sums

* *P*\ :sub:`cd` = Σ\ :sub:`i` *d*\ :sub:`i,c` · *d*\ :sub:`i,d` for *cd* in the order rr, gg, bb, rg, rb, gb.

The centre is the midrange rather than the mean, because the first pass needs
the extremes for the scale anyway and the midrange keeps each deviation within
four bits. The diagonal sums lie in 0 to 1024 and the others in −896 to 1024,
so each is sent as 12-bit two's complement.

2.3 Principal axis
~~~~~~~~~~~~~~~~~~

The start column *k* is the index (0 for red, 1 for green, 2 for blue) of the
largest of *P*\ :sub:`rr`, *P*\ :sub:`gg` and *P*\ :sub:`bb`, the lowest index
on a tie. The matrix is then scaled to six bits:

* *t* = max(0, L(*P*\ :sub:`rr` | *P*\ :sub:`gg` | *P*\ :sub:`bb`) − 5), from 0 to 6
* *C*\ :sub:`cd` = *P*\ :sub:`cd` >> *t*, with *C* symmetric

No product exceeds the largest diagonal product in magnitude, so every entry
of *C* lies in −32 to 31. The start vector *v* is column *k* of *C*. Three
iterations follow, each *x* = *C* · *v* (13-bit signed, at most 3072 in
magnitude) and then *v* = N(*x*). The normalization N works as follows:

* *m* = OR over the three entries of *x*\ :sub:`j` when *x*\ :sub:`j` ≥ 0, or of −*x*\ :sub:`j` − 1 otherwise
* *e* = L(*m*) − 5
* *v*\ :sub:`j` = *x*\ :sub:`j` >> *e* when *e* ≥ 0, otherwise *x*\ :sub:`j` << −*e*

Every entry of the result lies in −32 to 31. The axis *a* is the vector after
the third iteration, three 6-bit signed entries.

2.4 Extremes
~~~~~~~~~~~~

The projection of texel *i* is *p*\ :sub:`i` = *a*\ :sub:`r` *r*\ :sub:`i` +
*a*\ :sub:`g` *g*\ :sub:`i` + *a*\ :sub:`b` *b*\ :sub:`i`. The high texel is
the lowest index with the largest projection, and the low texel is the lowest
index with the smallest projection. The hardware adds the same block constant
to every projection and compares 15-bit unsigned values, which selects the same
texels.

2.5 Quantization
~~~~~~~~~~~~~~~~

A channel value *c* becomes the nearest code of *n* bits, q\ :sub:`n`\ (*c*) =
round(*c* · (2\ :sup:`n` − 1) / 255), which no tie can reach. In integers,
q\ :sub:`n`\ (*c*) = (*u* + (*u* >> 8)) >> 8 with *u* = *c* · (2\ :sup:`n` −
1) + 128. A texel becomes q\ :sub:`5`\ (*r*) << 11 | q\ :sub:`6`\ (*g*) << 5 |
q\ :sub:`5`\ (*b*). ``init_endpoint0`` is the high texel and
``init_endpoint1`` the low texel.

3 Degenerate cases
------------------

The cases below have fixed results, which all follow from section 2.

=====================================  =========================================================================
Case                                   Result
=====================================  =========================================================================
Block of one colour                    All products are zero, so the start column is zero and *v* becomes
                                       (16, 16, 16), which is (1, 1, 1) at the normalized scale. Both
                                       endpoints are texel 0.
All projections equal                  High and low texel are both texel 0 and the endpoints are equal.
Different extremes, equal codes        The endpoints are equal. The refinement loop and the packer handle them.
Largest diagonal products equal        The lowest channel index gives the start column.
Equal projections within the block     The lowest texel index wins, for the high and for the low texel.
Iteration result of zero               Cannot occur. *C* is symmetric and the start column is not zero, so
                                       entry *k* of the first product is a sum of squares above zero, and
                                       each later *v* keeps a positive inner product with the previous
                                       *x*, which lies in the range of *C*.
=====================================  =========================================================================

Only a block of one colour produces zero products. Below a spread of 16 the
deviations are exact, and a larger spread leaves a deviation of at least 4 at
the extremes.

4 Pipeline
----------

4.1 block_stats
~~~~~~~~~~~~~~~

Step *j* is the cycle after the *j*-th rising edge that follows the accepting
edge. The unit reads one pair a step into a pair register through a one-hot
selection. The steps of a block are as follows.

=========  ====================================================================
Step       Work
=========  ====================================================================
0 to 7     Pair *j* is read.
1 to 8     Pair *j* − 1 updates the channel ranges.
8          The pair counter holds, so that pair 0 is read again in step 9.
9          Centre and scale are registered from the final ranges.
9 to 16    Pair *j* − 9 is read.
10 to 17   Deviations of pair *j* − 10 are registered.
11 to 18   The twelve deviation products of pair *j* − 11 are registered.
12 to 19   Pair *j* − 12 adds into the six sums.
20         ``stats_out_valid`` is high until the transfer.
=========  ====================================================================

4.2 principal_axis
~~~~~~~~~~~~~~~~~~

The matrix is scaled and the start column chosen on the accepting edge. One
matrix row a step goes through a two-stage product. The entries of the next
row are recoded into radix-4 Booth digits one step ahead. Stage 1 reduces the
nine partial rows and a correction row to carry-save form, and stage 2 adds the
carry-save pair. The steps of a block are as follows, with iterations *n* = 1
to 3.

===============  =============================================================
Step             Work
===============  =============================================================
0                Start vector and row 0 digits are registered.
6\ *n* − 5       Stage 1 of row 0.
6\ *n* − 4       Stage 1 of row 1, stage 2 of row 0.
6\ *n* − 3       Stage 1 of row 2, stage 2 of row 1.
6\ *n* − 2       Stage 2 of row 2.
6\ *n* − 1       Leading-one position of *m* is registered one-hot.
6\ *n*           Normalized vector is registered.
19               ``axis_out_valid`` is high until the transfer.
===============  =============================================================

4.3 endpoint_init
~~~~~~~~~~~~~~~~~

Each axis entry is recoded into three radix-4 Booth digits on the accepting
edge. A negative digit adds the complement of its 9-bit multiple with no sign
extension, so each projection carries the same positive block constant. The
steps of a block are as follows.

=========  ====================================================================
Step       Work
=========  ====================================================================
0 to 7     Pair *j* is read.
1 to 8     Stage 1 reduces the nine Booth rows of each texel to carry-save form.
2 to 9     Stage 2 adds the carry-save pair into the 15-bit projection.
3 to 10    The larger and smaller projection of the pair are registered.
4 to 11    The running high and low texels are updated.
12         The pair counters load the low pair.
13         The low pair is read and the counters load the high pair.
14         The low texel is quantized into ``init_endpoint0``.
15         The high texel is quantized into ``init_endpoint0``, and the low
           code moves to ``init_endpoint1``.
16         ``init_valid`` is high until the transfer.
=========  ====================================================================

4.4 Rate
~~~~~~~~

Each unit takes a new block on the edge after the transfer that frees it, so
its interval is two cycles longer than the step at which its valid rises. With
no back-pressure the intervals are 22 cycles for ``block_stats``, 21 for
``principal_axis`` and 18 for ``endpoint_init``.

5 Interfaces
------------

All three units run on ``clk`` with the synchronous active-low ``rst_n``. A
transfer takes place on a rising edge where valid and ready are both high.
Every valid comes from a register, and each input ready is low during reset
and while the unit holds a block. ``scan_enable`` goes to the clock gates of
the wide registers.

5.1 block_stats
~~~~~~~~~~~~~~~

The ports of ``block_stats`` are as follows.

======================  =========  ========================  ================================================
Port                    Direction  Type                      Meaning
======================  =========  ========================  ================================================
``stats_in_valid``      in         logic                     A block is offered
``stats_in_ready``      out        logic                     The unit takes a block
``stats_in_info``       in         ``block_info_t``          Block information
``stats_in_texels``     in         ``rgb_t [15:0]``          Texel *i* at index *i*
``stats_out_valid``     out        logic                     Products are complete
``stats_out_ready``     in         logic                     ``principal_axis`` takes the block
``stats_out_info``      out        ``block_info_t``          Block information, unchanged
``stats_out_texels``    out        ``rgb_t [15:0]``          Texels, unchanged
``stats_out_products``  out        ``logic [5:0][11:0]``     *P* in the order rr, gg, bb, rg, rb, gb
======================  =========  ========================  ================================================

5.2 principal_axis
~~~~~~~~~~~~~~~~~~

The ports of ``principal_axis`` are as follows.

======================  =========  ========================  ================================================
Port                    Direction  Type                      Meaning
======================  =========  ========================  ================================================
``axis_in_valid``       in         logic                     Products are offered
``axis_in_ready``       out        logic                     The unit takes a block
``axis_in_info``        in         ``block_info_t``          Block information
``axis_in_texels``      in         ``rgb_t [15:0]``          Texels
``axis_in_products``    in         ``logic [5:0][11:0]``     *P* from ``block_stats``
``axis_out_valid``      out        logic                     The axis is complete
``axis_out_ready``      in         logic                     ``endpoint_init`` takes the block
``axis_out_info``       out        ``block_info_t``          Block information, unchanged
``axis_out_texels``     out        ``rgb_t [15:0]``          Texels, unchanged
``axis_out_vector``     out        ``logic [2:0][5:0]``      *a*, red at index 0, two's complement
======================  =========  ========================  ================================================

5.3 endpoint_init
~~~~~~~~~~~~~~~~~

The ports of ``endpoint_init`` are as follows.

======================  =========  ========================  ================================================
Port                    Direction  Type                      Meaning
======================  =========  ========================  ================================================
``init_in_valid``       in         logic                     An axis is offered
``init_in_ready``       out        logic                     The unit takes a block
``init_in_info``        in         ``block_info_t``          Block information
``init_in_texels``      in         ``rgb_t [15:0]``          Texels
``init_in_axis``        in         ``logic [2:0][5:0]``      *a* from ``principal_axis``
``init_valid``          out        logic                     Endpoints are complete
``init_ready``          in         logic                     The refinement loop takes the block
``init_info``           out        ``block_info_t``          Block information, unchanged
``init_texels``         out        ``rgb_t [15:0]``          Texels, unchanged
``init_endpoint0``      out        ``color565_t``            Code of the high texel
``init_endpoint1``      out        ``color565_t``            Code of the low texel
======================  =========  ========================  ================================================

5.4 Registers
~~~~~~~~~~~~~

The register groups of 32 bits or more that load on an enable sit behind
``clock_gate``, as listed below.

==================  ===============================================  =====  ==========================
Unit                Group                                            Bits   Enable
==================  ===============================================  =====  ==========================
``block_stats``     Block record                                     410    Accepting edge
``block_stats``     Ranges, centre and scale                         75     Steps 1 to 9
``block_stats``     Sums of products                                 72     Steps 12 to 19
``principal_axis``  Block record, scaled matrix and start column     448    Accepting edge
``principal_axis``  Booth digits and correction of the next row      34     Step 0, phases 0 to 2
``principal_axis``  Row results                                      39     Phases 1 to 3
``endpoint_init``   Block record and Booth digits of the axis        437    Accepting edge
``endpoint_init``   Running extremes                                 38     Steps 4 to 11
``endpoint_init``   Endpoints                                        32     Steps 14 and 15
==================  ===============================================  =====  ==========================
