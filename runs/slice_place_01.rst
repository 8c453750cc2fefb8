.. ============================================================================
.. slice_place_01.rst  First placement of the full-size slice
.. ============================================================================

=========================================
Run S1: first placement of the full slice
=========================================

1 Run
=====

``make slice-place`` on the RTL of commit 6863993 with the flow of commit
03f479b, eight threads. The stages took 70 s (synthesis), 9 s (floorplan),
39 s (power grid) and 264 s (placement and repair). The clock is ideal, and
the slow corner carries the 5% derates and 28 ps of setup uncertainty.

2 Results
=========

The figures of the run are as follows.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Synthesized cells                  60,511 (48,991 without scan tie cells)
Scan flops                         11,491 ``SDFHx1``
Clock gates                        54
Standard-cell area                 7,987 um2 (13,792 um2 with the SRAMs)
Core                               154.60 x 168.48 um, utilization 51.9%
Placed utilization                 51.6%
Worst setup slack                  +62.5 ps
Total negative slack               0
Worst hold slack (ideal clock)     about -4 ps at the ``tile_*`` inputs
Routing overflow                   not measured (no global route)
=================================  ===========================================

The worst path runs inside ``block_stats``, from ``even_channel`` to the
running maximum of channel 0, 808.7 ps of arrival against 871.2 ps required.
The next endpoints are the write data of the level-1 store, which carry an
estimate because the SRAM views are typical-only. The report begins::

    worst slack max 62.5
    tns max 0.0
    u_block_stats.channel_max[0][4]_reg/D (SDFHx1_ASAP7_75t_R)  871.2  808.7  62.5 (MET)

3 Findings
==========

The slice meets the placement target of the trial netlist (no worse than
-47 ps) with margin, so no RTL change followed. Three faults of the flow
showed in the first attempts and were fixed before this run: resizer buffers
had no supply connection until ``global_connect`` ran after repair, the
``scan_enable`` net was left unbuffered under case analysis (663 ps of slew at
the clock-gate test pins), and one shared tie net drove 29 constant flops
at 700 ps of slew.

The measured size sets the outline at 158.92 x 172.80 um instead of the
planned 106 x 172 um, because the slice holds about 1.8 times the estimated
cells. Hold at the SRAM inputs and at the ports is left to the clock-tree
stage, which is not run yet.
