.. ============================================================================
.. release_01.rst  Release runs from a clean checkout
.. ============================================================================

===================================================
Runs REL1 to REL4: make signoff from an empty build
===================================================

1 Procedure
===========

Each release run clones the repository at one commit into a new folder
outside the working checkout, with no ``build/`` folder, and runs
``make -j2 -k signoff`` there with ``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR``
and ``TERM`` set as ``.ci/run`` sets them. ``-j2`` lets the slice's
sign-off run beside the top's stages and the base top's sign-off beside the
late change; ``-k`` carries on with the other targets after a failure, so
that one run lists every failure. Every stage and sign-off thread count is
the one pinned in the make files. The sign-off runs carry ``--record``.

2 Runs that stopped
===================

====  ========  ==============================================================
Run   Commit    What happened, and the fix
====  ========  ==============================================================
REL1  5857cdb   Flat timing, the late change's flat timing and the layout
                figures had no prerequisite on the final stages: under
                ``-j2`` they started at once and failed on missing files
                (``FLAT-FAIL missing file``, ``cannot measure: no
                database``). Stopped after 23 s. Fixed in 8650569: they now
                wait for the levels that they read.
REL2  8650569   The slice, rebuilt from RTL, equals S4c through its route
                (its repair stage starts at the same -14.3 ps of hold at 416
                endpoints). The repair stage's clock split, added for the
                top after S4c, measured the distance of a leaf's sinks from
                their origins: the level-1 store's SRAM, its clock pin 20 um
                from its leaf and its origin 63 um away, took a clock buffer
                of its own at that origin, 42 um from the pin, where S4c's
                stage had upsized the leaf. The slice's sign-off failed hold
                alone: -2.3 ps at FF in func and shift, 3 endpoints into that
                SRAM's write data. Stopped in the top's placement. Fixed in
                0e0bff0: the split measures at clock pins.
REL3  cf6e67d   Stopped after 33 minutes, in the slice's route, to restart
                with the fix that run PRE1 found.
PRE1  cf6e67d,  Not a release run: ``make top-grt`` in a scratch clone with
      5a9cc24   the slice of S4c, serially, ahead of the release run. The
                top's scan stage stopped on ``cannot read file
                build/bcenc_top/views/bcenc_slice_FF.lib``: only the tree
                stage named the TT and FF views as inputs, and under ``-j2``
                they happened to be written first. Fixed in 5a9cc24. At
                5a9cc24 the floorplan and grid equal T12's; the placement
                differs, since T12 was placed with an earlier slice's slow
                view, which the placement stamp did not name (fixed in
                0922740, which changes no clean build). Global route: +15.8
                ps setup, +10.0 ps hold after repair, TNS 0, against +15.0
                and +9.4 on T12.
====  ========  ==============================================================

3 Run REL4 (commit 5a9cc24)
===========================

Started at 15:51 UTC from an empty build; read from its stage logs, its
sign-off reports and ``make.log``.

Slice
-----

- Stages from synthesis to GDS between 15:51 and 17:04 UTC; the timed
  steps sum to 4,290 s (synthesis 59 s, placement 228 s, tree 145 s,
  global route 173 s, route 2,059 s at 25.0 GB, repair stage's last step
  1,448 s at 25.1 GB, final 83 s). The repair stage upsized the one
  clock leaf as S4c's did (BUFx8 to BUFx10) and put in 208 hold buffers.
- The slice's ``final.def`` is byte for byte that of S4c.
- Sign-off (``--record``, 17:04 to 17:18 UTC beside the top's stages):
  SIGNOFF PASS, 27 checks pass; setup +27.0 ps
  (SS), hold +6.6 ps (FF), power 48.7 mW, mutants 28 of 30 and 20 of 20 in
  control logic; ``runs/signoff.csv`` unchanged. The lock check printed
  N/A, since the lock folder that sign-off compares against was not beside
  the clone; ``--only lock`` run in the clone afterwards passes (2 of 2).

Top
---

- Slice views, synthesis, floorplan, grid, placement, scan and tree as in
  PRE1 (the scan and tree databases are byte for byte those of PRE1);
  global route 1,067 s, +15.8 ps setup and +10.0 ps hold after repair,
  TNS 0.
- Detailed route: 14,548 markers after the first pass, 0 after the
  seventh, in 3,137 s at 24.4 GB (T9's route, the base of T12: 14,240
  after the first pass, 1 at its end).
- The repair stage started at 18:55 UTC.

4 What is open
==============

At this record the base top's repair stage, the late change,
the sign-off of both top revisions and the project's own checks of REL4
have not finished. No SIGNOFF result of the top from a clean checkout
exists yet.
