# Jeonju-DSC

Jeonju-DSC is the pruned depthwise-separable convolution engine of a camera SoC's NPU. One pass runs a 3x3 depthwise and a 1x1 pointwise layer on signed INT8 data, up to 128 input and 64 output channels, skipping dead channels and skipped pixels. It is one flat block, `dsc` (top module `dsc_top`), in SystemVerilog for ASAP7 at 1.1 GHz (909 ps), with seven SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); integration notes are in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![final layout of run 020](runs/pictures/routed-020.png)

The flow runs from synthesis to GDS. The first full sign-off run on the routed GDS (run 013) failed LVS, hold, slew and routing, and every other check passed or had nothing to judge (24 passed). Runs 015 and 018 moved every power strap onto a routing track, fixed the pin map and spaced the row buffers, and run 018's detailed route converged to no marker by itself. Run 020 is the first with the ECO stage finished: after repair on the extracted wires it reroutes every signal net from its guides, and that route converged to no marker in seven passes. On run 020's final database, sign-off's slack and electrical groups passed at SS, TT and FF in both modes, and LVS, DRC, IR drop and the routing check passed; the function groups and a full recorded run have not yet run on it, R14's check misses setup by 5.1 ps, so the block is not signed off (see run 020's record).

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| setup at SS, func | 909 ps, slack >= 0 | +7.9 ps | run 020 (sign-off) |
| setup at FF, func | slack >= 0 | +154.6 ps (+105.4 ps at TT) | run 020 |
| hold at SS and FF, func | >= 0 | +37.3 ps at SS, +24.4 ps at TT, +5.7 ps at FF | run 020 |
| shift at 10 ns | setup and hold >= 0 | setup +4,513 ps at SS, +4,696 ps at FF; hold as in func | run 020 |
| throughput (workload) | >= 90% of the bound | 98.3% | run 013 (bench `case=workload`) |
| bench, gatesim | every run passes | 12 of 12 on the RTL; 24 of 24 on the synthesized and final netlists | run 013 |
| coverage | 90% lines and branches | 99.1% lines, 99.1% branches | run 013 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run 013 |
| equivalence, RTL match | proved | passed | run 013 |
| cells | planned about 100,000 | 111,588 synthesized; 109,576 placed, without taps and fill | runs 008, 020 |
| utilization | 53% at the start | 52.98% at the start, 53.72% routed | runs 008, 020 |
| outline | 1.4:1, die at most 42,066 um2 | 242.676 x 173.340 um die (42,065.5 um2), frozen | run 008 |
| scan | eight balanced chains | 8 chains of 1,392 or 1,393 flops; shift passes through all eight on the routed netlist | run 020 |
| reserved M7 tracks | no shape of the block | 0 on the routed database | run 020 |
| Vt mix | SLVT <= 28%, RVT >= 30% | 15.18% SLVT, 7.75% LVT, 77.07% RVT on the final database; 1.04% SLVT, 7.96% LVT, 91.00% RVT after the Vt stage | run 020 |
| leakage at TT | reported | 186.9 uW of cells (SLVT 165.9) on the final database, 34.4 uW after the Vt stage; 902.3 uW of macros (estimate) | run 020 |
| clock insertion, skew | reported; spread about 60 ps at SS | 253.8 to 358.8 ps at SS (mean 324.9), global skew 105.0 ps with OCV, late spread 62.7 ps (extracted, routed) | run 020 |
| static IR drop | 2% per rail | 0.83% VDD, 0.99% VSS | run 020 |
| DRC | clean | passed, 90 of 450 windows (every rule; 2 markers of V7.M7.EN.1 at M7 strap ends in run 018 before the strap-end patch) | run 020 |
| LVS | clean | passed | run 020 |
| slew | Liberty limits | 0 pins over; worst 0.302 ns at FF against 0.32 | run 020 |
| routing | no marker, open or short | passed: 0 opens of 110,487 signal nets, 0 shorts, 0 rule violations; router 0 markers after 7 passes of the ECO stage's route | run 020 |
| power (workload) | reported | 88.9 mW | run 018, before the ECO |

Layout and sign-off figures come from the run records in [runs/](runs/). Each figure names its run; run 013 is the last full sign-off run. CI took 27 min 24 s on a clean clone of commit b25c4dc at six cores (flow through global placement, flow beside the sign-off runs), on a machine that was running another flow at the same time, and 25 min 12 s in the project's CI on commit cff6016. It took 38 min 30 s when CI ran the whole place stage.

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

Closed: the specification and interface, the reference model and its cases, the full-size RTL of every unit (frozen), the self-checking testbench, the constraints of both modes, and the flow from synthesis to GDS: floorplan with a fixed pin map, scan replacement, a power grid with every strap on a routing track, placement, scan stitching into eight chains, the clock tree with the SRAM clocks on the register tree, global routing with repair, detailed routing without a pass limit, the ECO stage on extracted parasitics, which reroutes every signal net after repair and extends the VSS M7 strap ends past their V7 cuts (part of `make final`), fill and streaming. The Vt stage `dsc_vt` has its own sign-off configuration (signoff/dsc_vt.toml), and `make signoff` runs both levels with the project's own checks, R14's bus-loaded timing among them. `make views` writes every hand-off view, including the bus-loaded SPEF and Liberty. Coverage runs in CI, and the floorplan check in CI traces the scan chains and holds every port to the pin map.

Open:
- Run 020's final database has passed sign-off's slack, electrical and LVS groups and the project's scan shift, M7 reservation, utilization and clock reports (R14's bus-loaded timing fails, below); DRC of its GDS passed in 90 of 450 windows, and IR drop (0.83% and 0.99%) and the routing check passed; the other sign-off groups (function, power and the rest) have not run on it, so `make signoff` with `--record` on it is the next step. The router's markers and hold and slew at all three corners, which run 013 missed, are closed on it.
- `signoff run signoff/dsc_vt.toml` has not run in full. On run 020's Vt database its frozen group passed all 16 items (see run 020's record for the rest of the groups that ran).
- R14 (timing with buses on every reserved M7 track, scripts/reserved_track_timing.sh) fails on run 020's final database: hold is met in every case (worst +3.4 ps at FF with buses switching against late and with early paths), but setup at SS misses by 5.1 ps (TNS -20.8 ps) in that split case, on the design's worst path (the group stage into the requantizer's scale registers through a 66 fF net), which loses 9.8 ps to the buses. The ECO stage's repair kept a 12 ps setup margin on run 018's wires, and the reroute of every net took it to +4.7 ps on this script's extraction (+7.9 ps at sign-off).
- Register clock insertion spreads by 62.7 ps at SS on the routed wires (late arrivals), against the aim of about 60 ps, and by 101.9 ps on the clock-tree stage's estimate. The requantizer's gated branch (2,891 registers, six levels) and the coarse balance between gated branches set it (run 018's record).
- The hand-off Liberty models failed the port-timing check (scripts/check_port_timing.tcl) by 19 to 38 ps in run 017, because `write_timing_model` leaves out the OCV derates. Each corner now has a late and an early model that carry the block's derates (flow/model_ocv.py, see the integration notes); on a placed-only trial of run 018's clock-tree database the SS check compared 490 figures with a worst difference of 0.00 ps, where the models before the change missed 40 figures by up to 16.2 ps. At the constraints' load the output figures agree by construction, so the check does not test the tables' slope at other loads. The views have not been written from a final database yet.
- CI takes 25 to 27.5 minutes on a clean clone (25 min 12 s on commit cff6016), against the 20 that it aims at. Synthesis (about 12 minutes, ABC on one core) sets most of it.
- Release 1.0 waits for both levels' full sign-off runs.

Known weaknesses:
- The kept prefix adders cost about 12,500 cells.
- Four mutants survive, none of which changes a port in any cycle or, for one, more than the latency of the first tile request (see the test plan in the specification).

## Use

Tools the project needs: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and jq. The congestion probe (scripts/congestion_probe.tcl, outside CI) also needs ImageMagick for its pictures.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: cases against their generator, model unit tests, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` (coverage held to 90% of lines and branches), the flow through global placement in build/ci with the chains stitched on that placement, the floorplan and scan chain check, and `signoff run --early` on the globally placed database. `.ci/run` installs what is missing and runs it as `make -j 5 -k ci NUM_CORES=4 SIGNOFF_CORES=4`, with the flow beside the sign-off runs |
| `make bench` | the twelve bench runs in Verilator, outside sign-off |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement; each stage restarts only when its inputs change |
| `make final` | the stages after placement: scan stitching, clock tree, global and detailed route, the ECO stage, fill, GDS and the routed picture |
| `make signoff` | rebuilds the design to GDS and through the Vt stage, runs `signoff run` on `signoff/dsc.toml` and `signoff/dsc_vt.toml` in full and the project's own checks (scan shift through every chain, four-state reset, utilization, clock insertion and skew, reserved M7 tracks, R14's bus-loaded timing, Vt mix, leakage at TT); fails when any of them fails |
| `make views` | hand-off views of the Vt stage's database in build/views: GDS, LEF with the reserved M7 tracks open, Liberty (a late and an early model) and SPEF at SS and FF, scan netlist, the SDC of each mode, and the bus-loaded SPEF and Liberty |
| `make port-timing` | the hand-off models' port timing against the block's own at SS and FF |
| `make eco` | the ECO stage on the detailed route: repair on extracted parasitics, then every signal net rerouted from its guides |
| `make vt` | the Vt stage on the final database |
| `make cases` | writes tests/cases from model/gen_cases.py |

Build output goes to build/, which is never committed.
