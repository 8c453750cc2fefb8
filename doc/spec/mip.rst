Mip generation and block fetch
==============================

1 Function
----------

The memory side of the slice keeps two source tiles, builds mip levels 1 to 5
of the tile being encoded and delivers its 87 blocks to the encoder in level
order. ``tile_writer`` writes the tile port into the free half of the tile
buffer and returns a tile credit when a half is freed. ``slice_control`` starts
a tile once its half is full and counts levels and blocks. ``block_fetch``
reads each block, re-encodes levels 1 to 5 to sRGB8 in ``srgb_encode`` and
presents one fetch record per block. ``mip_filter`` decodes level 0 with
``srgb_decode``, filters each 2x2 quad in linear space and writes the next
level into the level stores.

Blocks of levels 0 and 1 leave every 16 cycles. Blocks of levels 2 to 5 take
21 to 23 cycles, because each waits for the writes of the block before it.
Back-pressure on ``fetch_ready`` is accepted in any cycle and only delays the
start of later blocks. The Python model ``bcenc.mip`` computes every record
bit for bit.

2 Data formats
--------------

2.1 Tiles
~~~~~~~~~

A tile is 32x32 texels of ``rgba_t`` sent as 256 beats of 128 bits. Beat *b*
holds row *y* = *b* / 8 and columns *x* = 4 (*b* mod 8) + *k* for texel *k* in
bits [32\ *k* + 31 : 32\ *k*]. ``tile_tag`` and ``tile_format`` are sampled
with the first beat, and ``tile_last`` marks beat 255.

2.2 Levels
~~~~~~~~~~

Level *n* is a square of 32 >> *n* texels. Levels 1 to 5 are held as
``linear_texel_t``, four 16-bit linear channels (R in [15:0], G, B, A in
[63:48]). Level 0 is read from the tile buffer in sRGB8 and decoded on its way
into the filter.

The block counts per level are as follows.

=====  ============  ===============  ================
Level  Size          Blocks           Block indices
=====  ============  ===============  ================
0      32 x 32       64 (8 x 8)       0 to 63
1      16 x 16       16 (4 x 4)       0 to 15
2      8 x 8         4 (2 x 2)        0 to 3
3      4 x 4         1                0
4      2 x 2         1                0
5      1 x 1         1                0
=====  ============  ===============  ================

2.3 Fetch record
~~~~~~~~~~~~~~~~

A record carries ``block_info_t`` (format, tag, level, index) and 16 texels of
``rgba_t``, texel *i* = 4 *y* + *x* of the block at bits [32\ *i* + 31 :
32\ *i*] of ``fetch_texels``. Colour is sRGB8 and alpha is 8-bit linear. Level 0
texels are the source texels unchanged.

3 Arithmetic
------------

3.1 sRGB decode
~~~~~~~~~~~~~~~

The decode table maps code *c* to D[*c*] = round(65535 · lin(*c* / 255)),
where lin is the IEC 61966-2-1 transfer function: lin(*v*) = *v* / 12.92 for
*v* ≤ 0.04045, else ((*v* + 0.055) / 1.055)\ :sup:`2.4`. Rounding is half up.
Alpha is linear, *a*\ :sub:`16` = 257 · *a*\ :sub:`8`.

3.2 Box filter
~~~~~~~~~~~~~~

Texel (*i*, *j*) of level *n* + 1 is, per channel, (*s* + 2) >> 2, where *s* is
the sum of level-*n* texels (2\ *i* + *dx*, 2\ *j* + *dy*) for *dx*, *dy* in
{0, 1}. The sum needs 18 bits and the result fits 16 bits. The filter works on
the four quads of the block being read, so level 1 comes from level-0 blocks,
level 2 from level-1 blocks and so on. Level 5 is the quad of the wrapped
level-4 block at texels 0, 1, 4 and 5, which are the four level-4 texels.

3.3 sRGB encode
~~~~~~~~~~~~~~~

