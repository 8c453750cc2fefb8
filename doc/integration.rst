.. ============================================================================
.. integration.rst  Integration notes of the encoder block
.. ============================================================================

========================================
Kingussie-MBE Encoder Integration Notes
========================================

1. Description
==============

``bcenc_top`` is the mip generator and BC1/BC3 block encoder of the copy
engine, built in ASAP7 for a 943 ps core clock. It takes 32x32 RGBA8 tiles on
a 128-bit valid/ready ingress link, deals them round-robin to eight hardened
``bcenc_slice`` instances that build mip levels 1 to 5 and encode all 87
blocks of each tile, and returns the blocks on a 128-bit egress link, with
configuration and counters behind an AXI4-Lite slave.

The late-change revision ``bcenc_top_eco`` keeps the cell name
``bcenc_top``, raises the ingress and egress budgets and moves the egress
pins to the south edge. It is made by an ECO on the routed base top, and its
layout, sign-off and views are those of the runs named in section 8. A
measured figure names its run in the run table, and every other value is a
design value of the flow's scripts and constraints.

2. Ports, Clocks and Resets
===========================

The port groups are listed below. Each port and its protocol are specified in
the Kingussie-MBE Encoder Interface Datasheet, section 3.

=====================  ================================================  ====  ========
Group                  Ports                                             Pins  Clock
=====================  ================================================  ====  ========
Core clock and reset   ``core_clk``, ``core_rst_n``                      2
Ingress                ``ingress_*``, 128-bit data, 16-bit tag           147   core_clk
Egress                 ``egress_*``, 128-bit data, level, block, tag     155   core_clk
Control clock, reset   ``ctrl_clk``, ``ctrl_rst_n``                      2
AXI4-Lite slave        ``axi_*``, 12-bit addresses, 32-bit data          106   ctrl_clk
Test                   ``scan_*[35:0]``, ``scan_enable``, ``test_mode``  74    scan_clk
=====================  ================================================  ====  ========

The clocks of the two modes are as follows.

==========  ===========================  ==========  =====================  =====
Clock       Port                         Period      Waveform (ps)          Mode
==========  ===========================  ==========  =====================  =====
core_clk    ``core_clk``                 943 ps      rise 0, fall 471.5     func
ctrl_clk    ``ctrl_clk``                 1,886 ps    rise 0, fall 943       func
scan_clk    ``core_clk``, ``ctrl_clk``   10 ns       rise 0, fall 5,000     shift
==========  ===========================  ==========  =====================  =====

Every clock carries 28 ps of setup and 8 ps of hold uncertainty, with 5%
derates on cells and nets. ``ctrl_clk`` must be divided by two from the
source of ``core_clk`` and rise with every second ``core_clk`` edge,
because the paths between them are single-cycle paths with no
synchronizer. They carry ENABLE and FORMAT into the dealer, the error
clears into the event counters and 115 counter bits into the read data.
The two trees share no path inside the block, and ``ctrl_clk`` is delayed
at its root so that its registers' clock arrives with that of the 119
``core_clk`` registers that exchange data with them (specification, top
floorplan, section 6).

The slack of these paths sets the skew that the block allows between its
two clock pins, given below for the committed flow's top (run CK1 on the
top of release run REL6). Late means that a ``ctrl_clk`` edge reaches its
pin after the coincident ``core_clk`` edge reaches its own. The late limit
is the hold of the counters into the read data, and the early limit the
hold of the error clears into the event counters.

======  =========  ==========
Corner  Late (ps)  Early (ps)
======  =========  ==========
SS      44.4       144.7
TT      29.9       79.3
FF      19.7       44.5
======  =========  ==========

The hand-off Liberty views hold no check between the two clock pins, so a
chip timed with them passes any skew. The window is checked by timing the
top's hand-off netlist with its SPEF flat in the chip's timing run, where
the paths between the two clocks start and end at the chip's own clock
arrivals on the pins, or by comparing those arrivals with the table.
``make clock-pin-skew`` reports the window of a routed top.

