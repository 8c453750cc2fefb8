.. ============================================================================
.. runs.rst  Table of runs
.. ============================================================================

=============
Table of runs
=============

1 Layout runs
=============

Each layout run is listed below with the stage it reached. Timing is at the
slow corner with 5% derates and 28 ps of setup uncertainty, and with ideal
clocks until the tree is built. A dash means that the stage did not produce
the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 14 10 10 10 8 6 14

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - S1
     - bcenc_slice
     - 03f479b
     - placement
     - +62.5
     - 0
     - about -4 (ideal clock)
     - \-
     - \-
     - 158.9 x 172.8 um, 51.6%
   * - T1
     - bcenc_top
     - 06f2c3c
     - placement
     - -467.8
     - -2,651.9
     - +56.6 (ideal clock)
     - \-
     - \-
     - 521.9 x 583.3 um, 75%
   * - T2
     - bcenc_top
     - ade291b
     - placement
     - -75.9
     - -154.6
     - +53.4 (ideal clock)
     - \-
     - \-
     - 521.9 x 583.3 um, 75%

2 Function runs
===============

The function runs of the sign-off command are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 30 42

   * - Run
     - Level
     - Commit
     - Checks
     - Result
   * - F1
     - bcenc_top
     - cbf5486
     - lock, design, bench
     - Pass, 9 runs, ``slice_tile_cycles`` 2,088
   * - F2
     - bcenc_slice
     - 6863993
     - mutants
     - 25 of 30 caught, 19 of 20 in control logic (fail)
   * - F3
     - bcenc_slice
     - 6564b95
     - bench, mutants
     - 28 of 30 caught, 20 of 20 in control logic (pass)
   * - F4
     - bcenc_top
     - 6564b95
     - bench, mutants
     - 21 of 30 caught, 15 of 20 in control logic (fail, listed as open)
   * - F5
     - bcenc_top
     - b98e4f1
     - workload run with the egress ready one cycle in four, built by hand
       from the sign-off bench command
     - ``FIGURE slice_tile_cycles 2894``, above the 2,200 limit, so the
       figure catches a slow egress (the always-ready run prints 2,088)
   * - F6
     - bcenc_top
     - ade291b
     - lock, design, bench, mutants
     - Bench passes. 22 of 30 caught, 14 of 20 in control logic (listed as
       open)
   * - F7
     - bcenc_slice
     - ade291b
     - bench, mutants
     - Bench passes. Mutants pass (two survivors)

Records of the runs that decided something are ``slice_place_01.rst``,
``top_place_01.rst``, ``top_place_02.rst`` and ``mutants_01.rst`` in this folder.
