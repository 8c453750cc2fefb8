==========================================
Kingussie-MBE Encoder Interface Datasheet
==========================================

1. Description
==============

The encoder (``bcenc_top``) takes 32x32 RGBA8 source tiles on a 128-bit
valid/ready ingress link, builds mip levels 1 to 5 of every tile and returns
the 87 encoded BC1 or BC3 blocks of each tile on a 128-bit valid/ready egress
link. Tiles are dealt whole, in strict round-robin order, to ``SLICE_COUNT``
encoder slices. Configuration, status and event counters sit behind an
AXI4-Lite slave.

Two clocks are used. ``core_clk`` (943 ps) runs the ingress, the slices, the
egress and the event counters. ``ctrl_clk`` runs the AXI4-Lite slave and the
register file. It is ``core_clk`` divided by two from the same source and
rises with every second rising edge of ``core_clk``, so every ``ctrl_clk``
rising edge is also a ``core_clk`` rising edge. The cycle rules in this
datasheet count rising edges of ``core_clk`` and name a ``ctrl_clk`` edge by
the ``core_clk`` edge that it coincides with.

A transfer on any valid/ready channel takes place at a rising edge at which
both valid and ready are high. Every ready and valid output is driven from a
register, gated only by the internal synchronized reset, so it changes only
just after a rising edge of its own clock and never depends combinationally
on an input.

2. Parameters
=============

The block has one parameter.

============= ======= ============= ============================================
Parameter     Default Legal values  Meaning
============= ======= ============= ============================================
SLICE_COUNT   8       6, 7, 8       Number of encoder slices
============= ======= ============= ============================================

3. Ports
========

3.1 Clocks and resets
---------------------

The clock and reset ports are listed below. Both resets are active low and
are sampled by their own clock, so their assertion and release both take
effect at clock edges.

=============== ===== ===== =========== ======================================
Port            Dir   Width Clock       Description
=============== ===== ===== =========== ======================================
core_clk        in    1                 Core clock, period 943 ps
core_rst_n      in    1     core_clk    Core reset, active low
ctrl_clk        in    1                 Control clock, core_clk divided by 2,
                                        rising with core_clk
ctrl_rst_n      in    1     ctrl_clk    Control reset, active low
=============== ===== ===== =========== ======================================

3.2 Ingress
-----------

The ingress port receives source tiles as below.

=============== ===== ===== =========== ======================================
Port            Dir   Width Clock       Description
=============== ===== ===== =========== ======================================
ingress_valid   in    1     core_clk    A beat is presented
ingress_ready   out   1     core_clk    The block accepts a beat
ingress_data    in    128   core_clk    Four RGBA8 texels, texel k at
                                        [32k+31:32k], R in the low byte
ingress_last    in    1     core_clk    Marks the 256th beat of a tile
                                        (checked, see 5.2)
ingress_tag     in    16    core_clk    Tile tag, sampled on the first beat
                                        of a tile and returned with every
                                        block of that tile
=============== ===== ===== =========== ======================================

3.3 Egress
----------

The egress port returns encoded blocks as below.

=============== ===== ===== =========== ======================================
Port            Dir   Width Clock       Description
=============== ===== ===== =========== ======================================
egress_valid    out   1     core_clk    A block is presented
egress_ready    in    1     core_clk    The copy engine accepts the block
egress_data     out   128   core_clk    Encoded block (section 6.2)
egress_level    out   3     core_clk    Mip level, 0 to 5
egress_block    out   6     core_clk    Block number inside the level, raster
                                        order
egress_tag      out   16    core_clk    Tag of the tile the block belongs to
=============== ===== ===== =========== ======================================

3.4 AXI4-Lite slave
-------------------

The register file is reached through the AXI4-Lite ports below. There are no
``AxPROT`` ports, and protection attributes are not checked.

