# Kingussie-MBE

Kingussie-MBE is the mip generator and BC1/BC3 block encoder of a game
console's copy engine, implemented in ASAP7 at 1.06 GHz (943 ps). It takes
32x32 RGBA8 tiles on a 128-bit valid/ready link, builds mip levels 1 to 5 of
every tile in linear space, encodes all 87 blocks of the six levels and
returns them, tagged with level and block number, on a second 128-bit link.
Eight hardened encoder slices (`bcenc_slice`) sit under a top level
(`bcenc_top`) that deals tiles round-robin, merges the encoded blocks and
holds the AXI4-Lite registers.

![Routed top, run T9](runs/pictures/bcenc_top_route_T9.png)

The block is not signed off at the top. Both levels run from RTL to GDS
with the team's own flow, and the sign-off command has judged both in every
check. The slice is signed off: SIGNOFF PASS with 28 checks passing on the
layout of run S4c (run SO11, commit 11dc592). The top's latest layout is run
T9 (commit 3182fc9 to global route and 117d45c for its repair stage, with
the slice of S4c): ``ctrl_clk`` is balanced to the registers that exchange
data with it, the port-gate leaves are laid by halving, the repair stage
routes every signal net again to zero markers, and its sign-off (run SO13)
passes slew, which SO12 missed at 9 pins. SO13 still misses setup by 12.7
ps at 2 endpoints and shift hold by 30.8 ps at one scan input, and two nets
between new repeaters have no wire (the repair stage now checks for that).
The late change is scripted as an ECO on the routed top and reaches its
budgets ahead of detailed route (run E3, on T7), but no run of it has
finished, and `bcenc_top_eco` has no sign-off run. What is open is listed
in `signoff/pending` and below.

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
| Top setup, sign-off, SS                  | 943 ps               | -12.7 ps at 2 of 19,448 endpoints (open) | SO13 |
| Top hold, sign-off, func                 | 8 ps uncertainty     | +11.0 ps SS, +3.7 ps FF       | SO13    |
| Top hold, sign-off, shift                | 8 ps uncertainty     | -30.8 ps SS, scan_in[33] to an egress register (open) | SO13 |
| Top global route                         | no overflow          | none; +15.0 ps setup, +9.4 ps hold after repair | T9 |
| Top detailed route                       | no marker, no open   | no marker; 2 nets of the repair stage without a wire (open) | T9, SO13 |
| Top static IR drop                       | at most 2.5%         | 1.26% VDD, 1.36% VSS          | SO13    |
| Top DRC (kit deck, sampled windows)      | clean                | pass, no marker on 638 of 3,186 windows | SO13 |
| Top LVS                                  | clean                | 2 opens, the nets above (open) | SO13   |
| Top clocks: port skew, clock-pin slew    | 47.2 ps, 60 ps at TT | port skew passes; 1 pin at 62.0 ps (open) | SO13 |
| Top slew, SS                             | 0.32 ns              | pass                          | SO13    |
| Top power, workload at 943 ps            | reported             | 400.3 mW                      | SO13    |
| Top die area (bounding box)              | at most 315,000 um2  | 314,476 um2 (539.1 x 583.3 um) | T7, SO8 |
| Late budgets on the routed base          | 490 ps / 450 ps      | ingress -107.3 ps, ingress_ready -8.9 ps, egress_ready -108.3 ps at SS (open); the late change's port paths -0.5 ps before its detailed route on T7 | LB3, E3 |
| Flat timing, both netlists               | 943 ps               | setup -4.0 ps SS; hold -20.0 ps SS, -19.1 ps FF, func and shift, on T9 and S4c (open) | FT3 |
| Scan flush of the routed netlists        | every chain          | 36 chains, 101,512 registers, pass | SF4 |
| Four-state reset run, routed netlists    | no unknown output    | pass                          | X4      |
| `slice_tile_cycles`                      | at most 2,200        | 2,088                         | SO7     |
| Testbench                                | pass                 | 10 runs at the slice, 12 at the top, pass | SO7, SO8 |
| Coverage, lines and branches             | 90%                  | 100% and 100%, 354 unreachable table entries excluded | SO7, SO8 |
| Mutants, slice                           | 26/30, 14/20         | 28/30, 20/20                  | SO7     |
| Mutants, top                             | 26/30, 14/20         | 23/30 (open), 17/20           | SO8     |
| SLVT share of cells                      | at most 35%          | 142 of 33,664 top cells       | M5      |
| Channels between slice columns           | at most 12 um        | 11.8 um                       | M4      |

## Hand-off

`make handoff` builds the views of the slice and of both top revisions into
`build/handoff/<design>/`: GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF at each corner and SDC for `func` and `shift`
(`doc/integration.rst`, section 7, lists each view with its target).
`make handoff-check` reads every view back. The slice's views were built
from the routed database of S4c and read back without errors (run V2);
those of the base top were last built from T7 (run V1). The late-change revision has no routed
database yet, so it has no views. The integration notes
(`doc/integration.rst`) give ports, budgets in both revisions, outline,
pins, supply grid, bumps, scan chains and SRAM models. The late change is
`make top-eco` (`flow/eco.mk`), with its cell count, clock-tree comparison
and equivalence proof as make targets and its sign-off configuration in
`signoff/bcenc_top_eco.toml`.

## What is closed and what is open

Closed at this revision: the slice, SIGNOFF PASS in every check (run
SO11 on the layout of S4c); the top's global route without overflow
(T9), its placement, grid, IR drop, DRC on the sampled windows, levels,
port-register skew, slew, hold in func at every corner, constraints in
both modes, crossings, equivalence, rtl, bench, coverage, power and
gate-level simulation (SO13), the scan flush and four-state reset run of
the routed netlists of T8 (SF4, X4) and its own layout figures (M5).

Open, with every miss also in `signoff/pending`:

- Top timing (SO13 on T9): setup -12.7 ps at 2 endpoints (a slice
  `tile_data` input at the end of a long net, whose slow edge the slice's
  view times with 163 ps of setup, and merge node 0); hold in shift
  -30.8 ps at SS from `scan_in[33]` into an egress register, which no
  repair stage saw, since they repair hold under the functional
  constraints. The repair stage now repairs setup at SS on the routed
  parasitics and gives the scan inputs their shift-mode arrival; neither
  has run in a finished stage yet.
- Top wiring: two nets between repeaters of T9's repair stage have no
  wire (routing, LVS and parasitics fail on them). They were made before
  the stage's incremental global route and had no route guide. The stage
  now routes the whole top globally before its detailed route and stops
  on any net without a wire.
- Top clock-pin slew: one pin at 62.0 ps against 60 ps at TT, on a zone
  leaf that the repair stage upsized from BUFx12 to BUFx12f.
- Flat timing (FT3 on T9): setup -4.0 ps; hold -20.0 ps from slice 5's
  outputs into merge node 1, which the top times through the slice's view.
- Late change: on the routed base T9, the enables of the two port clock
  gates miss 490 and 450 ps by 107.3 and 108.3 ps and `ingress_ready` by
  8.9 ps (run LB3). The late change takes the base's hold buffers off the
  `egress_ready` stem and repairs the port paths to -0.5 ps ahead of its
  detailed route (run E3 on T7); it now routes every signal net again and
  keeps the clock wires, and no run of it has finished its route, so
  `bcenc_top_eco` has no sign-off run.
- Top mutants: 23 of 30 over all modules against 26; the seven survivors
  change no port in any sequence found (run SO8, F11).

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
