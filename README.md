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
| Top setup, sign-off, SS                  | 943 ps               | -22.3 ps at 5 of 19,448 endpoints (open) | SO12 |
| Top hold, sign-off, func                 | 8 ps uncertainty     | -27.5 ps SS, -18.0 ps FF (open) | SO12  |
| Top hold, sign-off, shift                | 8 ps uncertainty     | -27.5 ps SS, event counters to the register file (open) | SO12 |
| Top global route                         | no overflow          | none; +2.0 ps setup, +4.0 ps hold after repair | T8 |
| Top detailed route                       | no marker            | none                          | T8, SO12 |
| Top static IR drop                       | at most 2.5%         | pass (1.24% VDD, 1.34% VSS on T7)           | SO12, SO8 |
| Top DRC (kit deck, sampled windows)      | clean                | pass, no marker on 638 of 3,186 windows                       | SO12    |
| Top LVS                                  | clean                | pass                          | SO12    |
| Top clocks: port skew, clock-pin slew    | 47.2 ps, 60 ps at TT | port skew passes; 7 pins over, worst 103.6 ps (open) | SO12 |
| Top slew, SS                             | 0.32 ns              | 9 pins over (open)            | SO12    |
| Top power, workload at 943 ps            | reported             | 400.3 mW                     | SO12    |
| Top die area (bounding box)              | at most 315,000 um2  | 314,476 um2 (539.1 x 583.3 um) | T7, SO8 |
| Late budgets on the routed base          | 490 ps / 450 ps      | ingress -68.3 ps, ingress_ready +2.4 ps, egress_ready -114.6 ps at SS (open); the late change's port paths -0.5 ps before its detailed route | LB2, E3 |
| Flat timing, both netlists               | 943 ps               | setup -28.5 ps SS; hold -36.8 ps (func, SS) to -110.8 ps (shift, SS) on T7 and S3 (open; not run on T8) | FT2 |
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
`make handoff-check` reads every view back. The views of the slice and the
base top were built from the routed databases of runs S3 and T7 and read
back without errors (run V1). The late-change revision has no routed
database yet, so it has no views. The integration notes
(`doc/integration.rst`) give ports, budgets in both revisions, outline,
pins, supply grid, bumps, scan chains and SRAM models. The late change is
`make top-eco` (`flow/eco.mk`), with its cell count, clock-tree comparison
and equivalence proof as make targets and its sign-off configuration in
`signoff/bcenc_top_eco.toml`.

## What is closed and what is open

Closed at this revision: the slice, SIGNOFF PASS in every check (run
SO11 on the layout of S4c); the top's global route without overflow and a
detailed route to zero markers (T8), its placement, grid, IR drop, DRC on
the sampled windows, LVS, routing, levels, port-register skew, constraints in both modes, crossings,
equivalence, rtl, bench, coverage, power and gate-level simulation (SO12),
the scan flush and four-state reset run of the routed netlists (SF4, X4)
and its own layout figures (M5).

Open, with every miss also in `signoff/pending`:

- Top timing (SO12 on T8): setup -22.3 ps at 5 endpoints (the far ingress
  stage into slice 6, merge node 0's outputs); hold -27.5 ps at SS and
  -18.0 ps at FF from the event counters on `core_clk` into the register
  file on `ctrl_clk`, whose trees share no path; 9 pins over the slew
  limit, seven of them far-ingress inverters driving two slices. The last
  repair stage (29 hold buffers at FF, one leaf buffer upsized) stopped in
  its detailed route on a pin without access (DRT-1231), so T8's final
  database lacks it. The stage now routes the nets of the cells beside each
  changed cell again and retries on that error; that version had not
  finished a run when this revision was written. It repairs hold at FF
  alone, and the SS misses between the two clocks need an SS pass as well.
  Flat timing was last run on T7 (FT2) and misses by the same kinds of path.
- Top clock-pin slew: 7 pins over 60 ps at TT, worst 103.6 ps, on the
  first leaf buffer of the dealer's port clock gate (21 registers), which
  the tree stage now lays one buffer deep for the late budgets.
- Late change: on the routed base T8, the enables of the two port clock
  gates miss 490 and 450 ps by 68.3 and 114.6 ps (run LB2), and
  `ingress_ready` passes. The late change takes the base's hold buffers off
  the `egress_ready` stem and repairs the port paths to -0.5 ps ahead of
  its detailed route (run E3 on T7); no run of it has finished its route,
  so `bcenc_top_eco` has no sign-off run.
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
