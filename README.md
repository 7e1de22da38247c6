# Jeonju-DSC

Jeonju-DSC is the pruned depthwise-separable convolution engine of a camera SoC's NPU. One pass runs a 3x3 depthwise and a 1x1 pointwise layer on signed INT8 data, up to 128 input and 64 output channels, skipping dead channels and skipped pixels. It is one flat block, `dsc` (top module `dsc_top`), in SystemVerilog for ASAP7 at 1.1 GHz (909 ps), with seven SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); integration notes are in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![final layout (run 020's routes, which runs 021 and 023 keep)](runs/pictures/routed-020.png)

The flow runs from synthesis to GDS. The first full sign-off run on the routed GDS (run 013) failed LVS, hold, slew and routing. Runs 015 and 018 moved every power strap onto a routing track, fixed the pin map and spaced the row buffers, and run 018's detailed route converged to no marker by itself. Run 020 finished the ECO stage: after repair on the extracted wires it reroutes every signal net from its guides, and that route converged to no marker in seven passes. Runs 021 and 023 added a Vt repair stage after it, which changes cells only to twins of another flavour, so that no wire moves: it pulls in the clock of the registers on port paths that lie far from the mean clock arrival, and repairs setup with buses on the reserved M7 tracks (R14). Run 023 (commit f575e92) is the last run signed off on both levels: `signoff run signoff/dsc.toml --record` gave SIGNOFF OPEN with 27 groups passed and one item left, the clock slew at TT (67.8 ps against 60 on 32 register clock pins of lane 12), and on the Vt stage's database (1.17% SLVT, cell leakage at TT 35.7 uW from 187.4) `signoff run signoff/dsc_vt.toml --record` gave SIGNOFF OPEN with the same item. Run 024 (commit 0400a85) moved the far leaf buffers to their registers in the clock-tree stage and reran the flow from the tree: on its final database sign-off found the clock slew passing, and one new miss, 20 scan-enable pins over the 0.32 ns slew limit at FF (worst 0.3364 ns), listed in signoff/pending with its cause. Run 024's databases were lost with its machine before the Vt level was signed off, so the committed flow has no complete final database yet; run 025 rebuilt it from synthesis to the detailed route (0 markers) and stopped before the ECO stage. The block is therefore not signed off, and release 1.0 has not been made.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| setup at SS, func | 909 ps, slack >= 0 | +21.4 ps | run 023 (sign-off) |
| setup at FF, func | slack >= 0 | +158.3 ps (+113.2 ps at TT) | run 023 |
| hold at SS and FF, func | >= 0 | +37.4 ps at SS, +24.4 ps at TT, +5.7 ps at FF | run 023 |
| shift at 10 ns | setup and hold >= 0 | setup +4,513 ps at SS, +4,697 ps at FF; hold as in func | run 023 |
| setup and hold after the Vt stage (`dsc_vt`) | slack >= 0, SS and FF, both modes | setup +8.7 ps at SS, +158.8 ps at FF; hold +37.0 ps at SS, +9.2 ps at FF; shift as in func | run 023 (sign-off) |
| R14: buses on every reserved M7 track | setup and hold >= 0 in every switching case, SS and FF | worst setup +13.3 ps at SS (split case; +20.0 without buses), worst hold +3.4 ps at FF (split case) on the final database; +8.1 ps and +6.9 ps after the Vt stage | run 023 (scripts/reserved_track_timing.sh) |
| throughput (workload) | >= 90% of the bound | 98.3% | run 023 (bench `case=workload`) |
| bench, gatesim | every run passes | 15 of 15 items on the RTL; 24 of 24 on the synthesized and final netlists | run 023 |
| coverage | 90% lines and branches | 99.1% lines, 99.1% branches | run 013 (sign-off's coverage group passed again in run 023) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run 013 (sign-off's mutants group passed again in run 023) |
| equivalence, RTL match | proved | passed | run 023 |
| cells | planned about 100,000 | 111,588 synthesized; 109,576 placed, without taps and fill | runs 008, 023 |
| utilization | 53% at the start | 52.98% at the start, 53.72% routed | runs 008, 023 |
| outline | 1.4:1, die at most 42,066 um2 | 242.676 x 173.340 um die (42,065.5 um2), frozen | run 008, goal passed in run 023 |
| scan | eight balanced chains | 8 chains of 1,392 or 1,393 flops; shift passes through all eight on the routed netlist | run 023 |
| reserved M7 tracks | no shape of the block | 0 on the final and on the Vt database | run 023 |
| Vt mix | SLVT <= 28%, RVT >= 30% | 15.22% SLVT, 7.74% LVT, 77.03% RVT on the final database; 1.17% SLVT, 7.73% LVT, 91.10% RVT after the Vt stage | run 023 |
| leakage at TT | reported | 187.4 uW of cells (SLVT 166.4) on the final database, 35.7 uW after the Vt stage; 902.3 uW of macros (estimate) | run 023 |
| clock insertion, skew | reported; spread about 60 ps at SS | 253.8 to 358.8 ps at SS (mean 324.9), global skew 105.0 ps with OCV, late spread 62.7 ps (extracted, routed) | run 023 |
| clock slew at TT | 60 ps at register clock pins | passed (leaf buffers centred on their registers in the clock-tree stage); 67.8 ps in runs 021 and 023 | run 024 (sign-off, `dsc`) |
| registers at ports | within 5% of the period of the mean clock arrival | 41.8 ps at FF, 35.6 at TT, 29.1 at SS against 45.45 (46.2 ps at FF in run 021) | run 023 |
| static IR drop | 2% per rail | 0.83% VDD, 0.99% VSS | run 023 |
| DRC | clean | passed, 90 of 450 windows | run 023 |
| LVS | clean | passed | run 023 |
| slew | Liberty limits | 20 scan-enable pins over at FF, worst 0.3364 ns against 0.32: open (run 024); 0 over, worst 0.302 ns, in run 023 | runs 023, 024 |
| routing | no marker, open or short | passed: 0 opens of 110,487 signal nets, 0 shorts, 0 rule violations; router 0 markers after 7 passes of the ECO stage's route | runs 020, 023 |
| power (workload) | reported | 89.0 mW | run 023 |