An external delay counts from the clock arrival at the block's register that
lies nearest the mean arrival of its clock, not from the clock port. Every
minimum external delay is 0, every input is driven by ``BUFx4_ASAP7_75t_R``
and every output drives 5 fF. The maximum external delays of both revisions
are as follows, with the time left inside the block after the uncertainty
(base / ECO where they differ).

=============================  ========  ==========  ==========  ===============
Ports                          Clock     Base (ps)   ECO (ps)    Inside (ps)
=============================  ========  ==========  ==========  ===============
Ingress, ``ingress_ready``     core_clk  330         490         585 / 425
Egress, ``egress_ready``       core_clk  330         450         585 / 465
``axi_*``                      ctrl_clk  900         900         958
``scan_out`` in func           core_clk  as ingress  as ingress  constant 0
Every data port in shift       scan_clk  3,000       3,000       6,972
=============================  ========  ==========  ==========  ===============

The port registers of ``ingress_ready`` and the egress outputs must meet the
late-change budgets in the base layout already, because the late change keeps
the base clock tree. On the committed flow's routed base at 490 ps and 450 ps
(run LB6 on REL6), ``ingress_ready`` keeps +4.4 ps and the egress outputs
+148.7 ps at SS, and hold at FF passes (+5.9 ps). The inputs miss at SS, by
69.8 ps from ``ingress_tag[14]`` into the dealer and by 39.7 ps from
``egress_ready`` into the egress port clock-gate enable, so the base tree
is not accepted at the late budgets. The late change repairs the paths
from these pins and keeps the tree (section 8).

Both resets are active low and asynchronous at the port. Each passes through
a two-stage synchronizer that takes assertion and release at edges of its own
clock. The reset requirements are as follows.

==============  ========  =====================================  ==================
Reset           Clock     Minimum length                         Port constraint
==============  ========  =====================================  ==================
``core_rst_n``  core_clk  sampled low at 3 consecutive edges;    943 ps, no hold
                          with both resets, sampled high no
                          earlier than the third ``core_clk``
                          edge after the edge at which
                          ``ctrl_rst_n`` was first sampled low
``ctrl_rst_n``  ctrl_clk  sampled low at 1 edge                  943 ps, no hold
==============  ========  =====================================  ==================

The minimum lengths and the rule that both clocks run during either reset
are those of the Kingussie-MBE Encoder Interface Datasheet, section 7. The
943 ps bound keeps the wire to the synchronizer within one core period, and
hold is not checked because the synchronizer samples the port at an unknown
phase. In shift mode the reset ports take the 3.0 ns scan budget.

3. Outline and Pins
===================

The top is a rectangle whose north-east corner is left to the display
engine's macro, so the block itself is an L. The outline follows from the
slice's abstract at every floorplan run, and with the 36 um west column of
run T5 it is as follows.

=====================  =====================================================
Quantity               Value (run T5)
=====================  =====================================================
Die                    539.136 x 583.296 um, 314,476 um2, core 1.08 um inside
Notch                  161.136 x 224.832 um, from 378.000, 358.464 um to the
                       north-east corner
L                      278,247 um2
=====================  =====================================================

The notch holds a hard placement blockage and an obstruction on every routing
layer. Signals are routed up to M7, and M8 and M9 carry only the power grid.

The slice's abstract obstructs M1 to M6 from its west edge to 157.086 um
east of it (``write_abstract_lef -bloat_occupied_layers``). At the slices'
placed x positions (35.856, 206.928 and 378.000 um) the M3 track nearest
that edge lies 27 nm outside it, so an M2-M3 via on that track puts its M2
pad 13 nm from the obstruction, which the router flags as M2 spacing. The
top that the committed flow builds keeps one such marker, at slice 4 (run
SO22).

