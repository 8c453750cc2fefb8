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
