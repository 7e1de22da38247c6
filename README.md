# Jeonju-DSC

Jeonju-DSC is the pruned depthwise-separable convolution engine of a camera SoC's NPU. One pass runs a 3x3 depthwise and a 1x1 pointwise layer on signed INT8 data, up to 128 input and 64 output channels, skipping dead channels and skipped pixels. It is one flat block, `dsc` (top module `dsc_top`), in SystemVerilog for ASAP7 at 1.1 GHz (909 ps), with seven SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); integration notes are in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![routed block](runs/pictures/routed.png)

The flow runs from synthesis to GDS, and the first full sign-off run on the routed GDS (run 013) fails LVS (three shorts at the grid's via stacks), hold (2 endpoints at SS and 5 at FF, at most 4.2 ps) and slew (20 to 25 pins, at most 0.351 ns against 0.32), and routing (the router's markers at the same via stacks), which are listed in signoff/pending. Every other check passed or had nothing to judge (24 passed). The block is not signed off.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| setup at SS, func | 909 ps, slack >= 0 | +19.9 ps | run 013 (sign-off) |
| setup at FF, func | slack >= 0 | +196.8 ps | run 013 |
| hold at SS and FF, func | >= 0 | -4.2 ps at SS (2 endpoints), -1.9 ps at FF (5 endpoints) | run 013 |
| shift at 10 ns | setup and hold >= 0 | setup +4,587 ps at SS, +4,738 ps at FF; hold as in func (the same SI links) | run 013 |
| throughput (workload) | >= 90% of the bound | 98.3% | run 013 (bench `case=workload`) |
| bench, gatesim | every run passes | 12 of 12 on the RTL; 24 of 24 on the synthesized and final netlists | run 013 |
| coverage | 90% lines and branches | 99.1% lines, 99.1% branches | run 013 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run 013 |
| equivalence, RTL match | proved | passed | run 013 |
| cells | planned about 100,000 | 111,588 synthesized; 108,938 placed, without taps and fill | runs 008, 013 |
| utilization | 53% at the start | 52.98% at the start, 53.59% routed | runs 008, 013 |
| outline | 1.4:1 | 242.676 x 173.340 um die, frozen | run 008 |
| scan | eight balanced chains | 8 chains of 1,392 or 1,393 flops; shift passes through all eight on the final netlist | runs 010, 013 |
| reserved M7 tracks | no shape of the block | 0 on the routed database | run 013 |
| Vt mix | SLVT <= 28%, RVT >= 30% | 15.41% SLVT, 8.06% LVT, 76.53% RVT | run 013 |
| leakage at TT | reported | 189.7 uW of cells (SLVT 168.6), 902.3 uW of macros (estimate) | run 013 |
| clock insertion, skew | reported | 226 to 375 ps at SS, 136 to 222 ps at FF (extracted) | run 013 |
| static IR drop | 2% per rail | 0.87% VDD, 0.90% VSS | run 013 |
| DRC | clean | passed (90 of 450 windows) | run 013 |
| LVS | clean | 3 shorts | run 013 |
| slew | Liberty limits | 20 pins at SS over 0.32 ns | run 013 |
| routing | no marker, open or short | 73 M6 shorts and 50 traced shorts at the grid's via stacks | run 013 |
| power (workload) | reported | 88.69 mW | run 013 |

Layout and sign-off figures come from the run records in [runs/](runs/); the CI figures from `make ci` on a clean clone (run 009, repeated on commit b0494e8 in about 42 minutes while a detailed route shared the machine).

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

Closed: the specification and interface, the reference model and its cases, the full-size RTL of every unit (frozen), the self-checking testbench, the constraints of both modes, and the flow from synthesis to GDS: floorplan, scan replacement, power grid, placement, scan stitching into eight chains, the clock tree with the SRAM clocks on the register tree, global routing with repair, detailed routing, fill and streaming. `make signoff` runs the full sign-off and the project's own checks, and the first full run (run 013) judged every check in both modes. Coverage runs in CI, and the floorplan check in CI also traces the scan chains.

Open: the router's 177 markers at the grid's via stacks and the three LVS shorts they make, the hold and slew misses, the ECO stage on the routed database (written, not yet run), the Vt stage, the hand-off views on the final database (run so far only as a trial on the clock-tree database), and review finding R14 (timing with buses on the reserved M7 tracks: setup holds, hold misses, run 014).

Known weaknesses:
- The grid's via stacks from the M2 rails to the M7 straps put an M6 pad on every row at each strap column, off the M6 tracks. They leave about 170 router markers that the router does not clear, and three LVS shorts (runs 012, 013).
- The detailed route stops after five passes, so its remaining markers reach the GDS.
- The tree builder puts up to six levels below each clock gate, so the gates' own clock pins see less insertion than the registers, and register insertion spreads by 149 ps at SS on the routed database (run 013).
- The flow's fast-corner Liberty list also reads the kit's second fast SIMPLE RVT file. Sign-off reads its own Liberty.
- The stitcher recognizes the reset stage through at most two buffers or inverters, and the reset stage of this netlist lies three cells from `rst_n`. It sits at position 24 of chain 4, and the floorplan check, which follows any number of buffers, finds no chain ending on it.
- The kept prefix adders cost about 12,500 cells.
- Four mutants survive, none of which changes a port in any cycle or, for one, more than the latency of the first tile request (see the test plan in the specification).
- CI takes about 35 to 42 minutes against the 20 that it aims at.

## Use

Tools the project needs: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and jq. The congestion probe (scripts/congestion_probe.tcl, outside CI) also needs ImageMagick for its pictures.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: cases against their generator, model unit tests, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` (coverage held to 90% of lines and branches), the flow through scan stitching with the floorplan and scan chain check, and `signoff run --early` on the placed database. `.ci/run` installs what is missing and runs it as `make -j 5 -k ci NUM_CORES=4 SIGNOFF_CORES=2`, with the flow beside the sign-off runs on six cores |
| `make bench` | the twelve bench runs in Verilator, outside sign-off |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement; each stage restarts only when its inputs change |
| `make final` | the stages after placement: scan stitching, clock tree, global and detailed route, fill, GDS and the routed picture |
| `make signoff` | rebuilds the design to GDS, runs `signoff run signoff/dsc.toml` in full and the project's own checks (scan shift through every chain, four-state reset, utilization, clock insertion and skew, reserved M7 tracks, Vt mix, leakage at TT); fails when any of them fails |
| `make views` | hand-off views in build/views: GDS, LEF with the reserved M7 tracks open, Liberty at SS and FF, scan netlist, SPEF and SDC |
| `make eco` | the ECO stage on the detailed route: repair on extracted parasitics and reroute of the changed nets (not yet part of `make final`) |
| `make cases` | writes tests/cases from model/gen_cases.py |

Build output goes to build/, which is never committed.
