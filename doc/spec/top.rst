==========================================
Top Level: Ingress, Egress and Registers
==========================================

The top holds the encoder slices and the logic around them. The ingress
dealer takes tiles from the copy engine and deals them whole to the slices
over a registered broadcast bus. A tree of two-input merge nodes collects the
encoded blocks, and the egress output returns them on the 128-bit egress
port. The control registers sit behind an AXI4-Lite slave on ``ctrl_clk``,
and the event counters count on ``core_clk``. What is seen at the ports is
specified in the interface datasheet. This section gives the structure
behind it.

1. Units
========

The units of the top are listed below. Every unit runs on ``core_clk``
except ``control_regs``.

================== ============================================================
Unit               Function
================== ============================================================
ingress_dealer     Ingress port registers, tile dealing, tile credits, control
                   shadows, ingress events
ingress_stage      One register stage of the broadcast bus and of the credits
                   returned by its slices, and the reset relay of its branch
egress_merge       Two-input merge node with per-block grants and credits
egress_output      Block assembly, egress port registers, egress events
control_regs       AXI4-Lite slave and register file
event_counters     Tile and block counters, PENDING, BUSY, LAST_EARLY and
                   LAST_MISSING
================== ============================================================

2. Clocks and Control Transfer
==============================

``ctrl_clk`` is ``core_clk`` divided by two and rises with every second
``core_clk`` edge, so every path between the two domains is an ordinary
synchronous path. The tightest case of each direction is one ``core_clk``
period, from a core edge to the next control edge or from a control edge to
the next core edge. No path crosses through a synchronizer.

The paths between the domains are the following.

================= ================= ===== ========================================
From              To                Bits  Purpose
================= ================= ===== ========================================
CONTROL register  dealer shadows    2     ENABLE and FORMAT into the core
error_clear       event_counters    2     Write-one-to-clear of the core flags
event_counters    read data         115   Counters, PENDING, BUSY and core flags
================= ================= ===== ========================================

CONTROL reaches the core through two shadow flops in the dealer that load
every core cycle. The dealer samples the FORMAT shadow with the first beat
of a tile and the ENABLE shadow when it works out ``ingress_ready`` before a
first beat, which gives the rules of the datasheet (FORMAT from E + 2 and
ENABLE from E + 3 for a write executed at edge E).

The clear of a core flag comes from a control register that stays high for
one control period, so the core sees it at two edges. ``event_counters``
keeps a delayed copy and applies the clear at the first of the two edges only.
An error at the second edge therefore stays set.

Counters, PENDING and BUSY are read straight from their core flops into the
read data register, and no arithmetic lies on the path. All bits are taken
at one edge, so a read never mixes two counts. A port event is registered in
the unit that sees it and again beside the counters, and it is counted at
the edge after that, so a read executed at edge E includes the events up to
E - 3. The error flags take the event without the second register, so a
read at edge E shows the beats up to E - 2.

3. Ingress
==========

3.1 Dealing
-----------

Every ingress input goes straight into a port register of the dealer, and
these registers are the root of the broadcast bus. An accepted beat loads
the data, last and tag registers, with the FORMAT shadow beside them, and
sets a flag that a beat is held. The bus valid of the slice that owns the
tile is this flag decoded with the slice pointer. The tag and format travel
with every beat, because a slice samples them with the first beat only.
``bus_last`` comes from the dealer's own beat count, and ``ingress_last`` is
only compared with it.

The dealer keeps a beat count (0 to 255) with registered first and final
flags, and a slice pointer that advances after the 256th beat and wraps at
``SLICE_COUNT``. Each slice has a credit count, 2 after reset. The first beat
of a tile takes one credit of its slice, and a ``tile_credit`` pulse returns
one. The count, the pointer and the credits take a held beat into account at
the edge after it was accepted. A beat accepted at edge T is on the bus, and
its events are raised, in the cycle after T.

3.2 Ready
---------

``ingress_ready`` is a register. The next value is prepared for both
outcomes of the current cycle, and the late ``ingress_valid`` only chooses
between them, as below. The beat offered in the current cycle follows the
held beat, so its position in the tile, its slice and the free credits are
worked out from the count, the pointer and the credits together with the
held beat.

============================== ===============================================
Case                           Next ingress_ready
============================== ===============================================
Beat taken, not the 256th      1
Beat taken, the 256th          Next slice holds a credit (or receives one
                               this cycle) and the ENABLE shadow is 1
No beat, inside a tile         1
No beat, before a first beat   Current slice holds or receives a credit and
                               the ENABLE shadow is 1
============================== ===============================================

