========================================================
Alpha encoding, block packing and the output queue
========================================================

Three slice units finish every block. ``alpha_encode`` turns the 16 alpha
values of a block into a BC4 block, ``block_pack`` joins that result with the
colour record from ``index_select`` and assembles the 128-bit block, and
``output_queue`` stores finished blocks in the 64x256 SRAM and sends them from
the slice's egress port as two 64-bit beats against block credits. The
reference model functions ``encode_alpha`` and ``pack`` (package ``bcenc``)
give the same results bit for bit.

1 Alpha encoding
================

1.1 Function
------------

The block is encoded in the eight-value mode of BC4. The largest of the 16
values is ``alpha0`` and the smallest is ``alpha1``. The six interpolated
entries are rounded to nearest, which never meets a tie because the divisor is
odd.

.. math::

   a_0 = \max_t v_t, \qquad a_1 = \min_t v_t, \qquad
   a_i = \left\lfloor \frac{(8-i)\,a_0 + (i-1)\,a_1 + 3}{7} \right\rfloor
   \quad (i = 2 \ldots 7)

Each texel takes the index of the entry nearest to its value. Where two or
more entries are equally near, the texel takes the one that comes first in the
order 0, 2, 3, 4, 5, 6, 7, 1, which is the order of falling value. When all 16
values are equal, every entry equals that value and every index is 0.

The tie rule is shown by the following examples.

=================  ===============================  =====  =====
alpha0, alpha1     entries 0 to 7                   value  index
=================  ===============================  =====  =====
255, 0             255 0 219 182 146 109 73 36      237    0
255, 0             255 0 219 182 146 109 73 36      18     7
2, 0               2 0 2 1 1 1 1 0                  1      3
2, 0               2 0 2 1 1 1 1 0                  0      7
=================  ===============================  =====  =====

1.2 Arithmetic
--------------

The unit computes the same entries with one small division. With
``d = alpha0 - alpha1 = 7q + r`` and ``k = 8 - i``, entry ``i`` is
``alpha1 + k q + floor((k r + 3) / 7)``. The quotient is ``(293 d) >> 11``,
which is exact for every 8-bit ``d``. The remainder comes from the octal
digits of ``d``, since their sum leaves the same remainder on division by 7.
The octal digits are summed, the two digits of that sum are added again, and
7 is subtracted once if the result is 7 or more.

The index is found without distances. With the entries in falling order
``s0 ... s7`` (indices 0, 2, 3, 4, 5, 6, 7, 1), the neighbour sums are
``m_j = s_j + s_(j+1)`` (9 bits). A texel of value ``v`` takes position
``p``, the number of sums for which ``2v < m_j``, and position ``p`` is
index 0 for ``p = 0``, index 1 for ``p = 7`` and index ``p + 1`` otherwise.
The entries never rise along this order, so the seven compare results form a
thermometer code. This search and the nearest-entry rule of section 1.1 agree
for every ``alpha0``, ``alpha1`` and value.

1.3 Operation
-------------

The unit takes a block when it is idle and its result FIFO has a free entry,
and then works through two texels a cycle. Step 0 is the cycle after the
transfer. The steps are as follows.

========  ==========================================================
step      action
========  ==========================================================
0 to 7    texel pair *s* is loaded into the pair register
1 to 8    largest and smallest value updated from pair *s - 1*
9         difference ``d``
10        quotient ``q`` and remainder ``r``
11        palette entries 2 to 7, and pair 0 loaded again
12 to 19  indices of pair *s - 12*, and pair *s - 11* loaded to step 18
19        result written to the FIFO
========  ==========================================================

``alpha_in_ready`` is high again in the cycle after step 19, so the unit takes
one block every 21 cycles. A result reaches ``alpha_out_valid`` 21 cycles
after its block was taken. The FIFO holds 8 results, so the alpha path can run
up to 9 blocks ahead of the colour path before it stalls the fork.

The ports are listed in the following table.

===================  ===  ================  =====================================
port                 dir  width             meaning
===================  ===  ================  =====================================
``clk``, ``rst_n``   in   1                 clock and synchronous reset
``scan_enable``      in   1                 test enable of the clock gates
``alpha_in_valid``   in   1                 a block's alpha values are offered
``alpha_in_ready``   out  1                 unit idle and FIFO entry free
``alpha_in_values``  in   16 x 8            value of texel *t* in element *t*
``alpha_out_valid``  out  1                 FIFO not empty
``alpha_out_ready``  in   1                 oldest result taken
``alpha_out_block``  out  64                BC4 block, in block order
===================  ===  ================  =====================================

