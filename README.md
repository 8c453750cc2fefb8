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

The block is not signed off at the top. Both levels run from RTL to GDS
with the project's own flow, and the sign-off command has judged both in every
check. The slice is signed off: SIGNOFF PASS with 28 checks passing on the
layout of run S4c (run SO11, commit 11dc592), at the release bars too
(run SO21), and again from an empty build, where the flow rebuilt S4c
byte for byte (release runs REL4, commit 5a9cc24, and REL5, commit
b747650). The top that the committed flow builds from an empty build is
that of release run REL5 (commit b747650, whose stages of both levels
later commits leave unchanged).
Its sign-off (run SO22) fails on routing alone, with mutants open: 27
checks pass, setup +6.5 ps and hold +2.0 ps in both modes at every
corner, clocks, LVS, parasitics, electrical, DRC and IR among them, and
the routing check finds the one M2 spacing marker that the repair stage's
route left beside slice 4, where every slice's west edge lies 27 nm from
an M3 track (`runs/release_01.rst`, section 7). The earlier layout of run
T12 (commit 3182fc9 to global route, 2b6aea7 for its repair stage and
49143d9 for its last step, with the slice of S4c), which the committed
flow no longer rebuilds, routed clean: its sign-off (run SO17) is OPEN on
mutants alone, with setup +18.7 ps and hold +3.0 ps. The top's mutant
score stays at 23 of 30 against 26. The repair stage clocks the port
clock gates later (SLVT gate, one strong driver below it, delay buffers
ahead of it), which took the late budgets on the base from -106.0 to
-27.6 ps (run LB5 on T12), and repairs hold through the slices at both
corners (flat timing passes, runs FT5 on T12 and FT6 on REL5). The late
change ran as an ECO on the routed top of T12 (run E7, commit e1551ad):
0.44% of the top's cells changed, the clock tree is unchanged, 173,372
points are proven equivalent, every net is routed, and its sign-off (run
SO20) passes setup (+15.3 ps at SS) and hold (+2.3 ps at FF) at the late
budgets; like the base, it is OPEN on mutants alone. On REL5's top the
late change first stopped in setup repair (RSZ-0074, runs E8a and E8b).
With commit 4beb854 it runs through (run E8): routed to 0 markers, 0.45%
of cells changed, clock tree equal to the base's, 173,519 points proven
equivalent (EC8), but sign-off's
slack check fails at the late budgets, setup -24.7 ps at SS and hold -5.0
ps at FF (run SO23, slack and a few checks alone).
What is open is listed in `signoff/pending` and below.

## Targets and results

The table below gives each target of the specification against the latest
measurement, with the run that made it. Where a top row names two runs,
the first is the top that the committed flow builds from an empty build
(release run REL5, sign-off SO22), and the one in brackets is the earlier
layout of T12. Runs are recorded in `runs/`.

