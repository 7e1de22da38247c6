# Jeonju-DSC

Jeonju-DSC is the pruned depthwise-separable convolution engine of a camera SoC's NPU. One pass runs a 3x3 depthwise and a 1x1 pointwise layer on signed INT8 data, up to 128 input and 64 output channels, skipping dead channels and skipped pixels. It is one flat block, `dsc` (top module `dsc_top`), in SystemVerilog for ASAP7 at 1.1 GHz (909 ps), with seven SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); integration notes are in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![final layout of run 026](runs/pictures/routed-026.png)

The flow runs from synthesis to GDS in stages keyed on their inputs: synthesis, floorplan with a fixed pin map, scan replacement, power grid, placement, scan stitching, a clock tree designed around the placement (clock gates split into regions of at most 40 um, SRAM clock pins in the register tree, a root buffer at the clock pin, branches balanced to one step, scan chains restitched leaf cluster by leaf cluster), global route, a repair stage with the route's margins, detailed route, an ECO stage on the extracted wires that reroutes every signal net, a Vt repair stage whose swaps move no wire, and the final stage. A Vt stage (`dsc_vt`) then recovers leakage on the final database by Vt swaps.

**Release 1.0** is commit 7292491, tagged v1.0. On it, `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** on both levels, `dsc` with 29 groups passed and `dsc_vt` with 30, nothing open or pending, with every part of the target passing: R14's bus-loaded timing on both databases, scan shift through all eight chains, the four-state reset simulation, the reserved M7 tracks, the Vt mix, and the hand-off models' port timing (run 028, 58 min). It judged the databases that run 026 built from an empty build at 14 threads (about 3 h 30 min to the final database) with the flow of commit ae7e5a1, which the later commits leave unchanged: every stage found its inputs unchanged. The release runs of run 027 (commit 83d5dd0) gave the same verdicts and figures. Open: a rebuild of the release from an empty build fails sign-off on the port registers' clock skew (run 030), the register clock spread (92.6 ps at SS against an aim of about 60) and CI's time (over its 20-minute aim); see below.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| setup at SS, func | 909 ps, slack >= 0 | +11.7 ps | run 028 (release), as run 026 |
| setup at FF, func | slack >= 0 | +170.7 ps (+119.3 ps at TT) | run 028 (release), as run 026 |
| hold at SS and FF, func | >= 0 | +36.5 ps at SS, +18.7 ps at TT, +5.1 ps at FF | run 028 (release), as run 026 |
| shift at 10 ns | setup and hold >= 0 | setup +4,520 ps at SS, +4,711 ps at FF; hold as in func | run 028 (release), as run 026 |
| setup and hold after the Vt stage (`dsc_vt`) | slack >= 0, SS and FF, both modes | setup +8.7 ps at SS, +170.9 ps at FF; hold +36.4 ps at SS, +5.0 ps at FF; shift as in func | run 028 (release), as run 026 |
| R14: buses on every reserved M7 track | setup and hold >= 0 in every switching case, SS and FF | worst setup +8.3 ps at SS (split case; +9.9 without buses), worst hold +4.1 ps at FF (split case) on the final database; passed on the Vt database too | run 028 (scripts/reserved_track_timing.sh), as run 026 |
| throughput (workload) | >= 90% of the bound | 98.3% | run 028 (release; bench `case=workload`), as run 026 |
| bench, gatesim | every run passes | 15 of 15 items on the RTL; 24 of 24 on the synthesized and final netlists | run 028 (release), as run 026 |
| coverage | 90% lines and branches | 99.1% lines, 99.1% branches | run 028 (release), as run 026 |
| mutants | 26 of 30, 14 of 20 | 93.3% of all, 90.0% of control mutants | run 028 (release), as run 026 |
| equivalence, RTL match | proved | passed | run 028 (release), as run 026 |
| cells | about 50,000 placed in the requirement; about 100,000 in the plan, corrected for 16 lanes after the first synthesis (see Size) | 111,588 synthesized (13,358.5 um2); 109,878 placed, without taps and fill | runs 002, 008, 026, 028 |
| utilization | 53% at the start | 52.98% at the start, 53.78% routed | runs 008, 026, 028 |
| outline | 1.4:1, die at most 42,066 um2 | 242.676 x 173.340 um die (42,065.5 um2), frozen | run 008; die-area goal passed in runs 026 to 028 |
| scan | eight balanced chains | 8 chains of 1,392 or 1,393 flops; shift passes through all eight on the routed netlist | run 028, as run 026 |
| reserved M7 tracks | no shape of the block | 0 on the final and on the Vt database | run 028, as run 026 |
| Vt mix | SLVT <= 28%, RVT >= 30% | 15.15% SLVT, 7.73% LVT, 77.12% RVT on the final database; 1.09% SLVT, 7.85% LVT, 91.06% RVT after the Vt stage | run 028, as run 026 |
| leakage at TT | reported | 187.1 uW of cells (SLVT 166.1) on the final database, 35.0 uW after the Vt stage; 902.3 uW of macros (estimate) | run 028, as run 026 |
| clock insertion, skew | reported; spread about 60 ps at SS | late arrivals 387.0 to 479.6 ps at SS (mean 431.6), late spread 92.6 ps, global skew 147.0 ps with OCV; 237.7 to 320.8 ps at FF (mean 266.3), late spread 83.1 ps (extracted routed wires, scripts/report_clock.tcl); sign-off: latency 402.2 ps at SS, skew 84.6 ps | run 026's database, scripts/report_clock.tcl in runs 027 and 028; sign-off runs 026 to 028 |
| clock slew at TT | 60 ps at register clock pins | 51.9 ps | run 028 (release), as run 026 |
| registers at ports | within 5% of the period of the mean clock arrival | 42.1 ps against 45.45 (sign-off's port skew); 47.7 ps in a rebuild from an empty build, which failed | run 028 (release), as run 026; run 030 |
| static IR drop | 2% per rail | VDD 0.83% (5.84 mV), VSS 0.77% (5.38 mV) on the final database, which leaves 1.17% to the levels above; VDD 0.83% (5.81 mV), VSS 0.76% (5.35 mV) on the Vt database; VSS read 0.99% (6.91 mV) on run 020's database with the same grid | run 028 (release; sign-off's log of each rail), as run 027; run 020 |
| DRC | clean | passed, 90 of 450 windows | run 028 (release), as run 026 |
| LVS | clean | passed | run 028 (release), as run 026 |
| slew | Liberty limits | passed (0 over at SS and FF); 20 pins over at FF in run 024, before the ECO stage's 20% margin | run 028 (release), as run 026 |
| routing | no marker, open or short | passed: 0 opens, 0 shorts, 0 rule violations; router 0 markers after 6 passes of the ECO stage's route | run 028 (release), as run 026 |
| power (workload) | reported | 89.0 mW (88.1 mW after the Vt stage) | run 028 (release), as run 026 |

Layout and sign-off figures come from the run records in [runs/](runs/); each figure names its run. The summary table runs/runs.csv gives two areas: design_area_um2 is the placer's design area with tap cells and macros (runs 001 to 010), and cell_area_um2 the area of the standard cells without taps, fill and macros (from run 013). Run 026 recorded the sign-off figures of both levels (runs/signoff.csv), and the release runs 027 and 028 gave the same figures on the same databases. The project's CI passed in 1,506 s (25 min 6 s) on the last landing (commit 83d5dd0), over the 20 minutes it aims at.

## RTL freeze

The RTL is frozen at commit 7de68dc. The runs after it called for no RTL change, and the review findings are covered by tests (see the design review). After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. The frozen figures, from the synthesized netlist of run 008:

| Item | Value |
| --- | --- |
| standard cells, synthesized | 13,358.5 um2 (14,170.4 um2 with flops counted as scan flops) |
| macros | 7,174.0 um2 |
| core at 53% utilization | 238.356 x 169.020 um (40,286.9 um2, 52.98% after rounding) |
| die at 1.4:1 | 242.676 x 173.340 um, 42,065.5 um2 |
| west column | the three row buffers (42.0 um tall each) stack in it, 126 um of the 169.020 um core height |

## Size

The requirement estimates about 50,000 placed cells, and the plan first budgeted about 6,000 um2 of cells to match. The requirement accepts 12 to 16 lanes, but the pointwise banks' capacity fixes 16: a bank word holds one pair's weights for eight lanes, a bank has 256 words, and 64 outputs need 64/LANES groups of up to 64 pair words each, so fewer than 16 lanes do not hold a layer's weights (the specification's units section). The first synthesis of the full RTL gave 99,034 cells (run 002), and the plan was corrected to about 100,000: the flops and multipliers of sixteen lanes, two depthwise engines and ten requantization units make most of the difference, and the kept prefix adders most of the later growth (run 008).

By unit, run 026's synthesized netlist against the shares in which the specification's floorplan divides the logic width (control 6,000, depthwise 6,000, each half of the lanes 8,000, and the east band with lanes 8 to 15, the requantizer and the output FIFO 15,000):

| Unit | Plan (cells) | Cells | Flops | Area (um2) |
| --- | --- | --- | --- | --- |
| pointwise lanes (16) | 16,000 | 34,791 | 3,088 | 4,100.5 |
| requantizer (8 units) | 7,000 with the output FIFO | 35,373 | 2,891 | 4,128.6 |
| output FIFO | | 8,579 | 1,489 | 1,041.3 |
| depthwise engines (2) | 6,000 | 19,018 | 916 | 2,237.4 |
| decoder | 6,000 with the walker and tile scheduler | 5,366 | 1,164 | 748.3 |
| walker | | 3,047 | 260 | 352.0 |
| tile scheduler | | 2,230 | 424 | 295.7 |
| memory wrappers (7) | none | 2,853 | 753 | 399.0 |
| top-level registers and logic | none | 331 | 153 | 55.5 |
| all standard cells | 35,000 | 111,588 | 11,138 | 13,358.5 |

`scripts/unit_size.py build/flow/1_synth.v` makes this table from the flat netlist and the kit's Liberty areas. Synthesis names only registers, clock gates and macros after their unit, so every other cell is counted with the unit whose cells read its output. 3,513 of the cells (1,523 in the lanes, 1,436 in the requantizer, 554 in the depthwise engines) are carry and group-propagate nodes of the kept prefix adders whose output nothing reads. Earlier versions of the RTL-freeze table gave 13,206 um2 of standard cells, the synthesized total less the macros' LEF area instead of their Liberty area.

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases, the full-size RTL of every unit (frozen), the self-checking testbench, the constraints of both modes, and the flow from synthesis to GDS: floorplan with a fixed pin map, scan replacement, a power grid with every strap on a routing track, placement, scan stitching into eight chains, the clock tree with the SRAM clocks on the register tree, global routing with repair, a repair stage with the route's margins on the global route's estimate, which also extends the VSS M7 strap ends past their V7 cuts, detailed routing without a pass limit, the ECO stage on extracted parasitics, which reroutes every signal net after repair, the Vt repair stage on the extracted route (port register clocks, the drivers of slew misses, hold by RVT swaps, and setup with R14's buses), fill and streaming, all part of `make final`. The Vt stage `dsc_vt` times the same bus-loaded case and has its own sign-off configuration (signoff/dsc_vt.toml), and `make signoff` runs both levels with the project's own checks, R14's bus-loaded timing among them. `make views` writes every hand-off view, including the bus-loaded SPEF and Liberty; run 026's views (GDS, LEF with 1,265 reserved M7 tracks free and 270 pin shapes clear, netlist, both modes' SDC, SPEF and late and early Liberty at SS and FF, and the bus-loaded SPEF and Liberty) pass the port-timing check, worst difference 0.01 ps at SS and FF over 490 figures each. Coverage runs in CI, and the floorplan check in CI traces the scan chains and holds every port to the pin map.

Open:
- Release 1.0 does not rebuild to SIGNOFF PASS. `make signoff NUM_CORES=14` on a clean clone of commit c894953 (the release's flow) with an empty build, on another machine of the same kind, failed on both levels on sign-off's port skew at FF alone: one requantizer register of 384 stood 47.7 ps from the mean clock arrival against the limit of 45.45 ps, where run 026's databases give 42.1 ps. Every other group and own check passed. The Vt repair stage had moved that register's leaf buffer to SLVT, which was not enough. The rebuild is a different layout from the clock tree on (3,147 hold buffers after the tree against 2,000), and where the two builds part was not traced. See runs/030-rebuild-of-release-1.0.rst. On this machine, builds repeat run 026's databases byte for byte through the repair stage at any thread count, so the builds most likely parted on their machines (run 032). In the current flow the port registers' arrival is set by the tree's balance, and the margins against a rebuild are derived in the specification (Margins against a rebuild).
- Release 1.1 is not made yet. Its clock structure (doc/plan.rst, clock tree) is in the flow from commit 85c8d50: on run 026's placement it gave a late spread of 39.1 ps at the clock-tree stage and 50.5 ps at global route on the placement and global-route estimates, mean insertion 403.2 and 416.9 ps at SS, and 614 and 21 hold buffers in those stages, against 101.9 ps and 2,000 hold buffers for run 026's own tree at that stage (runs 029 and 026; records of runs 031 and 029). None of it has been routed yet. Release 1.0's tree spreads by 92.6 ps at SS on its routed wires (run 027), where the requantizer's one gate spanned the die's width, the port's driver drove the wire to a root near the centre (107 to 124 ps), and the gates' shallow tree shifted whole branches by up to 20 ps. An empty build of the current flow at the release thread count (run 033) has reached the detailed route with 0 markers: on its routed wires the late spread is 51.1 ps at SS and 53.9 ps at FF, mean insertion 376.7 and 241.2 ps, with 1,063 hold buffers up to that stage. The ECO, Vt repair and final stages, both sign-off levels, the Vt stage and the release runs have not run on it.
- CI's time: 1,506 s (25 min 6 s) on the last landing (commit 83d5dd0), over the 20 minutes it aims at. `.ci/run` on a clean clone with an empty HOME passed in 20 min 53 s on a 15-core machine with nothing beside it (commit 0e3f122), and in 24 min 0 s on a clone of the release commit changed only to give the flow ten threads. Synthesis (6 to 9 min, most of it in one ABC call), the power grid (2.5 to 3.5 min), global placement (6 to 8 min) and the early sign-off run (2.5 to 3 min) follow one another, with the function checks beside them. Global placement took as long with ten threads as with four, so more threads do not shorten it; what would is a flow change in synthesis or placement, which reruns every stage.

Known weaknesses:
- The ECO stage reroutes every signal net after its repair (70 min 36 s and 39.0 GB in run 026), which would not serve a small fix after hand-off. Two attempts to route only the changed nets failed (run 034): the detailed router holds every wire it is given fixed for its first three passes and visits the whole die in the first, so new hold buffers under unchanged M2 wires gave 1,387 markers, and opening 3,915 nets around them left 1,049 markers before an unrelated scan-enable pin lost its access point (DRT-1231). A third attempt (pin access first, then opening only the nets whose M2 wires cover a new cell's pins) has not run.
- The kept prefix adders cost about 12,500 cells. 3,513 of their carry and group-propagate nodes drive nothing in the synthesized netlist; placement removes all but 447, which stay in the final database (run 026's netlists).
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

Build output goes to build/, which is never committed, and `FLOW_DIR` on the make command line moves the flow's stages to another folder (sign-off reads build/flow only). A stage runs again only when its key changes. The key holds the content of the stage's scripts and constraints and of every script, constraint and kit file that they source or name, among them the sign-off tool's sdc.tcl, the kit's setRC.tcl and the Liberty and LEF files of each corner, together with the thread count, the cells kept out of use and the versions of OpenROAD, Yosys and KLayout. The file NAME.key beside each stage's output lists it. Runs 025 and 026 built different layouts from the same scripts, at 12 and 14 threads and on different machines, so `make signoff` runs every stage at `RELEASE_CORES` threads (14) whatever `NUM_CORES` says, and a release is built with it. `make stage-key-check`, part of `make ci`, shows the key moving with the thread count, sdc.tcl, a kit file and the OpenROAD version.
