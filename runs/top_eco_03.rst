.. ============================================================================
.. top_eco_03.rst  Late change on the routed top of run T12
.. ============================================================================

==================================================
Run E6: the late change on the routed top of T12
==================================================

1 Run
=====

``make top-eco`` on commit 49143d9 (``eco_late_change.tcl`` and
``eco_route.tcl`` as of 14afc27) with the base of run T12 and the slice
of S4c. The first try was stopped by the kernel for memory 10 minutes in
(19.3 GB), beside the base's sign-off SO17 and flat timing; the second ran
with the sign-off alone beside it: 7,553 s, 26.8 GB peak. Read from
``eco_timing.rpt`` and ``eco.log``:

=========================================  ==============================
Step                                       Result
=========================================  ==============================
Base at the late budgets                   setup -25.6 ps, TNS -64.0 ps
                                           at SS; hold +3.0 ps FF
Hold buffers taken off the handshake       3 (``hold10770``,
stems                                      ``u_egress_output/hold5554``,
                                           ``hold5582``)
Repair scope                               1,452 cells on the port
                                           paths, 163 input endpoints
Egress pins moved to the south span        155, 2.160 to 61.680 um, at
                                           0.384 um a pin on M5
After setup and hold repair                setup +8.3 ps, TNS 0; hold
                                           +3.0 ps FF, +12.7 ps SS
Cells legalized                            161; clock network unchanged
Detailed route of every signal net         37,739 nets; 16,362, 1,894,
                                           1,296, 15, 1, 1, 0 markers;
                                           one attempt
Every net of two or more pins wired        yes (the stage's own check)
Extracted                                  setup +9.1 ps at SS, hold
                                           +2.1 ps FF, +11.3 ps SS
=========================================  ==============================

On the base of T11 the same stage ended at -39.0 ps (run E5), at the
dealer's port clock-gate enable; on T12, whose repair stage clocks the
port gates later (``top_route_07.rst``), every late budget is met by the
stage's own extraction.

2 Checks of the change
======================

==========================  ===============================================
Check (make target)         Result
==========================  ===============================================
``top-eco-count``           2 cells added, 3 removed, 4 resized, 157 moved:
                            166 of 38,720 top cells, 0.43% (limit 4.0%);
                            no slice changed
``top-eco-clocks``          1,639 clock nets, 1,637 cells, 12,360
                            connections; no difference from the base
``top-eco-equiv``           173,372 points proven equivalent between the
                            base and ECO netlists
==========================  ===============================================

3 Flat timing of the late change (FTE2)
=======================================

``make flat-timing-eco`` (commit 49143d9): the ECO netlist and parasitics
with the eight slices of S4c, against the late change's constraints.

=========  ===========  ==========  ==========================
Run        Setup (ps)   Hold (ps)   Hold TNS (ps)
=========  ===========  ==========  ==========================
func, SS   +17.3        +2.4        0
func, FF   +164.2       +2.1        0
shift, SS  +2,412.9     +9.3        0
shift, FF  +3,091.2     +2.1        0
=========  ===========  ==========  ==========================

Against FTE1 on E5 (setup -31.4 ps, hold -16.1 ps at SS), both the port
clock-gate enable and the slow corner's hold at the slices' outputs pass.

4 Sign-off SO18 on E6
=====================

``signoff run signoff/bcenc_top_eco.toml -j 8 --record`` on commit
5062efe with the build of E6 (about 4,860 s): SIGNOFF OPEN, 28 checks
pass and two stay open under their pending rows. Passing: frozen (4 of 4,
the base's ports, logic, clock tree and outline kept), equiv, clocks,
routing, LVS, parasitics, electrical, DRC on 638 windows, IR (1.26% on
VDD, 1.36% on VSS), power (400.47 mW), goals (3 of 3, the cell share
0.43% among them), bench, coverage and gate-level simulation. Open:
slack, 29 of 30 items, setup in func at SS -1.0 ps at one of 19,448
endpoints, ``ingress_valid`` into the dealer's ready register; hold
+2.1 ps. Mutants: 23 of 30, the base's RTL.

The late change's own extraction read +9.1 ps on the same path, with the
same data and capture clock arrivals. The difference is the input
budget's reference: the late change's session loads SS and FF together,
and its budget counts from a register clocked at 963.9 ps at SS; sign-off
loads SS alone and counts from one at 974.1 ps (a merge node's entry
register), 10.2 ps later. On E5 the same gap was 8.7 ps (-39.0 against
-47.7 ps). Both port clock-gate enables pass at sign-off.
