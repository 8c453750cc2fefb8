.. ============================================================================
.. top_eco_04.rst  Late change on T12 with the slow corner's reference margin
.. ============================================================================

=====================================================================
Run E7: the late change with the reference register's gap as margin
=====================================================================

1 Cause
=======

Sign-off SO18 on run E6 read setup -1.0 ps at SS at one endpoint,
``ingress_valid`` into the dealer's ready register, where the late
change's own extraction read +9.1 ps on the same path with the same data
and capture clock arrivals (``top_eco_03.rst``). The port budgets count
from the register nearest the mean clock arrival (``at_mean_arrival``).
The late change's session loads SS and FF together and takes the register
nearest the mean at both corners; sign-off times SS alone and takes the
one nearest the slow corner's mean, 10.2 ps later at SS.

2 Change (commit e1551ad)
=========================

- ``eco_late_change.tcl`` measures, after the moved ports' nets are
  estimated, the slow-corner clock arrival of its reference register and
  of the register nearest the slow corner's mean alone, and repairs setup
  on the port paths with 10 ps plus that gap as margin.
- Hold repair keeps the same setup margin, and setup and hold repair run
  twice.

3 Run E7a (stopped)
===================

``make top-eco`` on the first form of the change (the margin alone), on
the base of run T12. Read from ``eco.log``: the reference registers were
clocked at 909.5 ps and 916.0 ps at SS in this session, a gap of 6.5 ps,
so the margin was 16.4 ps. Setup repair reached +17.3 ps at SS and left
hold at SS -0.9 ps at the dealer's ``accepted`` register, which shares
``ingress_valid`` with the ready register. Hold repair, free to spend
setup down to 0 ps, put its buffer on the shared stem and took setup to
+6.6 ps. The run was stopped before routing, and hold repair got the
setup margin (second bullet above).

4 Run E7
========

``make top-eco`` on commit e1551ad with the base of run T12 and the slice
of S4c: 6,301 s, 26.0 GB peak, beside CI run C15. Read from
``eco_timing.rpt``, ``eco.log`` and ``eco_route_1.log``:

=============================================  ============================================
Check (make target), run        Result
==============================  ============================================
``top-eco-count``, EC7          2 cells added, 3 removed, 10 resized, 156
                                moved: 171 of 38,720 top cells, 0.44% (limit
                                4.0%); no slice changed
``top-eco-clocks``, EC7         1,639 clock nets, 1,637 cells, 12,360
                                connections; no difference from the base
``top-eco-equiv``, EC7          173,372 points proven equivalent between the
                                base and ECO netlists
``flat-timing-eco``, FTE3       PASS in func and shift at SS and FF: setup
                                +3.6 ps (func, SS), hold +9.1 ps SS and
                                +2.3 ps FF in both modes
``handoff-top-eco``, V7         views built and read back (with
                                ``handoff-check-top-eco``): HANDOFF
                                bcenc_top_eco PASS
``scan-flush-top-eco``, SF7     FLUSH PASS: 36 chains, 101,512 registers,
                                3,066 shift cycles, 0 failing, on the ECO
                                netlist with the slices of S4c (318 s)
``xprop-eco``, X7               XPROP PASS: 0 unknown port samples in 50
                                cycles (115 s)
==============================  ============================================

Flat timing's worst setup path (FTE3) is ``ingress_data[76]`` into the
dealer's ``bus_data[76]`` register through three hold buffers of the
base's repair stage; flat timing counts its budget from a merge node's
entry register clocked at 984.5 ps, since its mean takes in the slices'
registers. Sign-off reads the same endpoint at +15.3 ps.

6 Sign-off SO19 on E7
=====================

``signoff run signoff/bcenc_top_eco.toml -j 8 --record`` on commit
e1551ad with the build of E7, stopped after 26 of its checks had
reported (about 1,450 s), since its slack check had shown that the
pending row of the late change's slack no longer held. Reported: lock,
size, structure, design, equiv, parasitics, placement, electrical,
corners, crossings, frozen (4 of 4), grid, clocks, exceptions,
constrained, bench, sdc, macros, rtl, coverage, power, gatesim, LVS, IR
and routing pass; slack passed 30 of its 31 items, and the one left was
the pending row itself ("nothing fails under the pending row
bcenc_top_eco:slack: remove the row"). From its reports: setup in func at
SS +15.3 ps, worst at ``ingress_data[76]`` into the dealer's
``bus_data[76]`` register, then +18.1 ps at the egress port clock-gate
enable from ``egress_ready``; the dealer's ready register, -1.0 ps on
SO18, is no longer among the worst; hold +2.3 ps FF, +8.2 ps TT,
+11.9 ps SS. DRC and mutants had not reported. The row was removed
(commit 8b37ac6).

7 Sign-off SO20 on E7
=====================

``signoff run signoff/bcenc_top_eco.toml -j 8 --record`` on commit
8b37ac6 (the late change's slack row removed) with the build of E7, about
5,200 s beside CI run C16: SIGNOFF OPEN, 29 checks pass and mutants alone
is open under its pending row.

======================  ===================================================
Check                   Result
======================  ===================================================
slack                   30 of 30 items: setup +15.3 ps at SS (func),
                        ``ingress_data[76]`` into the dealer's
                        ``bus_data[76]`` register; hold +2.3 ps at FF
frozen                  4 of 4: the base's ports, logic, clock tree and
                        outline kept
goals                   3 of 3; cell share 0.44%
clocks                  13 of 13; port skew 31.9 ps at SS (at most
                        47.2 ps), clock-pin slew 38.5 ps at TT (at most
                        60 ps)
ir                      1.26% on VDD, 1.36% on VSS (at most 2.5%)
drc                     pass on 638 of 3,186 windows
lvs, routing            pass
power                   400.47 mW
mutants                 open: 23 of 30 over all modules (26 needed),
                        17 of 20 in control logic (14 needed); the
                        base's RTL
======================  ===================================================

Every other check passes: lock, size, structure, design, equiv,
parasitics, placement, electrical, corners, crossings, grid, exceptions,
constrained, bench, sdc, macros, rtl, coverage, gatesim and levels. The
figures are in ``runs/signoff.csv``.
