# Jeonju-DSC

Jeonju-DSC is the pruned depthwise-separable convolution engine of a camera SoC's NPU. One pass runs a 3x3 depthwise and a 1x1 pointwise layer on signed INT8 data, up to 128 input and 64 output channels, skipping dead channels and skipped pixels. It is one flat block, `dsc` (top module `dsc_top`), in SystemVerilog for ASAP7 at 1.1 GHz (909 ps), with seven SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); integration notes are in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![placed block](runs/pictures/placed.png)

The flow runs from synthesis to GDS. The block is placed, scan-stitched, clock-tree built and globally routed with no overflow; its detailed route and the full sign-off run are the open steps of the first full pass.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| clock at SS | 909 ps, setup slack >= 0 | WNS -1.8 ps, TNS -1.8 ps after repair on global-route parasitics | run 011 |
| hold at SS and FF | >= 0 | -7.0 ps after global route (+6.5 ps after the clock tree, placement parasitics) | runs 010, 011 |
| throughput (workload) | >= 90% of the bound | 98.3% | bench `case=workload` |
| bench | every run passes | 12 of 12 | `signoff run --only lock,design,bench` |
| coverage | 90% lines and branches | 99.1% lines, 99.1% branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff run --only mutants` |
| cells | planned about 100,000 | 111,588 synthesized; 108,633 placed after the clock tree and repair | runs 008, 010 |
| utilization | 53% at the start | 52.98% | run 008 |
| outline | 1.4:1 | 242.676 x 173.340 um die, frozen | run 008 |
| scan | eight balanced chains | 8 chains of 1,392 or 1,393 flops; shift passes through all eight | run 010, scripts/scan_shift.sh |
| reserved M7 tracks | no shape of the block | floorplan check passes on the stitched database | run 010 |
| Vt mix | SLVT <= 28%, RVT >= 30% | 15.3% SLVT, 8.0% LVT, 76.7% RVT after the clock tree | run 010 |
| global route | no overflow | 0 on every layer | run 011 |
| static IR drop | 2% per rail | not run | |
| DRC, LVS | clean | not run | |

Layout figures come from the run records in [runs/](runs/); bench, coverage and mutants figures from `make ci` on a clean clone (run 009, repeated on commit b0494e8 in about 42 minutes while a detailed route shared the machine).

## RTL freeze

The RTL is frozen at commit 7de68dc. The runs after it called for no RTL change, and the review findings are covered by tests (see the design review). After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. The frozen figures, from the synthesized netlist of run 008:

| Item | Value |
| --- | --- |
| standard cells, synthesized | 13,206 um2 (14,170.4 um2 with flops counted as scan flops) |
| macros | 7,174.0 um2 |
| core at 53% utilization | 238.356 x 169.020 um (40,286.9 um2, 52.98% after rounding) |
| die at 1.4:1 | 242.676 x 173.340 um, 42,065.5 um2 |
| west column | the three row buffers (42.0 um tall each) stack in it, 126 um of the 169.020 um core height |

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases, the full-size RTL of every unit (frozen), the self-checking testbench (all twelve runs pass on the RTL, bit-exact), the constraints of both modes, and the flow through global routing: floorplan, scan replacement, power grid, placement, scan stitching into eight chains, the clock tree with the SRAM clocks on the register tree, and global routing with repair. Detailed routing, fill, GDS streaming, the ECO stage, the hand-off views and `make signoff` are written. Coverage runs in CI, and the floorplan check in CI also traces the scan chains. `signoff run --early` passes on the placed database.

Open: the detailed route (its first attempt was stopped, see run 012), the full sign-off run in both modes, IR drop, DRC and LVS, the ECO stage, the Vt stage and the hand-off views on the final database. Review finding R14 (timing with buses on the reserved M7 tracks) needs the routed database.

Known weaknesses:
- The grid's via stacks from the M2 rails to the M7 straps put an M6 pad on every row at each strap column, off the M6 tracks. They left about 170 router markers that the router could not clear (run 012).
- The tree builder puts up to six levels below each clock gate, so the gates' own clock pins see about 250 ps less insertion than the registers, and register insertion spreads from 389 to 664 ps at SS (run 010).
- The flow's fast-corner Liberty list also reads the kit's second fast SIMPLE RVT file. Sign-off reads its own Liberty.
- The stitcher recognizes the reset stage through at most two buffers or inverters, and the reset stage of this netlist lies three cells from `rst_n`. It sits at position 24 of chain 4, and the floorplan check, which follows any number of buffers, finds no chain ending on it.
- The kept prefix adders cost about 12,500 cells.
- Four mutants survive, none of which changes a port in any cycle or, for one, more than the latency of the first tile request (see the test plan in the specification).
- CI takes about 35 to 42 minutes against the 20 that it aims at.

## Use

Tools the project needs: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and jq. The congestion probe (scripts/congestion_probe.tcl, outside CI) also needs ImageMagick for its pictures.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: cases against their generator, model unit tests, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` (coverage held to 90% of lines and branches), the flow through scan stitching with the floorplan and scan chain check, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs in Verilator, outside sign-off |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement; each stage restarts only when its inputs change |
| `make final` | the stages after placement: scan stitching, clock tree, global and detailed route, fill, GDS and the routed picture |
| `make signoff` | rebuilds the design to GDS, runs `signoff run signoff/dsc.toml` in full and the project's own checks (scan shift through every chain, four-state reset, utilization, clock insertion and skew, reserved M7 tracks, Vt mix, leakage at TT); fails when any of them fails |
| `make views` | hand-off views in build/views: GDS, LEF with the reserved M7 tracks open, Liberty at SS and FF, scan netlist, SPEF and SDC |
| `make eco` | the ECO stage on the detailed route: repair on extracted parasitics and reroute of the changed nets (not yet part of `make final`) |
| `make cases` | writes tests/cases from model/gen_cases.py |

Build output goes to build/, which is never committed.
