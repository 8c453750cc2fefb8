# Kingussie-MBE

Kingussie-MBE is the mip generator and BC1/BC3 block encoder of a game
console's copy engine, implemented in ASAP7 at 1.06 GHz (943 ps). It takes
32x32 RGBA8 tiles on a 128-bit valid/ready link, builds mip levels 1 to 5 of
every tile in linear space, encodes all 87 blocks of the six levels and
returns them, tagged with level and block number, on a second 128-bit link.
Eight hardened encoder slices (`bcenc_slice`) sit under a top level
(`bcenc_top`) that deals tiles round-robin, merges the encoded blocks and
holds the AXI4-Lite registers.

![Routed top, run T11](runs/pictures/bcenc_top_route_T11.png)

The block is not signed off at the top. Both levels run from RTL to GDS
with the team's own flow, and the sign-off command has judged both in every
check. The slice is signed off: SIGNOFF PASS with 28 checks passing on the
layout of run S4c (run SO11, commit 11dc592). The top's latest layout is run
T11 (commit 3182fc9 to global route and 6200e6e for its repair stage, with
the slice of S4c). Its sign-off (run SO15) is OPEN on one check alone: 28
checks pass, setup (+14.2 ps) and hold (+3.1 ps) in both modes at every
corner, clocks, routing, LVS, parasitics, electrical, DRC and IR among
them, and the top's mutant score stays at 23 of 30 against 26. The
project's own flat timing of T11 with its slices passes setup and fast-
corner hold but misses hold at the slow corner by 15.6 ps at slice 5's
outputs (run FT4); the repair stage now repairs that corner too (commit
4e7d23d), and no run has taken it through its route yet. The late
change ran as an ECO on the routed top of T11 (run E5): 0.46% of the top's
cells changed, the clock tree is unchanged, every net is routed, and every
port path meets its late budget but one, the dealer's port clock-gate
enable from `ingress_valid`, which sign-off reads at -47.7 ps (run SO16).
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
| Top setup, sign-off, SS                  | 943 ps               | +14.2 ps, TNS 0               | SO15    |
| Top hold, sign-off, func and shift       | 8 ps uncertainty     | +3.1 ps, every corner         | SO15    |
| Top global route                         | no overflow          | none; +15.0 ps setup, +9.4 ps hold after repair | T9 |
| Top detailed route                       | no marker, no open   | no marker, every net wired    | T11, SO15 |
| Top static IR drop                       | at most 2.5%         | 1.26% VDD, 1.36% VSS          | SO15    |
| Top DRC (kit deck, sampled windows)      | clean                | pass, no marker on 638 of 3,186 windows | SO15 |
| Top LVS                                  | clean                | pass                          | SO15    |
| Top clocks: port skew, clock-pin slew    | 47.2 ps, 60 ps at TT | pass                          | SO15    |
| Top slew, SS                             | 0.32 ns              | pass                          | SO15    |
| Top power, workload at 943 ps            | reported             | 400.35 mW                     | SO15    |
| Top die area (bounding box)              | at most 315,000 um2  | 314,476 um2 (539.1 x 583.3 um) | T7, SO8 |
| Late budgets on the routed base          | 490 ps / 450 ps      | port clock-gate enables -106.0 ps (ingress_valid) and -105.8 ps (egress_ready), ingress_ready -9.8 ps at SS (open) | LB4 |
| Flat timing, both netlists               | 943 ps               | setup +24.7 ps SS; hold +3.3 ps FF, -15.6 ps SS in func and shift, on T11 and S4c (open) | FT4 |
| Late change: port paths at 490 / 450 ps  | 943 ps               | one endpoint -47.7 ps at SS, the ingress port clock-gate enable (open); every other port path met | SO16 |
| Late change: cells changed               | at most 4%           | 175 of 38,073 (0.46%)         | E5      |
| Late change: clock tree                  | unchanged            | no difference in 1,632 cells and 12,350 connections | E5 |
| Scan flush of the routed netlists        | every chain          | 36 chains, 101,512 registers, pass | SF5 |
| Four-state reset run, routed netlists    | no unknown output    | pass                          | X5      |
| `slice_tile_cycles`                      | at most 2,200        | 2,088                         | SO7     |
| Testbench                                | pass                 | 10 runs at the slice, 12 at the top, pass | SO7, SO8 |
| Coverage, lines and branches             | 90%                  | 100% and 100%, 354 unreachable table entries excluded | SO7, SO8 |
| Mutants, slice                           | 26/30, 14/20         | 28/30, 20/20                  | SO7     |
| Mutants, top                             | 26/30, 14/20         | 23/30 (open), 17/20           | SO15    |
| SLVT share of cells                      | at most 35%          | 285 of 38,073 top cells       | M6      |
| Channels between slice columns           | at most 12 um        | 11.8 um                       | M4      |

