.. ============================================================================
.. top_place_02.rst  Top placement after the counter and port-gate changes
.. ============================================================================

====================================================
Run T2: top placement after the RTL timing changes
====================================================

1 Cause and fix
===============

Run T1 missed setup on three structural paths: the ``axi_rdata`` read took
the counter adders of ``event_counters`` in the same control cycle, ingress
events entered the counter adders without a register, and the port gate of
``ingress_ready`` took the synchronized reset after its full fanout tree.
The counters now register their events beside them, are split into bytes
with registered all-ones flags, and present only register values to the
read mux. Every ingress input goes straight into a register at its pin.
The port gates of ``ingress_ready`` and ``egress_valid`` take their own
registered copy of the synchronized reset.

Three cycle rules at the ports moved by one edge, and the interface
datasheet and the testbench follow them: counter and STATUS reads include
transfers up to E - 3, the handshakes drop just after P + 2 of a core reset,
and the core counters read as 0 from P + 4. The minimum reset lengths are
unchanged.

2 Results
=========

``make top-place`` with the slice views of run S1, four threads, 234 s for
placement, ideal clocks. The figures before and after are as follows.

=========================================  ==================  ==================
Figure                                     T1                  T2
=========================================  ==================  ==================
``core_clk`` WNS / TNS                     -205.5 / -1,346 ps  -75.9 / -155 ps
``ctrl_clk`` WNS / TNS                     -467.8 / -1,306 ps  +512 / 0 ps
``ingress_ready`` / ``egress_valid``       -161.1 / -64.5 ps   +190.3 / +289.3 ps
Same ports at 490 / 450 ps budgets         -321 / -185 ps      +30 / +169 ps
Top logic without slices and scan ties     20,195 cells        20,256 cells
Worst hold (ideal clock)                   +56.6 ps            +53.4 ps
=========================================  ==================  ==================

The log closes with::

    Design area 225734 um^2 75% utilization.
    worst slack max -75.88
    tns max -154.60

3 What is left
==============

The worst remaining path is the block credit from ``egress_output`` to the
last merge node, which crosses about 330 um of the west column (-76 ps and
-32 ps), followed by the node's arbitration flag (-21 ps) and the reset wire
to the farthest slice (-25 ps). A credit register at the node, with a third
entry in ``egress_output`` to keep one block every two cycles, is the next
change. The budgets of the late change already hold on the port paths with
an ideal clock. The picture of this run is
``runs/pictures/bcenc_top_place.png``.
