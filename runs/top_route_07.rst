.. ============================================================================
.. top_route_07.rst  Top: port clock gates clocked later, and hold through
..                   the slices at the slow corner
.. ============================================================================

=======================================================================
Run T12: the repair stage on T9's route, with the port gates redone
=======================================================================

1 Cause, read on T11
====================

At the late change's 490 ps of external delay, the dealer's port clock
gate missed its enable setup by 106.0 ps on the base (run LB4) and by
47.7 ps after the late change (run SO16). The input budget counts from a
register at the mean clock (973 ps at SS), and the gate's clock came 277
ps ahead of it (696 ps, early). Read on T11's final database with its
parasitics at SS, the dealer's ICGx5 drove its 12 leaf buffers itself:
42.6 fF, 82 ps, and a 148 ps edge, which made each leaf take about 80 ps.
The gate's registers sit at the mean, so the gate had to be clocked about
190 ps ahead of them. The egress gate drove 8 leaves (59 ps, leaves 66 ps).

2 Forms tried on T9's route (placement estimates, SS)
=====================================================

Each form was built on the routed database of T9 in a session of its own
and read against the same estimates before and after; "enable gain" is the
setup slack gained at the dealer's gate.

====================================================  ====================
Form                                                  Result
====================================================  ====================
BUFx16f driver beside the gate, one BUFx4 ahead       gate +42.5 ps,
of the gate's clock pin                               registers -10 ps
BUFx24 driver at the leaves' centre; leaves upsized   26 to 32 ps saved
to BUFx16f or BUFx24                                  below the gate, less
                                                      than beside the gate
Gate and its enable's AND moved beside                registers +152 ps
``ingress_valid``                                     later, enable +67 ps
                                                      later (150 um of
                                                      clock wire each side)
Gate cloned into each of its 12 leaves, one feed      enable gain 23 to
buffer and one enable buffer                          47 ps; one far
                                                      register 84 ps of
                                                      clock slew at TT
