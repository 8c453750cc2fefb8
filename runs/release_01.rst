.. ============================================================================
.. release_01.rst  Release runs from a clean checkout
.. ============================================================================

===================================================
Runs REL1 to REL5: make signoff from an empty build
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

The session ended during the top's repair stage, and the machine was
replaced before the next one, so REL4's build is gone. Nothing after the
top's detailed route was recorded from it.

4 Run REL5 (commit b747650)
===========================

A new clone of b747650 on a new machine of the same kind, started at
19:40:10 UTC from an empty build with the procedure of section 1, and with
the lock folder beside the clone, so that the lock check compares. Between
5a9cc24 (REL4) and b747650 the flow changed only in 0922740, which names
the slice's slow view in the top's placement stamp and changes no clean
build. Read from the stage logs, their ``.time`` files, the sign-off
output in ``make.log`` and ``git status`` in the clone.

Slice
-----

- Stages from synthesis to GDS between 19:40 and 21:12 UTC: synthesis
  79 s, placement 340 s, tree 186 s, global route 303 s, route 2,495 s
  at 25.1 GB, the repair stage's last step 1,782 s at 25.1 GB, final
  103 s. The first 40 minutes ran beside the two mutant runs of F12
  (four jobs each, one after the other).
- The repair stage upsized the same clock leaf as in S4c and REL4
  (``clkbuf_leaf_203_core_clk_regs``, BUFx8 to BUFx10) and put in 208
  hold buffers, as both did. The SHA-256 of ``final.def`` is
  ``14730053c430acfbe04c580ad27d33fd47b92d5ac82b485753fd5849565dee37``.
- Sign-off (``--record``, 21:12 to 21:32 UTC, 1,220 s, beside the top's
  views): SIGNOFF PASS, 28 checks pass, the lock check among them (2 of
  2); setup +27.0 ps (SS), hold +6.6 ps (FF), 48.7 mW, mutants 2 of 2
  items, DRC on 58 of 288 windows. ``runs/signoff.csv`` is unchanged
  (``git status`` clean in the clone).

Top
---

- Slice views 36 to 48 s a corner, synthesis 20 s, floorplan 10 s, grid
  358 s, placement 785 s, scan 46 s, tree 266 s.
- Global route 1,759 s: +15.8 ps setup and +10.0 ps hold after repair,
  TNS 0, 73% utilization, as in PRE1 and REL4.
- Detailed route: 14,548, 1,647, 832, 22, 2, 2 and 0 markers after its
  seven passes, in 3,933 s at 25.5 GB peak. REL4 read 14,548 after the
  first pass and 0 after the seventh, in 3,137 s.
- Repair stage, from 23:16 UTC: the flat hold lists at SS and FF
  (343 s and 364 s) and the port-gate, clock and slew steps took to
  23:30. Its last step read hold -70.9 ps at FF on the flat list of 932
  endpoints (T12: -70.0 ps), found 1,367 endpoints under their margin
  (T12: 1,326), put in 3,337 hold buffers (T12: 3,302), upsized no clock
  buffer, and counted 4,571 cells new, resized or moved (T12: 4,542).
  Its detailed route of all 31,849 signal nets began at 23:48 UTC:
  17,899, 2,740, 2,226 and 51 markers after the first four passes
  (T12: 17,178, 2,731, 2,278 and 19), then 1 marker in every later pass
  to the end (T12: 0). The stage took 6,861 s at 26.1 GB peak and ended
  at 01:24 UTC with that marker left: M2 spacing between slice 4's
  abstract and net ``gen_node[2].u_merge/net3540`` at (206.92, 324.65)
  um (``8_eco_drc.rpt``). Every net of two or more pins has a wire; no
  antenna violation.
- Flavour step (32 s): hold -12.6 ps at FF at 36 endpoints, all below the
  dealer's port-gate driver, which with its 12 leaves took the SLVT
  flavour: hold -12.6 to +2.0 ps at FF (T12: -11.3 to +3.0 ps, 29
  endpoints).
- Final stage (78 s): setup +6.5 ps (SS), hold +2.0 ps (FF), TNS 0;
  227,283 um2 of cells, 73% (T12: +18.7 ps, +3.0 ps, 227,284 um2). No
  stage reroutes after the repair stage, so the final layout keeps the
  M2 marker, and the routing check of the top's sign-off will fail on
  it.
- The base top's sign-off (``--record``) and the late change started at
  01:28 UTC, beside each other. At this record (01:33 UTC) the sign-off
  had passed lock, size, placement, structure, design, equiv, grid,
  parasitics, electrical, slack (30 of 30 items), crossings and corners.
  From its timing reports: setup +6.5 ps at SS in func, hold +2.0 ps at
  FF, +8.1 ps at TT and +11.8 ps at SS, the same hold in shift (T12 on
  SO17: +18.7 ps; +3.0, +8.8 and +12.7 ps). The run was stopped at the
  end of the session with the rest unreported.

