.. ============================================================================
.. top_eco_02.rst  Late change on the routed top of run T11
.. ============================================================================

==================================================
Run E5: the late change on the routed top of T11
==================================================

1 Run
=====

``make top-eco`` on commit e8c0591 (``eco_late_change.tcl`` and
``eco_route.tcl`` as of 14afc27) with the base of run T11 and the slice of
S4c: 6,424 s, 26.3 GB peak. Read from ``eco_timing.rpt`` and ``eco.log``:

=========================================  ==============================
Step                                       Result
=========================================  ==============================
Base at the late budgets                   setup -96.6 ps, TNS -231.3 ps
                                           at SS; hold +3.3 ps FF
Hold buffers taken off the handshake       3 (``hold10770``,
stems                                      ``u_egress_output/hold5554``,
                                           ``hold5582``)
Repair scope                               1,332 cells on the port
                                           paths, 163 input endpoints
Egress pins moved to the south span        155, 2.160 to 61.680 um, at
                                           0.384 um a pin on M5
After setup and hold repair                setup -39.4 ps, TNS -39.4 ps;
                                           hold +3.3 ps FF, +10.5 ps SS
Cells legalized                            171; clock network unchanged
Detailed route of every signal net         37,092 nets; 16,409, 1,751,
                                           1,270 ... 1, 0 markers; one
                                           attempt
Every net of two or more pins wired        yes (the stage's own check)
Extracted                                  setup -39.0 ps at one
                                           endpoint, hold +2.5 ps FF,
                                           +11.2 ps SS
=========================================  ==============================

The one endpoint that misses is the dealer's port clock-gate enable from
``ingress_valid`` (-39.0 ps at SS). ``ingress_ready`` reads +13.3 ps and
the egress port clock-gate enable +19.7 ps; on the base they missed by
9.8 and 105.8 ps (LB4). The ingress gate is clocked about 195 ps ahead of
its registers and stands 188 um from its pin (``top_route_06.rst``,
section 4); the late change may move neither.

2 Checks of the change
======================

==========================  ===============================================
Check (make target)         Result
==========================  ===============================================
``top-eco-count``           9 cells added, 3 removed, 8 resized, 155 moved:
                            175 of 38,073 top cells, 0.46% (limit 4.0%);
                            no slice changed
``top-eco-clocks``          1,634 clock nets, 1,632 cells, 12,350
                            connections; no difference from the base
``top-eco-equiv``           171,431 points proven equivalent between the
                            base and ECO netlists
==========================  ===============================================

3 Flat timing of the late change (FTE1)
=======================================

``make flat-timing-eco`` (commit 29c1d7e): the ECO netlist and parasitics
with the eight slices of S4c, against the late change's constraints.

=========  ===========  ==========  ==========================
Run        Setup (ps)   Hold (ps)   Hold TNS (ps)
=========  ===========  ==========  ==========================
func, SS   -31.4        -16.1       -249.6
func, FF   +133.8       +2.5        0
shift, SS  +2,389.4     -16.1       -249.6
shift, FF  +3,081.8     +2.5        0
=========  ===========  ==========  ==========================

The setup miss is the one endpoint of section 1; the hold misses at SS are
the base's, at slice 5's outputs (FT4 on T11: -15.6 ps), which the late
change leaves alone.

4 Sign-off SO16 on E5
=====================

``signoff run signoff/bcenc_top_eco.toml -j 8 --record`` on commit 29c1d7e
with the build of E5 (about 4,150 s): SIGNOFF OPEN, 28 checks pass and two
stay open under their pending rows. Passing: frozen (4 of 4, the base's
ports, logic, clock tree and outline kept), equiv, clocks, routing, LVS,
parasitics, electrical, DRC on 638 windows, IR (1.26% on VDD, 1.36% on
VSS), power (400.36 mW), goals (3 of 3, the cell share among them), bench,
coverage and gate-level simulation. Open: slack, 29 of 30 items, setup in
func at SS -47.7 ps at one of 19,448 endpoints, ``ingress_valid`` into the
dealer's port clock-gate enable; hold +2.5 ps. Mutants: 23 of 30, the
base's RTL.