A 16-bit linear value *v* encodes to the number of codes *c* in 1 to 255 with
*v* ≥ T[*c*], where T[*c*] = round(65535 · lin((*c* − 0.5) / 255)). The
thresholds rise strictly, so the count is found by a binary search of eight
compare steps. Step *k* (0 to 7) decides code bit 7 − *k* by comparing *v* with
T[*p* | 2\ :sup:`7−k`], *p* being the bits decided so far.

Alpha returns to eight bits as (*a*\ :sub:`16` · 255 + 32768) >> 16, which
gives back *a*\ :sub:`8` exactly for every alpha that comes from a decode.

3.4 Table properties
~~~~~~~~~~~~~~~~~~~~

``model/gen_srgb_tables.py`` writes both tables into
``rtl/slice/srgb_table_pkg.sv`` and stops without writing if one of these
properties fails:

* no exact table value lies within 10\ :sup:`−6` of a rounding tie
* T[*c*] > T[*c* − 1] for *c* in 2 to 255
* every D[*c*] lies in 0 to 65535
* encode(D[*c*]) = *c* for every code, so a decoded level-0 texel encodes back to the source

The first and last values of each table are as follows.

======  ======  ======  ======  ======  ======
Table   [0]     [1]     [2]     [254]   [255]
======  ======  ======  ======  ======  ======
D       0       20      40      64952   65535
T       unused  10      30      64661   65243
======  ======  ======  ======  ======  ======

4 Block order and addressing
----------------------------

Blocks leave in level order 0 to 5 and in raster order inside a level. Block
*m* of a level with *w* blocks per row covers texels (4 (*m* mod *w*) + *x*,
4 (*m* / *w*) + *y*) for *x*, *y* in 0 to 3. Every block is read in raster
order, texel 0 first.

Levels 4 and 5 are smaller than a block and are read with wrap addressing,
texel (*x* mod *s*, *y* mod *s*) for a level of size *s*. Each level-4 texel
therefore appears four times in its block and the level-5 texel sixteen times,
so all four level-4 texels carry equal weight in the encoder.

5 Memory map
------------

The tile buffer is two ``sram_256x128`` halves, one tile each, with beat *b* at
address *b*. A level-0 block row is one word, so block *m* row *y* is at
address 8 (4 (*m* / 8) + *y*) + (*m* mod 8).

The level-1 store is one ``sram_256x64`` holding one texel a word at address
16 *y* + *x*. The coarse store is one ``sram_128x64`` that holds levels 2 to 5
in 85 words, laid out as follows.

=====  ==========  ===================  =====
Level  Addresses   Texel (x, y)         Words
=====  ==========  ===================  =====
2      0 to 63     8 *y* + *x*          64
3      64 to 79    64 + 4 *y* + *x*     16
4      80 to 83    80 + 2 *y* + *x*     4
5      84          84                   1
=====  ==========  ===================  =====

Words 85 to 127 are never used. One copy of each level is enough, because a
tile's level-1 texels are written while its level-0 blocks are read, and the
next tile's level-0 reads start only after this tile's level-5 read.

6 Access schedule
-----------------

Every block is a run of 16 sequencer steps. A level-0 block reads one buffer
word on every fourth step, and a block of levels 1 to 5 reads one store word on
every step. Each filtered texel is written once, in the cycle in which its quad
completes. The accesses per block are as follows.

=====  ===========  =====  ===========  ======  ======  ======
Level  Reads from   Reads  Writes to    Writes  Stalls  Cycles
=====  ===========  =====  ===========  ======  ======  ======
0      tile buffer  4      level 1      4       0       16
1      level 1      16     coarse       4       0       16
2      coarse       16     coarse       4       2       23
3      coarse       16     coarse       4       2       23
4      coarse       16     coarse       1       1       22
5      coarse       16     none         0       0       21
=====  ===========  =====  ===========  ======  ======  ======

