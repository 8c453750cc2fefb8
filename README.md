# Kingussie-MBE

Kingussie-MBE is the mip generator and BC1/BC3 block encoder of a game
console's copy engine, implemented in ASAP7 at 1.06 GHz (943 ps). It takes
32x32 RGBA8 tiles on a 128-bit valid/ready link, builds mip levels 1 to 5 of
every tile in linear space, encodes all 87 blocks of the six levels and
returns them, tagged with level and block number, on a second 128-bit link.
Eight hardened encoder slices (`bcenc_slice`) sit under a top level
(`bcenc_top`) that deals tiles round-robin, merges the encoded blocks and
holds the AXI4-Lite registers.

![Routed top of release run REL5, the committed flow from an empty build](runs/pictures/bcenc_top_route_REL5.png)

The block is not signed off at the top. The slice is: SIGNOFF PASS with
28 checks passing (run SO11 on the layout of S4c, commit 11dc592, and at
the release bars in SO21), and the flow rebuilds S4c byte for byte from an
empty build (release runs REL4 and REL5).

The committed flow's stages are those of commit b747650 at both levels and
of commit 4beb854 for the late change's ECO stage, which the slew stage
of commit 67e96b1 follows (`flow/scripts/eco_late_slew.tcl`). Release runs REL5 and REL6 built that top
from an empty build, the same to every router marker and slack figure. Its sign-off (run SO22) fails on routing alone, with
mutants open (REL6's sign-off SO24 gives the same figures): setup +6.5 ps
and hold +2.0 ps in both modes at every corner,
and one M2 spacing marker that the repair stage's route leaves beside slice
4. The late change on that top (run E8) routes to no marker with 0.45% of
cells changed and the clock tree unchanged, but sign-off's slack check
fails at the late budgets (run SO23; SO25 gives the same figures on the
late change built with the slew stage, whose electrical check passes in SO25b). Two
stage changes aimed at the slack
misses, which no run has judged to the end, are kept outside the build in
`flow/trials/`. What is open is listed in `signoff/pending` and below.

## Targets and results

The table below gives each target of the specification against the
measurement on the layout that the committed flow builds, with the run that
made it. Runs are recorded in `runs/`.

| Target                                   | Specification        | Measured                      | Run     |
|------------------------------------------|----------------------|-------------------------------|---------|
| Slice setup, SS, extracted, OCV 5%       | 943 ps               | +27.0 ps, TNS 0               | SO11    |
| Slice hold, FF                           | 8 ps uncertainty     | +6.6 ps                       | SO11    |
| Slice DRC (kit deck), LVS, routing       | clean                | pass, pass, no marker         | SO11    |
| Slice static IR drop                     | at most 0.5%         | pass                          | SO11    |
| Slice clock-pin slew, TT                 | at most 60 ps        | pass                          | SO11    |
| Slice power, workload at 943 ps          | reported             | 48.7 mW                       | SO11    |
| Slice die area                           | at most 27,600 um2   | 27,518 um2 (159.2 x 172.8 um) | SO11    |
| Top setup, sign-off, SS                  | 943 ps               | +6.5 ps, TNS 0                | SO22    |
| Top hold, sign-off, func and shift       | 8 ps uncertainty     | +2.0 ps FF, +8.1 ps TT, +11.8 ps SS | SO22 |
| Top global route                         | no overflow          | none; +15.8 ps setup, +10.0 ps hold after repair | REL5 |
| Top detailed route                       | no marker, no open   | 1 M2 spacing marker beside slice 4, every net wired | SO22 |
| Top static IR drop                       | at most 2.5%         | 1.26% VDD, 1.36% VSS          | SO22    |
| Top DRC (kit deck, sampled windows)      | clean                | pass, no marker on 638 of 3,186 windows | SO22 |
| Top LVS                                  | clean                | pass                          | SO22    |
| Top clocks: port skew, clock-pin slew    | 47.2 ps, 60 ps at TT | 34.5 ps, 48.5 ps              | SO22    |
| Top slew, SS                             | 0.32 ns              | pass                          | SO22    |
| Late change: slew, SS                    | 0.32 ns              | pass, worst 0.3183 ns (`output282/A`) | SO25b |
| Top power, workload at 943 ps            | reported             | 400.49 mW                     | SO22    |
| Top die area (bounding box)              | at most 315,000 um2  | 314,476 um2 (539.1 x 583.3 um) | T7, SO8 |
| Late budgets on the routed base          | 490 ps / 450 ps      | `ingress_ready` +4.4 ps, egress outputs +148.7 ps; inputs -69.8 ps (`ingress_tag[14]`), `egress_ready` -39.7 ps at SS; hold +5.9 ps FF | LB6 |
| Skew allowed between the clock pins      | reported             | `ctrl_clk` late 19.7 ps, early 44.5 ps at FF (SS: 44.4, 144.7 ps) | CK1 |
| Flat timing, both netlists               | 943 ps               | setup +6.5 ps SS; hold +5.9 ps SS, +2.0 ps FF in func and shift | FT6 |
| Late change: setup and hold at 490 / 450 ps | 943 ps            | setup -24.7 ps SS, hold -1.3 ps FF (func), -5.0 ps FF (shift) | SO23, SO25 |
| Late change: cells changed               | at most 4%           | 174 of 38,769 (0.45%)         | EC8     |
| Late change: clock tree                  | unchanged            | no difference in 1,636 cells and 12,358 connections | EC8 |
| Late change: flat timing                 | 943 ps               | setup -8.4 ps SS; hold -0.1 ps FF in func and shift | FTE8 |
| Scan flush of the routed netlists        | every chain          | 36 chains, 101,512 registers, pass (base) | SF8 |
| Four-state reset run, routed netlists    | no unknown output    | pass (base)                   | X8      |
| `slice_tile_cycles`                      | at most 2,200        | 2,088                         | SO7     |
| Testbench                                | pass                 | 10 runs at the slice, 12 at the top, pass | SO7, SO8 |
| Coverage, lines and branches             | 90%                  | 100% and 100%, 354 unreachable table entries excluded | SO7, SO8 |
| Mutants, slice                           | 26/30, 14/20         | 28/30, 20/20                  | SO7     |
| Mutants, top                             | 26/30, 14/20         | 23/30 (open), 17/20           | SO22    |
| SLVT share of cells                      | at most 35%          | 308 of 38,769 top cells       | M8      |
| Channels between slice columns           | at most 12 um        | 11.8 um                       | M8      |

## Hand-off

`make handoff` builds the views of the slice and of both top revisions into
`build/handoff/<design>/`: GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF at each corner and SDC for `func` and `shift`
(`doc/integration.rst`, section 7, lists each view with its target).
`make handoff-check` reads every view back. The integration notes
(`doc/integration.rst`) give ports, budgets in both revisions, the skew
allowed between the clock pins, outline, pins, supply grid, bumps, scan
chains and SRAM models. The late change is `make top-eco`
(`flow/eco.mk`), with its cell count, clock-tree comparison and
equivalence proof as make targets and its sign-off configuration in
`signoff/bcenc_top_eco.toml`.

## What is closed and what is open

Closed at this revision: the slice, SIGNOFF PASS in every check (run SO11
on the layout of S4c, and from an empty build in REL4 and REL5). On the
top that the committed flow builds (REL5): every sign-off check but
routing and mutants (run SO22), among them setup and hold in func and
shift at every corner, clocks, LVS, parasitics, electrical, DRC on the
sampled windows, IR drop, crossings, equivalence and gate-level
simulation; global route without overflow; flat timing with the slices
in func and shift at SS and FF (FT6); the scan flush, the four-state
reset run and the layout figures (SF8, X8, M8). On the late change of
that top (E8): routing to no marker, the cell count, the clock-tree
comparison and the equivalence proof (EC8), and sign-off's lock, frozen
and clocks checks (SO23).

Open, with every miss also in `signoff/pending`:

- Top routing (SO22): one M2 spacing marker beside slice 4's west edge,
  left by the repair stage's route. At every slice the M3 track nearest
  the edge of the slice's obstruction lies 27 nm outside it, so an M2-M3
  via there breaks M2 spacing (run MK1). `flow/trials/top_edge_tracks.patch`
  (commit 647da24) closes those tracks before global route. Its run T13
  was not seen past the first pass of the repair stage's route.
- Late change on REL5's top (SO23): setup -24.7 ps at SS from the ingress
  ports into the dealer, hold -1.3 ps at FF in func and -5.0 ps at FF in
  shift (`scan_in[26]` into slice 6). The causes are in
  `runs/top_eco_05.rst` (run D1). `flow/trials/eco_late_change_scope.patch`
  (commit 7dd5edd) routes only the repair scope's nets again; it has run
  to the end of repair alone (E9p: +18.1 ps setup and +11.6 ps hold on the
  port paths). The late change built again with the slew stage (runs
  E10, ES4) gives the same slack figures at sign-off (SO25, every check
  run), where mutants stay open, electrical fails only on its former
  pending row, under which nothing fails (removed since; SO25b passes),
  and levels and record fail because no sign-off of the slice ran in
  that build; the other 26 checks pass. Its scan flush and its reset run
  were not run, and its flat timing fails (FTE8).
- Slew stage self-test: the slice's case has no pin without a limit on
  the repaired net, so it also passes the stage as it was before commit
  67e96b1, which swapped nothing on the late change (ES3); the stage's
  handling of such pins was seen only on the late change (ES4).
- Late budgets on the base (LB6): at SS the inputs miss 490 ps by 69.8
  ps and `egress_ready` misses 450 ps by 39.7 ps, so the base tree is not
  accepted at the late budgets; the late change repairs those paths.
- Top mutants: 23 of 30 over all modules against 26; the seven survivors
  change no port in any sequence found (runs SO8, SO15, SO17, F11, F12,
  SO22). The late change keeps the base's RTL and its score.
- Hand-off views: those of the tops were built from the earlier layouts
  of T12 and E7 (V5, V7), not from the committed flow's.
- Release 1.0: no `make signoff` from a clean checkout has finished in
  one run. It takes about ten hours on the build machine, which is held
  for at most eight (`runs/release_01.rst`, sections 5 and 8). In REL6
  the late change was killed for memory beside the base's sign-off; under
  `make signoff` it now waits for that sign-off.

## Layout of the repository

| Folder       | Contents                                                            |
|--------------|---------------------------------------------------------------------|
| `rtl/`       | SystemVerilog, one module per file (`common/`, `slice/`, `top/`)    |
| `tb/`        | Top-level testbench, SRAM models, the gate-level benches (`gate/`) and proof harnesses (`formal/`) |
| `model/`     | Bit-exact Python reference model and the generators of test cases   |
| `tests/`     | Generated stimulus and expected blocks, and bad inputs of the checks (`cases/`) |
| `flow/`      | Yosys and OpenROAD scripts per stage, constraints by mode, own checks, patches outside the build (`trials/`) |
| `signoff/`   | Sign-off configurations, locked limits and the list of open items   |
| `designs/`   | Design descriptions of `bcenc_top` and `bcenc_slice`                |
| `doc/`       | Specification, interface datasheet, integration notes, design review |
| `runs/`      | Table of runs, a record of each run that decided something, pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off.
It also needs Yosys (with `read_slang`), OpenROAD and OpenSTA, KLayout's
Python module, Verilator, Icarus Verilog, SBY with Yices, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

The test command, which continuous integration runs, is

    make ci

It runs `signoff` on both levels for the lock, the design description, the
testbench, coverage and the mutants, runs the RTL proofs (`make prove`)
with their bad inputs, takes the slice through placement, runs
`signoff --early` on both levels and checks the placed slice against its
floorplan targets. On a clean clone with an empty HOME it took 23 min 17 s
at low priority beside a release run's slice and top stages (run C23,
commit afc3af8).

