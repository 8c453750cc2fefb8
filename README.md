# Kingussie-MBE

Kingussie-MBE is the mip generator and BC1/BC3 block encoder of a game
console's copy engine, implemented in ASAP7 at 1.06 GHz (943 ps). It takes
32x32 RGBA8 tiles on a 128-bit valid/ready link, builds mip levels 1 to 5 of
every tile in linear space, encodes all 87 blocks of the six levels and
returns them, tagged with level and block number, on a second 128-bit link.
Eight hardened encoder slices (`bcenc_slice`) sit under a top level
(`bcenc_top`) that deals tiles round-robin, merges the encoded blocks and
holds the AXI4-Lite registers.

![Routed top, run T12](runs/pictures/bcenc_top_route_T12.png)

The block is not signed off at the top. Both levels run from RTL to GDS
with the project's own flow, and the sign-off command has judged both in every
check. The slice is signed off: SIGNOFF PASS with 28 checks passing on the
layout of run S4c (run SO11, commit 11dc592), at the release bars too
(run SO21), and again from an empty build, where the flow rebuilt S4c
byte for byte (release runs REL4, commit 5a9cc24, and REL5, commit
b747650). The top's latest layout is run
T12 (commit 3182fc9 to global route, 2b6aea7 for its repair stage and
49143d9 for its last step, with the slice of S4c). Its sign-off (run SO17)
is OPEN on one check alone: 28 checks pass, setup (+18.7 ps) and hold
(+3.0 ps) in both modes at every corner, clocks, routing, LVS, parasitics,
electrical, DRC and IR among them, and the top's mutant score stays at 23
of 30 against 26. T12's repair stage clocks the port clock gates later
(SLVT gate, one strong driver below it, delay buffers ahead of it), which
took the late budgets on the base from -106.0 to -27.6 ps (run LB5), and
repairs hold through the slices at both corners (flat timing passes, run
FT5). The late change
ran as an ECO on the routed top of T12 (run E7, commit e1551ad): 0.44% of
the top's cells changed, the clock tree is unchanged, 173,372 points are
proven equivalent, every net is routed, and its sign-off (run SO20) passes
setup (+15.3 ps at SS) and hold (+2.3 ps at FF) at the late budgets; like
the base, it is OPEN on mutants alone.
What is open is listed in `signoff/pending` and below.

## Targets and results

The table below gives each target of the specification against the latest
measurement, with the run that made it. Runs are recorded in `runs/`.

| Target                                   | Specification        | Measured                      | Run     |
|------------------------------------------|----------------------|-------------------------------|---------|
| Slice setup, SS, extracted, OCV 5%       | 943 ps               | +27.0 ps, TNS 0               | SO11    |
| Slice hold, FF                           | 8 ps uncertainty     | +6.6 ps                       | SO11    |
| Slice DRC (kit deck), LVS, routing       | clean                | pass, pass, no marker         | SO11    |
| Slice static IR drop                     | at most 0.5%         | pass                          | SO11    |
| Slice clock-pin slew, TT                 | at most 60 ps        | pass                          | SO11    |
| Slice power, workload at 943 ps          | reported             | 48.7 mW                       | SO11    |
| Slice die area                           | at most 27,600 um2   | 27,518 um2 (159.2 x 172.8 um) | SO11    |
| Top setup, sign-off, SS                  | 943 ps               | +18.7 ps, TNS 0               | SO17    |
| Top hold, sign-off, func and shift       | 8 ps uncertainty     | +3.0 ps FF, +8.8 ps TT, +12.7 ps SS | SO17 |
| Top global route                         | no overflow          | none; +15.0 ps setup, +9.4 ps hold after repair | T9 |
| Top detailed route                       | no marker, no open   | no marker, every net wired    | T12, SO17 |
| Top static IR drop                       | at most 2.5%         | 1.26% VDD, 1.36% VSS          | SO17    |
| Top DRC (kit deck, sampled windows)      | clean                | pass, no marker on 638 of 3,186 windows | SO17 |
| Top LVS                                  | clean                | pass                          | SO17    |
| Top clocks: port skew, clock-pin slew    | 47.2 ps, 60 ps at TT | 31.7 ps, 37.9 ps              | SO17    |
| Top slew, SS                             | 0.32 ns              | pass                          | SO17    |
| Top power, workload at 943 ps            | reported             | 400.47 mW                     | SO17    |
| Top die area (bounding box)              | at most 315,000 um2  | 314,476 um2 (539.1 x 583.3 um) | T7, SO8 |
| Late budgets on the routed base          | 490 ps / 450 ps      | -27.6 ps (ingress_valid into the dealer), -35.8 ps (egress port clock-gate enable), ingress_ready +1.5 ps at SS; the late change repairs these paths | LB5 |
| Flat timing, both netlists               | 943 ps               | setup +22.5 ps SS; hold +8.4 ps SS, +3.0 ps FF in func and shift, on T12 and S4c | FT5 |
| Late change: setup and hold at 490 / 450 ps | 943 ps            | setup +15.3 ps SS (`ingress_data[76]` into the dealer), TNS 0; hold +2.3 ps FF, +11.9 ps SS | SO20 |
| Late change: cells changed               | at most 4%           | 171 of 38,720 (0.44%)         | EC7     |
| Late change: clock tree                  | unchanged            | no difference in 1,637 cells and 12,360 connections | EC7 |
| Late change: flat timing                 | 943 ps               | setup +3.6 ps SS; hold +9.1 ps SS, +2.3 ps FF in func and shift | FTE3 |
| Scan flush of the routed netlists        | every chain          | 36 chains, 101,512 registers, pass (top of T12; late change E7) | SF6, SF7 |
| Four-state reset run, routed netlists    | no unknown output    | pass (top of T12; late change E7) | X6, X7 |
| `slice_tile_cycles`                      | at most 2,200        | 2,088                         | SO7     |
| Testbench                                | pass                 | 10 runs at the slice, 12 at the top, pass | SO7, SO8 |
| Coverage, lines and branches             | 90%                  | 100% and 100%, 354 unreachable table entries excluded | SO7, SO8 |
| Mutants, slice                           | 26/30, 14/20         | 28/30, 20/20                  | SO7     |
| Mutants, top                             | 26/30, 14/20         | 23/30 (open), 17/20           | SO17    |
| SLVT share of cells                      | at most 35%          | 300 of 38,720 top cells       | M7      |
| Channels between slice columns           | at most 12 um        | 11.8 um                       | M4      |

