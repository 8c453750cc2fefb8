.. ============================================================================
.. specification.rst  Kingussie-MBE block specification
.. ============================================================================

=======================================================
Kingussie-MBE mip generator and BC1/BC3 block encoder
=======================================================

1 Function
==========

The block sits in the copy engine of a game console. It receives 32x32 RGBA8
source tiles, builds mip levels 1 to 5 of each tile by 2x2 box filtering in
linear space, encodes every level as BC1 or BC3 blocks and returns the 87
blocks of each tile to the copy engine. Colour is sRGB-encoded at the ports
and is decoded to 16-bit linear values before filtering. Alpha is linear.

The top deals whole tiles, in strict round-robin order, to ``SLICE_COUNT``
encoder slices (planned 8, accepted 6 to 8). Each slice holds two tiles,
builds the levels, encodes one block every 24 cycles and queues the finished
blocks. The top merges the slices' blocks onto the egress link, tagged with
level, block number and the tile's tag, and holds configuration, status and
event counters behind an AXI4-Lite slave. The ports, registers and protocols
are specified in the interface datasheet (Kingussie-MBE Encoder Interface
Datasheet).

1.1 Rates
---------

A tile is 256 ingress beats. A slice encodes 64 + 16 + 4 + 1 + 1 + 1 = 87
blocks a tile at one block per 24 cycles, so it takes 87 x 24 = 2,088 cycles
a tile, about half a source texel a cycle. Eight slices take a tile every
2,088 / 8 = 261 cycles against the 256 cycles that the link needs, so the
block nearly keeps pace with the ingress.

The throughput figure ``slice_tile_cycles`` is measured per slice as the mean
interval between that slice's consecutive tile completions, where a tile
completes when its last block leaves the egress port. The slice's first tile
is left out, the egress is always ready, and every slice receives at least
four tiles. The figure is the largest of these means over the slices, and
its limit is 2,200 cycles. A window across all slices would read low,
because slices that limit the rate stay staggered by the link's 256 cycles.

1.2 Size
--------

The estimates are 27,000 cells a slice and 12,000 cells in the top, about
228,000 cells and 40 SRAMs with eight slices. The slice count is set from the
measured count of the first synthesis (section 9).

2 Slice architecture
====================

The slice is a pipeline of units, each one module. The units and their
memories are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Job
     - Memory
   * - ``tile_writer``
     - Accepts the tile stream into the free half of the tile buffer and
       returns a credit when a half is freed
     - Two ``fakeram_256x128``
   * - ``slice_control``
     - Tile sequencing, level and block counters, tags
     -
   * - ``block_fetch``
     - Walks the 87 blocks in level order, reads texels and re-encodes
       levels 1 to 5 to sRGB8
     -
   * - ``mip_filter``
     - sRGB decode of level 0, 2x2 linear box filter, writes the next level
     - ``fakeram_256x64`` (level 1), ``fakeram7_128x64`` (levels 2 to 5)
   * - ``block_stats``
     - Mean and covariance of the 16 texels
     -
   * - ``principal_axis``
     - Power iteration on the covariance
     -
   * - ``endpoint_init``
     - Projections on the axis and the first 565 endpoints
     -
   * - ``endpoint_refine``
     - Least-squares refinement loop, three passes a block
     -
   * - ``index_select``
     - Final 2-bit indices against the final endpoints
     -
   * - ``alpha_encode``
     - BC4 alpha block, in parallel with the colour path
     -
   * - ``block_pack``
     - BC1 endpoint order, BC3 assembly
     -
   * - ``output_queue``
     - Queue of finished blocks and the slice's egress port
     - ``fakeram7_64x256``

Every fetched block record goes to ``alpha_encode`` and ``block_stats``
together, and ``block_pack`` joins the two results in order. Records move
between units on valid/ready handshakes. Every SRAM, clock gate and reset
synchronizer sits behind a wrapper (``sram_*``, ``clock_gate``,
``reset_synchronizer``).