| Target                   | Result                                                  |
|--------------------------|---------------------------------------------------------|
| `make slice`             | Slice from RTL to `build/bcenc_slice/final.{odb,v,gds}` and its SPEF |
| `make top`               | Top from RTL and the slice's views to `build/bcenc_top/final.gds` |
| `make top-bumps`         | Bump feed points of the top's grid for sign-off          |
| `make top-eco`           | Late-change revision from the routed top: the ECO stage, then the slew stage (`top-eco-slew-selftest`: the slew stage on the slice with one buffer made weak) |
| `make handoff`           | Hand-off views of the slice and both top revisions       |
| `make signoff`           | The sign-off runs of the slice, the top and the late change with `--record`, then the own checks below and the late change's |
| `make flat-timing`       | Flat timing of the top with its eight slices, by mode and corner |
| `make xprop`             | Four-state reset simulation of the top's netlist (`xprop-eco`: the late change's) |
| `make scan-flush`        | Shift through every scan chain of both levels (`scan-flush-top-eco`: the late change's top) |
| `make measure`           | Utilization, channels, pin sides, SLVT share, clock skew and slew |
| `make clock-pin-skew`    | Slack between `core_clk` and `ctrl_clk` at SS, TT and FF, and the skew that it allows between the two pins (`clock-pin-skew-eco`: the late change's) |
| `make prove`             | SBY proof that equal colour endpoints give every index 0 in `index_select`'s palette (`doc/spec/verification.rst`, section 5.1) |
| `make slice-check`       | Floorplan and scan targets of the placed slice           |
| `make top-check`         | Floorplan targets of the placed top, the die area among them |
| `make cases`             | Regenerates `tests/cases/` from the reference model      |

Each own check has a `-selftest` target that runs it on a bad input and
passes only if the check fails.