=============== ===== ===== =========== ======================================
Port            Dir   Width Clock       Description
=============== ===== ===== =========== ======================================
axi_awvalid     in    1     ctrl_clk    Write address valid
axi_awready     out   1     ctrl_clk    Write address ready
axi_awaddr      in    12    ctrl_clk    Write byte address
axi_wvalid      in    1     ctrl_clk    Write data valid
axi_wready      out   1     ctrl_clk    Write data ready
axi_wdata       in    32    ctrl_clk    Write data
axi_wstrb       in    4     ctrl_clk    Byte strobes, bit k for [8k+7:8k]
axi_bvalid      out   1     ctrl_clk    Write response valid
axi_bready      in    1     ctrl_clk    Write response ready
axi_bresp       out   2     ctrl_clk    OKAY (00) or SLVERR (10)
axi_arvalid     in    1     ctrl_clk    Read address valid
axi_arready     out   1     ctrl_clk    Read address ready
axi_araddr      in    12    ctrl_clk    Read byte address
axi_rvalid      out   1     ctrl_clk    Read data valid
axi_rready      in    1     ctrl_clk    Read data ready
axi_rdata       out   32    ctrl_clk    Read data
axi_rresp       out   2     ctrl_clk    OKAY (00) or SLVERR (10)
=============== ===== ===== =========== ======================================

3.5 Test
--------

The test ports below serve scan only. In functional operation ``scan_enable``
and ``test_mode`` must be held low, and ``scan_out`` is then constant.

=============== ===== =============== ======= ==============================
Port            Dir   Width           Clock   Description
=============== ===== =============== ======= ==============================
scan_in         in    4*SLICE_COUNT+4 scan    Scan chain inputs. Slice s uses
                                              [4s+3:4s], the top's own chains
                                              use the four highest bits
scan_out        out   4*SLICE_COUNT+4 scan    Scan chain outputs, same
                                              numbering
scan_enable     in    1                       Scan shift enable, also the test
                                              enable of every clock gate
test_mode       in    1                       Hands both reset ports straight
                                              to the logic, bypassing the
                                              reset synchronizers
=============== ===== =============== ======= ==============================

A rise of ``scan_enable`` while the block runs shifts every scan chain and
opens every clock gate. The handshake and data outputs can then change in any
cycle, and every register, the counters and flags among them, holds an
undefined value until both resets have been applied.

4. Register Map
===============

4.1 Registers
-------------

The registers are 32 bits wide at word addresses. Address bits [1:0] are
ignored, so an access reaches the word that holds its byte address. Reserved
bits read as 0 and ignore writes.

======= ============ ====== ============ =====================================
Address Name         Access Reset        Contents
======= ============ ====== ============ =====================================
0x000   ID           RO     0x4B4D4245   Identification constant
0x004   CONTROL      RW     0x00000000   [0] ENABLE, [1] FORMAT
0x008   STATUS       RO     0x00000000   [0] BUSY, [31:16] PENDING
0x00C   SLICES       RO     SLICE_COUNT  Number of slices
0x010   TILES_IN     RO     0x00000000   Tiles received
0x014   TILES_OUT    RO     0x00000000   Tiles completed at the egress
0x018   BLOCKS_OUT   RO     0x00000000   Blocks delivered at the egress
0x01C   ERROR        W1C    0x00000000   [0] LAST_EARLY, [1] LAST_MISSING,
                                         [2] AXI_ERROR
======= ============ ====== ============ =====================================

4.2 Fields
----------

The fields are defined as follows.

============ ===================================================================
Field        Meaning
============ ===================================================================
ENABLE       1 lets the block start new tiles. 0 holds ``ingress_ready`` low at
             the next tile boundary. A tile already started is always received
             to its end.
FORMAT       Format of the tiles that start after the write (section 5.4).
             0 is BC1, 1 is BC3.
BUSY         1 while PENDING is not zero.
PENDING      Blocks of received tiles that have not yet left the egress port.
             It rises by 87 when the first beat of a tile is accepted and falls
             by 1 at every egress transfer.
TILES_IN     Counts the 256th beat of every tile accepted at the ingress.
TILES_OUT    Counts egress transfers of level-5 blocks, one per tile.
BLOCKS_OUT   Counts egress transfers.
LAST_EARLY   Set when ``ingress_last`` is high on a beat that is not the 256th
             of its tile.
