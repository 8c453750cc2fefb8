.. ============================================================================
.. top_place_01.rst  First placement of the top with eight slices
.. ============================================================================

=======================================
Run T1: first placement of the top
=======================================

1 Run
=====

``make top-place`` at commit 06f2c3c, four threads, with the slice views
written from the placed slice of run S1 (one corner a session). The stages
took 14 to 16 s a view, 14 s (synthesis), 6 s (floorplan), 92 s (power grid)
and 226 s (placement). Clocks are ideal, so the figures are estimates.

2 Results
=========

The figures of the run are as follows.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Die                                521.9 x 583.3 um, notch 160.7 x 224.8 um
Column channels                    11.7 um
Top instances after synthesis      29,069, of which 8,866 are scan tie cells
Repair buffers                     4,672
Utilization (cells and slices)     75%
Worst setup slack, ``ctrl_clk``    -467.8 ps
Worst setup slack, ``core_clk``    -206 ps
``ingress_ready`` port             -161 ps
Total negative slack               -2,651.9 ps
Worst hold slack (ideal clock)     +56.6 ps
Floorplan check                    20 of 20 rules pass
=================================  ===========================================

3 Findings
==========

The worst paths are structural in the RTL, not in the floorplan. The read
path of ``axi_rdata`` takes the counter adders of ``event_counters`` in the
same control cycle, an ingress event enters the counter adders without a
register, and the port gate of ``ingress_ready`` takes the synchronized
reset after its full fanout tree. The next run registers the counter events
and the read value and gives the port gates their own reset copy (run T2).

The eight per-slice reset registers had been merged by synthesis into one,
which failed the slice resets by up to 567 ps. They are now kept and placed
beside each slice's reset pin.