The routed top of run T7 holds 6,085.4 um2 of the top's standard cells
beside its eight slices (run SO8). A slice holds 9,294.4 um2 of standard
cells and five SRAMs of 5,428.5 um2 in a die of 27,517.7 um2 (run SO11).

Pins stand in name order within each group, on every Nth track of M4 on the
west edge or of M5 on the south edge (both 0.048 um pitch). The pin groups
are as follows (run T5), the last row being the late-change revision's.

==============================  =====  =====  =====  ======================
Ports                           Edge   Layer  Every  Span (um)
==============================  =====  =====  =====  ======================
``core_clk``, ``core_rst_n``    west   M4     6th    y 362.016 to 362.304
``ingress_*`` (147)             west   M4     6th    y 362.592 to 404.640
``egress_*`` (155)              west   M4     8th    y 2.160 to 61.296
``ctrl_clk``, ``ctrl_rst_n``    south  M5     8th    x 63.840 to 64.224
``axi_*`` (106)                 south  M5     8th    x 64.608 to 104.928
Chains 32 to 35, test controls  south  M5     8th    x 105.312 to 108.768
Chains of slices 0 to 2 (24)    south  M5     8th    x 109.152 to 117.984
Chains of slices 3 to 5 (24)    south  M5     4th    x 196.032 to 200.448
Chains of slices 6 and 7 (16)   south  M5     4th    x 367.104 to 369.984
``egress_*`` (155), ECO         south  M5     8th    x 2.160 to 61.680
==============================  =====  =====  =====  ======================

The late-change revision moves only the egress group, in the same order, to
the south span that the base floorplan keeps free (``egress_eco_span``).

4. Power
========

The block has one supply domain (``VDD``, ``VSS``). The top's supply pins
are its M9 straps and the slice's its M6 straps, and both grids are given
below as the grid scripts define them at this revision.

=======  =====  ====  ==========  ============  ==========  ======  ==========================
Level    Layer  Dir   Width (um)  Spacing (um)  Pitch (um)  Offset  Connects to
=======  =====  ====  ==========  ============  ==========  ======  ==========================
Both     M1/M2  rail  0.018                     0.54        rows    each other, M5
Top      M5     V     0.12        0.072         10.8        1.5     M2, M6
Top      M6     H     0.288       0.096         10.8        1.5     M5, M7
Top      M7     V     0.544       0.256         10.8        2.0     M6, M8
Top      M7     V     0.544       0.806         2.7         1.0     slice M6 pins, M8
Top      M8     H     1.6         1.1           5.4         1.0     M7, M9
Top      M9     V     1.6         1.1           5.4         1.0     M8 (supply pins)
Slice    M5     V     0.12        0.072         5.4         0.300   M2, M6
Slice    M6     H     0.288       0.096         5.4         0.513   M5 (supply pins)
Slice    M5     V     0.12        0.072         2.88        1.0     SRAM M4 pins, M6
=======  =====  ====  ==========  ============  ==========  ======  ==========================

The last row covers only the SRAMs. The second M7 row lies over the slices
only. The vias between M6 and M7 and between M8 and M9 use cut pitches of
0.078 and 0.114 um, because the default arrays break the kit's cut spacing
there. The M7 straps meet the slices' M6 pins through a macro grid with a
1.08 um halo, widened on the east side by the margin between the slice's M6
obstruction and its edge.

The static IR check feeds the top's M9 straps under an assumed array of
bumps at a 50 um pitch, centred on the die, the nets alternating like a
checkerboard, with 16 um pads. A pad feeds every M9 strap of its net that
runs under it, at points 4 um apart, and no pad touches the notch.
``make top-bumps`` writes the points into ``signoff/bcenc_top.power.toml``
from the top's grid.

The 3% static budget is split into 2.5% for the top and 0.5% for each slice.
With the earlier mesh (M8 and M9 at 21.6 um, M7 over the slices at 10.8 um)
the top dropped 5.65% on ``VDD`` and 5.91% on ``VSS`` (run SO3). The grid
above, rebuilt on the same routed database, dropped 1.33% and 1.14% (run
IR2), and on the routed top of run T7 1.24% and 1.34% (run SO8). The slice
fed over its M6 pins drops 0.452% (3.16 mV, run SO1).