2 Block packing
===============

``block_pack`` joins the colour record and the alpha result of the same block.
The record and the result transfer together, in the cycle in which both are
valid and the output register is empty or being read
(``color_ready = alpha_valid and free``, ``alpha_ready = color_valid and free``).
Neither ready depends on its own valid. The assembled block appears on the
registered outputs one cycle later, so the unit passes one block a cycle.

BC1 needs ``color0 > color1`` as unsigned 16-bit numbers for the four-colour
mode. The endpoints and indices from ``index_select`` are ordered as the
following table gives. Swapping the endpoints exchanges indices 0 and 1 and
indices 2 and 3, which inverts the low bit of every 2-bit index.

=============================  ===========  ===========  =========================
case                           color0       color1       indices
=============================  ===========  ===========  =========================
``endpoint0 > endpoint1``      endpoint0    endpoint1    unchanged
``endpoint0 < endpoint1``      endpoint1    endpoint0    ``indices ^ 0x55555555``
``endpoint0 = endpoint1``      endpoint0    endpoint1    all 0
=============================  ===========  ===========  =========================

The 128-bit block is assembled as shown below. The alpha result is produced
and consumed for a BC1 tile too, because the fork feeds ``alpha_encode`` with
every block, and is then dropped.

=========  ======================  ======================
format     ``block[63:0]``         ``block[127:64]``
=========  ======================  ======================
BC1 (0)    colour block            zero
BC3 (1)    alpha block             colour block
=========  ======================  ======================

The fields of the two 64-bit halves are given in the following table. Texel
*t* is texel ``4y + x`` of the block.

===========  ========================  ==========================================
block        bits                      field
===========  ========================  ==========================================
colour       ``[15:0]``                color0 (565)
colour       ``[31:16]``               color1 (565)
colour       ``[33+2t:32+2t]``         2-bit index of texel *t*
alpha        ``[7:0]``                 alpha0 (largest value)
alpha        ``[15:8]``                alpha1 (smallest value)
alpha        ``[18+3t:16+3t]``         3-bit index of texel *t*
===========  ========================  ==========================================

The ports are listed in the following table.

=====================  ===  ============  ======================================
port                   dir  width         meaning
=====================  ===  ============  ======================================
``clk``, ``rst_n``     in   1             clock and synchronous reset
``scan_enable``        in   1             test enable of the clock gate
``color_valid``        in   1             colour record offered
``color_ready``        out  1             colour record taken
``color_info``         in   26            format, tag, level and index
``color_endpoint0``    in   16            first endpoint (565)
``color_endpoint1``    in   16            second endpoint (565)
``color_indices``      in   32            index of texel *t* at ``[2t+1:2t]``
``alpha_valid``        in   1             alpha result offered
``alpha_ready``        out  1             alpha result taken
``alpha_block``        in   64            BC4 block
``pack_valid``         out  1             block offered
``pack_ready``         in   1             block taken
``pack_info``          out  26            label of the block
``pack_block``         out  128           assembled block
=====================  ===  ============  ======================================

3 Output queue
==============

3.1 Organization
----------------

The SRAM has no write mask, so it is written only with a pair of blocks. A
block arriving with the holding register empty waits there. The next block is
written with it as one word, the older block in ``[127:0]`` and the newer one
in ``[255:128]``. The 64 words and the holding register take 129 blocks, one
and a half tiles. Words are read in the order written, the low block first.

A block is sent from the SRAM whenever it holds one. When the SRAM is empty,
the block in the holding register is sent from there, so the last block of a
tile never waits for a partner.

The single SRAM port is shared as follows. A block from the SRAM is read twice,
once for each beat, in the cycle it starts and in the next. A pair write takes
the port in a cycle without a read. When a pair write and a block start meet,
the write goes first and the start follows in the next free cycle.

The level, index and tag of each block are kept as runs rather than per
block. A block opens a run when its label is not the successor of the label
before it in tile order. Only the first block after reset opens a run without
this test. The run table holds four runs, each with the opening label
(26 bits) and the block's 8-bit sequence number. When a block starts whose
sequence number matches the oldest run, it takes that run's label and the run
is removed. Any other block takes the successor of the previous block's
label. The successor is defined in the following table, and the tag and
format are kept.