5 Duration of a release run
===========================

The steps of REL5 that REL4 also ran took 1.2 to 1.7 times as long as
on the earlier machine (global route 1,759 against 1,067 s, the
slice's route 2,495 against 2,059 s), at the same thread counts. REL4
reached the end of the top's route 3 h 4 min after its start, REL5 after
3 h 36 min; REL5's top reached its final stage after 5 h 48 min (the
repair stage 6,861 s against T12's 5,365 s). From there, on the
stage-by-stage builds on the earlier machine, the late change took
6,301 s (E7) and its sign-off 5,200 s (SO20), one after the other, while
the base's sign-off (5,471 s, SO17) and the own checks run beside them.
A release run therefore takes about eight hours on the earlier machine
and about ten on this one, if its later steps are as much slower. The build machine is held for at
most eight hours at a time and then replaced with an empty disk (REL4's
build was gone when REL5 began), so a ``make signoff`` from an empty
build does not finish on it at the pinned thread counts. The disk is not
always replaced: REL5's build was still there in the next session
(section 7), but a run cannot rely on that.

6 What is open
==============

- No ``make signoff`` of a clean checkout has finished in one run, so
  release 1.0 has no single clean-checkout record of the top. REL5's
  build, resumed in the next session (section 7), has the base top's
  sign-off and own checks.
- The repair stage's route of a clean build leaves one M2 spacing marker
  beside slice 4's west edge, and the base top's sign-off fails on it
  (SO22). The cause is in section 7; the fix ran in T13 only
  (``top_route_08.rst``) and is kept outside the build.
- The late change on REL5's top (E8) routes clean and keeps the clock
  tree, but misses setup by 24.7 ps and hold by 5.0 ps at sign-off
  (SO23, slack alone); see section 7 and ``top_eco_05.rst``.

7 REL5 resumed (commits 91cd39b to 4beb854)
===========================================

At the start of the next session (01:56 UTC) the machine was the same one,
and REL5's clone and its build folder were still there. Everything below
ran in that clone, on REL5's databases, after ``git pull`` to the commit
named. It is not a run from an empty build: no stage of either level was
built again (their input stamps were unchanged), and the late change ran
twice before it got through.

Marker at slice 4's edge (run MK1)
----------------------------------

The net ``gen_node[2].u_merge/net3540`` runs 34 um up the M3 track at
x = 206.901 um, from an M2-M3 via at y = 324.657 um to one at 358.335
um. The via's M2 pad reaches x = 206.915 um, 13 nm from slice 4's M2
obstruction, which starts at the slice's west edge (206.928 um): the
marker. The slices' abstracts obstruct M1 to M6 from their west edge on
(``write_abstract_lef -bloat_occupied_layers``), and all eight slices sit
so that the M3 track nearest that edge lies 27 nm outside it (M3 tracks at
9 + 36k nm; west edges at 35,856, 206,928 and 378,000 nm). An M2-M3 via on
that track therefore breaks M2 spacing wherever the slice's obstruction
runs beside it. Each of the ten M3 tracks within 0.4 um west of the edge
holds other nets' wires somewhere between y = 324.6 and 358.4 um, so no
single track takes the net's run.

A stage after the repair stage that routes again only the nets at markers
(a27d0be, 59b2c11) did not converge: with every other net's wires kept,
the router's first pass over the whole top ended with 710 markers (27
min) and its second pass still held 709 half-way; a trial with the other
nets' route guides taken off gave 716 and 714. Both were stopped, and the
stage was taken out again (91cd39b). The fix at the cause is in the
floorplan: keep that M3 track beside each slice's west edge free, with an
M3 routing obstruction one track wide over the slice's height. Moving the
slices does not help: a site is 54 nm, so a slice one or more sites away
has its nearest M3 track 27 nm or 9 nm outside its edge. The obstruction
changes the top from its global route on. It was written as commit
647da24 and run as T13 (``top_route_08.rst``).

Runs
----

- ``make -j2 -k signoff`` at 91cd39b, then ``make -j3 -k signoff`` at
  5ef679b (03:38 UTC): the slice's sign-off again gave SIGNOFF PASS with
  28 checks (the figures unchanged). In the first start make gave both job
  slots to the slice's sign-off, its scan flush and flat timing ahead of
  the late change; 5ef679b makes the base's own checks wait for the late
  change under ``make signoff``.
