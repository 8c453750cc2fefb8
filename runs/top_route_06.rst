.. ============================================================================
.. top_route_06.rst  Top: hold through the slices as flat timing reads it,
..                   and a far clock sink on a leaf of its own
.. ============================================================================

==============================================================
Run T11: the repair stage on T9's route, with flat hold margins
==============================================================

1 Causes taken from trial T10 and its partial sign-off SO14p
============================================================

- Flat hold at the slice outputs (FT3 on T9: -20.0 ps SS, -19.1 ps FF;
  on T10: -20.3 ps SS, -18.6 ps FF). Every endpoint that misses flat
  starts on a slice's register and ends on a merge node's entry register.
  The slice's view gives each output one clock-to-output, the slice's
  late one: ``block_data[10]`` of slice 5 reads 461.2 ps from the slice's
  clock pin at SS in the top's timing, where flat timing, with the slice's
  netlist and parasitics, reads 408.1 ps to the same net; the view's
  output slew (57 ps against 16 ps) and clock-pin load (12.1 fF against
  1.6 fF) add 10 and 8 ps. The same path read +52.2 ps at SS and +44.6 ps
  at FF in the top's timing and -20.0 / -18.6 ps flat. Over all endpoints
  of T10 under 10 ps flat at FF, the top's timing read those that start in
  a slice 31.2 to 82.1 ps better (505 endpoints, mean 53.0 ps) and those
  that start in the top no better (276 endpoints, 0.0 ps). The repair
  stage repaired hold against the view, so it saw none of these misses.
- Clock-pin slew (SO14p: 67.1 ps at TT against 60): the zone leaf
  ``clkbuf_2_0_0_clock_zone_band_3_net_regs`` drives seven registers from
  68 um west to 31 um east of it; the far register,
  ``gen_far.u_ingress_far/credit_out[0]_reg``, read 65.1 ps with a BUFx12
  and 67.1 ps with the BUFx12f that the repair stage gave it. The wire set
  the slew, not the drive.

2 Changes (flow)
================

- Repair stage, flat hold: the stage writes the routed top's netlist
  beside its parasitics, times it flat with the slices' netlists and
  parasitics at FF in ``func`` (``flat_timing.tcl``), and lists each
  endpoint outside the slices whose worst hold path starts inside one and
  has under 20 ps. In the hold repair, each listed register whose slack
  the top's timing reads better takes the difference as hold uncertainty
  on its clock pin, above the constraints' 8 ps. The list ends with a
  count line; a list cut to 100 lines stopped the stage (seen once).
- Repair stage, clock leaves: a tree buffer that ``eco_clock.tcl`` lists
  and that has sinks more than 60 um (Manhattan) from it gives those sinks
  to a new buffer of its master at their centre, fed from its own input
  net; its other sinks stay. A listed buffer without far sinks is upsized
  as before. The three clock nets that change lose their wires and are
  routed again.

3 Run T11
=========

Commit 6200e6e: the repair stage and the final stage on the routed
database of run T9 (commit 3182fc9 to global route), with the slice of run
S4c. Logs read: ``8_eco_flat_hold.log``, ``8_eco_clock.log``,
``8_eco_slew.log``, ``8_eco.log``, ``8_eco_route_1.log``, and the final
stage's ``final_timing.rpt``.

=========================================  ==============================
Step                                       Result
=========================================  ==============================
Flat timing of the routed top, FF, func    hold -18.4 ps, TNS -978.0 ps;
                                           910 endpoints that slices feed
                                           under 20 ps (246 s)
Clock pins over 57 ps at TT                1, 65.1 ps, ``credit_out[0]``
                                           of the far ingress stage
Slew repair                                20 repeaters on three long
                                           nets, 2 cells resized
Setup repair at SS, routed parasitics      -16.5 to +14.1 ps
Hold uncertainty from the flat list        910 clock pins, up to 81.9 ps
                                           above the 8 ps
Hold at FF before repair                   -70.0 ps, 1,261 endpoints
Hold buffers                               3,870
Clock leaf split                           1 sink to ``clock_split_0``
Cells new, resized or moved                3,893
Detailed route of every signal net         32,019 nets; 17,109, 2,708,
                                           2,236 ... 1, 0 markers; one
                                           attempt; 72.6 min
Stage                                      4,465 s, 26.4 GB peak
Final stage                                setup +23.6 ps (SS), hold
                                           +3.3 ps (FF), TNS 0; 227,236
                                           um2 of cells, 73%
=========================================  ==============================

