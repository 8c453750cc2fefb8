.. ============================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ============================================================================

=====================
Design review results
=====================

1 Scope
=======

The plan was reviewed twice against the requirements by engineers who took no
part in it. When the top floorplan changed (the west column widened to 36 um
and its units and pins spread), the changed plan was reviewed again in the
same way, and findings R16 to R24 come from that review. Each finding below was shown with a concrete failing case. The
plan was then changed, and no requirement was eased. The last column names the
test or run that covers the finding and its state at the commit that carries
this file.

2 Findings
==========

The findings of both reviews are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - ``ctrl_clk`` made by a divider inside the block had a phase that
       depended on reset release. An AXI4-Lite master one core period out of
       phase left 15 ps inside the block.
     - ``ctrl_clk`` is an input port from the clock controller, rising with
       every second ``core_clk`` edge. Both trees are balanced, and the two
       clocks are declared related.
     - Testbench drives both clocks in phase, all nine runs pass (run F3).
       Sign-off timing and crossings in ``func`` are not run yet.
   * - R2
     - serious
     - After the third solve a block left with endpoints of that solve but
       indices chosen against the previous endpoints.
     - ``index_select`` chooses the final indices against the final
       endpoints after the loop. The BC1 swap follows it.
     - Testbench run ``degenerate`` holds a block whose third solve moves an
       endpoint, compared bit-exactly with the model. Passes (run F3).
   * - R3
     - serious
     - Level 4 read with clamped addressing weights its texels 1:3:3:9.
     - Level 4 is read with wrap addressing, every texel four times.
       Level 5 is read sixteen times.
     - Testbench run ``degenerate`` holds a tile with four distinct level-4
       texels. Passes (run F3).
   * - R4
     - serious
     - One window across all slices read 2,197 cycles for a slice that needs
       2,400.
     - The figure is the largest per-slice mean interval between tile
       completions, first tile left out, at least four tiles per slice.
     - Testbench run ``workload`` prints 2,088 (run F1). With the egress
       ready one cycle in four it printed 2,894, above the 2,200 limit
       (run F5).
   * - R5
     - serious
     - Counters on ``ctrl_clk`` missed one-cycle core events.
     - Counters and sticky flags live on ``core_clk`` and are read from the
       control domain. A core reset clears them.
     - Testbench run ``backpressure`` compares the counters with the blocks
       sent, at exactly the read edge that the datasheet states. Passes
       (run F3).
   * - R6
     - serious
     - A registered ready stayed high through the edge after a reset was
       asserted, and a beat was taken and dropped.
     - Reset assertion and release are both synchronized, so every port
       handshake changes only at a clock edge and is forced low by the
       synchronized reset (see R14).
     - Testbench runs ``reset_core``, ``reset_ctrl`` and ``reset_both``
       pass (run F3).
   * - R7
     - serious
     - Registered valid and ready across a boundary formed a two-cycle loop
       that lost a block when the merge tree was full.
     - Every link across a slice boundary or a top pipeline stage is
       credit-based with round-trip buffers.
     - Testbench run ``backpressure`` checks every block once through a
       stall of 5,800 cycles. Passes (run F3).
   * - R8
     - serious
     - 10 um channels carried about 480 nets against 481 tracks.
     - 12 um channels, last merge node in the band, 64-bit slice egress in
       two beats.
     - Top global route without overflow after eleven extra rounds, with
       the layer reserve at 10% (run T3). With the 25% reserve three rounds
       left 9,249 overflowing edges; the congestion map shows the band's
       west half and the corner as the densest areas. With the clock tree
       grown by zones, global route again had no overflow at the 10%
       reserve (826,631 um of wire, M3 21.6% used), and the south end of
       the west column stays the densest area (run T4). With the west
       column at 36 um, global route has no overflow (797,099 um, run T5),
       the congestion map is committed, and the detailed route converges
       to one marker (run T7).
   * - R9
     - serious
     - Single-cycle 16x16 multiplies made the solve 12 cycles and the tile
       2,436 cycles.
     - Every multiply wider than 8x8 takes two stages. The solve fits 8
       cycles with a normalized reciprocal and three multipliers.
     - Routed slice with extracted parasitics, +19.4 ps setup at the slow
       corner and TNS 0 (run S2, sign-off run SO1). Loop of exactly 24
       cycles with a 9-cycle solve on two multipliers, workload figure
       2,088 (runs F1 and SO1).
   * - R10
     - serious
     - The IR split of 1.0% and 2.0% did not match measured drops.
     - Split of 0.5% for the slice and 2.5% for the top. Bumps are modelled
       as points along the M9 straps.
     - Sign-off ``ir`` of the slice fed over its M6 pins: 0.452% (3.16 mV)
       against 0.5%, passes (run SO1). The top fed at its 204 bump points
       reads 5.65% on VDD and 5.91% on VSS against 2.5%, worst under slices
       6 and 7 in the east column, and fails (run SO3). With the mesh at
       5.4 um and M7 straps over the slices, the same database reads 1.33%
       and 1.14% (run IR2). The routed top of run T7 is judged in run SO8.
   * - R11
     - minor
     - The slice outline did not follow from its own inputs.
     - Outline derived from the measured area at 52% utilization.
     - Outline 158.9 x 172.8 um from the measured area at 51.9%, checked
       by the floorplan script (run S1). After the mip filter change the
       same rule gave 159.2 x 172.8 um (run S2).
   * - R12
     - minor
     - Level stores hid 47 um of the tile buffers' pin edge.
     - A corridor of at least 12 um in front of the tile buffers' pin edge.
     - A 14 um corridor, held by the floorplan script (run S1). Global
       route of the slice without overflow; the congestion map shows the
       corridor as the densest area, below full (run S2). The routed slice
       of run S3 has no router marker.
   * - R13
     - serious
     - Port registers balanced to the slices launch about 340 ps late. The
       base budgets pass, but the late change leaves ``ingress_ready``
       425 ps and the egress outputs 465 ps, with a frozen tree.
     - Port registers are given early clock leaves in the base tree, and the
       base tree is accepted only where these paths already meet 490 ps and
       450 ps.
     - Open. Port registers are balanced to the mean with the rest of the
       top and have no early leaves. Timed at 490 and 450 ps on the routed
       base top (run LB1), the egress outputs keep +184.1 ps at the west
       pins, but ``ingress_ready`` misses by 7.1 ps, and the enables of the
       port clock gates miss by 73.0 ps (``ingress_valid``) and 158.0 ps
       (``egress_ready``) at SS, so the base tree is not yet accepted. The
       cause is the gates' own branches (three buffers deep, the gates'
       clocks 250 to 280 ps ahead of their registers) and three hold
       buffers on the ``egress_ready`` stem. The tree stage now lays each
       port gate's branch one buffer deep (run G2: the enables gain 29 and
       10 ps with placement parasitics), and the late change takes the
       stem's hold buffers out before repair: on the routed top of T7 its
       port paths reach -0.5 ps setup and +10.8 ps hold before detailed
       route (run E3). On the routed base top of T11 the enables miss by
       106.0 and 105.8 ps and ``ingress_ready`` by 9.8 ps (run LB4). The
       late change on it (run E5) meets every late budget but the
       ``ingress_valid`` gate's enable, -47.7 ps at sign-off (run SO16):
       that gate's ICGx5 drives its 12 leaves directly (87 ps) and stands
       188 um from its pin, neither of which the late change may alter.
       The base's repair stage now gives each port gate its SLVT flavour
       (24 ps less enable setup), a BUFx24 below it that drives its leaves,
       and delay buffers ahead of it that keep its registers' latency
       (``top_route_07.rst``): on the routed base of T12 the late budgets
       read -27.6 ps (``ingress_valid`` into the dealer), -35.8 ps (the
       egress gate's enable) and +1.5 ps (``ingress_ready``) at SS (run
       LB5), against -106.0, -105.8 and -9.8 ps on T11. The late change on T12
       (run E6) met every late budget by its own extraction (+9.1 ps), but
       sign-off read ``ingress_valid`` into the dealer's ready register at
       -1.0 ps (run SO18): it counts the input budget from the register
       nearest the slow corner's mean, 10.2 ps later than the one the
       late change's two-corner session chose. The late change now keeps
       that gap as setup margin (``top_eco_04.rst``); on T12 (run E7)
       sign-off passes setup at +15.3 ps and hold at +2.3 ps (run SO20).
   * - R14
     - serious
     - An asynchronously asserted reset gate dropped ``ingress_ready``
       inside the partner's setup window.
     - Both resets are synchronized on assertion and on release. Functional
       resets and port gating come from the registered output, and the
       latency is part of the specified reset behaviour.
     - Testbench runs ``reset_core`` and ``reset_ctrl`` pass, with the
       handshake edges checked (run F3).
   * - R15
     - serious
     - A merge node granting per beat joined the low half of one slice's
       block to the low half of another's.
     - Arbitration is per block. A node holds its grant from the first beat
       until the second has passed, and credits count whole blocks.
     - Per-block grants are built into ``egress_merge``. Testbench run
       ``backpressure`` compares every block whole (run F3). A slice always
       sends its two beats back to back, so a gap between beats cannot be
       made from the ports.
   * - R16
     - serious
     - The port registers of ``ingress_ready`` and the egress outputs take
       the mean latency of the top's tree, about 340 ps in the plan's
       figures. With 490 ps of external delay ``ingress_ready`` keeps 68 ps
       for the port buffer, clock-to-output and the reset gate, and the
       egress outputs 108 ps, with a frozen tree at the late change.
     - Restates R13. The late change's budgets are timed on the routed base
       top before it is accepted.
     - See R13.
   * - R17
     - serious
     - The south span kept for the late change's egress pins held 155 pins
       at four M5 tracks in 30 um, as dense as the egress pins of run T4
       that carried most of its router markers.
     - The span is 2.16 to 61.68 um at eight tracks a pin, like the west
       edge, and the south groups start east of it.
     - Floorplan of run T5 (``egress_eco_span`` recorded in the database).
   * - R18
     - serious
     - The plan's clock section balanced only the mean of the slices'
       branch against the top's registers. Slices 6 and 7 sit 342 um east
       of slices 0 to 2 and would arrive 46 to 103 ps later.
     - The tree gives each slice its own driver and delays each slice, not
       the mean, to the target (zone tree of run T4).
     - Slices and zones within 29.5 ps at the tree stage (run T4).
   * - R19
     - minor
     - The south groups of column 1 run west in the south channel and north
       through the corner, so they do cross the south-west corner.
     - Text corrected. 142 nets against about 380 horizontal tracks of the
       channel.
     - Congestion map of run T5 at global route.
   * - R20
     - minor
     - The AXI4-Lite wires are 76 to 214 um, not 70 to 140, and an output
       keeps about 600 ps once its launch latency is counted.
     - Text corrected. The budget still closes.
     - Sign-off timing of ``ctrl_clk`` paths.
   * - R21
     - minor
     - ``ctrl_clk`` and ``core_clk`` enter on separate ports, so 5% OCV on
       about 340 ps of each tree costs about 34 ps on every path between
       them, with no common path to recover.
     - No change in the plan. The paths are timed with the derates.
     - Sign-off timing in ``func`` at SS and FF.
   * - R22
     - minor
     - The late change moves the last egress pin 93 um further from its
       register, which a check against the west pins does not see.
     - The late-change budgets are timed on the ECO revision itself.
     - Sign-off of ``bcenc_top_eco``.
   * - R23
     - minor
     - The outline leaves 524 um2 under the 315,000 um2 goal, and grows
       with the slice's LEF.
     - The floorplan check holds the die area to the goal of the limits.
     - Floorplan check ``die_area`` (fails on a lowered goal, run T5).
   * - R24
     - minor
     - Channel loads and some figures of the plan were off (360 nets in
       channel 1-2 below the band, the corner's top edge, the gap rule
       for the west column).
     - Figures corrected in the plan.
     - None needed.

