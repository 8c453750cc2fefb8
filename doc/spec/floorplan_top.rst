Top floorplan, power grid and clocks
====================================

1 Outline
---------

The top is a rectangle that holds eight hardened slices in three columns and
leaves its north-east corner to the display engine's macro. Columns 1 and 2
hold three slices each and column 3, under the notch, holds two. A band of
top logic runs between rows 2 and 3 from the west edge to the notch, and a
west column of top logic, 36 um wide, runs from the band to the south edge.
Every other gap is a plain channel of at most 12 um.

The west column was first 20 um wide, with the egress stage, the register
file and the event counters together in its south end. In that layout (run
T4) the south end held 155 egress pins in 30 um of the west edge, about 180
control, AXI4-Lite and scan pins in 26 um of the south edge, and the three
units with their hold buffers in 20 x 80 um. 6,133 of the router's 9,473
markers and the worst setup endpoints lay there. The column is now 36 um
wide, which the outline goal of 315,000 um2 allows, and the units are
spread over it from their data flow (section 3).

The floorplan script reads the slice size from the slice's abstract LEF and
derives the outline from it at every run. The rules are as follows.

=====================  =========================================================
Quantity               Rule
=====================  =========================================================
West column            36.0 um, rounded down to 0.432 um
Column pitch           slice width + 12.0 um, rounded down to 0.432 um
Row 1                  10.8 um south channel, rounded down to 0.192 um
Row 2                  row 1 + slice height + 2.16 um, rounded down to 0.192 um
Band                   50.0 um above row 2, rounded down to 0.192 um
Row 3                  on top of the band
Die                    last slice + 2.16 um on the east and north edges
Notch                  from the west edge of column 3 and the top of row 2 to
                       the north-east corner
Core                   die less 1.08 um on every side
=====================  =========================================================

Slice positions are rounded down, so rounding never widens a channel. The
0.192 um step is a common multiple of the M4 and M6 track pitches, so the
slice pins on those layers land on the top's tracks, and the 0.432 um step
is a common multiple of the 0.054 um site and the M3 and M5 pitches.

The planned slice was 106 x 172 um, which gave a die of about 370 x 578 um.
The slice placed at 52% utilization measures 159.246 x 172.800 um, so the
outline comes out as follows (run T5).

=====================  ======================  ==============================
Quantity               Measured slice          Share
=====================  ======================  ==============================
Die                    539.136 x 583.296 um    314,478 um2
Notch                  161.136 x 224.832 um    29.9% of width, 38.5% of height
Band                   358.464 to 408.384 um   49.920 um tall
West column            0 to 35.856 um
Column channels        11.826 um
Row gap                2.112 um
South channel          10.752 um
North and east margin  2.112 and 1.890 um
=====================  ======================  ==============================

The notch is kept free by a hard placement blockage and by an obstruction on
every routing layer. The rows that would reach into it end at
its west edge, and the power grid generator leaves it empty, because it
respects the obstructions.

2 Slice placement
-----------------

Slice ``s`` is placed in column ``s / 3`` and row ``s % 3``, counted from the
west and from the south, in R0. All slice signal pins are on the slice's west
edge (M4 and M6), so every slice faces the west column or a column channel.
The order matches the RTL: the west ingress branch feeds slices 0 to 2, the
east branch slices 3 to 5 and the far stage slices 6 and 7, and the merge
tree pairs slices 0 and 1, 2 and 5, 3 and 4, 6 and 7.

The placed slices are as follows.

=======  ======  ===  ====================  ========================
Slice    Column  Row  Lower-left corner     Pins face
=======  ======  ===  ====================  ========================
0        1       1    35.856, 10.752        west column
1        1       2    35.856, 185.664       west column
2        1       3    35.856, 408.384       west strip above band
3        2       1    206.928, 10.752       channel 1-2
4        2       2    206.928, 185.664      channel 1-2
5        2       3    206.928, 408.384      channel 1-2 above band
6        3       1    378.000, 10.752       channel 2-3
7        3       2    378.000, 185.664      channel 2-3
=======  ======  ===  ====================  ========================

3 Areas of top logic
--------------------

The placement keeps each unit in one of four areas, which the floorplan
records in the database. Global placement cannot use region fences here,
because the placer counts the slices against each region's free area and
stops. It places the areas in passes instead: a pass over all cells, then
one pass for each area in which the other areas and the channels are
blocked and their cells held.

Each unit sits near its sources and sinks. The egress stage holds the port
registers and the block assembly beside the egress pins, and keeps the
south end of the column to its own cells, so that the late change's
south-edge pins below it need no long wire. The register file and the event
counters exchange read data within one core period and sit together above
it, close to the AXI4-Lite pins. An AXI4-Lite input has 1,886 - 900 - 28 =
958 ps inside the block, and an output about 600 ps once its launch clock's
latency of about 340 ps is counted, so the 100 to 250 um of wire from the
pins costs no register stage. The counters' events come from the dealer in the band and
from the egress stage, and each is registered beside the counters first.

