=========================================
Endpoint refinement and final index choice
=========================================

1 Function
==========

``endpoint_refine`` takes a block of 16 sRGB8 texels with two initial 565
endpoints, improves the endpoints by three least-squares passes and hands the
block to ``index_select``, which chooses the final 2-bit indices against the
final endpoints. The indices of a pass belong to the endpoints that the pass
started from, so they are never reused for the output.

A pass streams the texels two a cycle through the index choice and into the
least-squares sums, then solves the 2x2 system for both endpoints of every
channel and requantizes them to 565. From new endpoints to new endpoints a
pass takes exactly 24 cycles. Three blocks share the loop in slots whose
passes start 8 cycles apart, so the texel lanes, the solver and every
multiplier tree serve one block at a time. A block stays in its slot for
three passes (72 cycles) and then leaves, and a queued block takes the slot
in the same cycle. The loop thus finishes one block per 24 cycles.

The submodules are listed below.

============================  ==================================================
Module                        Job
============================  ==================================================
``endpoint_refine``           Queue, slots, pass schedule, texel lanes, sums
``palette_setup``             Base colour, axis digits and squared axis length
``palette_index``             Palette entry of one texel (one texel lane)
``endpoint_solver``           Determinant, numerators, reciprocal, requantize
``reciprocal_table``          Reciprocal of the normalized determinant
``index_select``              Final indices, one texel a cycle
============================  ==================================================

2 Interfaces
============

All ports are on ``clk``. ``rst_n`` is synchronous and active low.
``scan_enable`` is the test enable of the clock gates. The ports of
``endpoint_refine`` are as follows.

======================  =========  ==============  ============================================
Port                    Direction  Type            Meaning
======================  =========  ==============  ============================================
``init_valid``          in         logic           Initialized block offered
``init_ready``          out        logic           Queue has room, from registers only
``init_info``           in         block_info_t    Block information, passed through
``init_texels``         in         rgb_t [15:0]    Texel i = 4y + x of the block
``init_endpoint0``      in         color565_t      Initial endpoint 0
``init_endpoint1``      in         color565_t      Initial endpoint 1
``refine_valid``        out        logic           Finished block offered to ``index_select``
``refine_ready``        in         logic           ``index_select`` takes the block
``refine_info``         out        block_info_t    Block information
``refine_texels``       out        rgb_t [15:0]    Texels
``refine_endpoint0``    out        color565_t      Final endpoint 0
``refine_endpoint1``    out        color565_t      Final endpoint 1
======================  =========  ==============  ============================================

The ports of ``index_select`` are as follows. Its ``refine_*`` inputs connect
one to one to the outputs of ``endpoint_refine``.

======================  =========  ==============  ============================================
Port                    Direction  Type            Meaning
======================  =========  ==============  ============================================
``refine_valid``        in         logic           Finished block offered
``refine_ready``        out        logic           Block can be taken, from registers only
``refine_info``         in         block_info_t    Block information
``refine_texels``       in         rgb_t [15:0]    Texels
``refine_endpoint0``    in         color565_t      Final endpoint 0
``refine_endpoint1``    in         color565_t      Final endpoint 1
``color_valid``         out        logic           Colour record valid, from a register
``color_ready``         in         logic           Downstream takes the record
``color_info``          out        block_info_t    Block information
``color_endpoint0``     out        color565_t      Final endpoint 0
``color_endpoint1``     out        color565_t      Final endpoint 1
``color_indices``       out        logic [31:0]    Texel i at bits 2i+1:2i
======================  =========  ==============  ============================================

The indices have the standard BC1 meaning relative to (endpoint0, endpoint1):
index 0 selects endpoint 0, 1 selects endpoint 1, 2 the colour one third of
the way from endpoint 0 and 3 the colour two thirds of the way. No swap is
made here, and equal endpoints are passed on as they are.

Every transfer takes place when valid and ready are high at a rising edge.
``refine_valid`` is high only in the first cycle of a finished block's pass.
A block that is not taken is offered again 24 cycles later. Blocks leave the
loop and reach ``color_*`` in the order in which they were accepted.

3 Schedule
==========

3.1 Frame and block flow
------------------------

A 24-cycle wheel counts from 0 to 23, and a rotation counter counts wheel
turns from 0 to 2, which makes a 72-cycle frame. Slot s starts a pass when
the wheel reads 8s. A slot takes a new block only at its own point of the
frame (slot 0 at frame cycle 0, slot 2 at 16, slot 1 at 32), and a block that
entered at that point leaves there 72 cycles later. Blocks therefore leave
16, 16 and 40 cycles apart, which ``index_select`` needs at one texel a cycle.
With a continuous supply the queue accepts a block at the same intervals, 24
cycles on average. No block enters before the first wheel turn after reset.

