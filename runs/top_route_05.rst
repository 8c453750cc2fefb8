.. ============================================================================
.. top_route_05.rst  Top: ctrl_clk against its partners, port-gate leaves,
..                   long nets and the slice's typical and fast views
.. ============================================================================

=====================================================================
Run T9: the top from its tree again, with the causes of SO12's misses
=====================================================================

1 Causes taken from runs T8 and SO12
====================================

- Hold between the clocks (-27.5 ps SS, -19.9 TT, -18.0 FF): the event
  counters (``core_clk``) feed 115 read-data bits of the control registers
  (``ctrl_clk``). The two trees share no path, so the check takes the full
  derate on both latencies. Probes of the slow corner on T8 (mean latency
  of each group of registers):

  ===============================  ===========  ============  ==========
  Registers                        Tree stage   Global route  Sign-off
                                   (placement)                extraction
  ===============================  ===========  ============  ==========
  all ``core_clk`` registers       996.5 ps     992.1 ps      917.4 ps
  event counters                   1,013.6 ps   980.4 ps      899.3 ps
  ``ctrl_clk`` registers           985.7 ps     990.6 ps      959.1 ps
  ===============================  ===========  ============  ==========

  The tree stage balanced ``ctrl_clk`` to the mean of all ``core_clk``
  registers (-1.3 ps). From global route to sign-off the counters' mean
  fell by 81 ps and ``ctrl_clk``'s by 31 ps: ``core_clk``'s tree has long
  wires, while ``ctrl_clk``'s delay is mostly the 23 buffers at its root.
  At sign-off the control registers' clock came 60 ps after the counters'.
- Clock-pin slew (103.6 ps at TT against 60): the dealer's first port-gate
  leaf took 21 registers cut from one end of a run sorted along one axis,
  so it spread across the short side too.
- Slew at SS (9 pins, worst 0.361 ns): far ingress inverters driving two
  slices over about 195 um, under the 200 um wire limit of slew repair;
  global route read them at 0.23 to 0.27 ns.
- Setup (-22.3 ps, 5 endpoints): a slice input at the end of a long net
  with 0.56 ns of slew, which the slice's view times with 162 ps of setup,
  and four outputs of the first merge node; global route read +2.0 ps.
- The slice's typical and fast views at the top were those of an earlier
  slice (25 December), since the make rules named the slow view alone as
  the input of the stages. The tree's balance at the fast corner and
  SO12's typical and fast figures read them.

2 Changes
=========

- ``top.mk``: every stage from the tree on, and the final stage, take all
  four slice views as inputs; the typical and fast views were rebuilt.
- ``top_cts.tcl``: the port-gate registers are halved across the longer
  side of their outline until a group holds at most 24 registers and spans
  at most 60 um in width plus height.
- ``top_cts.tcl``: ``ctrl_clk``'s root is delayed until its mean at SS
  lies 88 ps ahead of the mean of the 119 ``core_clk`` registers that
  exchange data with it (117 event-counter bits and the dealer's two
  shadows, found by fan-in and fan-out of the control registers' D and Q
  pins), as read on placement estimates; 88 ps is how far the two means
  drew apart from this stage to sign-off on T8.
- ``top_grt.tcl``: slew repair with a 35% margin (was 20%) at the 200 um
  wire limit; setup repaired with 20 ps in hand (was 5).
- Tried and dropped on the way, each stopped by hand in the global-route
  stage: taking ``ctrl_clk``'s root buffers off after the first global
  route, where the estimate is nearer sign-off. With the nets rerouted by
  a second full route, 982 pins had no route to the estimate (EST-0026);
  with an incremental route, slew repair was still running after 20 and
  12 minutes (with a 160 um and a 200 um wire limit), and was stopped
  before its end, so the trial gave no figure. Slew repair at the top
  routes the changed nets again for each repeater that it places (seen in
  its call stack), and the committed stage took 18.5 minutes in all. A
  160 um wire limit also drew the resizer's warning that it lies below
  the best repeater distance here, 151 um.