The areas and their units are as follows.

=============  ============================  ==================================
Area           Extent (run T5)               Units
=============  ============================  ==================================
Band           the band, west edge to notch  ``ingress_dealer``, the three
                                             ingress stages, merge nodes other
                                             than the west leaf, top-level
                                             cells
West column    0 to 34.776 um, 135.692 um    leaf merge node of slices 0 and 1
               to the band                   (found as the node whose slices
                                             both face the column)
Control        0 to 34.776 um, 71.692 to     ``control_regs``,
               135.692 um                    ``event_counters``, the control
                                             reset synchronizer
Corner         0 to 34.776 um, south edge    ``egress_output``
               to 71.692 um
=============  ============================  ==================================

The corner ends 10 um above the last egress pin and the control area is 64
um tall. The register that drives each slice's ``core_rst_n``, with its
inverter and ties, is placed in the channel beside that slice's pin. Port
ties start beside their port. The soft blockages over the channels and
margins stay in the database, so repair buffers may use them.

4 Channels
----------

A column channel 11.826 um wide holds 328 M3, 246 M5 and 184 M7 vertical
tracks. One M5 strap pair and one M7 strap pair of the grid cross it, which
takes about 7 M5 and 23 M7 tracks, so about 720 vertical tracks remain.

The nets that cross each channel follow from the port widths. A shared ingress
bus is 146 nets (data 128, tag 16, last, format). A slice adds 103 nets: tile
valid and credit (2), its block link (92: valid, data 64, first, level 3,
index 6, tag 16, credit), four scan inputs and four scan outputs (8) and its
reset (1).

The loads per channel are as follows.

=========================  ==========  ======  ==========  ===========
Channel                    Width (um)  Slices  Nets        Use of
                                                           tracks
=========================  ==========  ======  ==========  ===========
Column 1-2 below band      11.826      3, 4    360         50%
Column 2-3 below band      11.826      6, 7    352         49%
Column 1-2 above band      11.826      5       249         35%
West strip above band      35.856      2       249         12%
West column below band     35.856      0, 1    536         26%
=========================  ==========  ======  ==========  ===========

The west column also carries the 92-net link from the last merge node in
the band to ``egress_output`` in the corner, and the 92-net link from the
west leaf node to its parent in the band.

5 Pins
------

Ports sit in name order within each group, on M4 tracks of the west edge or
M5 tracks of the south edge. Each group is spread to the room that its
wires need on leaving the pin: the ingress bus at every sixth track, the
egress bus and the south groups at every eighth, and the chains of the
slices in columns 2 and 3 at every fourth. The pin groups are as follows (run T5).

=================================  =====  =======  =====  =======================
Ports                              Edge   Layer    Every  Span (um)
=================================  =====  =======  =====  =======================
``core_clk``, ``core_rst_n``       west   M4       6th    y 362.016 to 362.304
``ingress_*`` (147)                west   M4       6th    y 362.592 to 404.640,
                                                          beside the band
``egress_*`` (155)                 west   M4       8th    y 2.160 to 61.296
``ctrl_clk``, ``ctrl_rst_n``       south  M5       8th    x 63.840 to 64.224
``axi_*`` (106)                    south  M5       8th    x 64.608 to 104.928
Top chains 32 to 35,               south  M5       8th    x 105.312 to 108.768
``scan_enable``, ``test_mode``
Chains of slices 0 to 2 (24)       south  M5       8th    x 109.152 to 117.984
Chains of slices 3 to 5 (24)       south  M5       4th    x 196.032 to 200.448
Chains of slices 6 and 7 (16)      south  M5       4th    x 367.104 to 369.984
=================================  =====  =======  =====  =======================

The chains of the slices in columns 2 and 3 leave the south edge at the foot
of the channel that their slices face. The south groups of column 1 run west
in the south channel and north through the corner to the control area and
the west column, 142 nets against about 380 horizontal M4 and M6 tracks of
the channel. The south edge from 2.16 to 61.68 um stays free. It holds the
155 egress pins at the same eight M5 tracks a pin as the west edge when the
late change moves them to the south edge in the same order, and the
floorplan records the span in the database (``egress_eco_span``) for the
change's script. At four tracks a pin the span would be as dense as the
egress pins of run T4.

6 Clocks
--------

``core_clk`` enters on the west edge beside the band and ``ctrl_clk`` on the
south edge beside the AXI4-Lite pins. The top's tree is built after scan
stitching (``flow/scripts/top_cts.tcl``) in five steps.