LAST_MISSING Set when the 256th beat of a tile is accepted with
             ``ingress_last`` low.
AXI_ERROR    Set when the slave returns SLVERR on a read or a write.
============ ===================================================================

The counters are 32 bits wide, count from 0 after a core reset and wrap from
0xFFFFFFFF to 0. PENDING is 16 bits wide and never wraps in operation. The
counters, PENDING, BUSY, LAST_EARLY and LAST_MISSING are kept in the core
clock domain and are cleared by a core reset. AXI_ERROR and CONTROL are kept
in the control clock domain and are cleared by a control reset.

4.3 Responses and strobes
-------------------------

Every access gets exactly one response. The responses are given in the
table below.

============================================ ========= =======================
Access                                       Response  Effect
============================================ ========= =======================
Read of a register in the map                OKAY      Register value
Read of any other address                    SLVERR    Data 0, AXI_ERROR set
Write to CONTROL or ERROR                    OKAY      Bytes with a strobe
                                                       written
Write to ID, STATUS, SLICES or a counter     SLVERR    No change, AXI_ERROR set
Write to any other address                   SLVERR    No change, AXI_ERROR set
============================================ ========= =======================

All defined fields lie in byte 0, so a write changes CONTROL or clears ERROR
bits only when ``axi_wstrb[0]`` is high. A write with ``axi_wstrb[0]`` low to
CONTROL or ERROR returns OKAY and changes nothing. The strobes have no
influence on the response.

A write of 1 to an ERROR bit clears it, and a write of 0 leaves it as it is.

5. Protocols
============

5.1 AXI4-Lite slave
-------------------

The slave holds one write address, one write datum and one read address.
``axi_awready``, ``axi_wready`` and ``axi_arready`` are high whenever the
corresponding holding register is empty, whether or not a valid is
presented. The address and data channels of a write may arrive in either
order or together.

A write is executed at the first ``ctrl_clk`` edge at which both its address
and its data are held and no write response is waiting. The register changes
at that edge, and ``axi_bvalid`` rises at the same edge. A read is executed
at the first ``ctrl_clk`` edge at which its address is held and no read
response is waiting. The read data is taken at that edge, and
``axi_rvalid`` rises at the same edge. A second write can be accepted into
the holding registers while the response of the first waits, and it is
executed only after that response has been accepted. With idle channels and
the response ready held high, the latencies are as follows.

================================================= ============================
Sequence                                          ctrl_clk cycles
================================================= ============================
Last of AW and W transfers to ``axi_bvalid`` high 1
AR transfer to ``axi_rvalid`` high                1
Back-to-back writes, first AW to next AW          2
Back-to-back reads, first AR to next AR           2
================================================= ============================

5.2 Ingress
-----------

A tile is 256 beats, row-major, eight beats a row. Beat b holds row b/8,
columns 4(b mod 8) to 4(b mod 8)+3. The block counts beats itself. The 256th
beat accepted after the first beat of a tile ends that tile whatever
``ingress_last`` shows, and the next beat starts a new tile. A mismatch
between ``ingress_last`` and the count sets LAST_EARLY or LAST_MISSING and
has no other effect.

Tile k after a core reset (counting from 0) is dealt to slice
k mod SLICE_COUNT. The tag and, through CONTROL, the format are taken with a
tile's first beat and travel with the tile.

``ingress_ready`` can be low only before the first beat of a tile. Once the
first beat of a tile has been accepted, ``ingress_ready`` stays high until the
tile's 256th beat has been accepted, and gaps in ``ingress_valid`` are
allowed anywhere. Before a first beat, ``ingress_ready`` is high when all of
the following hold:

* the block is out of core reset (section 7),
* ENABLE is 1 (section 5.4 gives the cycle rule),
* the slice that takes the next tile has a free tile buffer.

Each slice holds two tile buffers. A buffer is freed when the slice has read
the tile's level 0, and no later than the egress transfer of that tile's
level-0 block 63. A slice can hold up to five tiles that have not completed
at the egress, and the block up to 4 x SLICE_COUNT + 1 (33 with eight
slices).