Cycles is the interval from the previous record to a record of the level
with ``fetch_ready`` held high. The first record of a tile comes up to 20
cycles after the last record of the tile before, and the first record of
level 1 up to 31 cycles after the last record of level 0, because level-1
texels pass through the encoder. At the encoder's rate of one block every 24
cycles a store sees at most 20 accesses in 24 cycles (levels 2 and 3), and the
level-1 store at most 16 reads while level 1 is fetched.

The quads of a block's top row pair complete during its reads. For each such
quad ``mip_filter`` raises ``write_request`` one cycle ahead, and
``block_fetch`` then leaves the next cycle free of reads of the written store
(one stall). The quads of the bottom row pair complete after the last read, so
they need no stall. A read and a write of the same store never fall in the same
cycle.

7 Sequencing rules
------------------

``slice_control`` sends block commands in order and flags which ones must
wait. ``block_fetch`` starts a block only when both conditions for it hold:

* fewer than two blocks are between their start and their acceptance at ``fetch_ready``
* the block's drain condition holds, as in the table below

The drain conditions are as follows.

================================  ====================================================================
Block                             Starts when
================================  ====================================================================
first block of a tile             no texel is in flight, the filter is idle and the encoder is empty
first block of level 1            no texel is in flight and the filter is idle
every block of levels 2 to 5      no texel is in flight and the filter is idle
other blocks of levels 0 and 1    the previous block has made its last read
================================  ====================================================================

The filter counts as idle while a result sits in its pair stage, because that
result is written in the same cycle. The tile's first block also waits for the
encoder, because level-0 texels bypass it and would otherwise overtake the
last level-5 texels. A tile is started only when its half is full, so a tile is
never read while it is written.

Tiles fill the halves alternately, starting with half 0 after reset, and are
read in the same order. The release of a half comes with the last level-0 read
of its tile (block 63, row 3), and ``tile_credit`` pulses for one cycle on the
next cycle. The top starts a slice with two credits and sends a tile only
against a credit, so a tile always finds a free half.

8 Pipeline
----------

Cycle 0 below is the cycle in which the sequencer forms a texel's address.

=========================================  ============  ============
Step                                       Level 0       Levels 1-5
=========================================  ============  ============
Read request register drives the SRAM      1             1
Read data valid, level-0 row captured      2             2
Texel stage (``filter_*`` outputs)         3             3
Decode groups, decoded value               4, 5          none
Filter input register                      6             4
Pair sum register, quad result written     7             5
Encoder output valid                       none          11
Texel enters the assembly register         end of 3      end of 11
=========================================  ============  ============

A record moves to the output register at the end of the cycle that follows
its 16th texel, provided the output register is empty or taken in that cycle,
and ``fetch_valid`` is high from the next cycle.

9 Interfaces
------------

All units run on ``clk`` with the synchronous active-low ``rst_n``. Modules
with clock gates (``block_fetch`` and ``mip_filter``) also take
``scan_enable``.

9.1 tile_writer
~~~~~~~~~~~~~~~

The tile port inputs are registered in ``tile_writer`` with no logic in front,
so these registers are the slice's port registers. The ports are as follows.

=====================  ====  =====  ====================================================
Port                   Dir   Bits   Function
=====================  ====  =====  ====================================================
``tile_valid``         in    1      one beat of a tile
``tile_data``          in    128    four texels
``tile_last``          in    1      beat 255
``tile_tag``           in    16     tag, sampled with the first beat
``tile_format``        in    1      0 BC1, 1 BC3, sampled with the first beat
``tile_credit``        out   1      registered one-cycle pulse, a half was freed
``half_full``          out   2      the half holds a complete tile
``half_tag``           out   2x16   tag of each half
``half_format``        out   2      format of each half
``release_valid``      in    1      free the half named by ``release_half``
``release_half``       in    1      half to free
``buffer_read``        in    1      read the buffer word at ``buffer_address``
``buffer_read_half``   in    1      half to read
``buffer_address``     in    8      word address
``buffer_read_data``   out   128    word, valid in the cycle after the read, zero otherwise
=====================  ====  =====  ====================================================