## Hand-off

`make handoff` builds the views of the slice and of both top revisions into
`build/handoff/<design>/`: GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF at each corner and SDC for `func` and `shift`
(`doc/integration.rst`, section 7, lists each view with its target).
`make handoff-check` reads every view back. The slice's views were built
from the routed database of S4c and read back without errors (run V2),
those of the base top from T12 (run V5) and those of the late change from
E7 (run V7). The integration notes
(`doc/integration.rst`) give ports, budgets in both revisions, outline,
pins, supply grid, bumps, scan chains and SRAM models. The late change is
`make top-eco` (`flow/eco.mk`; its routed layout of run E7, with the egress
pins on the south edge, is `runs/pictures/bcenc_top_eco_route_E7.png`),
with its cell count, clock-tree comparison
and equivalence proof as make targets and its sign-off configuration in
`signoff/bcenc_top_eco.toml`.

## What is closed and what is open

Closed at this revision: the slice, SIGNOFF PASS in every check (run
SO11 on the layout of S4c); at the top, every sign-off check but mutants
on the layout of T12 (run SO17): setup and hold in func and shift at every
corner, clocks (clock-pin slew and port skew), routing, LVS, parasitics,
electrical, DRC on the sampled windows, IR drop, grid, placement, levels,
constraints in both modes, crossings, equivalence, rtl, bench, coverage,
power and gate-level simulation; the top's global route without overflow
(T9); flat timing of T12 with its slices in func and shift at SS and FF
(FT5). The scan flush, the four-state reset run and the layout
figures pass on the top of T12 (SF6, X6, M7; the slice's from SF5 and M6).
The late change on T12 (E7): every sign-off check but mutants (SO20),
with its frozen parts (ports, logic, clock tree, outline) kept, its cell
count, clock-tree comparison and equivalence proof (EC7), flat timing
(FTE3), scan flush and four-state reset run (SF7, X7) and views (V7).

Open, with every miss also in `signoff/pending`:

- Late budgets on the base (LB5 on T12): at 490 and 450 ps, -27.6 ps
  from `ingress_valid` into the dealer and -35.8 ps at the egress port
  clock-gate enable, against -106.0 and -105.8 ps on T11 (LB4). The
  repair stage now clocks each port gate later (SLVT gate, one BUFx24
  below it, delay buffers ahead of it, the registers' latency kept); the
  rest is the buffered path from each pin to its gate, which the late
  change repairs: on E7 sign-off reads +15.3 ps (SO20).
- Top mutants: 23 of 30 over all modules against 26; the seven survivors
  change no port in any sequence found (runs SO8, SO15, SO17, F11). The
  late change keeps the base's RTL and its score (SO20).
- Release 1.0: no `make signoff` from a clean checkout has finished, and
  none can at the pinned thread counts on the build machine: the run
  takes about eight hours on the earlier machine and more on the present
  one, and the machine is held for at most eight hours and then replaced
  with an empty disk (`runs/release_01.rst`, section 5). Release runs
  REL4 (commit 5a9cc24) and REL5 (commit b747650) each rebuilt the slice
  from RTL byte for byte equal to S4c and signed it off (SIGNOFF PASS;
  in REL5 with the lock compared, 28 checks), and took the base top
  through global route (+15.8 ps setup, +10.0 ps hold, TNS 0) and
  detailed route (0 markers after seven passes, the same marker counts
  in both). REL5 then ran the top's repair stage (3,337 hold buffers
  against T12's 3,302) and final stage: setup +6.5 ps, hold +2.0 ps, TNS
  0, with one M2 spacing marker left by the repair stage's route at the
  edge of slice 4, where T12's route ended with none. Its sign-off passed slack
  (setup +6.5 ps at SS, hold +2.0 ps at FF, func and shift), parasitics,
  electrical and nine other checks before the run was stopped; no top
  sign-off, late change or own check of a clean build has finished. Three earlier
  starts found three faults of the flow that only an empty build shows
  (REL1, REL2, PRE1), each fixed. The top figures above come from the
  stage-by-stage builds named in each row; T12 itself does not rebuild
  from the committed flow, since it was placed with an earlier slice's
  view (PRE1).

## Layout of the repository

| Folder       | Contents                                                            |
|--------------|---------------------------------------------------------------------|
| `rtl/`       | SystemVerilog, one module per file (`common/`, `slice/`, `top/`)    |
| `tb/`        | Top-level testbench, SRAM models and the gate-level benches (`gate/`) |
| `model/`     | Bit-exact Python reference model and the generators of test cases   |
| `tests/`     | Generated stimulus and expected blocks, and bad inputs of the checks (`cases/`) |
| `flow/`      | Yosys and OpenROAD scripts per stage, constraints by mode, own checks |
| `signoff/`   | Sign-off configurations, locked limits and the list of open items   |
| `designs/`   | Design descriptions of `bcenc_top` and `bcenc_slice`                |
| `doc/`       | Specification, interface datasheet, integration notes, design review |
| `runs/`      | Table of runs, a record of each run that decided something, pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off.
It also needs Yosys (with `read_slang`), OpenROAD and OpenSTA, KLayout's
Python module, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

The test command, which continuous integration runs, is

    make ci

It runs `signoff` on both levels for the lock, the design description, the
testbench, coverage and the mutants, takes the slice through placement, runs
`signoff --early` on both levels and checks the placed slice against its
floorplan targets. On a clean clone with an empty HOME it took 21 min 10 s
beside the slice's sign-off (run C6, commit 2b09936), and 54 min 38 s at low
priority beside the top's detailed route (run C5, commit a8e7461).

| Target                   | Result                                                  |
|--------------------------|---------------------------------------------------------|
| `make slice`             | Slice from RTL to `build/bcenc_slice/final.{odb,v,gds}` and its SPEF |
| `make top`               | Top from RTL and the slice's views to `build/bcenc_top/final.gds` |
| `make top-bumps`         | Bump feed points of the top's grid for sign-off          |
| `make top-eco`           | Late-change revision from the routed top                 |
| `make handoff`           | Hand-off views of the slice and both top revisions       |
| `make signoff`           | The sign-off runs of the slice, the top and the late change with `--record`, then the own checks below and the late change's |
| `make flat-timing`       | Flat timing of the top with its eight slices, by mode and corner |
| `make xprop`             | Four-state reset simulation of the top's netlist (`xprop-eco`: the late change's) |
| `make scan-flush`        | Shift through every scan chain of both levels (`scan-flush-top-eco`: the late change's top) |
| `make measure`           | Utilization, channels, pin sides, SLVT share, clock skew and slew |
| `make slice-check`       | Floorplan and scan targets of the placed slice           |
| `make top-check`         | Floorplan targets of the placed top, the die area among them |
| `make cases`             | Regenerates `tests/cases/` from the reference model      |

Each own check has a `-selftest` target that runs it on a bad input and
passes only if the check fails.