5.3 Egress
----------

When ``egress_valid`` is high, ``egress_data``, ``egress_level``,
``egress_block`` and ``egress_tag`` stay constant, and ``egress_valid`` stays
high, until the transfer. The only exception is a core reset, which drops
``egress_valid`` (section 7). ``egress_ready`` can be held low for any time
and changed in any cycle. The block then stores blocks in its slices, and it
lowers ``ingress_ready`` once the slices' tile buffers are full.

5.4 Control changes
-------------------

CONTROL is copied into the core clock domain every ``core_clk`` cycle, and
each tile samples it only at its start. A write therefore never changes a
tile that has already started. For a CONTROL write executed at edge E (the
edge at which ``axi_bvalid`` rises), the new value applies as follows.

=========== ================================= ================================
Field       Old value governs first beats     New value governs first beats
            accepted at core_clk edges        accepted at core_clk edges
=========== ================================= ================================
FORMAT      E + 1 and earlier                 E + 2 and later
ENABLE      E + 2 and earlier                 E + 3 and later
=========== ================================= ================================

Edge E + 2 is the first ``ctrl_clk`` edge at which the write response can be
accepted. A tile whose first beat is accepted after the write response has
been accepted therefore always carries the new FORMAT. After a write that
clears ENABLE, at most one more tile can start, at edge E + 2.

A control reset returns CONTROL to 0 as if the value 0 were written at
``ctrl_clk`` edge P + 2 of section 7.2.

6. Data Formats
===============

6.1 Blocks and levels
---------------------

Each tile gives 87 blocks, listed by level below. Levels 4 and 5 are smaller
than a block. Level 4 is read with wrap addressing (x mod 2, y mod 2) and
level 5 repeats its one texel 16 times.

====== ============ ============== ===============
Level  Texels       Blocks         egress_block
====== ============ ============== ===============
0      32 x 32      64             0 to 63
1      16 x 16      16             0 to 15
2      8 x 8        4              0 to 3
3      4 x 4        1              0
4      2 x 2        1              0
5      1 x 1        1              0
====== ============ ============== ===============

6.2 Egress block
----------------

The 128-bit egress block holds the standard byte order of the format, byte k
at [8k+7:8k]. The layout is given below.

====== ============================= =============================
Format egress_data[63:0]             egress_data[127:64]
====== ============================= =============================
BC1    BC1 colour block              Zero
BC3    BC4 alpha block               BC1 colour block
====== ============================= =============================

The colour block is always in four-colour mode (color0 greater than color1
as unsigned 16-bit values), except that equal endpoints give color0 equal to
color1 with all indices 0.

7. Resets
=========

7.1 Core reset
--------------

``core_rst_n`` is sampled at ``core_clk`` edges and passed through a
two-stage synchronizer. Let P be the first edge at which the port is sampled
low. ``ingress_ready`` and ``egress_valid`` are low from just after edge
P + 2. A transfer at edge P + 2 or earlier is a normal transfer for the
port. Every tile not completed at the egress by edge P + 2, including a tile
received in part, is discarded together with all of its blocks, and the copy
engine must send such tiles again. The counters, PENDING and the core error
flags read as 0 from the first read executed at edge P + 4 or later.
Reads executed at edges P + 1 to P + 3 return the values of section 8.

Let Q be the first edge at which the port is sampled high again. The logic
runs from edge Q + 2, where the core copy of ENABLE, cleared by the reset,
is loaded again. ``ingress_ready`` rises just after edge Q + 3 if ENABLE is
1, so a beat presented in the first cycle after the reset can be accepted
at edge Q + 4. The next tile is tile 0 for the dealing order and goes to
slice 0, and each slice starts with two free tile buffers.

``core_rst_n`` must be sampled low at no fewer than 3 consecutive
``core_clk`` edges. The slices enter reset two edges after the ingress
stages and the leaf merge nodes that they exchange beats and credits with,
and a beat or credit that a slice sends at its last active edge reaches them
one edge later. Three cycles keep them in reset until that edge, so it is
discarded. A shorter reset can leave part of a block in the merge tree.

