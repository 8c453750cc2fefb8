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
encoder slices (planned 8, accepted 6 to 8). Each slice buffers two source tiles,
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

3 Parts of the specification
============================

The units are specified in separate parts, each with its function, exact
arithmetic, degenerate cases, pipeline and interfaces. The parts are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Part
     - Units
   * - Mip generation and block fetch
     - ``tile_writer``, ``slice_control``, ``block_fetch``, ``mip_filter``,
       ``srgb_decode``, ``srgb_encode``
   * - Colour front
     - ``block_stats``, ``principal_axis``, ``endpoint_init``
   * - Endpoint refinement and final index choice
     - ``endpoint_refine``, ``palette_setup``, ``palette_index``,
       ``endpoint_solver``, ``reciprocal_table``, ``index_select``
   * - Alpha encoding, block packing and the output queue
     - ``alpha_encode``, ``block_pack``, ``output_queue``, ``sync_fifo``
   * - Top Level: Ingress, Egress and Registers
     - ``ingress_dealer``, ``ingress_stage``, ``egress_merge``,
       ``egress_output``, ``control_regs``, ``event_counters``
   * - Slice floorplan, power grid and clocks
     - Outline, SRAM placement, pins and grid of ``bcenc_slice``
   * - Top floorplan, power grid and clocks
     - Outline, slice placement, channels, pins and grid of ``bcenc_top``
   * - Verification test plan
     - Testbench runs and the findings they cover

The ports, registers, protocols, resets and ordering rules seen from outside
are given in the interface datasheet.

4 Degenerate blocks
===================

Every degenerate case has a defined result, so the RTL and the reference
model agree bit for bit. The cases are summarized below, and the unit parts
give the exact rule.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Result
   * - One colour (zero second moments)
     - The axis takes its default (16, 16, 16), and both endpoints quantize
       from the same texel
   * - Axis iterating to zero
     - Cannot occur with the start column chosen from the largest diagonal
       (Colour front, section 3)
   * - Zero determinant in a least-squares pass
     - The pass keeps the endpoints it started from
   * - Endpoints that quantize to equal 565 values
     - color0 equals color1 and all indices are 0
   * - Equal alpha extremes
     - alpha0 equals alpha1 and all indices are 0
   * - Level 4 (2x2) and level 5 (1x1)
     - Wrap addressing, every level-4 texel four times and the level-5 texel
       sixteen times

5 Clocks
========

``core_clk`` (943 ps) clocks the ingress, the slices, the egress and the
event counters. ``ctrl_clk`` (1,886 ps) clocks the AXI4-Lite slave and the
register file. It arrives on its own port from the SoC's clock controller,
divided from the source of ``core_clk``, and rises with every second
``core_clk`` edge. Paths between the two clocks are ordinary timed paths of
one core period, with no synchronizer and no exception, and the two trees are
balanced to each other at the registers that exchange data. In ``shift``
mode ``scan_clk`` (10 ns) drives both clock ports.

Each slice builds its own tree, with the SRAM clock pins on the register tree.
At the top the slices are sinks whose insertion delay comes from their timing
views, and the top's registers at slice interfaces are balanced to it.

The port registers of ``ingress_ready`` and of the egress outputs must meet
the budgets of the late change in the base revision already, because the
late change freezes the clock tree and new flops join existing leaves. With a
latency of about 340 ps to a register balanced to the slices, the base
budget of 330 ps passes while ``ingress_ready`` would have 943 - 28 - 490 =
425 ps and the egress outputs 943 - 28 - 450 = 465 ps for clock, register,
reset gate and port buffer. These registers therefore hang on early leaves of
the base tree, and the base tree is accepted only when their paths meet
490 ps (ingress) and 450 ps (egress) of external delay.

6 Resets
========

``core_rst_n`` and ``ctrl_rst_n`` are active low. Each passes through a
two-stage ``reset_synchronizer`` that takes both assertion and release at
clock edges, so a port handshake changes only at an edge of its own clock
and within the port budget. The synchronizer stages are not on a scan chain,
and ``test_mode`` hands the port straight to the logic. The core reset then
reaches each slice through one register stage in the top and one more inside
the slice. Functional registers use synchronous reset from these stages,
because the ASAP7 scan flops have no asynchronous reset.

Every port ready and valid is forced low by the synchronized reset of its
domain, through ordinary timed logic. Tiles not completed at the egress are
lost in a core reset, and the copy engine sends them again. A control reset
returns CONTROL to 0 and leaves tiles in flight with the format they were
dealt. The exact edges, the minimum lengths (3 ``core_clk`` cycles and 1
``ctrl_clk`` cycle) and the behaviour of one reset alone are given in the
interface datasheet, section 7.

7 Size and slice count
======================

The first synthesis of the full slice measured 60,511 cells, of which 11,520
are tie cells that hold the scan pins until the chains are stitched, leaving
48,991 cells (run S1). The top's own logic measured 18,618 cells with eight
slices and 14,029 with six. The estimates were 27,000 and 12,000.

The totals for the two counts whose top was synthesized are as follows.

=============  ============================  ============================
SLICE_COUNT    Cells (without scan ties)     Tile interval of the block
=============  ============================  ============================
6              308,000                       348 cycles
8              410,000                       261 cycles
=============  ============================  ============================

Every legal count exceeds the 228,000-cell estimate. Six slices come nearest
to it, but the count is set to 8. The outline is fixed as an L around the
display engine's macro, with a notch of about a third of the width and 40%
of the height. Identical slices fill that L exactly as columns of three,
three and two, while six slices leave about a fifth of the outline empty.
Eight slices also keep pace with the ingress (261 cycles a tile against 256),
which six would not.

The planned sizes are therefore the measured ones. A routed slice holds
61,397 cells and 9,286 um2 of cell area beside its five SRAMs (run S3), and
the top's own logic, with its clock tree and repair buffers, about 33,000
(run T4). With eight slices the block holds about 524,000 placed cells and
40 SRAMs. The slice's outline follows its measured area at 52% utilization
(159.2 x 172.8 um), and the top's outline follows from the slices (section
1 of the top floorplan).
