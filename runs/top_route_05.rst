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

3 Results
=========

(Filled in from the runs below.)