## Hand-off

`make handoff` builds the views of the slice and of both top revisions into
`build/handoff/<design>/`: GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF at each corner and SDC for `func` and `shift`
(`doc/integration.rst`, section 7, lists each view with its target).
`make handoff-check` reads every view back. The slice's views were built
from the routed database of S4c and read back without errors (run V2),
those of the base top from T11 (run V3) and those of the late change from
E5 (run V4). The integration notes
(`doc/integration.rst`) give ports, budgets in both revisions, outline,
pins, supply grid, bumps, scan chains and SRAM models. The late change is
`make top-eco` (`flow/eco.mk`), with its cell count, clock-tree comparison
and equivalence proof as make targets and its sign-off configuration in
`signoff/bcenc_top_eco.toml`.

## What is closed and what is open

Closed at this revision: the slice, SIGNOFF PASS in every check (run
SO11 on the layout of S4c); at the top, every sign-off check but mutants
on the layout of T11 (run SO15): setup and hold in func and shift at every
corner, clocks (clock-pin slew and port skew), routing, LVS, parasitics,
electrical, DRC on the sampled windows, IR drop, grid, placement, levels,
constraints in both modes, crossings, equivalence, rtl, bench, coverage,
power and gate-level simulation; the top's global route without overflow
(T9); the scan flush and four-state reset run of the routed netlists of
T11 (SF5, X5) and its own layout figures (M6).

Open, with every miss also in `signoff/pending`:

- Flat timing (FT4 on T11): hold -15.6 ps at SS in func and shift, from
  slice 5's `block_data` registers into merge node 1. The slices' views
  give each output the slice's late clock-to-output, so the top reads
  those endpoints better than flat timing does; T11's repair stage took
  the difference as hold margin at the fast corner, where flat hold now
  passes (+3.3 ps), but the gap is wider at the slow corner. The stage now
  repairs the slow corner as well (commit 4e7d23d: 1,060 buffers and
  +5.1 ps at SS when tried ahead of the route); no run has routed it.
- Late budgets (LB4 on T11): the enables of the two port clock gates miss
  490 and 450 ps by 106.0 and 105.8 ps, and `ingress_ready` by 9.8 ps.
  Each gate's clock comes 276 ps ahead of the registers' mean and the
  ICGx5 asks 67 ps of setup, which leaves 82 ps from the pin to the
  enable against 187 ps of buffered wire and an AND gate. The late
  change, which may not touch the tree, repairs the port paths but cannot
  close this alone; it needs a base tree whose port gates are clocked
  later, or gates beside their pins. The late change (E5 on T11) brought
  `ingress_ready` to +13.3 ps and the egress gate to +19.7 ps; the
  ingress gate's enable stays at -47.7 ps at sign-off (SO16).
- Top mutants: 23 of 30 over all modules against 26; the seven survivors
  change no port in any sequence found (runs SO8, SO15, F11).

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
| `make signoff`           | Both sign-off runs with `--record`, then the own checks below |
| `make flat-timing`       | Flat timing of the top with its eight slices, by mode and corner |
| `make xprop`             | Four-state reset simulation of the top's netlist         |
| `make scan-flush`        | Shift through every scan chain of both levels            |
| `make measure`           | Utilization, channels, pin sides, SLVT share, clock skew and slew |
| `make slice-check`       | Floorplan and scan targets of the placed slice           |
| `make top-check`         | Floorplan targets of the placed top, the die area among them |
| `make cases`             | Regenerates `tests/cases/` from the reference model      |

Each own check has a `-selftest` target that runs it on a bad input and
passes only if the check fails.