- ``eco.tcl`` and ``eco_late_change.tcl``: at the top, every signal net is
  routed again after the change and the clock nets keep their wires
  (``eco_route.tcl``); a route that stops on a pin without an access point
  (DRT-1231) is run again with that cell's nets unrouted, the pin read
  from the route's own copied output.

3 Run T9
========

T9 is commit 3182fc9 with the slice of run S4c, from the scan database of
T8 through the tree, global route, route, repair stage (commits 9171664 and
117d45c: the route passed to ``tee`` as a list, and the repeaters of
section 4) and final stage. Figures from the stage logs and reports:

===================================  ==================  ==================
Figure                               T8                  T9
===================================  ==================  ==================
Port-gate leaves, dealer / egress    7 / 7               12 / 8 (largest
                                                         group 50.0 um)
``ctrl_clk`` ahead of its partners   -1.3 ps (all        87.1 ps (partners)
at SS, tree stage                    registers, both
                                     corners)
``ctrl_clk`` ahead, global route     -10.2 ps (probe)    87.1 ps (probe)
Setup / hold after the tree          -                   -49.6 / +5.7 ps
Setup / hold / TNS at global route   +2.0 / +4.0 ps / 0  +15.0 / +9.4 ps / 0
Slew repair at global route          1,120 buffers       1,496 buffers, 392
                                                         resized
Pins over the slew limit, global     3                   1
route
Route markers by pass                14,695 to 0         14,240, 1,711,
                                                         954, 23, then 1
                                                         for 44 passes
Route time, peak memory              4,049 s, 25.2 GB    3,923 s, 25.0 GB
Routed top, FF hold (flow)           -18.0 ps            -5.4 ps, 41
                                                         endpoints
Routed top, clock pins over 57 ps    1 leaf              1 (65.1 ps at TT,
at TT (flow)                                             ``credit_out[0]``)
Routed top, slew pins at SS (flow)   9                   3 (two scan
                                                         outputs, one
                                                         repeater input)
Repair stage                         stopped (DRT-1231)  42 hold buffers,
                                                         one clock buffer
                                                         upsized, 20
                                                         repeaters; every
                                                         signal net routed
                                                         again: 16,904,
                                                         2,752, 2,279, 24,
                                                         2, 2, 0 markers