Layout and sign-off figures come from the run records in [runs/](runs/); each figure names its run, and run 023 is the last full sign-off run of both levels. runs/signoff.csv holds run 024's `dsc` figures (setup +18.7 ps, hold +4.2 ps) and run 023's `dsc_vt` figures. CI passed in 17 min 16 s in the project's CI on commit 2e29460 (the last landing), within the 20 minutes it aims at.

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

Closed: the specification and interface, the reference model and its cases, the full-size RTL of every unit (frozen), the self-checking testbench, the constraints of both modes, and the flow from synthesis to GDS: floorplan with a fixed pin map, scan replacement, a power grid with every strap on a routing track, placement, scan stitching into eight chains, the clock tree with the SRAM clocks on the register tree, global routing with repair, a repair stage with the route's margins on the global route's estimate, which also extends the VSS M7 strap ends past their V7 cuts, detailed routing without a pass limit, the ECO stage on extracted parasitics, which reroutes every signal net after repair, the Vt repair stage on the extracted route (port register clocks, the drivers of slew misses, hold by RVT swaps, and setup with R14's buses), fill and streaming, all part of `make final`. The Vt stage `dsc_vt` times the same bus-loaded case and has its own sign-off configuration (signoff/dsc_vt.toml), and `make signoff` runs both levels with the project's own checks, R14's bus-loaded timing among them. `make views` writes every hand-off view, including the bus-loaded SPEF and Liberty. Coverage runs in CI, and the floorplan check in CI traces the scan chains and holds every port to the pin map.

Open:
- Slew at FF: 20 scan-enable pins of register tables over 0.32 ns, worst 0.3364 ns (sign-off's electrical group, run 024; listed in signoff/pending for both levels). The ECO stage repairs slew with a 10% margin on the wires before it reroutes every signal net, and these marginal nets come out of the reroute longer (run 022 saw the same). The Vt repair stage now moves the driver of each net with a slew or load miss to SLVT, which moves no wire; a trial on run 025's detailed route cleared 5 misses on two nets with two swaps, and it has not yet run on a final database.
- The committed flow has no complete final database: run 024's was lost with its machine, and run 023's came from the clock-tree stage before the leaf centring.
- Register clock insertion spreads by 62.7 ps at SS on the routed wires (late arrivals), against the aim of about 60 ps. The requantizer's gated branch (2,891 registers, six levels) and the coarse balance between gated branches set it (run 018's record).
- The hand-off Liberty models carry the block's OCV (a late and an early model for each corner, flow/model_ocv.py); `make views` wrote every view from run 023's Vt database (the LEF check passed: 1,265 reserved M7 tracks free, 270 pin shapes clear), and the port-timing check (scripts/check_port_timing.tcl) failed on them on outputs, worst 13.9 ps at SS (`desc_valid`) and 5.8 ps at FF. The cause: on a routed block the model gives each output pin its internal wire capacitance (4.1 fF on `desc_valid`), which a timing tool adds to the load, while each clock-to-output table was anchored at the SDC load alone. Each table is now anchored at the SDC load plus the pin's own capacitance; on run 023's models, rewritten in a trial folder, the check's worst difference fell to 0.01 ps at SS and at FF (490 figures each, commit 9c95b7f). No full run has written the views since. `make views` is now keyed on its inputs like a stage, so `make port-timing` reads the views without writing them again.
- Release 1.0 needs SIGNOFF PASS (or OPEN after three attempts) on both levels from a clean checkout with build/ empty, and `signoff run --release`; neither has run.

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
| `make final` | the stages after placement: scan stitching, clock tree, global route, the repair stage, detailed route, the ECO stage, the Vt repair stage, fill, GDS and the routed picture |
| `make signoff` | rebuilds the design to GDS and through the Vt stage, runs `signoff run` on `signoff/dsc.toml` and `signoff/dsc_vt.toml` in full and the project's own checks (scan shift through every chain, four-state reset, utilization, clock insertion and skew, reserved M7 tracks, R14's bus-loaded timing, Vt mix, leakage at TT), writes the hand-off views from the Vt database and compares their Liberty port timing with the block's own; the parts run three at a time, and the target fails when any of them fails |
| `make views` | hand-off views of the Vt stage's database in build/views: GDS, LEF with the reserved M7 tracks open, Liberty (a late and an early model) and SPEF at SS and FF, scan netlist, the SDC of each mode, and the bus-loaded SPEF and Liberty |
| `make port-timing` | the hand-off models' port timing against the block's own at SS and FF |
| `make repair` | the repair stage on the global route: slew and load with 10% margin, hold with 15 ps, on the global route's parasitics, before the detailed route (`make route`) |
| `make eco` | the ECO stage on the detailed route: repair on extracted parasitics (slew and load with 20% margin, setup 12 ps, hold 15 ps), then every signal net rerouted from its guides |
| `make vt-repair` | the Vt repair stage on the ECO stage's extracted wires: the clock buffers of registers on port paths far from the mean clock arrival, the drivers of slew misses, hold misses, then setup with buses on the reserved M7 tracks, by swaps to twins of another flavour that move no wire |
| `make vt` | the Vt stage on the final database |
| `make cases` | writes tests/cases from model/gen_cases.py |

Build output goes to build/, which is never committed.
