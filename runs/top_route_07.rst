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