Every net of two or more pins has a wire after the route (the stage's own
check).

4 Flat timing FT4 and late budgets LB4 on T11
==============================================

``make flat-timing`` (commit 6200e6e) on the top of T11 with the slice of
S4c:

=========  ===========  ==========  ==========================
Run        Setup (ps)   Hold (ps)   Hold TNS (ps)
=========  ===========  ==========  ==========================
func, SS   +24.7        -15.6       -256.6
func, FF   +279.0       +3.3        0
shift, SS  +2,462.8     -15.6       -256.6
shift, FF  +3,118.7     +3.3        0
=========  ===========  ==========  ==========================

Against FT3 on T9 (setup -4.0 ps; hold -20.0 ps SS, -19.1 ps FF, TNS
-1,054.0 ps at SS), hold passes at FF, as the repair aimed. At SS the ten
worst endpoints are all ``block_data`` of slice 5 into merge node 1's
entries 1 to 3, down to -15.6 ps; at FF they read +6.2 ps flat before the
repair, so the fast corner's margin left them alone. The gap between view
and flat timing is wider at the slow corner.

``make top-late-budget`` (LB4, the same commit) on T11 at SS: the
dealer's port clock-gate enable from ``ingress_valid`` -106.0 ps (2
endpoints), the egress port clock-gate enable from ``egress_ready``
-105.8 ps (8 endpoints), ``ingress_ready`` -9.8 ps; the egress outputs
+195.2 ps; hold at FF passes (+16.3 ps and more). The gate path reads as
follows: the input arrives 490 ps after the registers' mean clock (973.2
ps), crosses the input buffer, two BUFx16f wire buffers (35 and 62 ps) and
an AND2 (60 ps) to the gate's enable at 1,650.7 ps; the gate's clock
arrives 696.8 ps into the next cycle, 276 ps ahead of the mean, and the
ICGx5 asks 67.1 ps of setup. Of the 453 ps that the budget leaves, the
gate's early clock, its setup and the uncertainty take 371 ps, so the
path from the pin to the enable has 82 ps, against 187 ps here.

Where the 276 ps go (T11 at SS, read on the final database with its
parasitics): the dealer's ICGx5 drives its 12 leaf buffers directly, 42.6
fF with 148 ps of slew, and takes 87 ps; its leaves take 107 ps more, so
the gate's clock must come about 195 ps ahead of its registers, which sit
at the mean. The gate stands 188 um (Manhattan) from the ``ingress_valid``
pin, which costs the two wire buffers. A base tree that gives each port
gate a strong first stage and places the gate beside its enable's pin
would take back both parts; the late change may not move the gate or the
tree, so this is a change to the base.

5 Slow-corner hold repair, tried ahead of the route
===================================================

Commit 4e7d23d adds a second flat list at SS and a hold repair at SS in
the slew session (``eco_flat_hold.tcl``). Its steps up to that session
were run on T11's inputs in a scratch checkout: flat timing at SS listed
459 endpoints (hold -20.0 ps, TNS -1,002.8 ps on T9's route); the gaps
reached 143.2 ps; hold at SS read -90.7 ps with them; 1,060 hold buffers
brought it to +5.1 ps with setup at +14.1 ps. No run has taken this stage
through its route.

6 Sign-off SO15 on T11
======================

``signoff run signoff/bcenc_top.toml -j 8 --record`` on commit 6200e6e with
the build of T11 (4,342 s), with the pending rows of slack, parasitics,
routing, LVS and clocks taken out first: SIGNOFF OPEN, 28 checks pass and
mutants stay open (23 of 30, unchanged).

=========================  ==================================================
Check                      Result
=========================  ==================================================
slack                      30 of 30: setup +14.2 ps, hold +3.1 ps (figures
                           ``setup_slack_ns``, ``hold_slack_ns``); func and
                           shift at every corner, with the scan inputs'
                           shift hold that SO13 missed by 30.8 ps
clocks                     13 of 13, clock-pin slew and port skew included
routing, LVS, parasitics   pass; every net wired
electrical                 13 of 13
DRC                        pass on 638 of 3,186 windows
ir                         1.26% on VDD, 1.36% on VSS (at most 2.5%)
power                      400.35 mW
mutants                    open, 23 of 30 over all modules, 17 of 20 in
                           control logic
=========================  ==================================================

The sign-off times the slices through their views, so its hold figure at
the slices' outputs is the view's; flat timing (FT4) reads those endpoints
down to -15.6 ps at SS.
