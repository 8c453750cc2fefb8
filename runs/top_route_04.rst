.. ============================================================================
.. top_route_04.rst  Top: port gate branches, slew margin and the late change
.. ============================================================================

=====================================================================
Runs G1, G2 and E3: the top's tree and repair at global route, and
the late change's port paths
=====================================================================

1 Causes taken from run T7
==========================

- Slew: T7 ended its global-route stage with 94 pins over the 0.32 ns
  limit and sign-off read 256 (run SO8), most on the ingress nets to the
  slices, up to 400 um long with one inverter driving three slices. Slew
  repair ran once, before the hold passes and the last full route that
  moved those nets.
- Late budgets (review finding R13, run LB1): the tree builder gave each
  port clock gate a branch three buffers deep (146 and 153 registers), so
  the gates' clocks came 250 to 280 ps ahead of their registers, and three
  hold buffers on the ``egress_ready`` stem, ahead of its fanout, delayed
  the egress gate's enable by about 80 ps at SS.
- Shift hold: the core reset's path into the first stage of its
  synchronizer, -123.9 ps at SS (run SO8), is a hold check on a port that
  the tester holds steady through a shift.

2 Changes
=========

- ``top_cts.tcl``: each port clock gate's branch is laid again one buffer
  deep, 24 registers a leaf buffer, and the balance then delays the gate
  itself to its registers' target; a trunk buffer at least every 75 um
  (was 90).
- ``top_grt.tcl``: slew repair with a 20% slew margin and a 200 um wire
  limit, at the start and again in each hold pass.
- ``bcenc_top.shift.sdc``: no hold check from the reset ports in shift,
  with the reason written there.
- ``eco_late_change.tcl``: the hold buffers on the single-fanout stems of
  ``ingress_valid`` and ``egress_ready`` come out before repair, and hold
  repair puts its delay on the branches that need it.

3 Global-route trials on the T7 placement
=========================================

Both trials start from the scan database of run T7 with its slice views
(slice of run S3), and run the tree and global-route stages in a scratch
checkout. G1 also repaired hold with a 20 ps margin and gave each port
gate leaf 16 registers; G2 is the committed state of 7514994.

=========================  ===========  ===========  ===========
Figure                     T7           G1           G2
=========================  ===========  ===========  ===========
Setup after the tree, SS   -77.3 ps     -49.6 ps     -49.5 ps
Setup at global route      -17.9 ps     -35.1 ps     +2.1 ps
TNS at global route        -22.1 ps     -35.1 ps     0
Hold at global route       +6.1 ps      +12.8 ps     +9.1 ps
Hold buffers               658          6,297        606
Slew repair buffers        96           1,155        1,155
Pins over the slew limit   94           3            3
Overflow                   0            0            0
Stage time (tree, route)   244, 536 s   227, 886 s   210, 750 s
=========================  ===========  ===========  ===========

G1's 20 ps hold margin took 6,113 buffers in its first pass, against 517
at 10 ps, so the margin stays at 10 ps and the repair stage on the routed
database takes the rest. With 16 registers a leaf the egress gate's output
had 86 ps of slew at SS (placement estimate), so G2 takes 24 a leaf. G2's
only setup endpoint near zero is the egress port gate's enable.

The late budgets timed with placement parasitics on each database's
placement (a probe, not a sign-off figure):

=====================  ============  ============
Group                  T7 (global    G2
                       route)
=====================  ============  ============
``ingress_valid``      -129.4 ps     -119.1 ps
``ingress_ready``      +23.6 ps      +12.4 ps
egress outputs         +45.3 ps      +53.8 ps
``egress_ready``       -103.8 ps     -75.0 ps
=====================  ============  ============

4 Run E3: the late change on the routed top of T7
=================================================

