# Kingussie-MBE

Kingussie-MBE is the mip generator and BC1/BC3 block encoder of a game
console's copy engine, implemented in ASAP7 at 1.06 GHz (943 ps). It takes
32x32 RGBA8 tiles on a 128-bit valid/ready link, builds mip levels 1 to 5 of
every tile in linear space, encodes all 87 blocks of the six levels and
returns them, tagged with level and block number, on a second 128-bit link.
Eight hardened encoder slices (`bcenc_slice`) sit under a top level
(`bcenc_top`) that deals tiles round-robin, merges the encoded blocks and
holds the AXI4-Lite registers.

![Routed slice](runs/pictures/bcenc_slice_route.png)

![Routed top](runs/pictures/bcenc_top_route.png)

The block is not signed off. Both levels run from RTL to GDS with the
team's own flow, and the sign-off command has judged both in every check.
The top's detailed route stops after two passes with 9,473 router markers,
most of them in the south end of the west column, so its routing, DRC, LVS
and timing checks fail, and its IR drop is over its limit. What is open is listed in `signoff/pending` and
below.

## RTL freeze

The RTL is frozen at this revision. After freeze, an RTL change needs a
reason from a report, a review or a failing test. The outlines measured at
freeze are as follows.

| Item                                 | Value                                        | Run |
|--------------------------------------|----------------------------------------------|-----|
| Slice die, from 52% utilization      | 159.2 x 172.8 um (27,518 um2), core 154.9 x 168.5 um | S2, SO1 |
| Top die                              | 523.2 x 583.3 um, L-shaped with a 161.1 x 224.8 um notch at the north-east (268,924 um2 of L) | T4, M3 |
| Die area of the block                | 0.305 mm2 (bounding box), 0.269 mm2 of L     | T3, M2 |

## Targets and results

The table below gives each target of the specification against the latest
measurement, with the run that made it. Runs are recorded in `runs/`.

| Target                                   | Specification        | Measured                      | Run     |
|------------------------------------------|----------------------|-------------------------------|---------|
| Slice setup, SS, extracted, OCV 5%       | 943 ps               | +19.4 ps, TNS 0               | SO1     |
| Slice hold, FF                           | 8 ps uncertainty     | -0.23 ps at one input (open)  | SO1     |
| Slice DRC (kit deck) and LVS             | clean                | pass, pass                    | SO1     |
| Slice routing check                      | no marker            | one M4 spacing marker (open)  | SO1     |
| Slice static IR drop                     | at most 0.5%         | 0.452% (3.16 mV)              | SO1     |
| Slice power, workload at 943 ps          | reported             | 48.7 mW (30.0 mW SRAMs at 3 mW each plus Liberty) | SO1 |
| Slice clock latency and skew, SS         | reported             | 397 ps, 114 ps                | SO1     |
| Top setup and hold after the tree, SS/FF | 943 ps / 1,886 ps    | -107.1 ps setup (TNS -119.3 ps), +4.2 ps hold, placement parasitics | T4 |
| Top setup and hold at global route       | 943 ps / 1,886 ps    | -88.5 ps setup (TNS -105.6 ps), -59.5 ps hold | T4 |
| Top setup and hold, sign-off             | 943 ps               | -148.4 ps setup at SS (98 endpoints), -41.0 ps hold at FF (617 endpoints) in func (open) | SO3 |
| Top global route overflow                | none                 | none, with a 10% layer reserve | T4     |
| Top detailed route                       | no marker            | 9,473 router markers after two passes (open) | T4 |
| Top static IR drop                       | at most 2.5%         | 5.65% VDD, 5.91% VSS (open)   | SO3     |
| Top DRC (kit deck, 626 sampled windows)  | clean                | 13 of 16 items fail, at the router's markers (open) | SO3 |
| Top power, workload at 943 ps            | reported             | 399.6 mW                      | SO3     |
| Top clock branches                       | balanced             | zones and slices within 29.5 ps of each other (mean, SS); `ctrl_clk` within 14.6 ps of `core_clk` | T4 |
| Top clock latency and skew, routed, SS   | reported             | `core_clk` 937.9 to 1,147.9 ps (skew 209.9 ps) | M3 |
| Flat timing, both netlists, own parasitics | 943 ps             | -148.4 ps setup at SS; hold -94.0 ps (func, SS) to -245.1 ps (shift, SS) (open) | FT1 |
| Scan flush of the routed netlists        | every chain          | 36 chains, 101,512 registers, pass at the top; four chains, pass in the slice | SF2, SF1 |
| Four-state reset run, routed netlists    | no unknown output    | pass                          | X2      |
| `slice_tile_cycles`                      | at most 2,200        | 2,088                         | SO1     |
| Testbench, ten runs                      | pass                 | pass at both levels           | SO1, C1 |
| Coverage, lines and branches             | 90%                  | 100% and 100%, with 354 unreachable table entries excluded | SO1, C1 |
| Mutants, slice                           | 26/30, 14/20         | 28/30, 20/20                  | SO1     |
| Mutants, top                             | 26/30, 14/20         | 23/30 (open)                  | SO3, F10 |
| Slice cells (ceiling 54,000)             | estimate 27,000      | 46,812 logic cells            | SO1     |
| Slice utilization at start               | 52%                  | 51.9%                         | S2      |
| Channels between slice columns           | at most 12 um        | 11.8 um                       | M2      |
| SLVT share of cells                      | at most 35%          | 0.2% of the routed slice (126 of 61,041), 0.3% of the routed top (102 of 32,947) | M1, M3 |

