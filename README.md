# Kingussie-MBE

Kingussie-MBE is the mip generator and BC1/BC3 block encoder of a game
console's copy engine, implemented in ASAP7 at 1.06 GHz (943 ps). It takes
32x32 RGBA8 tiles on a 128-bit valid/ready link, builds mip levels 1 to 5 of
every tile in linear space, encodes all 87 blocks of the six levels and
returns them, tagged with level and block number, on a second 128-bit link.
Eight hardened encoder slices (`bcenc_slice`) sit under a top level
(`bcenc_top`) that deals tiles round-robin, merges the encoded blocks and
holds the AXI4-Lite registers.

![Placed slice](runs/pictures/bcenc_slice_place.png)

The block is not signed off. This revision carries the full-size RTL, its
testbench and reference model, the constraints by mode and the team's own flow
through placement at both levels.

## Targets and results

The table below gives each target of the specification against the latest
measurement, with the run that made it. Runs are recorded in `runs/`.

| Target                                   | Specification        | Measured                      | Run     |
|------------------------------------------|----------------------|-------------------------------|---------|
| Core clock at SS, 0.63 V, 100 C, OCV     | 943 ps               | slice +62.5 ps after placement, ideal clock | S1 |
| Top, after placement                     | 943 ps / 1,886 ps    | -75.9 ps `core_clk`, +512 ps `ctrl_clk`, ideal clock | T2 |
| Hold, FF corner                          | 8 ps uncertainty     | not run                       |         |
| `slice_tile_cycles`                      | at most 2,200        | 2,088                         | F1      |
| Testbench, nine runs                     | pass                 | pass                          | F6      |
| Mutants, slice                           | 26/30, 14/20         | pass                          | F7      |
| Mutants, top                             | 26/30, 14/20         | 22/30, 14/20 (open)           | F6      |
| Slice cells (planned 27,000, ceiling 54,000) | estimate         | 48,991 without scan ties      | S1      |
| Top cells (planned 12,000, ceiling 24,000)   | estimate         | 20,203 after synthesis, without scan ties | T1 |
| Slice utilization at start               | 52%                  | 51.9%                         | S1      |
| Channels between slice columns           | at most 12 um        | 11.7 um                       | T1      |
| SLVT share of cells                      | at most 35%          | 0% after placement            | S1      |
| Static IR drop per rail                  | 3% (0.5% + 2.5%)     | not run                       |         |
| Ingress / egress budget                  | 330 ps (490 / 450 after the ECO) | met at 490 / 450 with an ideal clock, +30 ps worst | T2 |
| AXI4-Lite budget                         | 900 ps of 1,886 ps   | not timed with a tree         |         |

`SLICE_COUNT` is 8. The first synthesis measured 48,991 cells a slice
(60,511 with the tie cells that hold the scan pins until stitching) and
18,618 in the top, about 410,000 in all against the estimate of 228,000.
Six slices would come nearest the estimate (about 308,000), but the L outline
that the specification fixes is filled exactly by columns of three, three
and two slices, and only eight slices keep pace with the ingress. The
specification, section 7, gives the figures.

## What is open

- The top misses setup after placement by 75.9 ps on the block credit from
  `egress_output` to the last merge node, across the west column (run T2).
- The top's mutant figure, 22 of 30 against 26, stands in `signoff/pending`.
- Scan chains are not stitched, and no clock tree, routing, GDS, parasitic
  timing, power or IR drop exists yet at either level. Sign-off has been run
  only for lock, design, bench, mutants and the early constraint checks.
- The slice holds about 1.8 times its estimated cells.

## Layout of the repository

| Folder       | Contents                                                            |
|--------------|---------------------------------------------------------------------|
| `rtl/`       | SystemVerilog, one module per file (`common/`, `slice/`, `top/`)    |
| `tb/`        | Top-level testbench and models of the two fakeram7 SRAMs            |
| `model/`     | Bit-exact Python reference model and the generators of test cases   |
| `tests/`     | Generated stimulus and expected blocks (`cases/`)                   |
| `flow/`      | Yosys and OpenROAD scripts per stage, constraints by mode           |
| `signoff/`   | Sign-off configurations, locked limits and the list of open items   |
| `designs/`   | Design descriptions of `bcenc_top` and `bcenc_slice`                |
| `doc/`       | Specification, interface datasheet and design review                |
| `runs/`      | Table of runs and a record of each run that decided something       |

## Tools

The project needs the installed `signoff` command, which is its sign-off.
It also needs Yosys (with `read_slang`), OpenROAD, Verilator, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

The test command, which continuous integration runs, is

    make ci

It runs `signoff` on both levels for the lock, the design description, the
testbench and the mutants, takes the slice through placement, runs
`signoff --early` on both levels and checks the placed slice against its
floorplan targets. On a clean clone with an empty HOME it took 21 min 37 s
(commit 5e81f8a), and the placed slice repeated run S1 exactly (+62.5 ps).

| Target              | Result                                                   |
|---------------------|----------------------------------------------------------|
| `make slice`        | Slice from RTL to a placed database in `build/bcenc_slice/` |
| `make top`          | Top from RTL to a placed database in `build/bcenc_top/`  |
| `make slice-check`  | Floorplan and scan targets of the placed slice            |
| `make cases`        | Regenerates `tests/cases/` from the reference model       |
