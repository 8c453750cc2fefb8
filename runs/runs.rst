.. ============================================================================
.. runs.rst  Table of runs
.. ============================================================================

=============
Table of runs
=============

1 Layout runs
=============

Each layout run is listed below with the stage it reached. Timing is at the
slow corner with 5% derates and 28 ps of setup uncertainty, and with ideal
clocks until the tree is built. A dash means that the stage did not produce
the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 14 10 10 10 8 6 14

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - S1
     - bcenc_slice
     - 03f479b
     - placement
     - +62.5
     - 0
     - about -4 (ideal clock)
     - \-
     - \-
     - 158.9 x 172.8 um, 51.6%
   * - T1
     - bcenc_top
     - 06f2c3c
     - placement
     - -467.8
     - -2,651.9
     - +56.6 (ideal clock)
     - \-
     - \-
     - 521.9 x 583.3 um, 75%
   * - T2
     - bcenc_top
     - ade291b
     - placement
     - -75.9
     - -154.6
     - +53.4 (ideal clock)
     - \-
     - \-
     - 521.9 x 583.3 um, 75%
   * - S2
     - bcenc_slice
     - 7e82aa9
     - GDS
     - +19.4 (extracted, SS and FF)
     - 0
     - +3.6
     - 0
     - 1 (M4 spacing)
     - 159.2 x 172.8 um, 57%
   * - T3
     - bcenc_top
     - f3b8448
     - global route; detailed route still running at this commit
     - -268.3 (global route)
     - -109,190
     - -192.8
     - 0 (10% reserve)
     - 24,930 after the first router pass, 8,343 after the second
     - 523.2 x 583.3 um, 75%
   * - T4
     - bcenc_top
     - 84d57dc and the route settings of this revision
     - GDS, detailed route stopped after two passes
     - -148.4 (extracted, flow); -88.5 at global route
     - -3,302.1
     - -55.5 (extracted, flow); -59.5 at global route
     - 0 (10% reserve)
     - 9,473 router markers
     - 523.2 x 583.3 um, 75%
   * - S3
     - bcenc_slice
     - 0745515 to route, e6c911c for the repair stage
     - GDS, with the repair stage at the fast corner
     - +28.0 (extracted, flow)
     - 0
     - +6.0 (flow, both corners); -4.4 at one input (sign-off)
     - 0
     - 0
     - 159.2 x 172.8 um, 57%
   * - T5
     - bcenc_top
     - 6bd679d
     - global route, 36 um west column
     - -4.9 (global route)
     - -12.9
     - -34.5
     - 0 (10% reserve)
     - \-
     - 539.1 x 583.3 um, 73%
   * - T6
     - bcenc_top
     - 6bd679d with the eight-track south span
     - global route
     - -19.2 (global route)
     - -22.8
     - -35.3
     - 0 (10% reserve)
     - \-
     - 539.1 x 583.3 um, 73%
   * - T7
     - bcenc_top
     - 8c48091 (route and final by their recipes); repair stage stopped
     - GDS, from the routed database without the repair stage
     - -45.1 (extracted, flow); -17.9 at global route
     - -216.1
     - -34.4 (flow); +6.1 at global route
     - 0 (10% reserve)
     - 1 (M2 spacing beside slice 4)
     - 539.1 x 583.3 um, 73%
   * - S4a
     - bcenc_slice
     - 1d03e81 (repair stage), route of S3
     - repair stage at a 20 ps margin; stopped in detailed route (DRT-1231)
     - \-
     - \-
     - \-
     - \-
     - 1,161 after the second pass
     - 159.2 x 172.8 um
   * - S4b, S4c
     - bcenc_slice
     - 11dc592 (repair stage), route of S3
     - GDS; 10 ps margin, 20 ps at the inputs; S4b stopped after its route
       on an error that was not kept, S4c finished
     - +27.0 (extracted, sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 159.2 x 172.8 um, 57%
   * - G1, G2
     - bcenc_top
     - G1 with a 20 ps hold margin, G2 at 7514994; T7 placement
     - global route
     - -35.1 and +2.1 (global route)
     - -35.1 and 0
     - +12.8 and +9.1
     - 0
     - \-
     - 539.1 x 583.3 um, 73%
   * - T8
     - bcenc_top
     - 11dc592, with the slice of S4c
     - GDS from the routed database; the repair stage stopped in its route
       (DRT-1231)
     - -22.3 (sign-off); +2.0 at global route
     - -60.2 (flow)
     - -27.5 (sign-off, SS); +4.0 at global route
     - 0 (10% reserve)
     - 0
     - 539.1 x 583.3 um, 73%
   * - T9
     - bcenc_top
     - 3182fc9 to the tree and global route, 117d45c for the repair
       stage, with the slice of S4c
     - GDS; repair stage with 42 hold buffers and 20 repeaters, every
       signal net routed again to 0 markers; two repeater nets left
       without a wire (see ``top_route_05.rst``)
     - -12.7 (final stage, SS); +15.0 at global route
     - -16.7 (final stage)
     - +3.7 (final stage); +9.4 at global route
     - 0 (10% reserve)
     - 0
     - 539.1 x 583.3 um, 73%
   * - T10
     - bcenc_top
     - 14afc27 repair stage on T9's route, in a scratch checkout (trial)
     - GDS; 62 hold buffers, 20 repeaters, every signal net routed again
       to 0 markers, every net wired
     - +22.2 (final stage, SS)
     - 0
     - +3.4 (final stage)
     - \-
     - 0
     - 539.1 x 583.3 um, 73%
   * - T11
     - bcenc_top
     - 6200e6e repair stage on T9's route, with the slice of S4c
     - GDS; hold repaired against flat timing at FF (3,870 hold
       buffers), one far clock sink on a leaf of its own, every signal
       net routed again to 0 markers (see ``top_route_06.rst``)
     - +23.6 (final stage, SS)
     - 0
     - +3.3 (final stage)
     - \-
     - 0
     - 539.1 x 583.3 um, 73%
   * - T12
     - bcenc_top
     - 2b6aea7 repair stage and 49143d9 flavour step on T9's route, with
       the slice of S4c
     - GDS; port gates clocked later (SLVT gate, strong driver, delay
       buffers), hold repaired against flat timing at SS and FF (1,060
       and 3,302 hold buffers), every signal net routed again to 0
       markers, the dealer's driver and leaves to SLVT (see
       ``top_route_07.rst``)
     - +18.7 (final stage, SS)
     - 0
     - +3.0 (final stage)
     - \-
     - 0
     - 539.1 x 583.3 um, 73%

2 Function runs
===============