3.2 Pass
--------

The cycles of one pass are numbered from 0, the cycle in which the pass
starts. The steps of a pass are as follows.

=======  ====================================================================
Cycle    Steps
=======  ====================================================================
0        Leave and entry decision, queue head loaded into the slot, palette
         setup stage 1 (base colour, second endpoint colour)
1        Setup stage 2 (axis magnitude, six times the axis); read pair 0
2        Setup stage 3 (radix-8 digits, square terms)
3        Setup stage 4 (square terms reduced); tree of pair 0
4        Setup stage 5 (squared axis length D)
5        Palette entry of pair 0
6        Weighted contribution of pair 0
7        Sums restart with pair 0
1 to 8   Read pairs 0 to 7 (texels 2k and 2k + 1 in cycle k + 1)
7 to 14  Sums of pairs 0 to 7
15       Solve step 0: sums captured, A = 48 - B, X = 3T - Y, B squared
16       Solve step 1: determinant; numerator trees of red
17       Solve step 2: normalize; numerator sums of red; trees of green
18       Solve step 3: reciprocal table; align red; green sums; blue trees
19       Solve step 4: product tree red; align green; blue sums
20       Solve step 5: product sum red; product tree green; align blue
21       Solve step 6: requantize red; product sum green; product tree blue
22       Solve step 7: requantize green; product sum blue
23       Solve step 8: requantize blue; new endpoints written to the slot
=======  ====================================================================

Each texel of a pair goes through the lane stages below, one stage a cycle.

=========  ================================================================
Stage      Work
=========  ================================================================
Read       One-hot read ring selects the texel, offset u = x - c0 per channel
Triple     3u per channel
Tree       Radix-8 partial products of u times 6d, carry-save to two rows
Add        Rows added to S = 6t + 2^22
Compare    Entry j from three comparisons of S
Weigh      Pair contributions j * x, x and the counts
Sum        Running sums of the pass
=========  ================================================================

3.3 Interleaving
----------------

The three slots run the pass of section 3.2 eight cycles apart. The table
below gives, for each wheel cycle, the pass step of each slot and the user of
each multiplier tree. "read k", "tree k", "entry k" and "sum k" name the pair
in that lane stage. The two lane trees (one per texel of a pair) are used in
every cycle, the numerator trees and the product trees in 3 cycles of 8.

   =====  ==============================  ==============================  ==============================  ==========  ===============  =============
   Wheel  Slot 0                          Slot 1                          Slot 2                          Lane trees  Numerator trees  Product trees
   =====  ==============================  ==============================  ==============================  ==========  ===============  =============
   0      start                           solve 1                         read 7, tree 5, entry 3, sum 1  slot 2      slot 1 R         -
   1      read 0                          solve 2                         tree 6, entry 4, sum 2          slot 2      slot 1 G         -
   2      read 1                          solve 3                         tree 7, entry 5, sum 3          slot 2      slot 1 B         -
   3      read 2, tree 0                  solve 4                         entry 6, sum 4                  slot 0      -                slot 1 R
   4      read 3, tree 1                  solve 5                         entry 7, sum 5                  slot 0      -                slot 1 G
   5      read 4, tree 2, entry 0         solve 6                         sum 6                           slot 0      -                slot 1 B
   6      read 5, tree 3, entry 1         solve 7                         sum 7                           slot 0      -                -
   7      read 6, tree 4, entry 2, sum 0  solve 8                         solve 0                         slot 0      -                -
   8      read 7, tree 5, entry 3, sum 1  start                           solve 1                         slot 0      slot 2 R         -
   9      tree 6, entry 4, sum 2          read 0                          solve 2                         slot 0      slot 2 G         -
   10     tree 7, entry 5, sum 3          read 1                          solve 3                         slot 0      slot 2 B         -
   11     entry 6, sum 4                  read 2, tree 0                  solve 4                         slot 1      -                slot 2 R
   12     entry 7, sum 5                  read 3, tree 1                  solve 5                         slot 1      -                slot 2 G
   13     sum 6                           read 4, tree 2, entry 0         solve 6                         slot 1      -                slot 2 B
   14     sum 7                           read 5, tree 3, entry 1         solve 7                         slot 1      -                -
   15     solve 0                         read 6, tree 4, entry 2, sum 0  solve 8                         slot 1      -                -
   16     solve 1                         read 7, tree 5, entry 3, sum 1  start                           slot 1      slot 0 R         -
   17     solve 2                         tree 6, entry 4, sum 2          read 0                          slot 1      slot 0 G         -
   18     solve 3                         tree 7, entry 5, sum 3          read 1                          slot 1      slot 0 B         -
   19     solve 4                         entry 6, sum 4                  read 2, tree 0                  slot 2      -                slot 0 R
   20     solve 5                         entry 7, sum 5                  read 3, tree 1                  slot 2      -                slot 0 G
   21     solve 6                         sum 6                           read 4, tree 2, entry 0         slot 2      -                slot 0 B
   22     solve 7                         sum 7                           read 5, tree 3, entry 1         slot 2      -                -
   23     solve 8                         solve 0                         read 6, tree 4, entry 2, sum 0  slot 2      -                -
   =====  ==============================  ==============================  ==============================  ==========  ===============  =============