When both resets are asserted together, ``core_rst_n`` must be sampled high
no earlier than the third ``core_clk`` edge after the edge at which
``ctrl_rst_n`` was first sampled low.

7.2 Control reset
-----------------

``ctrl_rst_n`` is sampled at ``ctrl_clk`` edges and passed through a
two-stage synchronizer. Let P be the first ``ctrl_clk`` edge at which the
port is sampled low. ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid`` and ``axi_rvalid`` are low from just after ``ctrl_clk`` edge
P + 1. A write executed at edge P + 1 or earlier has taken effect, even when
its response is lost to the reset. A write whose address or data was
accepted but which was not executed by edge P + 1 is discarded, as is a read
that is held or waiting for its response.

Let Q be the first ``ctrl_clk`` edge at which the port is sampled high
again. All three ready outputs are high just after edge Q + 1, so a transfer
presented in the first cycle after the reset is accepted at edge Q + 2.

``ctrl_rst_n`` must be sampled low at no fewer than 1 ``ctrl_clk`` edge.

7.3 One reset alone
-------------------

Both clocks must run during either reset. The effect of one reset on the
other domain is given below. When both resets are asserted together, each
domain follows its own rule.

=============== ==============================================================
Reset           Effect on the other domain
=============== ==============================================================
core_rst_n only The AXI4-Lite slave keeps working. CONTROL and AXI_ERROR keep
                their values. Reads of the counters, STATUS, LAST_EARLY and
                LAST_MISSING return 0 from edge P + 4 (section 7.1).
ctrl_rst_n only CONTROL becomes 0 with the timing of a write (section 5.4).
                Tiles already started finish with the format they were
                dealt, and every block in the block still comes out. Because
                ENABLE is 0, no new tile starts until ENABLE is written with
                1. The counters and the core error flags keep counting.
=============== ==============================================================

8. Ordering Rules
=================

The order of requests that meet on one register or resource is given below.

=============================================== =============================
Case                                            Outcome
=============================================== =============================
Read and write of one register executed at the  The read returns the value
same ``ctrl_clk`` edge                          from before the write
Read executed at a later edge than a write      The read returns the written
                                                value
Write of 1 to LAST_EARLY or LAST_MISSING        The write clears the flag
executed at edge E                              set by beats accepted at edge
                                                E - 1 or earlier. A beat
                                                accepted at edge E or later
                                                sets it again
Write of 1 to AXI_ERROR executed with an access The flag stays set
that returns SLVERR at the same edge
Counter or STATUS read executed at edge E       The value includes every
                                                transfer at the ports at a
                                                core edge up to E - 3 and
                                                none later
Read of ERROR executed at edge E                LAST_EARLY and LAST_MISSING
                                                include every beat accepted
                                                at a core edge up to E - 2
                                                and none later
Blocks of one tile                              Level order 0 to 5, raster
                                                order inside a level
Tiles dealt to one slice                        All blocks of a tile leave
                                                before any block of the next
                                                tile of that slice
Blocks of different slices                      Order is free. Blocks of
                                                different slices interleave
                                                block by block
CONTROL write during a tile                     Only later tiles change
                                                (section 5.4)
=============================================== =============================

The block does not check tags. A copy engine that needs to tell tiles apart
at the egress must give tiles in flight different tags.

9. Performance
==============

The figures below are seen at the ports.

=============================================== =============================
Quantity                                        Value
=============================================== =============================
Ingress rate                                    1 beat per cycle, a tile per
                                                256 cycles while buffers are
                                                free
Slice rate                                      About one tile per 2,100
                                                cycles per slice
Egress rate                                     At most 1 block per 2 cycles
                                                over time. Blocks stored
                                                while ``egress_ready`` was
                                                low can leave at consecutive
                                                edges, up to four in a row
=============================================== =============================

With eight slices the sustained rate is about one tile per 262 cycles,
which needs about one block every 3 cycles at the egress.