ICGx5 of each flavour in place (T11's parasitics)     R -106.0, L -91.4,
                                                      SL -82.0 ps
SLVT gate, BUFx24 driver beside it, delay buffers     dealer: gate +67.0
ahead of its clock pin until the registers' mean      ps (early), enable
latency is back (kept)                                gain 91.6 ps,
                                                      registers +8.2 ps;
                                                      egress: gain 70.0 ps,
                                                      registers +6.8 ps
====================================================  ====================

3 Changes (flow)
================

- ``eco_port_gate.tcl``, the first session of the repair stage after the
  flat lists: each port gate takes its SLVT flavour and one BUFx24 beside
  it that drives its leaves; BUFx4 delay buffers ahead of its clock pin
  are added one at a time while the registers' mean latency is more than
  half a buffer earlier than before. The clock and slew sessions read its
  database, and its cells are legalized and routed with the slew
  session's.
- Commit 4e7d23d (slow-corner flat hold list and hold repair at SS in the
  slew session), which no run had routed, is part of this run.
- ``eco_vt.tcl``, a last step on the routed database between the repair
  stage and the final stage (added after T12's repair stage, below): the
  routed top is extracted and timed at FF with the test controls free;
  where a register below a port gate's driver misses hold, that driver and
  its leaf buffers take their SLVT flavour. A flavour keeps the footprint
  and pins, so no wire changes and no route runs.

4 Run T12
=========

Commit 2b6aea7: the repair stage on the routed database of run T9 (commit
3182fc9 to global route), with the slice of run S4c; then commit 49143d9:
the flavour step and the final stage on that repair stage's database. Logs
read: ``8_eco_flat_hold_SS.log``, ``8_eco_flat_hold_FF.log``,
``8_eco_gate.log``, ``8_eco_clock.log``, ``8_eco_slew.log``, ``8_eco.log``,
``8_eco_route_1.log``, ``8_eco_vt.log`` and the final stage's
``final_timing.rpt``.

=========================================  ==============================
Step                                       Result
=========================================  ==============================
Flat lists, SS and FF (318 and 305 s,      459 endpoints (SS) and 910
6.9 GB each)                               (FF) that slices feed under
                                           20 ps
Port gates (placement estimates, SS)       dealer: SLVT gate, BUFx24
                                           driver, 2 delay buffers; gate
                                           +67.0 ps, registers +8.2 ps;
                                           egress: 1 delay buffer, gate
                                           +30.0 ps, registers +6.8 ps
Clock pins over 57 ps at TT                1 (``credit_out[0]``), split
                                           to a leaf of its own
Setup repair at SS, routed parasitics      -16.5 to +14.1 ps
Hold at SS with the slow flat list         -90.7 to +5.1 ps, 1,060 hold
                                           buffers
Hold at FF with the fast flat list         -70.0 ps, 1,326 endpoints;
                                           3,302 hold buffers
Cells new, resized or moved                4,542
Detailed route of every signal net         31,814 nets; 17,178, 2,731,
                                           2,278, 19, 11, 5, 5, 0
                                           markers; one attempt
Stage                                      5,365 s, 26.7 GB peak
Flavour step (first final stage: hold      29 endpoints under 0 ps at FF,
-11.3 ps at FF)                            all below the dealer's driver;
                                           it and its 12 leaves to SLVT;
                                           hold -11.3 to +3.0 ps
Final stage                                setup +18.7 ps (SS), hold
                                           +3.0 ps (FF), TNS 0; 227,284
                                           um2 of cells, 73%
=========================================  ==============================

The first final stage, on the repair stage's database alone, read hold at
-11.3 ps at FF: 30 endpoints, every one a register below the dealer's gate
(scan inputs from merge nodes 1 and 6 and the ingress stages, and two
``ingress_data`` inputs). Routed, those registers were clocked 34.7 ps
later at FF than on T11 (548.7 against 514.0 ps at ``bus_tag[12]``),
where the gate session's estimates had read 8.2 ps at SS, and the repair
stage's hold repair read the parasitics of the route before that session,
in which the new driver's net had no wires. The flavour swap, tried first
on the routed database (the registers 15.0 ps earlier at FF and 38.8 ps at
SS, the gate's clock unchanged, setup +18.7 ps at SS unchanged), became
the flavour step.

The routed top of T12 is shown in ``pictures/bcenc_top_route_T12.png``.

5 Late budgets LB5 on T12
=========================

``make top-late-budget`` (commit 49143d9) on the base top of T12, against
LB4 on T11:

=================  ===========  ====================  ====================
Group              Endpoints    LB4 on T11 (ps)       LB5 on T12 (ps)
=================  ===========  ====================  ====================
ingress inputs     148          -106.0 (gate enable)  -27.6 (``ready``
                                                      register), 2 failing
ingress_ready      1            -9.8                  +1.5
egress outputs     154          +195.2                +147.7
egress_ready       15           -105.8 (gate enable)  -35.8 (gate enable),
                                                      8 failing
hold, FF           all          +16.3 and more        +7.8 and more
=================  ===========  ====================  ====================

The dealer's gate enable reads -21.5 ps at SS on the base under the late
constraints (a timing session on T12's final database), 84.5 ps better
than on T11; the egress gate's 70 ps better. The late change buffers
these paths again (on T11 it took the dealer's gate from -106.0 to
-47.7 ps).

6 Sign-off SO17 on T12
======================

``signoff run signoff/bcenc_top.toml -j 8 --record`` on commit 49143d9
with the build of T12 (5,471 s, beside the late change's run E6):
SIGNOFF OPEN, 28 checks pass, mutants open.

==========================  ===============================================
Check                       Result
==========================  ===============================================
slack                       setup +18.7 ps (func, SS); hold +3.0 ps (FF),
                            +12.7 ps (SS), +8.8 ps (TT), func and shift
clocks                      port skew 31.7 ps at SS (at most 47.15 ps);
                            clock-pin slew 37.9 ps at TT (at most 60 ps)
routing                     no marker, every net wired
lvs, parasitics,            pass
electrical, equiv, rtl
drc                         pass, no marker on the 638 sampled windows
ir                          1.26% VDD, 1.36% VSS (at most 2.5%)
power                       400.47 mW at the workload
mutants                     open: 23 of 30 (26 needed), 17 of 20 in
                            control logic, as in SO15
==========================  ===============================================

7 Flat timing FT5 on T12
========================

``make flat-timing`` (commit 49143d9) on the top of T12 with the slice of
S4c, each with its own parasitics (the first try of ``func`` at FF was
stopped by the kernel for memory beside the late change's route, and ran
again once the sign-off had ended):

=========  ===========  ==========  ==========================
Run        Setup (ps)   Hold (ps)   Hold TNS (ps)
=========  ===========  ==========  ==========================
func, SS   +22.5        +8.4        0
func, FF   +307.5       +3.0        0
shift, SS  +2,453.2     +8.4        0
shift, FF  +3,111.6     +3.0        0
=========  ===========  ==========  ==========================

Every run passes. Against FT4 on T11 (hold -15.6 ps at SS in func and
shift), the slow corner's flat list and hold repair closed slice 5's
outputs into merge node 1.