The setup stages of a slot's pass run in its cycles 0 to 4, so the single
palette setup serves one slot every 8 cycles. The reciprocal table is read in
solve step 3 of each slot.

3.4 Final index choice
----------------------

``index_select`` takes a block in the cycle of its offer (cycle c). Its own
palette setup runs the five stages of section 3.2, texel j is read in cycle
c + 1 + j, and its palette entry is known at the end of cycle c + 5 + j. The
record is complete after texel 15 and ``color_valid`` rises in cycle c + 23.
``index_select`` takes the next block in the cycle of its last texel read at
the earliest, and only while it holds at most one block that has not left
through ``color_*``.

4 Arithmetic
============

All arithmetic is exact integer arithmetic. ``model/bcenc/refine.py`` gives
the same results bit for bit.

4.1 Colours
-----------

A 565 endpoint is expanded to 8 bits per channel as r8 = r5 << 3 | r5 >> 2,
g8 = g6 << 2 | g6 >> 4 and b8 like r8. c0 and c1 are the expansions of
endpoint 0 and endpoint 1.

4.2 Palette and index choice
----------------------------

The palette is kept at three times its value, so it needs no rounding. Entry j
(j = 0 to 3) is P_j = (3 - j) c0 + j c1, and entries 0, 1, 2, 3 are BC1
indices 0, 2, 3, 1. A texel x takes the entry with the smallest squared
distance |3x - P_j|^2 summed over the three channels. Among equally near
entries the one nearer endpoint 0 (smaller j) is taken.

The hardware decides this by projection. With u = x - c0, d = c1 - c0,
t = u . d and D = d . d, the distance to P_(j+1) is smaller than to P_j
exactly when 6t > (2j + 1) D, so the entry is

   j = [6t > D] + [6t > 3D] + [6t > 5D]

with comparisons of signed integers. When D = 0 every texel takes entry 0.

The lanes form 6t as u times e = 6d. Each channel of e is a 12-bit signed
number, recoded in four radix-8 digits from -4 to 4; digit k uses bits
3k + 2 to 3k - 1 of e (bit -1 reads 0), and a group of four ones reads as zero. Each
digit selects 0, u, 2u, 3u or 4u (11 bits, inverted for a negative digit). The
twelve rows have their sign bits inverted and the negation carries placed in
free bits, and a thirteenth row holds the constant 2^21 + 2^18 + 2^15 + 2^12
+ 2^10 with the summed negation carries of the top digits, so the rows add to
S = 6t + 2^22 (23 bits). The comparisons test S > 2^22 + kD for k = 1, 3, 5.

4.3 Sums
--------

Entry j weights endpoint 1 by b = j and endpoint 0 by a = 3 - j. A pass forms
the sums below over the 16 texels; the endpoint 0 sums follow from them in
solve step 0.

=========  =====================================  ======  =====================
Sum        Definition                             Bits    Range
=========  =====================================  ======  =====================
B          sum of j                               6       0 to 48
H          number of texels with j = 1 or 2       5       0 to 16
Y_c        sum of j x_c                           14      0 to 12240
T_c        sum of x_c                             12      0 to 4080
A          48 - B                                 6       0 to 48
X_c        3 T_c - Y_c                            14      0 to 12240
=========  =====================================  ======  =====================

4.4 Solve
---------

With weights a/3 and b/3 the normal equations reduce, by a + b = 3 and
sum ab = 2H, to

   D' = A B - 32 H            (determinant over nine, 0 to 576)
   M0_c = B X_c - 2 H T_c     (endpoint 0 numerator)
   M1_c = A Y_c - 2 H T_c     (endpoint 1 numerator)

and endpoint k of channel c is Mk_c / D' in 8-bit units. D' is 0 exactly when
all 16 texels have the same entry; the pass then keeps both endpoints. The
numerators are 21-bit two's complement numbers.

4.5 Reciprocal
--------------