1. The slices' and SRAMs' clock pins are taken off the clock nets. The
   top's sinks are split into zones of at most 100 um: sections of the
   band, and sections of each corridor south and north of it. A unit's
   sinks stay in one zone where its centre lies within half a span, since
   a merge node split across two zones cost 62 ps of hold. The tree builder
   grows a tree from each zone root.
2. The trunk is laid by the script: one buffered line along the band and
   one along each corridor, north and south of the band, with a BUFx12 at
   most every 90 um and a double-spacing rule. A BUFx12 driving 90 um of M5
   and the next buffer gives about 45 ps of slew at SS by estimate, but a
   trial on the database of run T4 read up to 66 ps at trunk pins after
   global route, and 54 ps with segments of 75 um. Run T7 used 90 um. Zone roots, block drivers and groups of
   fewer than eight sinks (the slices' reset registers in the channels)
   join the line that passes them. The 110 clock gates are ICGx5, since the
   smallest gate gave 230 ps of slew at SS.
3. Zones and slices are delayed to one target: the slice pin plus the
   middle of the shortest and longest clock path of the slice's view (352
   ps at SS), and then each clock gate's registers and each free leaf to
   the same target. Balancing to the slice's longest path had left the top
   310 ps after the slice pins at FF, against 254 ps of the slice's
   fastest clock-to-output.
4. ``ctrl_clk`` is delayed at its root until its mean arrival at the slow
   corner lies 88 ps ahead of the mean of the 119 ``core_clk`` registers
   that exchange data with it (the event counters and the dealer's two
   shadows), as read on placement estimates. The two trees share no path,
   so every check between them takes the full derate on both latencies.
   Balanced to the mean of all ``core_clk`` registers (run T8), the control
   registers' clock came 60 ps after the counters' at sign-off and 115
   read-data bits missed hold by up to 27.5 ps (run SO12): from this stage
   to sign-off the counters' mean fell by 114 ps and ``ctrl_clk``'s by
   27 ps, since ``core_clk``'s tree has long wires, whose delay the
   placement estimates overstate, and ``ctrl_clk``'s delay is mostly its
   root buffers.
5. The registers of the two port clock gates (``ingress_valid`` and
   ``egress_ready`` enables, review finding R13) hang one buffer below
   their gate. They are halved across the longer side of their outline
   until a group holds at most 24 registers and spans at most 60 um in
   width plus height, one BUFx12 a group. Cut into equal runs along one
   axis (run T8), one leaf of 21 registers spread across the short side too
   and read 103.6 ps of clock-pin slew at TT (SO12).

The scripts were tried on the scan database of run T4, and then run on the
new floorplan (run T7). The figures at global route are as follows.

==================================  ================  ====================  ================
Figure                              Run T4            Trial on T4's         Run T7
                                                      database
==================================  ================  ====================  ================
``core_clk`` latency at SS          971 to 1,090 ps   955 to 1,004 ps       not read
Port-register spread from the mean  33.0 ps           14.8 ps               not read
at SS
Worst clock-pin slew at SS / TT     177 / 171 ps      42 / 33 ps            not read
Setup / hold at global route        -88.5 / -59.5 ps  -16.2 / +8.9 ps       -17.9 / +6.1 ps
Hold buffers at global route        none              429                   658
==================================  ================  ====================  ================

Hold repair at global route now finishes at the top. The repair keeps the
routed parasitics of every net that it leaves alone and estimates only the
nets that it changes, and the router takes the changed nets once a pass.
Before, each buffer made the router reroute its nets before the next was
placed, and the repair had not ended after 36 minutes.

The repair stage on the routed top changes the tree in one way only. A tree
buffer with a clock pin over 57 ps at TT that has sinks more than 60 um
from it (Manhattan) gives those sinks to a new buffer of its master at
their centre, fed from its own input net, so that they keep a leaf's
latency; a buffer without far sinks takes the next larger size. On run T9 a
zone leaf's register 68 um away read 65.1 ps as a BUFx12 and 67.1 ps as a
BUFx12f (SO14p), since its wire set the slew.

The same stage repairs hold at the slices' outputs against flat timing. A
slice's view carries one clock-to-output, the slice's late one, so the top
read the endpoints that slices feed 31 to 82 ps better than flat timing did
(trial T10), and 177 of them missed hold flat. The stage times the routed
top flat at FF and gives each such register the difference as hold
uncertainty on its clock pin (``runs/top_route_06.rst``).

7 Power grid
------------

The grid feeds the top's own cells through rails and M5/M6 straps in the
band, the west column and the channels. M7 crosses them to the mesh and runs
over the slices in straps of its own that meet the slices' M6 supply pins.
M8 and M9 form the mesh whose M9 straps are the block's supply pins. Neither
mesh layer carries signals. The straps are as follows.