| Target                                   | Specification        | Measured                      | Run     |
|------------------------------------------|----------------------|-------------------------------|---------|
| Slice setup, SS, extracted, OCV 5%       | 943 ps               | +27.0 ps, TNS 0               | SO11    |
| Slice hold, FF                           | 8 ps uncertainty     | +6.6 ps                       | SO11    |
| Slice DRC (kit deck), LVS, routing       | clean                | pass, pass, no marker         | SO11    |
| Slice static IR drop                     | at most 0.5%         | pass                          | SO11    |
| Slice clock-pin slew, TT                 | at most 60 ps        | pass                          | SO11    |
| Slice power, workload at 943 ps          | reported             | 48.7 mW                       | SO11    |
| Slice die area                           | at most 27,600 um2   | 27,518 um2 (159.2 x 172.8 um) | SO11    |
| Top setup, sign-off, SS                  | 943 ps               | +6.5 ps, TNS 0 (T12: +18.7 ps) | SO22 (SO17) |
| Top hold, sign-off, func and shift       | 8 ps uncertainty     | +2.0 ps FF, +8.1 ps TT, +11.8 ps SS (T12: +3.0, +8.8, +12.7 ps) | SO22 (SO17) |
| Top global route                         | no overflow          | none; +15.8 ps setup, +10.0 ps hold after repair (T9: +15.0, +9.4 ps) | REL5 (T9) |
| Top detailed route                       | no marker, no open   | 1 M2 spacing marker beside slice 4, every net wired (T12: no marker) | SO22 (SO17) |
| Top static IR drop                       | at most 2.5%         | 1.26% VDD, 1.36% VSS          | SO22, SO17 |
| Top DRC (kit deck, sampled windows)      | clean                | pass, no marker on 638 of 3,186 windows | SO22, SO17 |
| Top LVS                                  | clean                | pass                          | SO22, SO17 |
| Top clocks: port skew, clock-pin slew    | 47.2 ps, 60 ps at TT | 34.5 ps, 48.5 ps (T12: 31.7 ps, 37.9 ps) | SO22 (SO17) |
| Top slew, SS                             | 0.32 ns              | pass                          | SO22, SO17 |
| Top power, workload at 943 ps            | reported             | 400.49 mW (T12: 400.47 mW)    | SO22 (SO17) |
| Top die area (bounding box)              | at most 315,000 um2  | 314,476 um2 (539.1 x 583.3 um) | T7, SO8 |
| Late budgets on the routed base          | 490 ps / 450 ps      | -27.6 ps (ingress_valid into the dealer), -35.8 ps (egress port clock-gate enable), ingress_ready +1.5 ps at SS; the late change repairs these paths | LB5 |
| Flat timing, both netlists               | 943 ps               | setup +6.5 ps SS; hold +5.9 ps SS, +2.0 ps FF in func and shift, on REL5 (T12 and S4c: +22.5, +8.4, +3.0 ps) | FT6 (FT5) |
| Late change: setup and hold at 490 / 450 ps | 943 ps            | on T12: setup +15.3 ps SS (`ingress_data[76]` into the dealer), TNS 0; hold +2.3 ps FF, +11.9 ps SS. On REL5: setup -24.7 ps SS, hold -1.3 ps FF (func), -5.0 ps FF (shift) | SO20; SO23 |
| Late change: cells changed               | at most 4%           | 171 of 38,720 (0.44%) on T12; 174 of 38,769 (0.45%) on REL5 | EC7, EC8 |
| Late change: clock tree                  | unchanged            | no difference in 1,637 cells and 12,360 connections (T12), 1,636 and 12,358 (REL5) | EC7, EC8 |
| Late change: flat timing                 | 943 ps               | setup +3.6 ps SS; hold +9.1 ps SS, +2.3 ps FF in func and shift | FTE3 |
| Scan flush of the routed netlists        | every chain          | 36 chains, 101,512 registers, pass (top of REL5 and of T12; late change E7) | SF8, SF6, SF7 |
| Four-state reset run, routed netlists    | no unknown output    | pass (top of REL5 and of T12; late change E7) | X8, X6, X7 |
| `slice_tile_cycles`                      | at most 2,200        | 2,088                         | SO7     |
| Testbench                                | pass                 | 10 runs at the slice, 12 at the top, pass | SO7, SO8 |
| Coverage, lines and branches             | 90%                  | 100% and 100%, 354 unreachable table entries excluded | SO7, SO8 |
| Mutants, slice                           | 26/30, 14/20         | 28/30, 20/20                  | SO7     |
| Mutants, top                             | 26/30, 14/20         | 23/30 (open), 17/20           | SO22, SO17 |
| SLVT share of cells                      | at most 35%          | 308 of 38,769 top cells (T12: 300 of 38,720) | M8 (M7) |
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
SO11 on the layout of S4c, and from an empty build in REL4 and REL5); at
the top, every sign-off check but routing and mutants on the top that the
committed flow builds (run SO22 on REL5): setup and hold in func and
shift at every corner, clocks (clock-pin slew and port skew), LVS,
parasitics, electrical, DRC on the sampled windows, IR drop, grid,
placement, levels, constraints in both modes, crossings, equivalence,
rtl, bench, coverage, power and gate-level simulation; the same checks
and routing on the earlier layout of T12 (run SO17); the top's global
route without overflow (REL5, T9); flat timing of the top with its
slices in func and shift at SS and FF (FT6 on REL5, FT5 on T12). The scan
flush, the four-state reset run and the layout figures pass on the top of
REL5 (SF8, X8, M8) and of T12 (SF6, X6, M7). The late change on T12 (E7):
every sign-off check but mutants (SO20), with its frozen parts (ports,
logic, clock tree, outline) kept, its cell count, clock-tree comparison
and equivalence proof (EC7), flat timing (FTE3), scan flush and
four-state reset run (SF7, X7) and views (V7).

Open, with every miss also in `signoff/pending`:

- Top routing on the committed flow (SO22): one M2 spacing marker that
  the repair stage's route leaves beside slice 4's west edge. The slices'
  abstracts obstruct M1 to M6 from that edge, and at every slice the M3
  track nearest it lies 27 nm outside, so an M2-M3 via there breaks M2
  spacing. Routing the net again on the routed top did not converge (run
  MK1). The fix at the cause, an M3 routing obstruction over that track
  beside each slice in the floorplan, has not been built; it reruns the
  top from its floorplan.
- Late budgets on the base (LB5 on T12): at 490 and 450 ps, -27.6 ps
  from `ingress_valid` into the dealer and -35.8 ps at the egress port
  clock-gate enable, against -106.0 and -105.8 ps on T11 (LB4). The
  repair stage now clocks each port gate later (SLVT gate, one BUFx24
  below it, delay buffers ahead of it, the registers' latency kept); the
  rest is the buffered path from each pin to its gate, which the late
  change repairs: on E7 sign-off reads +15.3 ps (SO20). On REL5's base the
  late change's session reads -59.6 ps before its repair and +18.8 ps on
  the port paths after it (E8c).
- Late change on the committed flow's top (E8, SO23): setup -24.7 ps at
  SS from the ingress ports into the dealer, hold -1.3 ps at FF (func)
  and -5.0 ps at FF (shift, `scan_in[26]` into slice 6). Sign-off times
  the ingress ports from a reference register clocked 67.8 ps later at SS
  than the one the late change repaired against; not yet explained. Its
  full sign-off, flat timing, scan flush and reset run were not run.
- Top mutants: 23 of 30 over all modules against 26; the seven survivors
  change no port in any sequence found (runs SO8, SO15, SO17, F11, F12,
  SO22). The late change keeps the base's RTL and its score (SO20).
- Release 1.0: no `make signoff` from a clean checkout has finished in
  one run, and none can at the pinned thread counts on the build machine:
  the run takes about eight hours on the earlier machine and more on the
  present one, and the machine is held for at most eight hours
  (`runs/release_01.rst`, section 5). REL5 (commit b747650, started from
  an empty build) rebuilt the slice byte for byte equal to S4c and signed
  it off with the lock compared, and took the top through every stage. Its
  build was still on the machine in the next session, where the base's
  sign-off (SO22) and own checks (FT6, SF8, X8, M8) ran on it (commits
  91cd39b to 5ef679b, whose flow equals b747650's). The late change on it
  stopped twice on RSZ-0074 and once on the machine's memory (E8a to
  E8c), and ran through with 4beb854 (E8, above).
  Three earlier starts found three faults of the flow that only an empty
  build shows (REL1, REL2, PRE1), each fixed. T12 itself does not rebuild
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
