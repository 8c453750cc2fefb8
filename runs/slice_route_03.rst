.. ============================================================================
.. slice_route_03.rst  Slice: the repair stage's hold margin
.. ============================================================================

====================================================
Runs S4a to S4c and SO10: the slice's last hold miss
====================================================

1 Cause
=======

Sign-off run SO9 left one miss on the slice of run S3: hold at FF, -4.4 ps
at ``tile_data[50]`` into ``u_tile_writer.beat_data[50]_reg``, where the
routed flow read +0.7 ps after its repair stage at a 10 ps margin. The
input budgets count from the mean clock arrival at a reference register,
and sign-off's extraction gives that register's fast clock about 5 ps less
latency than the flow's, so every input's hold reads about 5 ps worse at
sign-off than in the flow.

2 Runs
======

All three start from the routed slice of run S3 (0745515, whose scripts to
detailed route are unchanged since) and run the repair stage
(``extract.tcl``, ``eco_clock.tcl``, ``eco_slew.tcl``, ``eco.tcl``) on
eight threads.

S4a, margin 20 ps on every path (1d03e81)
  5,634 endpoints under the margin; repair added about 5,000 hold buffers
  (4,992 cells new or resized, 9,826 nets routed again). The detailed
  route went 5,906 and 1,161 markers after its first two passes and then
  stopped on a pin that had lost its access point (DRT-1231 at
  ``u_block_fetch.u_encode.g_channel[0].g_step[5].value_in[10]_reg/SE``),
  after 1,821.6 s at 25.5 GB. No database.

S4b, margin 10 ps, inputs 10 ps harder
  Hold before repair -14.3 ps with the inputs' earliest arrival 10 ps
  earlier than the constraints give; 416 endpoints, 208 hold buffers,
  415 cells new or resized, 824 nets routed again. The route converged
  (1,526, 584, 4, 0 markers; 0 antenna violations), and the stage then
  stopped after its antenna check with an error that was not kept, since
  its output went to ``/dev/null`` (1,468.7 s). The stage now keeps its
  routed database before its last checks and its output in
  ``8_eco.out``.

S4c, as S4b (11dc592)
  The same repair and route, marker for marker (1,526, 584, 4, 0), ended
  cleanly in 1,463.8 s at 25.0 GB. Flow figures on the final database:
  setup +27.0 ps, hold +6.6 ps (SS and FF loaded, extracted parasitics),
  design area 14,821 um2, 57% utilization.

3 Sign-off
==========

SO10, ``signoff run signoff/bcenc_slice.toml -j 4 --record`` on S4c
  Fail on one item only: slack passes every path (setup +27.0 ps, hold
  +6.6 ps), and the check asked for the stale pending row
  ``bcenc_slice:slack`` to be removed (done).

SO11, the same run after the row was removed (-j 3)
  ``SIGNOFF PASS bcenc_slice: 28 passed``; not applicable: frozen,
  antenna, rebuilt, levels, faults, record. Figures::

    setup_slack_ns=0.027018 hold_slack_ns=0.006615 power_mw=48.726
    cell_area_um2=9294.4 die_area_um2=27518 wire_length_um=3.4712e+05
    bench_slice_tile_cycles=2088 timed_endpoints=47836

  The run took 2,342 s beside the top's detailed route.

The routed slice of S4c is pictured in ``pictures/bcenc_slice_route_S4c.png``.