D' is normalized into 10 bits: s is the number of left shifts that bring the
leading one of D' to bit 9 (s = 0 to 9), and the table entry i is bits 8 to 1
of D' << s. The table holds two 10-bit columns, each rounded half up:

   R31(i) = round(2^21 * 31 / (255 * (256 + i)))     (996 down to 499)
   R63(i) = round(2^20 * 63 / (255 * (256 + i)))     (1012 down to 507)

R31 serves red and blue and R63 green. With these, 31 M / (255 D') equals
(M << s) R31 / 2^22 within the table rounding, and 63 M / (255 D') equals
(M << s) R63 / 2^21.

4.6 Requantize
--------------

Each numerator M of a channel with L levels (31 or 63) gives the code q as
follows, in this order:

1. If M <= 0, q = 0.
2. If M << s >= 2^18, q = L.
3. Otherwise n = bits 17 to 6 of M << s (12 bits), P = n R, and
   q = (P + 2^15) >> 16 for red and blue or q = (P + 2^14) >> 15 for green.
   A q above L is clamped to L.

The new endpoints are the 565 packings of the red, green and blue codes.

4.7 Passes and final indices
----------------------------

A block makes three passes. Each pass chooses entries against the endpoints
it started from and replaces the endpoints by its solve, unless D' = 0. The
final indices are chosen by section 4.2 against the endpoints after the third
solve.

5 Degenerate cases
==================

The cases below are covered by the definitions above and need no separate
logic.

=========================================  =================================================
Case                                       Result
=========================================  =================================================
Equal endpoints (D = 0)                    Every texel takes entry 0 (index 0)
All texels with the same entry             D' = 0, both endpoints kept for the pass
One-colour block                           Entries equal, so the endpoints are kept
Numerator zero or negative                 Code 0
Aligned numerator at or above 2^18         Code L (31 or 63)
Equal final endpoints                      Passed on with all indices 0
Texel exactly between two entries          Entry nearer endpoint 0
=========================================  =================================================

6 Flow control and reset
========================

The queue holds two initialized blocks. ``init_ready`` is high while fewer
than two are held.

A finished block is offered in the first cycle of each of its passes. If
``index_select`` cannot take it, the block keeps its slot, the pass runs
without changing it, and the slot takes no new block. A finished block that
is not the oldest in the loop is not offered until the older blocks have
left, so the order of blocks is kept under any ``color_ready`` pattern. The
queue then fills and ``init_ready`` falls. No block is dropped or repeated.

``rst_n`` clears the queue, the slots, the pass counters and all valid flags
in one cycle, so the minimum reset length is one cycle. From the first edge
of reset ``init_ready``, ``refine_valid`` and ``color_valid`` are low, and
``init_ready`` rises one cycle after reset ends. Datapath registers are not
reset. The select copies and read rings are set at the first wheel turn, 24
cycles after reset, and no block enters a slot before then.

7 Implementation notes
======================

Every multiply is a carry-save tree of partial products followed by a
carry-select add in the next stage, and no stage holds more than one of
them. Wide selects are driven by copies of their select registers (one ring
or counter per group of loads), because a synthesized netlist without buffers
would otherwise miss the cycle. The reciprocal table lists entries 0 to 254
in its case statement and assigns entry 255 ahead of it, which keeps
synthesis from reading it as a ROM and moving the entry register behind it.
Texel storage of the queue and the slots, and every other register group of
32 bits or more that loads on an enable, sits behind ``clock_gate``.

8 Results
=========

A unit testbench fed both modules back to back with blocks from
``model/bcenc`` and compared every ``color_*`` record with ``refine()``, with
random ``color_ready``. The blocks were random, gradient, two-colour and
one-colour blocks, with initial endpoints from ``color_front`` or random;
each run held about one fifth of blocks whose third solve moves an endpoint
and changes the indices, and about three tenths with a zero determinant in
some pass. The results are given below.

================================================  ==========================
Run                                               Result
================================================  ==========================
3200 blocks, color_ready 100, 50, 10 and 3 %      0 mismatches each
10000 blocks, color_ready 60 %, random start      0 mismatches
Same, Icarus four-state, 200 blocks               0 mismatches
Model with truncated reciprocal table             245 of 3200 flagged
Model with ties to the far entry                  425 of 3200 flagged
Accepted block interval, no back-pressure         16 to 40, mean 24.000
Control outputs unknown after reset (Icarus)      0 cycles
================================================  ==========================

Unit synthesis for ASAP7 at the slow corner gave the figures below, without
placement or buffering.

======================  ======  =====  ====================
Module                  Cells   Flops  Worst arrival (ps)
======================  ======  =====  ====================
``endpoint_refine``     19581   3991   650
``index_select``        4960    1077   615
======================  ======  =====  ====================