5. Scan
=======

The block has 36 scan chains. Slice s owns ``scan_in[4s+3:4s]`` and
``scan_out[4s+3:4s]``, and the top's own chains use bits 32 to 35. The
chains are stitched by location after placement, and the stitching writes
the order of every chain to ``scan_chains.txt`` in the level's build folder.
The chain lengths are as follows.

=====================  ========  ===============================  =====
Chains                 Clock     Registers a chain                Run
=====================  ========  ===============================  =====
0 to 31, four a slice  core_clk  2,888, 2,889, 2,889, 2,889       S2
32                     ctrl_clk  68                               T3
33 to 35               core_clk  3,001, 3,001, 3,002              T3
=====================  ========  ===============================  =====

The scan flush of the routed netlists passed on all 36 chains, 101,512
registers in 3,066 shift cycles (run SF2). In func ``scan_enable``,
``test_mode`` and ``scan_in`` are held at 0, and each ``scan_out`` is held at
0 by a gate with ``scan_enable``. In shift both controls are at 1,
``scan_clk`` drives both clock ports, and the reset ports bypass their
synchronizers.

Every scan flop is an ``SDFHx1``, which shifts through QN, so a chain inverts
its data once for every flop. The first stages of the reset synchronizers
stay out of the chains. ``scan_enable`` is also the test enable of every
clock gate. The flow's timer passes no clock through a gate whose test enable
is held at 1, so in shift only sign-off times the registers behind the gates.

6. SRAM Models
==============

Each slice holds five of the platform's fakeram macros, 40 in the block. They
are placeholders, with an abstract LEF, one Liberty view characterized at the
typical corner only (0.7 V, 25 C) and no layout. The masters are as follows.

===================  ===============  =================  =========
Master               Size (um)        Use                Per slice
===================  ===============  =================  =========
``fakeram_256x128``  16.72 x 84.00    tile buffers       2
``fakeram_256x64``   16.72 x 42.00    level 1 store      1
``fakeram7_128x64``  16.72 x 21.60    levels 2 to 5      1
``fakeram7_64x256``  33.25 x 46.80    output queue       1
===================  ===============  =================  =========

The typical view stands for every corner, so the slice's constraints derate
the SRAM instances by 10% early and late instead of 5%. Sign-off counts 3 mW
for each SRAM instance in place of the views' power, 15 mW a slice and 120 mW
for the block. The GDS holds each SRAM as an empty cell, which the stream
step allows for these masters only, so the real macros must be merged in
before a full-chip DRC or LVS.

The following figures rest on these models and are estimates: the slice's
setup slack on paths at SRAM pins (worst slice setup +27.0 ps at SS, run
SO11), the power of a slice (48.7 mW, run SO11) and of the top (399.9 mW,
run SO8), the static IR drops of section 4, and the slice's passing DRC and
LVS (run SO11), which saw the SRAMs empty.

7. Hand-off Views
=================

``make handoff`` builds the views of the slice and of both top revisions from
each level's final database, netlist, GDS, parasitics and constraints. It
reruns no stage of the flow, and a view whose source is missing stops with a
message. The target of each design is as follows.

========================  =================  ==================================
Target                    Design             Folder
========================  =================  ==================================
``make handoff-slice``    ``bcenc_slice``    ``build/handoff/bcenc_slice/``
``make handoff-top``      ``bcenc_top``      ``build/handoff/bcenc_top/``
``make handoff-top-eco``  ``bcenc_top_eco``  ``build/handoff/bcenc_top_eco/``
========================  =================  ==================================

Each target writes the views below, where ``<d>`` is the design name, and
every file is also a target of its own.