- The late change stopped after 138 s in setup repair, on RSZ-0074: "Failed
  to build tree from global routes for pin 'u_ingress_dealer/_0862_/Y' and
  net 'u_ingress_dealer/accept' ... found route to 1 pins, expected 3".
  No step of the session had changed that net; the resizer built its tree
  on a route that the incremental global route had rebuilt from the base's
  route guides. A global route before the incremental one (bcd2690) routed
  no net, since every signal net still had its wires, and the same error
  came back (146 s). In 4beb854 the signal nets lose their wires before the
  repair (the late change routes every signal net again in full anyway),
  and a global route of all 38,117 of them takes 28 s with no overflow.
  Since make gives up on a target's dependants once the target fails, the
  base's own checks were run by ``make -j2 -k flat-timing xprop scan-flush
  measure`` and the late change by ``make -k top-eco``, beside the base's
  sign-off.
- The base top's sign-off (run SO22, ``--record``, from about 03:56 to
  05:09 UTC): SIGNOFF FAIL, on routing alone, with mutants open and 27
  checks passing. Slack: setup +6.5 ps at SS, hold +2.0 ps at FF, +8.1 ps
  at TT and +11.8 ps at SS, in func and shift. Clocks: port skew 34.5 ps
  at SS against 47.2 ps, clock-pin slew 48.5 ps at TT against 60 ps. LVS,
  parasitics, electrical, gate-level simulation, IR (1.26% on VDD, 1.36%
  on VSS) and DRC (0 markers on 638 of 3,186 windows, 4,379 s) pass.
  Routing: "rules/Metal_Spacing/M2: 1", the marker above. Mutants: 23 of
  30, the same seven survivors. Power 400.49 mW.
- The base's own checks (03:50 to 04:07 UTC): flat timing passes, setup
  +6.5 ps at SS, hold +5.9 ps at SS and +2.0 ps at FF in func and shift
  (run FT6, about 320 s and 7.0 to 7.5 GB a run); the scan flush passes
  in the slice (4 chains, 11,555 registers) and at the top (36 chains,
  101,512 registers, SF8); the reset run reads no unknown port sample in
  50 cycles (X8); the layout figures of both levels pass (M8: top SLVT
  308 of 38,769 cells, channels 11.826 um).
- The late change at 4beb854 (run E8c, from 04:04 UTC) repaired the port
  paths to +18.8 ps of setup at the late budgets (+6.5 ps on every
  endpoint, hold +2.0 ps at FF) and was stopped by the kernel for memory
  at 04:11 UTC in its detailed route's first pass (18.9 GB), while SO22's
  routing check and its own process held about 21 GB. It was started
  again at 05:05 UTC (run E8), after SO22.
- E8 (05:05 to 07:04 UTC, 7,100 s, 26.1 GB): the same repair, then a
  detailed route of every signal net to 0 markers in seven passes (17,590,
  1,913, 1,275, 39, 6, 5, 5, 0). By its own extraction it misses: setup
  -14.1 ps at SS, hold -1.5 ps at FF. Cell count 174 of 38,769 (0.45%),
  clock trees equal (1,638 nets, 1,636 cells, 12,358 connections),
  173,519 points proven equivalent (EC8). Sign-off on lock, frozen, slack and clocks alone (SO23): frozen
  and clocks pass, slack fails with setup -24.7 ps at SS (ingress data
  into the dealer), hold -1.3 ps at FF in func (ingress tag into the
  dealer) and -5.0 ps at FF in shift (``scan_in[26]`` into slice 6). Its
  setup report times the ingress ports from a reference register clocked
  at 980.1 ps at SS, its late arrival with the 5% derate; midway it
  arrives at 921.6 ps, and the late change's session took one at 912.3
  ps (run D1, ``top_eco_05.rst``). The late change's full
  sign-off, flat timing, scan flush and reset run on E8 were not run
  before the end of the session.
- Pictures, from ``make top-pictures`` on REL5's top (resized to 1,200
  pixels): ``pictures/bcenc_top_route_REL5.png`` (final layout) and
  ``pictures/bcenc_top_congestion_REL5.png`` (global route).

8 Run REL6 (commit 99b2cde)
===========================

Commit 99b2cde takes the two stage changes that no run had judged to the
end (647da24 and 7dd5edd) out of the build and keeps them as patches in
``flow/trials/``. Its flow, RTL and sign-off configurations then equal
those of 4beb854 (``git diff 4beb854 99b2cde`` lists only the two
patches): the stages of both levels are b747650's, and the late change is
that of run E8. REL6 checks that this flow rebuilds REL5's top from an
empty build on a new machine.

A clone of 3c965c0, one commit earlier, started ``make slice`` at 21:26
UTC; the clone was moved to 99b2cde by ``git pull`` at 21:29, during the
slice's placement and before any top stage, and ``make -j2 -k signoff``
followed the slice. The lock folder lay beside the clone. Read from the
stage logs, their ``.time`` files and ``make.log``.

Slice
-----