=====  ============  ==========  ===================  ==============================
Layer  Width (um)    Pitch (um)  Where                Connects to
=====  ============  ==========  ===================  ==============================
M1/M2  0.018 rails   0.54        rows                 M5
M5     0.12          10.8        band, column,        M6
                                 channels
M6     0.288         10.8        band, column,        M7 (cut pitch 0.078 um)
                                 channels
M7     0.544         10.8        band, column,        M8
                                 channels
M7     0.544         2.7         over the slices      slice M6 pins (cut pitch
                                                      0.078 um), M8
M8     1.6           5.4         core                 M9 (cut pitch 0.114 um)
M9     1.6           5.4         core                 supply pins
=====  ============  ==========  ===================  ==============================

The pitch is that of a VDD/VSS pair. The wider cut pitches between M6 and M7
and between M8 and M9 keep the vias within the kit's cut spacing. Bumps
stand on a 50 um array centred on the die, the rails alternating as a
checkerboard, with 16 um pads. A pad feeds every M9 strap of its rail that
runs under it, at points 4 um apart, and no pad touches the notch
(``flow/scripts/bump_sources.tcl``, which writes the feed points into the
sign-off configuration). On the routed top of run T4 with this grid the
sign-off drop was 1.33% on VDD and 1.14% on VSS against the top's 2.5%
(run IR2), down from 5.65% and 5.91%. The largest share had been in the
slices' M6 pins between their middle and the nearest M7 strap.

8 Placement results
-------------------

The flow runs as ``make top-views top-place``. The slice views come from the
slice's placed database, one corner a session, with the slice's functional
constraints read without a driving cell on the clock port. Timing uses the
slow-corner views with ideal clocks and placement parasitics, so the figures
are estimates.

The run on the placed slice gave the following.

==========================  ==========  ==============================================
Stage                       Run time    Result
==========================  ==========  ==============================================
Slice views (SS, TT, FF)    14 to 16 s  LEF and three Liberty views
Synthesis                   14 s        29,069 instances with 8 slices and 8,866
                                        scan ties
Floorplan                   6 s         12,084 endcaps, 1,576 taps
Power grid                  92 s        VDD and VSS fully connected
Placement                   226 s       75% utilization with slices, 4,672 repair
                                        buffers
==========================  ==========  ==============================================

The timing at the slow corner after placement is as follows.

=====================  ==========  =============================================
Check                  Slack (ps)  Worst path
=====================  ==========  =============================================
Setup, ``core_clk``    -206        ``ingress_dealer`` event into the
                                   ``event_counters`` sums
Setup, port            -161        ``ingress_ready``, gated by the synchronized
                                   reset after its fanout tree
Setup, ``ctrl_clk``    -468        ``event_counters`` sums read into
                                   ``axi_rdata``
Setup, total           -2,652
Hold                   +57         ``u_core_reset`` second stage
=====================  ==========  =============================================

The three worst paths are set by logic depth in the RTL, not by wire length:
the event counters add before and after their registers, and the port
handshakes are gated by the reset net that also resets every unit. Timing
repair is left to the clock-tree stage.

These figures belong to the first placement (run T1). The RTL changes that
followed, the clock tree, the routing and their figures are recorded in the
run table, the last of them in run T3. At the global route of run T3 the
worst setup paths are in the merge nodes of the band, whose nets detour
around the slices, because a slice blocks M1 to M6 and only M7 crosses it,
vertically.

9 Floorplan check
-----------------

``flow/scripts/check_floorplan_top`` (``make top-check``) reads the placed
database and the flow settings and fails when a target is missed. It holds the
design to these rules: columns of 3, 3 and 2 slices, each fixed in R0 with
every signal pin on its west edge and none overlapping; the notch at the
north-east corner, 25 to 40% of the width and 33 to 45% of the height, with a
hard placement blockage, an obstruction on every routing layer and no cell,
row or wire inside; every gap between slices, or between a slice and the edge
or notch it faces, at most 12 um except the band and the west column; the band 40 to 60 um tall
from the west edge to the notch; the west column 30 to 40 um wide; the pin
sides of section 5, with the AXI4-Lite and control pins within half the
band's length of the south-west corner; signal routing up to M7 with supply pins on M9 and no
signal shapes above M7; and 90% of the flops of the band, control and corner
units inside their areas. A database with a slice turned to MX, a slice moved 5 um
east, an egress pin moved to the north edge and the M3 obstruction of the
notch removed failed six of the rules. The die area is also held to the
outline goal of the top's limits, read from them. With that goal lowered to
300,000 um2 in a scratch copy, the check failed on the die area (314,476
um2) of run T5. The check does not read routed signal
wires, whose layers the sign-off routing check judges.