A tile therefore never stalls once it has started, and a tile whose slice
has a free buffer follows the previous tile without a gap.

3.3 Broadcast bus
-----------------

The bus is one data path (128 data bits, tag, last and format) with one
valid per slice. It has no ready, because the dealer sends a tile only
against a credit. Three stages are used for eight slices, placed where the
bus leaves the band for a column.

============== ================================= ========== ===================
Stage          Place                             Slices     Beat at the slice
                                                            input register
============== ================================= ========== ===================
u_ingress_west Band, west end                    0 to 2     Edge T + 2
u_ingress_east Band, at the channel between      3 to 5     Edge T + 2
               columns 1 and 2
u_ingress_far  Band, at the channel between      6 and 7    Edge T + 3
               columns 2 and 3
============== ================================= ========== ===================

T is the edge at which the beat is accepted at the ingress port. The far
column needs two stages after the dealer. A single stage at the middle
channel would drive three slices in its own channel, a branch of about
120 um along the band and about 150 um down the next channel, which makes
five slice loads on two channels. With ``u_ingress_far`` each stage drives
the slices of one channel and at most one further stage, and no register
drives more than about 350 um of bus, the reach from the band to the north
end of the upper slice's ingress pins in columns 1 and 2. These lengths come
from the planned outline and are estimates until the first floorplan. Each
stage also registers the credits of its slices on their way back, and it
loads its data only for beats dealt to its own slices. Each stage relays the
core reset to its branch (section 7). For ``SLICE_COUNT`` 6 the far stage is
not built.

4. Egress
=========

4.1 Merge node
--------------

A node has two input buffers and one output register. An entry holds one
block as two 64-bit halves and the block's header (tag, level, index). The
sender owns one credit per entry, so a beat always finds its entry free. A
first beat writes the low half and the header, and the next beat from that
input writes the high half.

The node grants whole blocks. With an output credit available, it sends the
first beat of the input whose head entry holds a low half, choosing the
input that did not win the previous grant when both are ready. The grant is
then held until the second beat of that block has left, however late it
arrives, so beats of two blocks never interleave. When the second beat
leaves, the entry is freed and a credit returns to that input's sender in
the next cycle. The grant and the output select depend on whether each
input's head entry holds a low and a high half, so these two flags are kept
in registers of their own, loaded from the next state of the entry flags and
the read pointer.

4.2 Buffer sizes
----------------

The credit loop between two nodes is three cycles: the receiver registers
the credit, the sender uses it at once to load its output register, and the
receiver writes the beat into its entry in the following cycle. A block
needs two beats, so two entries keep a link at one beat per cycle. The slice
links have four entries each, because a slice starts with four block
credits.

``egress_output`` sits at the south end of the west column, about 330 um from
the last node, and a credit that crossed that distance into the node's
arbitration in one cycle missed setup. The last node therefore registers
the returned credit before using it. ``egress_output`` returns its credit
when a block moves into the port register. For a block that the last node
starts at edge t, the credit pulse leaves ``egress_output`` at edge t + 3,
is registered in the node at edge t + 4 and can start another block at
edge t + 5. At full rate the node starts a block every two cycles, so three
entries are needed. With two entries the link carries only two blocks in
five cycles.

The sizes are given below.

=========================== ========== ==================== ==================
Link                        Entries    Credits at reset     Rate
=========================== ========== ==================== ==================
Slice to leaf node          4          4 (in the slice)     1 beat per cycle
Node to node                2          2                    1 beat per cycle
Last node to egress_output  3          3                    1 block per 2
                                                            cycles
=========================== ========== ==================== ==================

4.3 Tree
--------

Sources 0 to ``SLICE_COUNT - 1`` are the slices in the leaf order
0, 1, 2, 5, 3, 4, 6, 7 (cut at ``SLICE_COUNT``). Node j merges sources 2j and
2j + 1 into source ``SLICE_COUNT + j``, and the last node,
``SLICE_COUNT - 2``, feeds ``egress_output``. The tree has ``SLICE_COUNT - 1``
nodes. The inputs of each node are listed below.

========== ==================== ==================== ====================
Node       SLICE_COUNT 8        SLICE_COUNT 7        SLICE_COUNT 6
========== ==================== ==================== ====================
0          slices 0, 1          slices 0, 1          slices 0, 1
1          slices 2, 5          slices 2, 5          slices 2, 5
2          slices 3, 4          slices 3, 4          slices 3, 4
3          slices 6, 7          slice 6, node 0      nodes 0, 1
4          nodes 0, 1           nodes 1, 2           nodes 2, 3 (last)
5          nodes 2, 3           nodes 3, 4 (last)
6          nodes 4, 5 (last)
========== ==================== ==================== ====================