Repair stage time, peak memory       -                   4,693 s, 26.2 GB
Final stage, SS and FF loaded        -                   setup -12.7 ps
(flow's extraction)                                      (TNS -16.7), hold
                                                         +3.7 ps
===================================  ==================  ==================

The last route marker of T9's route stage, a metal spacing on M2 beside
slice 4 at (206.9, 329.9) um, went with the repair stage's route. The
layout picture is ``pictures/bcenc_top_route_T9.png`` and the congestion
map at global route ``pictures/bcenc_top_congestion_T9.png``.

4 Findings on T9 and the changes that follow
============================================

- Slew: the repair stage's slew repair left two scan outputs that ran
  about 570 um from their port buffer, which scan stitching had put beside
  slice 2, to their pins on the south edge (0.39 ns), and a 171 um net
  between two repeaters (0.33 ns). ``eco_slew.tcl`` now puts a BUFx8 every
  60 um or less along such two-pin nets; T9 took 20 of them, and the
  sign-off's slew check passed (SO13).
- Open nets: two nets between those repeaters had no wire after the
  route, which ended with no marker. They were made in the slew session,
  before the repair stage's incremental route began, so they had no route
  guide. The repair stage now routes the whole top globally again before
  its detailed route, and stops if any net of two or more pins has no wire
  after it (``eco_check_routed``; seen to fail on T9's final database with
  these two nets, and to pass on the slice of S4c). Not yet run in a
  repair stage.
- Setup: the two endpoints that miss (-12.7 ps at SS) are again a slice
  ``tile_data`` input at the end of a 42 fF net whose 0.48 ns edge the
  slice's view times with 163 ps of setup, and one output of the first
  merge node. ``eco_slew.tcl`` now repairs setup at SS on the routed
  parasitics before the route; run alone on T9's routed database it read
  -16.5 ps before and +14.1 ps after (changed nets estimated from
  placement), with 2 cells changed. Not yet run in a repair stage.
- Hold in shift: ``scan_in[33]`` reaches the scan input of
  ``u_egress_output/egress_data[103]_reg`` directly; its register's clock
  comes late against the port's reference register, and it misses hold
  by 30.8 ps at SS (SO13). The repair stages repair hold with the
  functional constraints, where the scan inputs are held. Open: a hold
  pass with the shift constraints.
- Flat timing (FT3, func at SS): setup -4.0 ps and hold -20.0 ps (TNS
  -1,054 ps), the hold misses from slice 5's ``block_data`` registers into
  merge node 1's entries. Open.

5 Sign-off SO13 and the project's own checks on T9
==================================================

SO13 is ``signoff run signoff/bcenc_top.toml -j 8 --record`` on the top of
T9 (every check). Verdict SIGNOFF FAIL: 22 checks pass; routing, LVS and
parasitics fail on the two open nets of section 4, and electrical on its
pending row alone, which the slew fix made stale (removed); slack, clocks
and mutants are open.

===============================  ==========================  ==========================
Figure                           SO12 (T8)                   SO13 (T9)
===============================  ==========================  ==========================
Setup, func SS                   -22.3 ps, 5 endpoints       -12.7 ps, 2 endpoints
Hold, func SS / TT / FF          -27.5 / -19.9 / -18.0 ps    +11.0 / +7.6 / +3.7 ps
Hold, shift SS / TT / FF         -27.5 ps at SS              -30.8 / -24.5 / -22.8 ps
                                                             (``scan_in[33]``, one
                                                             endpoint)
Slew pins over 0.32 ns           9 at SS, 1 at TT and FF     none
Clock pins over 60 ps at TT      7, worst 103.6 ps           1, 62.0 ps
Open nets (routing, LVS,         none                        2
parasitics)
DRC, kit deck, 638 windows       pass                        pass
IR drop VDD / VSS                pass                        1.26% / 1.36%
Power, workload at 943 ps        400.3 mW                    400.3 mW
Mutants                          23/30, 17/20                23/30, 17/20
===============================  ==========================  ==========================

The project's own checks on T9 and the slice of S4c:

- FT3 (``make flat-timing``): fail. Func: setup -4.0 ps at SS; hold
  -20.0 ps (SS) and -19.1 ps (FF). Shift: hold -20.0 ps (SS) and -19.1 ps
  (FF). The hold misses run from slice 5's ``block_data`` registers into
  merge node 1's entries.
- LB3 (``make top-late-budget``): fail at SS. ``ingress_valid`` to the
  dealer's port-gate enable -107.3 ps, ``egress_ready`` to the egress
  port-gate enable -108.3 ps, ``ingress_ready`` -8.9 ps; egress outputs
  +201.4 ps; hold at FF passes.
- ``make handoff-slice handoff-check-slice`` on S4c: views built and read
  back, HANDOFF bcenc_slice PASS.

6 Trial T10: the new repair stage on T9's routed top
====================================================

T10 runs the repair stage and final stage of commit 14afc27 on T9's routed
database, in a scratch checkout (commands of the ``8_eco.odb`` and
``final.gds`` rules). Setup at SS on routed parasitics -16.5 to +14.1 ps
(its estimate), 62 hold buffers against -20.6 ps at FF with the scan
inputs' shift arrival, 20 repeaters, one clock leaf upsized; full global
route, every signal net routed again 16,928, 2,729, 2,180, then 17, 1, 1
and 0 markers, in one attempt (5,540 s, 26.0 GB); "every net of two or
more pins has a wire". Final stage (SS and FF): setup +22.2 ps, hold
+3.4 ps, TNS 0.

SO14p is ``signoff run signoff/bcenc_top.toml --only
slack,parasitics,clocks,electrical`` on T10, with the pending rows of
14afc27: slack passes 30 of 30 timing items (setup +12.8 ps, hold
+2.1 ps, func and shift at every corner) and fails only on its stale
pending row; parasitics passes apart from its stale row; electrical
passes; clocks is open on one pin at 67.1 ps at TT
(``gen_far.u_ingress_far/credit_out[0]_reg``). The other checks were not
run on T10, and T10 is not in the build of main: ``make top-final`` there
reruns the repair stage from T9's route.