============  ===============  ======================================
level         last index       after the last index
============  ===============  ======================================
0             63               level 1, index 0
1             15               level 2, index 0
2             3                level 3, index 0
3, 4          0                next level, index 0
5, 6, 7       0                level 0, index 0
============  ===============  ======================================

In tile order each tile opens one run, so no more than two runs wait at any
time and the run table never stops the input. Labels in any other order are
still sent correctly, but the queue then holds fewer blocks, because every
break in the order takes a run entry.

3.2 Input
---------

``pack_ready`` is a function of registers only. It is low in a cycle in which
any of the following holds:

* the run table is full,
* the holding register is occupied and all 64 words are in use,
* the holding register is occupied and the SRAM reads the second beat of a
  block,
* the second beat of a block that started from the holding register is being
  read from it.

3.3 Egress port
---------------

The queue drives the slice's egress port from registers beside the pins and
counts block credits. The credit counter starts at ``BLOCK_CREDITS`` (4) after
reset, gains one for each ``block_credit`` pulse and loses one for each block
started. The pulse is registered at the pin and counted in the following
cycle. A block starts only while the counter is above zero. The receiver
returns a credit only for a block that it has taken, and the counter has no
check against a surplus.

Every block leaves as two beats in consecutive cycles, and a new block can
start in the cycle after a second read, so blocks can follow one another
without a gap. The signals are listed in the following table.

==================  ===  =====  ==================================================
port                dir  width  meaning
==================  ===  =====  ==================================================
``clk``, ``rst_n``  in   1      clock and synchronous reset
``scan_enable``     in   1      test enable of the clock gates
``pack_valid``      in   1      block offered by ``block_pack``
``pack_ready``      out  1      block taken
``pack_info``       in   26     label of the block
``pack_block``      in   128    block
``block_valid``     out  1      a beat is on ``block_data``
``block_data``      out  64     ``block[63:0]`` first, then ``block[127:64]``
``block_first``     out  1      high on the first beat
``block_level``     out  3      valid with the first beat
``block_index``     out  6      valid with the first beat
``block_tag``       out  16     valid with the first beat
``block_credit``    in   1      one-cycle pulse, room for one more whole block
==================  ===  =====  ==================================================

The following table shows a block leaving from the SRAM, with the counter at
zero until a credit arrives in cycle 0. A block sent from the holding register
has the same timing without the SRAM reads.

=================  =  =  ====  ====  ======  ========
signal             0  1  2     3     4       5
=================  =  =  ====  ====  ======  ========
``block_credit``   1  0  0     0     0       0
credit counter     0  0  1     0     0       0
block start        0  0  1     0     0       0
SRAM                     read  read
``block_valid``    0  0  0     0     1       1
``block_first``    0  0  0     0     1       0
``block_data``                       [63:0]  [127:64]
level, index, tag                    valid
=================  =  =  ====  ====  ======  ========

A block taken from ``block_pack`` in cycle 0, with the queue empty and a
credit in hand, starts in cycle 1 and its first beat is on the port in
cycle 3.

4 Flop FIFO
===========

``sync_fifo`` is the small FIFO that ``alpha_encode`` uses for its results and
``output_queue`` for its run table. Width and depth are parameters, each entry
sits behind its own clock gate, and both pointers are one-hot, so a pointer
bit drives only the read multiplexer slice of its own entry. ``in_ready`` is
high while an entry is free and ``out_valid`` while one is used, both from
the count register. An entry written in one cycle can be read in the next.

5 Reset and degenerate cases
============================

A synchronous reset of one cycle clears all three units. The alpha sequence
and its FIFO, the packing register, the queue with its SRAM pointers and run
table, and the egress beat in progress are all emptied. The credit counter
returns to 4. SRAM contents are not cleared, and they are never read before
they are written again. During reset ``block_valid``, ``alpha_out_valid`` and
``pack_valid`` are low.

The cases that the arithmetic alone does not settle are listed in the
following table.

===========================================  =================================================
case                                         result
===========================================  =================================================
16 equal alpha values                        ``alpha0 = alpha1``, every index 0
equal endpoints                              ``color0 = color1``, every index 0
``endpoint0 < endpoint1``                    endpoints swapped, low index bits inverted
BC1 tile                                     alpha block computed and dropped, upper half zero
queue full                                   ``pack_ready`` low until a block starts
lone newest block, SRAM empty                sent from the holding register
labels out of tile order                     one run each, input stops while four wait
===========================================  =================================================