9.2 slice_control
~~~~~~~~~~~~~~~~~

The ports are as follows.

=====================  ====  =====  ====================================================
Port                   Dir   Bits   Function
=====================  ====  =====  ====================================================
``half_full``          in    2      from ``tile_writer``
``half_tag``           in    2x16   from ``tile_writer``
``half_format``        in    2      from ``tile_writer``
``command_valid``      out   1      a block command is waiting
``command_ready``      in    1      the command is taken
``command_info``       out   26     ``block_info_t`` of the block
``command_half``       out   1      tile-buffer half of the tile
``command_drain``      out   1      wait for the filter to be idle
``command_first``      out   1      first block of a tile, also wait for the encoder
=====================  ====  =====  ====================================================

9.3 block_fetch
~~~~~~~~~~~~~~~

Besides the command and tile-buffer ports of the two units above, the ports
are as follows.

==========================  ====  =====  ===============================================
Port                        Dir   Bits   Function
==========================  ====  =====  ===============================================
``release_valid``           out   1      registered, with the last level-0 read of a tile
``release_half``            out   1      half released
``store_read``              out   1      read a level store
``store_select``            out   1      0 level-1 store, 1 coarse store
``store_address``           out   8      word address
``store_read_data``         in    64     word, zero when nothing was read
``filter_valid``            out   1      texel stage holds a texel
``filter_level``            out   3      level of the texel
``filter_index``            out   6      block index
``filter_position``         out   4      texel number 4 *y* + *x* in the block
``filter_srgb``             out   32     level-0 texel
``filter_linear``           out   64     texel of levels 1 to 5, zero at level 0
``filter_idle``             in    1      from ``mip_filter``
``write_request``           in    1      a quad result will be written next cycle
``write_request_coarse``    in    1      the result goes to the coarse store
``fetch_valid``             out   1      record valid, from a register
``fetch_ready``             in    1      record taken
``fetch_info``              out   26     ``block_info_t`` of the record
``fetch_texels``            out   512    16 texels of ``rgba_t``
==========================  ====  =====  ===============================================

9.4 mip_filter
~~~~~~~~~~~~~~

``mip_filter`` takes the texel stage of ``block_fetch`` (``texel_valid``,
``texel_level``, ``texel_index``, ``texel_position``, ``texel_srgb`` and
``texel_linear``) and the store read port. It drives ``idle``,
``write_request``, ``write_request_coarse`` and ``store_read_data``, and it
holds both level stores.

``idle`` comes from a register that is loaded with its next value, so it is
high exactly in the cycles in which no texel is in the decode stages or the
filter input register.

10 Results
----------

A unit-level simulation (Verilator) drove the four units with 12 tiles, sent
back to back against credits, and compared every record with
``bcenc.mip.fetch_tile``. The tiles were three random tiles, a gradient, a
constant, an alpha ramp, a checkerboard of extreme values, four quadrants that
give four distinct level-4 texels, all white, all black, random codes below 12
and stripes. The runs and their results are as follows.

=======================================================  =======  ===============
Run                                                      Records  Cycles per tile
=======================================================  =======  ===============
``fetch_ready`` always high                              1044     1457
``fetch_ready`` random, high half the time               1044     1461
``fetch_ready`` high in 10% of cycles, 30% ingress gaps  1044     1732
one record accepted every 24 cycles                      1044     2088
=======================================================  =======  ===============

Every record matched, no store saw a read and a write in one cycle, and twelve
credits were returned in each run. The run at one record per 24 cycles never
left the consumer waiting. Seven deliberate faults in copies of the RTL
(rounding constant, clamped level-4 addressing, threshold compare, encode
alpha rounding, one decode table level, no write stall and no release) each
made the run fail.