``eco_late_change.tcl`` of 11dc592 on the routed top of run T7, stopped at
the start of its detailed route (the slice's route shared the machine)::

    base, late budgets           setup SS  -142.2 ps, TNS    -505.5 ps   hold FF   -20.6 ps, SS   -34.4 ps
    hold buffers taken off the handshake stems: 3 (hold9364, u_egress_output/hold5476, u_egress_output/hold9365)
    pins moved                   setup SS   -57.2 ps, TNS    -110.3 ps   hold FF   -19.1 ps, SS    -1.8 ps
    after repair_design          setup SS   -72.9 ps, TNS    -162.6 ps   hold FF     2.0 ps, SS    -1.8 ps
    after setup repair           setup SS    -5.0 ps, TNS      -5.0 ps   hold FF     0.7 ps, SS    -8.3 ps
    after hold repair            setup SS    -0.5 ps, TNS      -0.5 ps   hold FF    10.8 ps, SS     5.5 ps
    cells legalized: 187, cells held in place: 32668
    nets to route again: 371
    clock network unchanged after repair and legalization

Against E2 on the same base (-76.0 ps after repair), the port paths come to
-0.5 ps at placement estimates for the changed nets; the rest of the
design keeps the base's own misses (-45.1 ps setup, -34.4 ps hold at SS).
The first try failed in the incremental route (GRT-0703), since the
buffers were taken out after it had started, and the second on names that
the timer did not find; the committed script takes them out before the
incremental route and finds each cell first.

5 Run T8: the top to GDS with the signed slice
==============================================

``make top-route top-final`` at 11dc592 (the tree and global-route scripts
of 7514994), with the views of the slice of run S4c. The slice's views
changed no LEF, so the top ran from its tree stage on the placement of T7.

========================================  ================================
Figure                                    T8
========================================  ================================
Setup after the tree, SS                  -49.5 ps (tree report)
Setup, TNS at global route                +2.0 ps, 0
Hold at global route                      +4.0 ps
Pins over the slew limit, global route    3
Hold buffers, slew repair buffers         595, 1,162
Overflow                                  0
Port gate branches                        146 and 153 registers on 7 leaf
                                          buffers each
Detailed route markers by pass            14,695, 1,645, 902, 39, 2, 2, 0
Detailed route                            4,049 s, 25.2 GB, 14 threads
Repair stage input (routed, extracted)    hold -18.0 ps at FF; 9 slew pins
                                          at SS that slew repair left; one
                                          leaf at 71.0 ps of clock slew at
                                          TT (the dealer's first port gate
                                          leaf)
Repair stage                              29 hold buffers, one leaf buffer
                                          upsized; 112 cells new, resized
                                          or moved; 219 nets routed again;
                                          route 1,849 and 1,643 markers,
                                          then stopped in its third pass on
                                          a pin without access (DRT-1231 at
                                          ``gen_node[1].u_merge/gen_input[0]
                                          .gen_entry[0].header_entry[20]_reg
                                          /SE``), as in run S4a
Final database                            from the routed database without
                                          the repair stage (``8_route.odb``
                                          copied to ``8_eco.odb`` by hand,
                                          then ``make top-final``), as for
                                          T7
========================================  ================================

Timed at SS alone on the routed database with its extracted parasitics,
before the repair stage (a probe of the flow's own timer): setup -22.3 ps
at ``gen_slice[6].u_slice/tile_data[43]`` and -17.2 ps at merge node 0's
output registers, against -45.1 ps on T7; hold -27.5 ps from the event
counters (``core_clk``) into ``u_control_regs/axi_rdata`` (``ctrl_clk``),
where the two trees share no path, so the 5% derates act on both whole
latencies of about 1 ns; 9 pins over the slew limit, against 256 on T7.
Seven of the nine are the far ingress stage's inverters driving two slices
(``gen_far.u_ingress_far/_338_/Y`` 360.8 ps, about 195 um), which the
repair stage's slew repair reports as repaired without a change: it
estimates the nets it would buffer from placement, where they meet the
limit. The repair stage repairs hold at FF alone, so the SS hold misses
between the two clocks stay for it.

6 Runs on the top of T8
=======================

SO12, ``signoff run signoff/bcenc_top.toml -j 6 --record``
  On the final database of T8 (no repair stage), 5,522 s. ``SIGNOFF FAIL
  bcenc_top: 23 passed; failed: routing, levels`` (both on stale pending
  rows, removed); open: mutants, slack, clocks, electrical. Against SO8 on
  T7:

  =========================  ==========================  ==========================
  Check                      SO8 (T7)                    SO12 (T8)
  =========================  ==========================  ==========================
  Setup, SS                  -45.1 ps, 14 endpoints      -22.3 ps, 5 endpoints
  Hold, func                 -34.4 SS, -20.6 FF          -27.5 SS, -19.9 TT, -18.0 FF
  Hold, shift                -123.9 ps SS (core reset)   -27.5 ps SS (event counters)
  Slew, SS                   256 pins                    9 pins (one at TT and FF)
  Clock-pin slew, TT         1 pin, 83.6 ps              7 pins, worst 103.6 ps
  Routing                    1 marker                    pass (its stale row removed)
  Levels                     fail (slice open)           pass (its stale row removed)
  DRC, 638 of 3,186 windows  pass                        pass
  LVS, IR, power             pass, 399.9 mW              pass, 400.3 mW
  Constrained, exceptions    pass                        pass (the reset bound in shift)
  =========================  ==========================  ==========================

  The worst hold paths in both modes run from the event counters on
  ``core_clk`` into ``axi_rdata`` on ``ctrl_clk``. The clock-pin slew
  misses sit on the dealer's port-gate leaves, 24 registers a buffer
  (``u_ingress_dealer/bus_format_reg/CLK``); the flow's own timer read that
  leaf at 71.0 ps at TT, and sign-off at 103.6 ps.

LB2, ``make top-late-budget`` on the final database of T8
  At SS: ``ingress_valid`` to the dealer's port-gate enable -68.3 ps (LB1:
  -73.0), ``ingress_ready`` +2.4 ps (-7.1), egress outputs +169.5 ps
  (+184.1), ``egress_ready`` to the egress port-gate enable -114.6 ps
  (-158.0). Hold at FF passes (+3.6 ps at the ingress inputs). The late
  change takes out the three stem hold buffers that this path still
  carries in the base.

X4, SF4, M5, ``make xprop scan-flush measure`` on T8 and the slice of S4c
  Pass: no unknown port sample in 50 cycles after both resets; the slice's
  4 chains (11,555 registers) and the top's 36 chains (101,512 registers)
  flush; channels at most 12 um, 486 of 486 top pins and 251 of 251 slice
  pins where planned, SLVT 142 of 33,664 top cells and 83 of 61,514 slice
  cells.

The routed top of T8 is pictured in ``pictures/bcenc_top_route_T8.png``
and its global-route congestion in ``pictures/bcenc_top_congestion_T8.png``.