- Synthesis 69 s, placement 343 s, tree 171 s, global route 228 s, route
  2,475 s at 24.7 GB, repair stage 1,606 s at 25.1 GB, final 75 s; GDS at
  22:53 UTC.
- The SHA-256 of ``final.def`` is that of S4c, REL4 and REL5
  (``14730053...65dee37``).
- Sign-off (``--record``, to 23:07 UTC): SIGNOFF PASS, 28 passed, the
  lock check among them (2 of 2); setup +27.0 ps, hold +6.6 ps, 48.7 mW.

Top
---

- Slice views 24 to 28 s a corner, synthesis 12 s, floorplan 7 s, grid
  235 s, placement 457 s, scan 39 s, tree 194 s.
- Global route 1,366 s: +15.8 ps setup and +10.0 ps hold after repair,
  TNS 0, 226,949 um2 at 73%, as in REL5.
- Detailed route 3,458 s at 24.5 GB: 14,548, 1,647, 832, 22, 2, 2 and 0
  markers, as in REL5.
- Repair stage from 00:31 UTC: the flat hold list of 932 endpoints at FF,
  hold -70.9 ps before its last step, 1,367 endpoints under their margin,
  3,337 hold buffers, 4,571 cells new, resized or moved, 6,278 nets routed
  again, all as in REL5. Its route of every signal net: 17,899, 2,740,
  2,226 and 51 markers after the first four passes, then 1 in every later
  pass, as in REL5; the stage took 4,576 s at 26.0 GB and ended at 01:58
  UTC with the M2 marker at slice 4's west edge.
- Final stage (71 s, GDS at 02:00 UTC): setup +6.5 ps (SS), hold +2.0 ps
  (FF), TNS 0, 227,283 um2 at 73%, as in REL5.

After the top
-------------

- The base top's sign-off (run SO24, ``--record``) and the late change
  started at 02:00 UTC beside each other. The late change's detailed route
  was killed by the kernel for memory at 02:11 UTC (21.2 GB, ``Error
  137``), as E8c was beside SO22. Commit 6e70a43 makes the late change wait
  for the base's sign-off under ``make signoff``.
- SO24: every check as in SO22: lock, size,
  placement, structure, design, equiv, parasitics, electrical, slack (30
  of 30), corners, grid, crossings, rtl, constrained, clocks, exceptions,
  sdc, bench, macros, coverage, power, gatesim, LVS and IR pass; routing
  is OPEN on the one M2 marker (``rules/Metal_Spacing/M2: 1`` at 206.921,
  324.657 um), and mutants OPEN at 23 of 30. DRC then passed with no
  marker on 638 of 3,186 windows (3,910 s), and the run ended at 03:05
  UTC with SIGNOFF OPEN, 27 checks passing. ``runs/signoff.csv`` stayed
  unchanged in the clone, so its figures equal SO22's.
- Run CK1, ``make clock-pin-skew`` on REL6's top: worst slack of the paths
  between ``core_clk`` and ``ctrl_clk``, and the skew window that it
  leaves, in ps.

  ======  ===========  ===========  ===========  ===========  ======  ======
  Corner  Core to      Core to      Ctrl to      Ctrl to      Late    Early
          ctrl setup   ctrl hold    core setup   core hold
  ======  ===========  ===========  ===========  ===========  ======  ======
  SS      315.1        44.4         348.9        144.7        44.4    144.7
  TT      505.7        29.9         501.4        79.3         29.9    79.3
  FF      614.2        19.7         588.5        44.5         19.7    44.5
  ======  ===========  ===========  ===========  ===========  ======  ======

  The late limit is ``u_event_counters/tiles_out[28]_reg`` into
  ``u_control_regs/axi_rdata[28]_reg`` (32 endpoints), the early limit
  ``u_control_regs/error_clear[1]_reg`` into the event counters'
  ``clear_seen[1]_reg`` (6 endpoints). The same run on the routed
  database before the repair stage, with that stage's extraction (CK0),
  read 21.3 and 45.2 ps at FF. Its self-test failed as it must on a
  database without SPEF and with ``ctrl_clk`` 23.3 ps late (``no skew
  window at FF: late -2.0 ps``).
- Run LB6, the late-change budgets on REL6's base (``late_budget_timing.tcl``
  at SS and FF): at SS ingress inputs -69.8 ps (``ingress_tag[14]`` into
  ``bus_tag[14]_reg``, 2 endpoints), ``ingress_ready`` +4.4 ps, egress
  outputs +148.7 ps, ``egress_ready`` -39.7 ps at the port clock-gate
  enable (9 endpoints); at FF every group passes, worst +5.9 ps.
- ``make -j2 -k signoff`` then ended on the late change's failure; the
  late change, its sign-off and the own checks were not run.