Leaf nodes sit beside their two slices' egress pins, the upper nodes in the
band, and the last node at the band's west end, so one 64-bit link runs down
the west column to ``egress_output`` at the south-west corner.

Each level of the tree adds two cycles. A block whose first beat leaves
slice 0 reaches the egress port nine cycles later with an idle tree and
``egress_ready`` high. Round robin at every node gives each input at least
half of its node's output, so a slice at depth d gets at least 2^-d of the
egress rate under back-pressure.

4.4 Egress output
-----------------

``egress_output`` assembles the two beats in one of three entries. A complete
entry moves into the port register when the register is empty or being
read in the same cycle, and that move returns the credit. The entries are
read in order through a one-hot select, so the entry multiplexer needs no
pointer decode. ``egress_valid``
comes from a register of its own, which follows the port register's valid
flag but is cleared at every edge at which the synchronized core reset is
low. It therefore shows the flag gated by a registered copy of that reset
(section 7), without a path from the synchronizer to the port.
The data, level, block and tag outputs come straight from the port
register, which holds its value until the transfer.

4.5 Tiles in flight
-------------------

A core reset discards every tile that has not completed at the egress, so
the copy engine keeps each such tile until its level-5 block has left. The
places where one slice's blocks can wait between the tile buffer and the
egress port are listed below.

==============================  ======  ===========================================
Place                           Blocks  Shared
==============================  ======  ===========================================
Block fetch                     2       no
Encoder (its alpha path)        8       no
``block_pack`` output register  1       no
Output queue and its holding    129     no
register
Slice to leaf node link         4       no
Each upper node link            2       with the other subtree of that node
Egress entries, port register   4       with every slice
==============================  ======  ===========================================

A path from a slice three nodes deep holds 152 blocks, 144 of them its
own. A tile buffer is freed when the fetch of the tile's level-0 block 63
reads it, and a tile's fetch starts only after the last block of the tile
before it has started. A slice's blocks leave in order. A fourth tile that
has not completed therefore needs 65 blocks on the path (the oldest tile's
level-5 block and the 64 level-0 blocks of the next), which every slice
can have at once. A fifth needs 1 + 87 + 64 = 152, every place of the
path with the oldest tile's level-5 block in the port register, which only
one slice can have at a time. The block therefore holds at most
4 x ``SLICE_COUNT`` + 1 tiles that have not completed at the egress.
Simulation probes with ``egress_ready`` held low, random and in long bursts
reached four on every slice and never five (run TF1).

5. Control Registers
====================

The slave keeps one holding register each for the write address, the write
data and the read address. Each ready output is the inverted full flag of
its holding register, gated by the synchronized control reset, so it never
depends on a valid. A write executes when both halves are held and no write
response waits, and a read executes when its address is held and no read
response waits. Only address bits [11:2] and strobe bit 0 are kept, because
every defined field lies in byte 0.

At one edge a read takes the register values from before that edge, so a
read executed together with a write to the same register returns the old
value. AXI_ERROR is set by every SLVERR response, and a SLVERR at the edge
of its own clear keeps it set.

6. Event Counters
=================

The event pulses from the dealer and the egress output are registered
beside the counters before any arithmetic uses them. TILES_IN, TILES_OUT and
BLOCKS_OUT each sit behind their own clock gate and are kept as four bytes.
A registered flag per byte records that the byte holds 0xFF, and a byte
counts when the flags of all lower bytes are set. Every byte changes at the
same edge, and no add is longer than eight bits.

PENDING is a counter of its own. The low byte adds 87, 86, 0xFF or 0 for a
first beat, both events, a block or neither. Its carry or borrow is decoded
from the low byte's value (at least 169 for 87, at least 170 for 86, 0 for a
block alone). The high byte keeps its value plus one and minus one in
registers beside it, so the carry only selects between registers. BUSY is a
register that is set by a first beat and cleared by a block alone when
PENDING is 1, which equals PENDING not equal to 0 because PENDING never
wraps.

The flag registers LAST_EARLY and LAST_MISSING take the dealer's events
directly, because they only OR them in.

7. Resets
=========

Each reset port passes through ``reset_synchronizer``. The core reset then
passes a relay register in the ingress stage of the slice's branch, one
register per slice placed beside the slice, and one register inside the
slice. The relay splits the wire from the synchronizer at the west edge to
the far column, which missed setup as one wire. Each ingress stage and the
leaf merge nodes of its branch take the relayed reset as well, and the leaf
node of slices 2 and 5 takes the west branch's. The slice units are
therefore reset two edges after the stages and leaf nodes that they
exchange beats and credits with, and three edges after the rest of the top.
Every slice takes the same number of registers, so all slices enter and
leave reset at the same edge.