===========  ==================================  ==============================================
View         File                                Made from
===========  ==================================  ==============================================
Layout       ``<d>.gds``                         copy of the final GDS
Netlist      ``<d>.v``                           copy of the final netlist
Abstract     ``<d>.lef``                         ``write_abstract_lef``, occupied layers bloated
Timing       ``<d>_SS.lib``, ``_TT``, ``_FF``    ``write_timing_model`` in func, scan arcs kept
Parasitics   ``<d>_SS.spef``, ``_TT``, ``_FF``   copies of the extraction, TT from the SS file
Constraints  ``<d>.func.sdc``, ``.shift.sdc``    read on the extracted layout, pins resolved
===========  ==================================  ==============================================

A top's views are built with the slice's hand-off Liberty, which keeps the
scan arcs, in place of the flow's slice views. The base constraints read
``INGRESS_DELAY_PS`` and ``EGRESS_DELAY_PS`` from the environment, and no
content stamp sees them, so they must be set before the first build.

``make handoff-check`` reads the LEF and Liberty views back in OpenROAD and
the netlist with the SPEF of each corner and the SDC of each mode in OpenSTA.
It fails on any warning while reading or linking, a macro that is not a
BLOCK, a pin without shapes, Liberty ports that differ from the LEF, a scan
pin without an arc, a cell without a view, a loaded driver without
parasitics or a corner without paths, and leaves the slacks to sign-off.
``make handoff-selftest`` plants five faults in the slice's views and passes
only if each fails with its own message. The slice's views were built on
the layout of run S4c and read back (run V2), and the base top's on the
layout of run T12 (run V5), and the late change's on the layout of run E7
(run V7), each read back without errors.

8. Open Items
=============

The top is not signed off; the slice is (SIGNOFF PASS, run SO11 on the
layout of run S4c, rebuilt byte for byte by release runs REL4 and REL5).
The committed flow's stages are those of commit b747650 at both levels and
of commit 4beb854 for the late change's ECO stage, which the slew stage
of commit 67e96b1 follows, and the top that they
build from an
empty build is that of release runs REL5 and REL6, which agree in every
stage figure. Its sign-off (run SO22) passes
every check but routing and mutants: setup +6.5 ps and hold +2.0 ps in both
modes at every corner, clocks (port skew 34.5 ps, clock-pin slew 48.5 ps),
LVS, parasitics, electrical, DRC on 638 sampled windows and IR drop (1.26%
on VDD, 1.36% on VSS). Flat timing with the slices passes in func and
shift at SS and FF (run FT6). The open items are as follows.

=================  ================================================================
Item               State
=================  ================================================================
Slice views        The slices' views carry the late clock-to-output only,
                   so an integrator timing the top with them reads the
                   endpoints that slices feed better than flat timing
                   does, 31 to 82 ps at FF (trial T10) and up to 143 ps at
                   SS (on T9's route); the top's repair stage takes the
                   difference from flat timing as hold margin
Top routing        One M2 spacing marker at slice 4's west edge (SO22,
                   section 3)
Late budgets       The routed base misses 490 and 450 ps at SS on its
                   inputs, by 69.8 ps and 39.7 ps (run LB6, section 2)
Late change        Run E8 on REL5's top: 0.45% of cells changed, clock tree
                   equal to the base, netlists proven equivalent (EC8),
                   routed to no marker; sign-off's slack check fails at
                   the late budgets, setup -24.7 ps at SS and hold -5.0 ps
                   at FF (SO23), and its flat timing fails (FTE8).
                   Built again with the slew stage (E10, ES4), the
                   late change gives the same slack figures and passes
                   the electrical check (SO25b)
Top mutants        23 of 30 caught against 26, no port sequence shows the rest
Hand-off views     Built and read back for the tops of T12 and E7 (V5, V7),
                   not yet for the committed flow's tops
Release run        A ``make signoff`` from an empty build takes about ten
                   hours, longer than the build machine is held
=================  ================================================================

The IR figures of section 4 (1.24% on VDD, 1.34% on VSS) are those of run
SO8 on T7.