The function runs of the sign-off command are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 30 42

   * - Run
     - Level
     - Commit
     - Checks
     - Result
   * - F1
     - bcenc_top
     - cbf5486
     - lock, design, bench
     - Pass, 9 runs, ``slice_tile_cycles`` 2,088
   * - F2
     - bcenc_slice
     - 6863993
     - mutants
     - 25 of 30 caught, 19 of 20 in control logic (fail)
   * - F3
     - bcenc_slice
     - 6564b95
     - bench, mutants
     - 28 of 30 caught, 20 of 20 in control logic (pass)
   * - F4
     - bcenc_top
     - 6564b95
     - bench, mutants
     - 21 of 30 caught, 15 of 20 in control logic (fail, listed as open)
   * - F5
     - bcenc_top
     - b98e4f1
     - workload run with the egress ready one cycle in four, built by hand
       from the sign-off bench command
     - ``FIGURE slice_tile_cycles 2894``, above the 2,200 limit, so the
       figure catches a slow egress (the always-ready run prints 2,088)
   * - F6
     - bcenc_top
     - ade291b
     - lock, design, bench, mutants
     - Bench passes. 22 of 30 caught, 14 of 20 in control logic (listed as
       open)
   * - F7
     - bcenc_slice
     - ade291b
     - bench, mutants
     - Bench passes. Mutants pass (two survivors)
   * - F8
     - both
     - 67c87d6
     - design, bench, coverage
     - Pass. 100% of lines and branches at both levels, with the 177
       unreachable entries of each reciprocal column excluded
   * - F9
     - bcenc_top
     - 7e1290f
     - mutants
     - 23 of 30 caught, 15 of 20 in control logic (listed as open)
   * - C1
     - both
     - a8854d4
     - ``make ci`` on a clean clone with an empty HOME
     - Pass in 1,099 s. The placed slice read +58.6 ps after the mip
       filter change
   * - C2
     - both
     - f3b8448
     - ``make ci`` on a clean clone with an empty HOME, beside the top's
       detailed route
     - Pass in 1,413 s
   * - SO1
     - bcenc_slice
     - 7e82aa9
     - every check, ``--record``
     - Fail: 23 passed, rtl, routing, slack and electrical failed
       (``signoff_slice_01.rst``)
   * - TF1
     - bcenc_top
     - f3b8448
     - lock, size, design, bench, coverage, mutants
     - Pass except mutants: 23 of 30 and 15 of 20 (open); 30,368 cells after
       synthesis
   * - M2
     - bcenc_top
     - a0bcadd
     - ``make measure-top`` on ``7_grt.odb``, clocks on placement estimates
     - Pass: die 523.2 x 583.3 um, channels 11.8 um, 486 pins on their
       edges, SLVT 0.9%. ``core_clk`` skew 442.5 ps at SS, no target
   * - X1
     - bcenc_top
     - 2e88ef9
     - four-state reset run (``flow/scripts/xprop_check.py``) on the
       synthesized top with the stitched slice netlists
     - Pass, no unknown control output in 50 cycles after both resets at
       their minimum lengths. The run before the ENABLE fix failed on
       ``ingress_ready``
   * - SF1
     - bcenc_slice
     - 522cca2
     - ``make scan-flush-slice`` on ``final.v``
     - Pass, four chains, 11,555 flops
   * - M1
     - bcenc_slice
     - 522cca2
     - ``make measure-slice`` on ``final.odb``
     - Pass: 56.6% utilization, SLVT 0.2%, pins on their edges, skew 121.9
       ps at SS
   * - M3
     - bcenc_top
     - this revision
     - ``make measure-top`` on the routed ``final.odb`` with its SPEF
     - Pass: channels 11.8 um, 486 pins on their edges, SLVT 0.3%.
       ``core_clk`` 937.9 to 1,147.9 ps at SS (skew 209.9 ps), 539.5 to
       710.2 ps at FF; ``ctrl_clk`` within 105.1 ps of ``core_clk`` at SS
   * - F10
     - bcenc_top
     - 9145adc
     - mutants, tried again with signoff 1.6d
     - 23 of 30 caught, 15 of 20 in control logic; the check again does not
       try its equivalence proof at this size (open)
   * - SO2
     - bcenc_slice
     - 9145adc and the ``[[retimed]]`` list of 84d57dc
     - every check, ``--record``, on the routed slice of run S2
     - 23 checks pass. With the merged register bits listed, rtl passes
       all its items but one, which asked for its stale pending row to be
       removed (done in this revision). Routing, slack and electrical stay
       open as in SO1
   * - C3
     - both
     - 84d57dc
     - ``.ci/run`` on a clean clone with an empty HOME
     - Pass in 1,185 s
   * - SO3
     - bcenc_top
     - this revision, before the AXI4-Lite entries of ``[[allow]]``
     - every check, ``--record``, on the routed top of run T4
     - Fail, 18 checks pass. Structure, electrical, slack, constrained,
       clocks, IR, routing, DRC, LVS and levels fail, mutants open
       (``top_route_02.rst``, section 5); design, size, placement, grid,
       equivalence, rtl, crossings, bench, macros, exceptions, SDC,
       coverage, power and gate-level simulation pass
   * - C4
     - both
     - 7767fb3
     - ``.ci/run`` on a clean clone with an empty HOME
     - Pass in 1,215 s
   * - SO5
     - bcenc_slice
     - 40e0186
     - every check, ``--record``, on the routed slice of run S2
     - Open: 24 checks pass, rtl 7 of 7; routing, slack and electrical open.
       The top's levels check run after it stays open on the slice's verdict
   * - SO4
     - bcenc_top
     - this revision
     - structure, with the AXI4-Lite entries of ``[[allow]]``
     - Pass, 7 of 7 items
   * - FT1
     - bcenc_top
     - this revision
     - ``make flat-timing`` on the routed netlists of T4 and S2 with their
       own parasitics
     - Fail. Setup -148.4 ps at SS in func; hold -94.0 ps (SS) and -79.6
       ps (FF) in func, -245.1 ps (SS) and -148.4 ps (FF) in shift; skew
       259.3 ps at SS
   * - SF2
     - bcenc_top
     - this revision
     - ``make scan-flush-top`` on the routed netlists
     - Pass, 36 chains, 101,512 registers, 3,066 shift cycles
   * - X2
     - bcenc_top
     - this revision
     - ``make xprop`` on the routed netlists
     - Pass, no unknown port sample in 50 cycles after both resets
   * - F11
     - bcenc_top
     - 04c420b
     - mutants, with the bench runs ``counters`` and ``stalls``
     - 23 of 30 caught, 17 of 20 in control logic (open)
   * - SO6
     - bcenc_slice
     - e6c911c, first repair stage with both corners
     - every check, ``--record``
     - Fail: hold -1.2 ps at seven inputs, one clock pin at 60.46 ps of slew
       at TT; routing and electrical pass but their pending rows were stale
   * - SO7
     - bcenc_slice
     - e6c911c
     - every check, ``--record``, on the slice of run S3
     - 25 checks pass; hold -4.4 ps at one input (open); routing and
       electrical asked for their stale rows to be removed (done)
   * - IR1, IR2
     - bcenc_top
     - e6c911c
     - ir and grid on the routed T4 database with the old and the new grid
     - 5.65% and 5.91% with the old grid; 1.33% and 1.14% with the new
       (``top_ir_01.rst``)
   * - C5
     - both
     - a8e7461
     - ``.ci/run`` on a clean clone with an empty HOME, at low priority
       beside the top's detailed route
     - Pass in 3,278 s
   * - FT2
     - bcenc_top
     - 8c48091
     - ``make flat-timing`` on the routed netlists of T7 and S3 with their
       own parasitics
     - Fail. Setup -28.5 ps at SS in func; hold -36.8 ps (SS) and -28.2 ps
       (FF) in func, -110.8 ps (SS) and -33.0 ps (FF) in shift
   * - X3, SF3
     - bcenc_top
     - 8c48091 with the ICGx5 model
     - ``make xprop`` and ``make scan-flush-top`` on the routed netlists
     - Pass. 36 chains, 101,512 registers, 3,066 shift cycles. The first
       try failed to elaborate, since the gate models lacked ICGx5
   * - M4
     - bcenc_top
     - 8c48091
     - ``make measure-top`` on the routed ``final.odb`` of T7
     - Pass: channels at most 12 um, 486 pins where planned, SLVT 90 of
       32,837 cells
   * - LB1
     - bcenc_top
     - 8c48091
     - ``make top-late-budget`` on the routed top of T7, ingress at 490 ps
       and egress at 450 ps
     - Fail at SS: ingress inputs -73.0 ps (the dealer's port clock gate),
       ``ingress_ready`` -7.1 ps, ``egress_ready`` -158.0 ps (the egress
       port clock gate); egress outputs +184.1 ps at the west pins. Hold at
       FF passes
   * - SO8
     - bcenc_top
     - 8c48091, on the routed top of run T7
     - every check, ``--record``, about 50 minutes at -j 10
     - Fail, 19 checks pass. IR (1.24% and 1.34%), DRC (0 markers on 638
       of 3,186 windows), LVS and constrained pass but asked for their stale
       rows to be removed (done). Open: slack (setup -45.1 ps, hold -34.4
       ps in func, -123.9 ps in shift), electrical (256 slew pins), clocks
       (one pin at 83.6 ps at TT), routing (one marker), mutants (23 of 30,
       17 of 20), levels. Power 399.9 mW
   * - V1
     - both
     - 8c48091 databases, ``flow/handoff.mk`` of 0423388
     - ``make handoff-slice handoff-top handoff-check-slice
       handoff-check-top`` on the slice of S3 and the top of T7
     - Pass: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both
       SDCs of each level read back without errors
   * - SO9
     - bcenc_slice
     - 8c48091 pending rows, on the slice of run S3
     - every check, ``--record``
     - Open: 27 checks pass; slack open (hold -4.4 ps at one input)
   * - C6
     - both
     - 2b09936
     - ``.ci/run`` on a clean clone with an empty HOME, beside the slice's
       sign-off
     - Pass in 1,270 s
   * - SO10
     - bcenc_slice
     - 11dc592, on the slice of run S4c
     - every check, ``--record``
     - Fail on the stale pending row of slack only; setup +27.0 ps, hold
       +6.6 ps (row removed)
   * - SO11
     - bcenc_slice
     - 11dc592 and the pending rows of this revision, on the slice of S4c
     - every check, ``--record``
     - SIGNOFF PASS, 28 checks pass. Setup +27.0 ps, hold +6.6 ps, power
       48.7 mW
   * - E3
     - bcenc_top_eco
     - 11dc592, on the routed top of run T7
     - ``eco_late_change.tcl`` to the start of its detailed route
     - Port paths -0.5 ps setup and +10.8 ps hold at placement estimates,
       187 cells legalized, clock network unchanged; stopped before
       detailed route
   * - SO12
     - bcenc_top
     - 11dc592, on the top of run T8
     - every check, ``--record``, -j 6
     - Fail on the stale routing and levels rows only (removed); 23 checks
       pass, DRC and LVS among them. Open: slack (setup -22.3 ps, hold
       -27.5 ps at SS), electrical (9 slew pins), clocks (7 pins, worst
       103.6 ps at TT), mutants; see ``top_route_04.rst``
   * - LB2
     - bcenc_top
     - 11dc592, on the top of run T8
     - ``make top-late-budget``
     - Fail at SS: ``ingress_valid`` -68.3 ps, ``egress_ready`` -114.6 ps
       at the port-gate enables; ``ingress_ready`` +2.4 ps, egress outputs
       +169.5 ps; hold passes
   * - X4, SF4, M5
     - both
     - 11dc592, on the top of T8 and the slice of S4c
     - ``make xprop scan-flush measure``
     - Pass
   * - C7, C8
     - both
     - aa6f3f4 and f14db5d
     - ``.ci/run`` on a clean clone with an empty HOME, beside the top's
       route (C7) and its sign-off (C8)
     - Pass in 1,696 s and 2,002 s
   * - SO13
     - bcenc_top
     - 117d45c, on the top of run T9
     - every check, ``--record``, -j 8
     - Fail: 22 checks pass, DRC and IR among them; routing, LVS and
       parasitics fail on two open nets; electrical fails on its stale
       pending row alone (slew passes). Open: slack (setup -12.7 ps,
       shift hold -30.8 ps at SS), clocks (one pin at 62.0 ps), mutants;
       see ``top_route_05.rst``
   * - SO14p
     - bcenc_top
     - 14afc27, on trial T10 (T9's route with the new repair stage)
     - ``--only slack,parasitics,clocks,electrical``
     - Slack passes every timing item (setup +12.8 ps, hold +2.1 ps),
       parasitics and electrical pass (stale pending rows aside); clocks
       open, one pin at 67.1 ps at TT; other checks not run
   * - SO15
     - bcenc_top
     - 6200e6e, on the top of run T11
     - every check, ``--record``, -j 8 (4,342 s)
     - Open: 28 checks pass, among them slack (setup +14.2 ps, hold
       +3.1 ps, every mode and corner), clocks, routing, LVS, parasitics,
       electrical, DRC on 638 windows and IR; mutants open (23 of 30);
       power 400.35 mW; see ``top_route_06.rst``
   * - FT3
     - both
     - 117d45c, on the top of T9 and the slice of S4c
     - ``make flat-timing``
     - Fail: setup -4.0 ps (func, SS); hold -20.0 ps (SS) and -19.1 ps
       (FF) in func and shift
   * - LB3
     - bcenc_top
     - 117d45c, on the top of run T9
     - ``make top-late-budget``
     - Fail at SS: ``ingress_valid`` -107.3 ps, ``egress_ready``
       -108.3 ps at the port-gate enables, ``ingress_ready`` -8.9 ps;
       egress outputs +201.4 ps; hold passes
   * - FT4
     - both
     - 6200e6e, on the top of T11 and the slice of S4c
     - ``make flat-timing``
     - Fail: setup +24.7 ps (func, SS); hold -15.6 ps (SS) in func and
       shift, +3.3 ps (FF)
   * - LB4
     - bcenc_top
     - 6200e6e, on the top of run T11
     - ``make top-late-budget``
     - Fail at SS: ``ingress_valid`` -106.0 ps, ``egress_ready``
       -105.8 ps at the port-gate enables, ``ingress_ready`` -9.8 ps;
       egress outputs +195.2 ps; hold passes
   * - X5, SF5, M6
     - both
     - d73e2db, on the top of T11 and the slice of S4c
     - ``make xprop scan-flush measure``
     - Pass: no unknown output; 36 chains and 101,512 registers at the
       top, 4 chains and 11,555 registers at the slice, 0 failing; layout
       figures pass (top SLVT 285 of 38,073 cells)
   * - V3
     - bcenc_top
     - d73e2db, on the top of T11
     - ``make handoff-top handoff-check-top``
     - Pass: views built and read back (HANDOFF bcenc_top PASS)
   * - E5
     - bcenc_top_eco
     - e8c0591, on the routed top of run T11
     - ``make top-eco`` (6,424 s, 26.3 GB)
     - Routed to 0 markers, every net wired; setup -39.0 ps at SS at one
       endpoint (the ingress port clock-gate enable), hold +2.5 ps FF;
       see ``top_eco_02.rst``
   * - EC5
     - bcenc_top_eco
     - 29c1d7e, on E5 and T11
     - ``make top-eco-count top-eco-clocks top-eco-equiv``
     - Pass: 175 of 38,073 cells changed (0.46%); clock trees equal;
       171,431 points proven equivalent
   * - FTE1
     - both
     - 29c1d7e, on E5 and the slice of S4c
     - ``make flat-timing-eco``
     - Fail: setup -31.4 ps (func, SS, the ingress port clock-gate
       enable); hold -16.1 ps (SS) in func and shift, +2.5 ps (FF)
   * - V4
     - bcenc_top_eco
     - 29c1d7e, on E5
     - ``make handoff-top-eco handoff-check-top-eco``
     - Pass: views built and read back (HANDOFF bcenc_top_eco PASS)
   * - SO16
     - bcenc_top_eco
     - 29c1d7e, on E5
     - every check, ``--record``, -j 8
     - Open: 28 checks pass, frozen, equiv, clocks, routing, LVS, DRC and
       IR among them; slack open (setup -47.7 ps at SS at the ingress port
       clock-gate enable, hold +2.5 ps); mutants open (23 of 30); see
       ``top_eco_02.rst``
   * - V2
     - bcenc_slice
     - 208cad9, on the slice of S4c
     - ``make handoff-slice handoff-check-slice``
     - Pass: views built and read back (HANDOFF bcenc_slice PASS)
   * - C9
     - both
     - 9171664
     - ``.ci/run`` on a clean clone with an empty HOME, beside the top's
       repair stage of T9
     - Pass in 1,965 s
   * - C10
     - both
     - 723a535
     - ``.ci/run`` on a clean clone with an empty HOME, beside the top's
       sign-off and a repair-stage trial
     - Pass in 3,733 s
   * - C11
     - both
     - 6200e6e
     - ``.ci/run`` on a clean clone with an empty HOME, beside the top's
       repair stage of T11
     - Pass in 1,130 s
   * - C12
     - both
     - 29c1d7e
     - ``.ci/run`` on a clean clone with an empty HOME, beside the late
       change's sign-off and checks
     - Pass in 1,940 s
   * - C13
     - both
     - 2b6aea7
     - ``.ci/run`` on a clean clone with an empty HOME, beside the top's
       repair stage of T12
     - Pass in 1,877 s
   * - SO17
     - bcenc_top
     - 49143d9, on the top of run T12
     - every check, ``--record``, -j 8
     - Open: 28 checks pass (setup +18.7 ps, hold +3.0 ps, clocks,
       routing, LVS, DRC, IR 1.26% / 1.36%); mutants open (23 of 30);
       see ``top_route_07.rst``
   * - FT5
     - both
     - 49143d9, on the top of T12 and the slice of S4c
     - ``make flat-timing``
     - Pass: setup +22.5 ps (SS); hold +8.4 ps (SS) and +3.0 ps (FF) in
       func and shift
   * - X6, SF6, M7
     - bcenc_top
     - 5062efe, on the top of T12 and the slice of S4c
     - ``make xprop scan-flush-top measure-top``
     - Pass: no unknown output; 36 chains and 101,512 registers at the
       top, 0 failing; layout figures pass (top SLVT 300 of 38,720
       cells)
   * - V5
     - bcenc_top
     - 49143d9, on the top of T12
     - ``make handoff-top handoff-check-top``
     - Pass: views built and read back (HANDOFF bcenc_top PASS)
   * - E6a
     - bcenc_top_eco
     - 49143d9, on the routed top of run T12
     - ``make top-eco``
     - Stopped by the kernel for memory 10 minutes in (19.3 GB), beside
       the sign-off SO17 and flat timing
   * - E6
     - bcenc_top_eco
     - 49143d9, on the routed top of run T12
     - ``make top-eco`` (7,553 s, 26.8 GB)
     - Routed to 0 markers, every net wired; by its own extraction setup
       +9.1 ps at SS, hold +2.1 ps FF; see ``top_eco_03.rst``
   * - EC6
     - bcenc_top_eco
     - 5062efe, on E6 and T12
     - ``make top-eco-count top-eco-clocks top-eco-equiv``
     - Pass: 166 of 38,720 cells changed (0.43%); clock trees equal
       (1,637 cells, 12,360 connections); 173,372 points proven
       equivalent
   * - FTE2
     - both
     - 5062efe, on E6 and the slice of S4c
     - ``make flat-timing-eco``
     - Pass: setup +17.3 ps (func, SS); hold +2.4 ps (SS) and +2.1 ps
       (FF) in func, +9.3 and +2.1 ps in shift
   * - V6
     - bcenc_top_eco
     - 5062efe, on E6
     - ``make handoff-top-eco handoff-check-top-eco``
     - Pass: views built and read back (HANDOFF bcenc_top_eco PASS)
   * - SO18
     - bcenc_top_eco
     - 5062efe, on E6
     - every check, ``--record``, -j 8
     - Open: 28 checks pass, frozen, equiv, clocks, routing, LVS, DRC and
       IR among them; slack open (setup -1.0 ps at SS at one endpoint,
       ``ingress_valid`` into the dealer's ready register; hold +2.1 ps);
       mutants open (23 of 30); see ``top_eco_03.rst``
   * - C14
     - both
     - 5062efe
     - ``.ci/run`` on a clean clone with an empty HOME, beside the late
       change's sign-off
     - Pass in 2,079 s
   * - LB5
     - bcenc_top
     - 49143d9, on the top of run T12
     - ``make top-late-budget``
     - Fail: ingress inputs -27.6 ps (``ready`` register from
       ``ingress_valid``, 2 endpoints), egress_ready -35.8 ps (the egress
       port clock-gate enable, 8 endpoints), ``ingress_ready`` +1.5 ps,
       egress outputs +147.7 ps at SS; hold +7.8 ps and more at FF

   * - C15
     - both
     - e1551ad
     - ``.ci/run`` on a clean clone with an empty HOME, beside the late
       change E7
     - Pass in 2,413 s
   * - E7a
     - bcenc_top_eco
     - first form of e1551ad, on the routed top of run T12
     - ``make top-eco``
     - Stopped before routing: with the reference gap as setup margin
       (16.4 ps) setup repair reached +17.3 ps, but hold repair spent
       setup down to +6.6 ps; see ``top_eco_04.rst``
   * - E7
     - bcenc_top_eco
     - e1551ad, on the routed top of run T12
     - ``make top-eco`` (6,301 s, 26.0 GB)
     - Routed to 0 markers in one attempt; by its own extraction setup
       +19.5 ps at SS, hold +2.3 ps FF; see ``top_eco_04.rst``
   * - EC7
     - bcenc_top_eco
     - e1551ad, on E7 and T12
     - ``make top-eco-count top-eco-clocks top-eco-equiv``
     - Pass: 171 of 38,720 cells changed (0.44%); clock trees equal
       (1,637 cells, 12,360 connections); 173,372 points proven
       equivalent
   * - FTE3
     - both
     - e1551ad, on E7 and the slice of S4c
     - ``make flat-timing-eco``
     - Pass: setup +3.6 ps (func, SS); hold +9.1 ps (SS) and +2.3 ps
       (FF) in func and shift
   * - V7
     - bcenc_top_eco
     - e1551ad, on E7
     - ``make handoff-top-eco handoff-check-top-eco``
     - Pass: views built and read back (HANDOFF bcenc_top_eco PASS)
   * - SF7, X7
     - bcenc_top_eco
     - 8b37ac6, on E7 and the slice of S4c
     - ``make scan-flush-top-eco xprop-eco``
     - Pass: 36 chains, 101,512 registers, 0 failing; no unknown port
       sample in 50 cycles
   * - SO19
     - bcenc_top_eco
     - e1551ad, on E7
     - every check, ``--record``, -j 8; stopped after 26 checks
     - 25 checks pass, frozen, equiv, clocks, routing, LVS and IR among
       them; slack fails on its pending row alone (setup +15.3 ps at SS,
       hold +2.3 ps FF), which was then removed; DRC and mutants not
       reached; see ``top_eco_04.rst``
   * - SO20
     - bcenc_top_eco
     - 8b37ac6, on E7
     - every check, ``--record``, -j 8
     - Open: 29 checks pass, slack (setup +15.3 ps at SS, hold +2.3 ps
       FF), frozen, equiv, clocks, routing, LVS, DRC and IR (1.26% /
       1.36%) among them; mutants open (23 of 30, the base's RTL); see
       ``top_eco_04.rst``
   * - C16
     - both
     - 8b37ac6
     - ``.ci/run`` on a clean clone with an empty HOME, beside the late
       change's sign-off SO20
     - Pass in 1,967 s
   * - C17
     - both
     - abe3bef
     - ``.ci/run`` on a clean clone with an empty HOME
     - Pass in 1,477 s
   * - REL1
     - both
     - 5857cdb, clean clone, empty build
     - ``make -j2 -k signoff``
     - Failed in 23 s: flat timing, the late change's flat timing and the
       layout figures had no prerequisite on the final stages, started at
       once and failed on missing files (``FLAT-FAIL missing file``,
       ``cannot measure: no database``); stopped. Fixed in 8650569
   * - REL2
     - both
     - 8650569, clean clone, empty build
     - ``make -j2 -k signoff``; stopped during the top's placement
     - Slice rebuilt from RTL: through its route equal to S4c (repair
       stage starts at the same -14.3 ps hold, 416 endpoints); route 0
       markers in 2,738 s; the repair stage's clock split, added for the
       top after S4c, gave the level-1 store's SRAM a clock buffer of its
       own at the SRAM's origin, 42 um from its clock pin, where S4c
       upsized the leaf: 514 hold buffers against 208. The slice's
       sign-off failed hold alone: -2.3 ps at FF in func and shift, 3
       endpoints into that SRAM's write data. Stopped; the split measures
       at clock pins from 0e0bff0
   * - REL3
     - both
     - cf6e67d, clean clone, empty build
     - ``make -j2 -k signoff``; stopped in the slice's route
     - Stopped after 33 minutes to restart from 5a9cc24, which adds the
       slice's views to the top's scan stage (run PRE1)
   * - PRE1
     - bcenc_top
     - cf6e67d and 5a9cc24, scratch clone with the slice of S4c
     - ``make top-grt`` (serial)
     - At cf6e67d the scan stage stopped: ``cannot read file
       build/bcenc_top/views/bcenc_slice_FF.lib``, since only the tree
       stage named the TT and FF views (fixed in 5a9cc24). At 5a9cc24:
       floorplan and grid equal T12's; placement differs, since T12 was
       placed with an earlier slice's view, which the placement stamp did
       not name (fixed in 0922740); global route +15.8 ps setup, +10.0 ps
       hold after repair, TNS 0 (T12: +15.0, +9.4); 1,202 s
   * - REL4
     - both
     - 5a9cc24, clean clone, empty build
     - ``make -j2 -k signoff``, started 15:51 UTC; stopped in the top's
       repair stage when the session's machine was replaced
     - Slice: ``final.def`` byte for byte that of S4c; sign-off SIGNOFF
       PASS, 27 checks (lock N/A in the clone, passed alone after),
       setup +27.0 ps, hold +6.6 ps. Top: global route +15.8 ps setup,
       +10.0 ps hold, TNS 0; route 14,548 to 0 markers in 3,137 s;
       repair stage started 18:55 UTC. See
       ``release_01.rst``
   * - REL5
     - both
     - b747650, clean clone, empty build, new machine
     - ``make -j2 -k signoff``, started 19:40 UTC; stopped early in the
       base top's sign-off at the end of the session
     - Slice: the same repair as S4c and REL4 (one leaf to BUFx10, 208
       hold buffers); sign-off SIGNOFF PASS, 28 checks with the lock
       compared, setup +27.0 ps, hold +6.6 ps, ``runs/signoff.csv``
       unchanged. Top: global route +15.8 ps setup, +10.0 ps hold, TNS
       0 (1,759 s); route 14,548 to 0 markers in seven passes (3,933 s,
       25.5 GB); repair stage: hold -70.9 ps at FF on 1,367 endpoints,
       3,337 hold buffers, 4,571 cells new, resized or moved, every
       signal net routed again, 1 M2 spacing marker left at slice 4's
       edge (6,861 s); flavour step hold -12.6 to +2.0 ps at FF; final
       stage setup +6.5 ps, hold +2.0 ps, TNS 0; sign-off's slack check
       passes (setup +6.5 ps SS, hold +2.0 ps FF, func and shift), the
       rest unreported at the stop. See ``release_01.rst``
   * - SO21
     - bcenc_slice
     - 5857cdb, on S4c
     - every check, ``--release``, -j 4
     - Pass: SIGNOFF PASS, 29 checks pass at the release bars (setup
       +27.0 ps, hold +6.6 ps, mutants 28 of 30 against 85% and 20 of
       20 in control logic, DRC on 58 of 288 windows, IR, gatesim 20 of
       20); power 48.7 mW
   * - C18
     - both
     - f7952da
     - ``.ci/run`` on a clean clone with an empty HOME, beside release
       run REL4
     - Pass in 1,235 s
   * - C19
     - both
     - 938cc28
     - ``.ci/run`` on a clean clone with an empty HOME, beside release
       run REL4's top repair stage
     - Pass in 1,143 s
   * - C20
     - both
     - 5a0a4d4
     - ``.ci/run`` on a clean clone with an empty HOME, beside release
       run REL5's top repair stage
     - Pass in 1,919 s
   * - F12
     - bcenc_top
     - b747650, scratch clone
     - mutants alone (``--only mutants -j 4``), with the configuration's
       ``patience`` at 16 and at 4
     - The same at both: 23 of 30 caught, 17 of 20 in control logic, the
       same seven survivors, 769 s and 766 s. Every survivor's proof ran
       under a CPU limit of 20 s at both settings, and the tool printed
       "survivors were not tried for differences that no output uses:
       the design is too large". A longer patience does not decide them
   * - C21
     - both
     - 9f24e69
     - ``.ci/run`` on a clean clone with an empty HOME, at low priority
       beside the late change E8's detailed route
     - Pass in 2,497 s
   * - MK1
     - bcenc_top
     - a27d0be and 59b2c11, on REL5's repair stage (its ``8_eco.odb``)
     - new stage ``8_eco_clean``: the net at the repair stage's one
       marker (``gen_node[2].u_merge/net3540``) loses its wires, a
       temporary M2 obstruction covers the marker's box grown by 0.1 um,
       every other net keeps its wires and guide, and the detailed router
       runs on 14 threads; a first trial the same but with every other
       net's route guide taken off
     - Stopped, not converging. The router's first pass over the whole
       top ends with 710 markers (27 min 22 s; the trial: 716 in 20 min
       47 s), and its second pass still holds 709 at half-way (10 min
       50 s; the trial: 714). The first start of the stage had stopped at
       once: the marker report's names were read as a Tcl list, which
       dropped the backslashes, so the net was not found (fixed in
       59b2c11). Both commits are taken out again in 91cd39b. The cause of
       the marker, read from the net's wire and the slices' placement:
       each slice's abstract obstructs M1 to M6 from its west edge, and
       the M3 track nearest that edge lies 27 nm outside it at all eight
       slices, so an M2-M3 via on that track puts its M2 pad 13 nm from
       the obstruction. The net runs 34 um up that track from such a via,
       and each of the ten M3 tracks within 0.4 um west of it holds other
       nets' wires somewhere in that span, so none is free over all of
       it. See ``release_01.rst``, section 7
   * - SO22
     - bcenc_top
     - 5ef679b, on REL5's top in REL5's clone
     - every check, ``--record``, -j 8, from ``make -j3 -k signoff``
       (about 4,400 s)
     - Fail on routing alone, mutants open: 27 checks pass, slack (setup
       +6.5 ps SS; hold +2.0 ps FF, +8.1 ps TT, +11.8 ps SS, func and
       shift), clocks (port skew 34.5 ps at SS, clock-pin slew 48.5 ps
       at TT), LVS, parasitics, electrical, DRC on 638 of 3,186 windows
       (0 markers), IR 1.26% VDD and 1.36% VSS, power 400.49 mW. Routing:
       the one M2 spacing marker of REL5's repair stage
       (``gen_node[2].u_merge/net3540`` beside slice 4 at 206.921,
       324.657 um). ``runs/signoff.csv`` now holds these figures
   * - FT6, SF8, X8, M8
     - both
     - 5ef679b, on REL5's slice and top
     - ``make -j2 -k flat-timing xprop scan-flush measure``
     - Pass: flat timing setup +6.5 ps (func, SS), hold +5.9 ps at SS and
       +2.0 ps at FF in func and shift (about 320 s and 7.0 to 7.5 GB a
       run); scan flush 4 chains and 11,555 registers in the slice, 36
       chains and 101,512 registers at the top; reset run 0 unknown port
       samples in 50 cycles; layout figures of both levels pass (top SLVT
       308 of 38,769 cells, channels 11.826 um)
   * - E8a, E8b
     - bcenc_top_eco
     - 91cd39b and bcd2690, on REL5's top
     - ``make top-eco``
     - Stopped in setup repair after 138 s and 146 s, on RSZ-0074 at
       ``u_ingress_dealer/accept``, whose route rebuilt from the base's
       guides reached one of its three loads. The global route of bcd2690
       routed no net, since every signal net still had its wires
   * - E8c
     - bcenc_top_eco
     - 4beb854, on REL5's top
     - ``make top-eco``, beside SO22
     - Repair passed: setup +18.8 ps on the port paths at the late
       budgets, +6.5 ps on every endpoint, hold +2.0 ps at FF. Stopped by
       the kernel for memory at 04:11 UTC (18.9 GB) in its detailed
       route's first pass, while SO22's routing check and its own process
       held about 21 GB
   * - E8
     - bcenc_top_eco
     - 4beb854, on REL5's top
     - ``make -k top-eco`` (7,100 s, 26.1 GB), after SO22
     - Routed to 0 markers in seven passes (17,590, 1,913, 1,275, 39, 6,
       5, 5, 0), every net wired. By its own extraction: setup -14.1 ps
       at SS (TNS -16.5 ps), hold -1.5 ps at FF, +10.9 ps at SS; before
       routing the port paths read +18.8 ps
   * - EC8
     - bcenc_top_eco
     - 4beb854, on E8 and REL5's top
     - ``make -j3 -k top-eco-count top-eco-clocks top-eco-equiv``
     - Cell count: 174 of 38,769 cells changed (4 added, 3 removed, 13
       resized, 154 moved; 0.45%, limit 4%). Clock trees equal: 1,638
       nets, 1,636 cells, 12,358 connections, no difference. 173,519
       points proven equivalent between the base and late-change
       netlists (1,177 s)
   * - SO23
     - bcenc_top_eco
     - 4beb854, on E8
     - lock, frozen, slack and clocks alone (``--only``, -j 8, own
       ``--out``)
     - Fail on slack: setup -24.7 ps at SS (``ingress_data[102]`` into the
       dealer's ``bus_data[102]_reg``, 3 endpoints), hold -1.3 ps at FF
       in func (``ingress_tag[7]`` into ``bus_tag[7]_reg``, 3 endpoints)
       and -5.0 ps at FF in shift (``scan_in[26]`` into slice 6's
       ``scan_in[2]``, 4 endpoints). Lock, frozen (4 of 4) and clocks (13
       of 13) pass. The setup report times the ingress ports from a
       reference register clocked at 980.1 ps at SS
       (``gen_node[0].u_merge/...high_entry[56]_reg``), its late arrival
       with the 5% derate (run D1). The other checks were not run before
       the end of the session
   * - D1
     - bcenc_top_eco
     - 4beb854, on E8 and REL5's top
     - one OpenROAD session a corner and mode (4 threads), with our own
       extracted SPEF, as sign-off loads one corner; the probe script was
       not committed
     - SO23's slacks reproduced: setup -24.7 ps at SS, hold -1.3 ps at FF
       in func, -5.0 ps at FF in shift. The reference register sits at
       921.6 ps midway between early and late (980.1 ps is its late
       arrival); the late change's session took one at 912.3 ps. Causes:
       the full reroute made two nets on the ``ingress_data[102]`` path
       29% and 33% heavier than the base's parasitics that repair read;
       slice 6's clock pin 9.8 ps later at FF (355.2 against 345.4 ps);
       no FF margin for the reference register in hold repair. The base
       of REL5 at the late budgets reads -69.8 ps at SS. See
       ``top_eco_05.rst``
   * - FTE8
     - bcenc_top_eco
     - 4beb854, on E8 in REL5's clone
     - ``make -k flat-timing-eco FLAT_ECO_PREREQ=``
     - Fail: func SS setup -8.4 ps at ``bus_data[102]_reg``, func FF hold
       -0.1 ps, shift SS pass, shift FF hold -0.1 ps
   * - E9p
     - bcenc_top_eco
     - 7dd5edd, on REL5's top
     - the late change's session to the end of repair, stopped there
       (probe, 4 threads)
     - 2,072 nets of the repair scope unrouted and globally routed again,
       37,716 nets held; margins 16.5 ps setup, 11.6 ps hold. After
       repair: port paths +18.1 ps setup at SS, +11.6 ps hold at FF;
       every endpoint +6.5 ps setup, +2.4 ps hold at FF. Not routed.
       See ``top_eco_05.rst``
   * - T13
     - bcenc_top
     - 647da24, on REL5's stages to the tree
     - ``make top`` from global route; lost in the repair stage's route
       when the session ended
     - 16 M3 edge tracks closed. Global route +15.4 ps setup, +9.6 ps
       hold after repair, no overflow (2,213 s). Detailed route 13,949
       to 0 markers in eight passes (5,118 s, 25.8 GB). Repair stage:
       hold -72.1 ps at FF before its last step, 3,313 hold buffers,
       17,206 markers after its route's first pass. See
       ``top_route_08.rst``
   * - C22
     - both
     - 7dd5edd
     - ``.ci/run`` on a clean clone with an empty HOME, at low priority
       beside T13's detailed route
     - Pass in 3,538 s
   * - TF1
     - bcenc_top
     - 3c965c0
     - tiles in flight: a Verilator harness around the RTL with SRAM and
       clock-gate models of its own (not committed), tiles offered at full
       rate, counting accepted tiles whose level-5 block has not left the
       egress; 120k to 250k cycles a run
     - ``egress_ready`` held low: 25, 22 and 19 tiles at 8, 7 and 6
       slices (four on slice 0, three elsewhere). Random at 10% and 30%,
       bursts of up to 20,000 shut cycles, level-5 blocks held 3,000 to
       6,000 cycles, one slice held back: up to four on every slice, 32
       in all at 8 slices, 28 at 7, 24 at 6. Random at 50% and 90% and
       always ready: three a slice at most. No slice held five. The
       bound derived in Top Level: Ingress, Egress and Registers, section
       4.5, is 4 x SLICE_COUNT + 1
   * - C23
     - both
     - afc3af8
     - ``.ci/run`` on a clean clone with an empty HOME, at low priority
       beside release run REL6's slice repair stage and top stages
     - Pass in 1,397 s
   * - REL6
     - both
     - 3c965c0 then 99b2cde (from the slice's placement on), clean
       clone, empty build, new machine
     - ``make slice``, then ``make -j2 -k signoff``, started 21:26 UTC;
       stopped at the end of the session
     - Slice: ``final.def`` byte for byte that of S4c, REL4 and REL5;
       sign-off SIGNOFF PASS, 28 checks with the lock compared. Top:
       every stage figure as in REL5: global route +15.8 ps, +10.0 ps
       (1,366 s); route 14,548 to 0 markers (3,458 s); repair stage
       hold -70.9 ps, 3,337 hold buffers, its route 17,899 to 1 marker
       (4,576 s, 26.0 GB); final setup +6.5 ps, hold +2.0 ps, 227,283
       um2. The late change was killed for memory beside SO24 (21.2 GB,
       Error 137); fixed in 6e70a43. See ``release_01.rst``, section 8
   * - CK0
     - bcenc_top
     - afc3af8, on REL6's routed top before its repair stage
     - ``make clock-pin-skew`` with the repair stage's extraction, and its
       self-test
     - ctrl_clk late 21.3 ps, early 45.2 ps at FF. Self-test: fails with
       no SPEF and with ctrl_clk 23.3 ps late, as it must
   * - CK1
     - bcenc_top
     - 6e70a43, on REL6's top
     - ``make clock-pin-skew MEASURE_PREREQ=``
     - Pass. ctrl_clk may arrive up to 44.4, 29.9 and 19.7 ps later and
       144.7, 79.3 and 44.5 ps earlier than core_clk at SS, TT and FF.
       Late limit: hold of ``tiles_out[28]`` into ``axi_rdata[28]``;
       early limit: hold of ``error_clear[1]`` into the event counters
   * - LB6
     - bcenc_top
     - 6e70a43, on REL6's top
     - ``late_budget_timing.tcl`` at SS and FF
     - Fail at SS: ingress inputs -69.8 ps (``ingress_tag[14]``, 2
       endpoints), ``egress_ready`` -39.7 ps at the port clock-gate
       enable (9 endpoints); ``ingress_ready`` +4.4 ps, egress outputs
       +148.7 ps. FF passes, worst +5.9 ps
   * - SO24
     - bcenc_top
     - 99b2cde, on REL6's top, from ``make -j2 -k signoff``
     - every check, ``--record``, -j 8
     - SIGNOFF OPEN, as SO22: 27 checks pass, slack among them (30 of
       30), DRC with 0 markers on 638 of 3,186 windows (3,910 s), LVS, IR
       and clocks; routing OPEN on the one M2 marker (on the pending
       list), mutants OPEN at 23 of 30; power 400.49 mW.
       ``runs/signoff.csv`` unchanged in the clone, so every recorded
       figure equals SO22's
   * - C24
     - both
     - c41686e
     - ``.ci/run`` on a clean clone with an empty HOME, at low priority
       beside SO24's DRC
     - Pass in 1,594 s
   * - F13
     - both
     - a52d6eb, scratch clone with the line of ``block_pack`` that sets
       ``equal`` removed
     - design and bench alone (``--only design,bench``), -j 4
     - Pass at both levels: 13 of 13 bench items at the slice, 16 of 16
       at the top (12 runs). No run catches the fault
   * - F14
     - bcenc_slice
     - a52d6eb, scratch clone with ``equal`` tied to 1 in place of that
       line
     - design and bench alone, -j 2
     - Bench fails in all ten runs, each at its first level-0 block
       (BC1 or BC3), whose 32 index bits come out 0
   * - PF1
     - slice RTL
     - b1fb6a1 (``tb/formal``)
     - ``make prove prove-selftest`` (SBY, smtbmc with Yices, depth 20)
     - equal: PASS by k-induction, about 2 s; different: FAIL, a
       counterexample at step 16 on the entry assertion, as expected
   * - ES1
     - bcenc_slice
     - 223fb2d, on the slice of a build begun at 05:33 UTC
       (final.def equal to S4c's)
     - ``make top-eco-slew-selftest``: the slew stage on the routed slice
       with ``load_slew3095`` made an RVT BUFx2
     - Pass: 4 clock-gate SE pins over 320 ps (up to 336.2 ps) before;
       the buffer swapped to its LVT flavour; after extraction no pin
       over a slew or capacitance limit; setup +27.0 ps, hold +6.6 ps at
       FF unchanged
   * - ES1b
     - bcenc_slice
     - the same, the stage's margin raised to 95% in a copy outside the
       repository
     - the slew stage on ES1's bad input, then the self-test's two
       conditions
     - No flavour meets the margin, the buffer is listed as left, and both
       conditions fail ("no driver swapped", "pins left over a limit"):
       the self-test fails on a stage that repairs nothing
   * - C25
     - both
     - 08a4185
     - ``.ci/run`` on a clean clone with an empty HOME, beside a build of
       the top
     - Pass in 3,045 s
   * - ES2
     - bcenc_top
     - 223fb2d, on the base top's route before its repair stage, from the
       build of ES1 (``8_route.odb``, ``8_eco_before.spef``)
     - the slew stage with the base's func SDC, 4 threads
     - 0 pins over a slew or capacitance limit, nothing swapped; 51 s,
       1.6 GB peak
   * - E10
     - bcenc_top_eco
     - 08a4185, on the base top of the build of ES1 (``final.def``
       SHA-256 ``ab6ed91d…``)
     - ``make top-eco``, 12 threads
     - ECO stage 6,180 s, 26.8 GB peak: 38,114 signal nets routed again,
       4 cells added, 13 resized, 154 moved, routed to 0 markers; its own
       timing after extraction: setup -14.1 ps at SS, hold -1.5 ps at FF
   * - ES3
     - bcenc_top_eco
     - 08a4185 (slew stage of 223fb2d), on E10's route
     - the slew stage, within ``make top-eco``
     - 1 pin over: ``scan_out_port_buffer_9/Y`` 331.5 ps against 320 ps;
       nothing swapped, the buffer listed as left. Cause: while flavours
       were tried, the stage set the margin's limit (288 ps) on the whole
       design, so pins without a limit counted too, here the port
       ``scan_out[9]``, about 1,000 ps at the end of a 484 um wire with
       any flavour (read in a separate session on the same route: LVT
       BUFx4 gives 220.8 ps at the buffer, 988 ps at the port)
   * - ES1c
     - bcenc_slice
     - 67e96b1, on the slice of ES1
     - ``make top-eco-slew-selftest``
     - Pass, as ES1: 4 SE pins over (up to 336.2 ps), ``load_slew3095``
       swapped to LVT, 0 pins over after extraction; 145 s
   * - ES4
     - bcenc_top_eco
     - 67e96b1, on E10's route
     - ``make top-eco`` (the slew stage and the GDS again)
     - ``scan_out_port_buffer_9`` BUFx4 swapped from RVT to LVT; after
       extraction 0 pins over a slew or capacitance limit; the stage's
       own slacks unchanged (100 s, 2.1 GB peak). ``final.def`` SHA-256
       ``7b242e3e…``
   * - SO25
     - bcenc_top_eco
     - 67e96b1, on ES4's layout
     - every check, -j 8, without ``--record``
     - Every check ran (3,862 s, 18.2 GB peak). SIGNOFF FAIL:
       26 checks pass, among them routing, DRC (638 of 3,186 windows),
       LVS, IR, frozen, clocks and the slew items of electrical (worst
       ``output282/A`` 0.3183 ns against 0.32 ns at SS); slack OPEN with
       SO23's figures (setup -24.7 ps at SS, hold -1.3 ps and -5.0 ps at
       FF), mutants OPEN (23 of 30). Electrical failed only on its
       pending row, under which nothing failed any more (the row is
       removed; ``--only electrical`` then passes, 13 of 13 items, run
       SO25b). Levels failed because no sign-off of the slice had run
       in this build (``make signoff`` runs it first), and record on
       figures that follow from it or differ from those recorded: power
       10.7 mW without the slices' power, setup -24.7 ps against +15.3
       ps recorded, ECO cell share 0.459% against 0.442%
   * - SO25b
     - bcenc_top_eco
     - 67e96b1 with the pending row ``bcenc_top_eco:electrical``
       removed, on ES4's layout
     - electrical alone (``--only``, -j 4, own ``--out``)
     - Pass, 13 of 13 items: slew at every mode and corner 0 pins over,
       worst ``output282/A`` 0.3183 ns at SS and ``wire10676/A`` 0.3133
       ns at TT against 0.32 ns
   * - C26
     - both
     - 67e96b1
     - ``.ci/run`` on a clean clone with an empty HOME, beside SO25
     - Pass in 1,522 s
   * - C27
     - both
     - 4715711
     - ``.ci/run`` on a clean clone with an empty HOME
     - Pass in 1,176 s

Records of the runs that decided something are ``slice_place_01.rst``,
``top_place_01.rst``, ``top_place_02.rst``, ``mutants_01.rst``,
``slice_route_01.rst``, ``signoff_slice_01.rst``, ``top_route_01.rst``,
``top_route_02.rst``, ``slice_route_02.rst``, ``top_floorplan_03.rst``,
``top_ir_01.rst``, ``top_route_03.rst``, ``top_eco_01.rst``,
``slice_route_03.rst``, ``top_route_04.rst``, ``top_route_05.rst``,
``top_route_06.rst``, ``top_eco_02.rst``, ``top_route_07.rst``,
``top_eco_03.rst``, ``top_eco_04.rst``, ``top_eco_05.rst``,
``top_route_08.rst`` and ``release_01.rst`` in this folder.