The ingress dealer gates ``ingress_ready`` with a registered copy of the
synchronized core reset, kept beside the port register, so that the gate
does not wait for the reset's fanout tree. The egress output closes its port
at the same edge through the separate ``egress_valid`` register of
section 4.4. Both units also keep a copy that falls one edge after the
synchronized reset, and they are held in reset only while both are low, so
a transfer at the last edge before the port closes is handled normally, and
after the reset they run from the same edge as the rest of the top. In test
mode the ports are gated by the reset port directly, like the synchronizer.

For a core reset first sampled low at edge P and held for N samples, the top
is in reset at edges P + 2 to P + N + 1, with the exceptions in the table
below. The ports of the dealer and the egress output are closed from
just after edge P + 2 to just after edge P + N + 2.

The reset edges of each group of units are listed below.

============================== ============================================
Units                          In reset at edges
============================== ============================================
Upper merge nodes, including   P + 2 to P + N + 1
the last node
Dealer and egress output       P + 3 to P + N + 1
Ingress stages and leaf merge  P + 3 to P + N + 2
nodes
Event counters                 P + 3 to P + N + 2
Slice units                    P + 5 to P + N + 4
============================== ============================================

The event counters sit at the far corner from the synchronizer, so they take
a registered copy of their own. A slice acts for the last time at edge
P + 4, and what it sends then reaches a stage or a leaf node at P + 5. With
N at least 3 that unit is still in reset at that edge and discards it. This
holds because the slice resets its own output valid and credit registers.
What a stage or leaf node sends at its last active edge, P + 2, reaches the
dealer or an upper node at P + 3, which is in reset at that edge for N at
least 2. On release the slice units run from edge Q + 5, and the first beat
after the reset reaches a slice input register at edge Q + 5 at the
earliest, so the top sends a slice nothing while it is in reset.

The control domain needs one reset cycle. All of its registers reset at
one edge, and the core keeps no state that depends on the control slave.

8. Scan and Clock Gates
=======================

``scan_enable`` drives the test enable of every clock gate and goes to every
slice. ``test_mode`` reaches only the two reset synchronizers, the reset
copies of the dealer, the egress output and the event counters, and the
select of ``egress_valid``. The top's own four chains use the highest four
bits of ``scan_in`` and ``scan_out``, and ``scan_out`` is tied to 0 in the
RTL until the flow stitches the chains.

The gated register groups are listed below.

================== ==================================================== =======
Unit               Register group                                       Gates
================== ==================================================== =======
ingress_dealer     Port registers (data, last, tag and format)          1
ingress_stage      Bus data, last, tag and format                       1
egress_merge       Each entry half, output register                     2n + 1
egress_output      Each entry half, port register                       7
control_regs       Read data and response                               1
event_counters     Each counter                                         3
================== ==================================================== =======

Here n is the total number of entries of the node (8 for a leaf node, 4 for
an upper node). With eight slices the top has 110 clock gates.

9. Unit Results
===============

Each unit was synthesized alone with Yosys for ASAP7 (RVT and LVT, slow
corner) and timed in OpenSTA at 943 ps without wires, with inputs arriving
at the clock edge. That synthesis does not buffer high-fanout nets, so the
same netlists were also timed after OpenROAD ``repair_design`` with a
fanout limit of 12, except the units marked as not rerun. The results are
below. The last merge node is an upper node with the credit register.

=============================== ======= ============== ====================
Unit                            Cells   Arrival (ps)   Arrival after fanout
                                                       repair (ps)
=============================== ======= ============== ====================
ingress_dealer (8 slices)       513     381            Not rerun
ingress_stage (3 slices)        314     128            Not rerun
egress_merge, leaf (4 and 4)    2,648   1,188          Not rerun
egress_merge, upper (2 and 2)   1,786   1,720          Not rerun
egress_merge, last (2 and 2)    1,822   1,748          Not rerun
egress_output                   1,154   840            Not rerun
control_regs                    290     332            Not rerun
event_counters                  734     597            Not rerun
=============================== ======= ============== ====================

The merge node and egress output exceed 650 ps only through the select of
their 153-bit entry multiplexers, which drives about 156 loads without a
buffer. The top's own logic for eight slices maps to 21,289 cells without
the scan ties, of which 9,076 are flops and 110 clock gates. The merge tree
holds about 7,500 of the flops, 4,900 of them in the leaf buffers that the
slices' four block credits require. For six slices the top maps to 16,092
cells.