`SLICE_COUNT` is 8. The first synthesis measured 48,991 cells a slice
(60,511 with the tie cells that hold the scan pins until stitching) and
18,618 in the top, about 410,000 in all against the estimate of 228,000.
Six slices would come nearest the estimate (about 308,000), but the L outline
that the specification fixes is filled exactly by columns of three, three
and two slices, and only eight slices keep pace with the ingress. The
specification, section 7, gives the figures.

## What is closed and what is open

Closed at this revision: the slice's setup, DRC, LVS, IR drop, power,
clocks, constraints, crossings, equivalence with its synthesized netlist
and with the RTL, gate-level simulation, coverage and mutants (sign-off
runs SO1, SO2 and SO5), its scan flush on the routed netlist (SF1) and its own
layout figures (M1); the top's scan stitching, clock tree, global route and
GDS (T4), its design, size, placement, grid, equivalence, rtl, crossings,
bench, macros, exceptions, SDC, coverage, power and gate-level checks
(SO3), the scan flush and four-state reset run of the routed netlists (SF2,
X2) and its own layout figures (M3).

Open, with the sign-off misses also in `signoff/pending`:

- The slice's four `scan_out` ports have no buffer after their gates, one
  input misses hold by 0.23 ps at the fast corner, and one M4 spacing
  marker is left where the level1 store sits on the coarse store with no
  gap. Scan stitching now buffers the scan ports, but the routed slice
  predates that change. A scripted ECO that added the buffers and 212 hold
  buffers routed to the same single marker and is not in the flow. The
  floorplan needs a gap between the two stores.
- The top's detailed route stops after two passes with 9,473 router
  markers, two thirds of them in the south end of the west column, where
  the egress stage, the registers and the counters sit in 20 um. The
  routing, DRC, LVS (294 shorts), slew, setup (-148.4 ps) and hold
  (-41.0 ps at FF) checks fail with it, and so does flat timing. That corner needs more
  room in the floorplan (run T4).
- The top's static IR drop is 5.65% on VDD and 5.91% on VSS against 2.5%,
  worst in the east column (SO3).
- The top's port registers spread 64.1 ps from the mean clock against
  47.2 ps, small zones give clock pins 190 ps of slew at TT, and the slices'
  scan outputs are unconstrained in shift mode because the slice views are
  written with scan_enable held at 0 (SO3).
- The structure check of run SO3 flagged unread AXI4-Lite inputs and the
  constant low response bits, which the specification defines. They are
  now listed with their reasons in `signoff/bcenc_top.toml`, and the check
  passes with them (run SO4), but no full run has judged the top since.
- The top's mutant figure is 23 of 30 against 26. The seven survivors
  change no port.
- The top's levels check fails while the slice's sign-off is open (run
  SO5: 24 checks pass, routing, slack and electrical open).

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
| `doc/`       | Specification, interface datasheet and design review                |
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
floorplan targets. On a clean clone with an empty HOME it took 18 min 19 s
(run C1, commit a8854d4), 23 min 33 s while the top was routing on the
same machine (run C2, commit f3b8448), and 19 min 45 s (run C3, commit
84d57dc).

| Target                   | Result                                                  |
|--------------------------|---------------------------------------------------------|
| `make slice`             | Slice from RTL to `build/bcenc_slice/final.{odb,v,gds}` and its SPEF |
| `make top`               | Top from RTL and the slice's views to `build/bcenc_top/final.gds` |
| `make signoff`           | Both sign-off runs with `--record`, then the own checks below |
| `make flat-timing`       | Flat timing of the top with its eight slices, by mode and corner |
| `make xprop`             | Four-state reset simulation of the top's netlist         |
| `make scan-flush`        | Shift through every scan chain of both levels            |
| `make measure`           | Utilization, channels, pin sides, SLVT share, clock skew and slew |
| `make slice-check`       | Floorplan and scan targets of the placed slice           |
| `make cases`             | Regenerates `tests/cases/` from the reference model      |

Each own check has a `-selftest` target that runs it on a bad input and
passes only if the check fails.
