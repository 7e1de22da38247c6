# Jeonju-DSC

Jeonju-DSC is the pruned depthwise-separable convolution engine of a camera SoC's NPU. One pass runs a 3x3 depthwise and a 1x1 pointwise layer on signed INT8 data, up to 128 input and 64 output channels, skipping dead channels and skipped pixels. It is one flat block, `dsc` (top module `dsc_top`), in SystemVerilog for ASAP7 at 1.1 GHz (909 ps), with seven SRAM macros. The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); integration notes are in [doc/integration.rst](doc/integration.rst) and the review table in [doc/design_review.rst](doc/design_review.rst).

![final layout of run 044](runs/pictures/routed-044.png)

The flow runs from synthesis to GDS in stages keyed on their inputs: synthesis, floorplan with a fixed pin map, scan replacement, power grid, placement, scan stitching, a clock tree built around the placement (every register in a region of at most 40 um and 120 registers under a clock gate or a matched buffer, a trunk from a root buffer at the clock pin to the region heads with the heads split at the median, region trees below them with buffers sized by load, SRAM clock pins in the register tree, branches balanced to one step, scan chains restitched leaf cluster by leaf cluster), global route, a repair stage with the route's margins, detailed route, an ECO stage on the extracted wires that splits nets whose slew nears the limit, repairs and reroutes every signal net, a Vt repair stage whose swaps move no wire, and the final stage. A Vt stage (`dsc_vt`) then recovers leakage on the final database by Vt swaps.

A release is its commit: the repository has no tags, and each release below is named by the commit that holds it. A release run starts on a clean checkout of the commit that it names.

**Release 1.1** is commit db9959a. Its flow and constraints are those of commit 773817b; the two later commits changed only records. Run 036's `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` on 773817b built the ECO, Vt repair, final and Vt stages and the views at 14 threads on the stages that run 033 had built from an empty build folder at 14 threads up to the detailed route, and passed on both levels. `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release` then gave **SIGNOFF PASS** on both levels on those databases, `dsc` with 29 groups passed and `dsc_vt` with 30, nothing open or pending, with every part of the target passing: R14's bus-loaded timing on both databases, scan shift through all eight chains, the four-state reset simulation, the reserved M7 tracks, the Vt mix, and the hand-off models' port timing (run 037, 55 min). Run 037 ran in a working tree of 773817b that also held run 036's recorded figures (runs/signoff.csv) before commit 6b727c5 added them, so it did not start on a clean checkout. Release 1.1 keeps release 1.0's function and changes its physical design: a clock tree designed around the placement, the ECO stage's slew split, and the records. It meets every target of release 1.0, with a register clock spread of 52.7 ps at SS (92.6 in release 1.0) and 1,284 hold buffers (3,659); its clock network draws 3 mW more. See the table below and the records of runs 035 to 037.

**Release 1.0** is commit 7292491. On it, `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release` gave SIGNOFF PASS on both levels on the databases that run 026 built from an empty build at 14 threads (run 028). A rebuild of its flow from an empty build failed sign-off on the port registers' clock skew (run 030); release 1.1 replaces it.

**Release 1.2** is commit 1ab23db, power recovery that keeps every target and release 1.1's clock figures. Its flow and constraints are those of commit 62bca87; 1ab23db adds only the recorded sign-off figures. Run 043's `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`, in a clean clone of 62bca87 with a new, empty build folder, built every stage from synthesis, the Vt stage and the views at 14 threads and gave **SIGNOFF PASS** on both levels with every own check passing (3 h 45 min). In a clean checkout of 1ab23db, `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release` on that build found every stage's inputs unchanged and gave SIGNOFF PASS on both levels, `dsc` with 29 groups passed and `dsc_vt` with 30, nothing open or pending, in 24 min 30 s (run 043). The workload draws 77.97 mW (92.04 in release 1.1), of which the clock network 4.42 mW (13.09), and cell leakage after the Vt stage is 31.3 uW (43.6). What has changed since release 1.1:

| Change | Reason | Run |
| --- | --- | --- |
| prefix adders build only the nodes that reach the sum; placement removes cells that drive nothing; `make signoff` fails on such a cell | 3,513 cells drove nothing after synthesis, 447 in release 1.1's final database | 041 |
| 57 clock gates for registers that load on rare events (output FIFO entries, tables, decoder, tile scheduler and walker registers) | the workload's gate duty report: 2,512 ungated flops idle 70% or more, tables loaded in 4 and 64 cycles behind gates open 99% and 13%; flop clock edges per cycle 8,362 to 4,380 | 041 |
| a clock trunk built by the flow from the placement (median splits, 16 taps), ungated regions under a BUFx2 matched to the gates, region trees below the heads, leaves sized by load with BUFx4 and BUFx8 | release 1.1's 9.1 mW of BUFx16f and BUFx24 leaves and 493 pads; estimate at global route 4.67 mW against 13.33 mW, 107 pads | 038, 040, 042 |
| Vt repair and Vt stages hold 9 ps of setup in R14's split case (8 before) | R14's check reads port paths 3.5 ps worse than the stages, whose port budgets count from another register | 040 |
| the floorplan stage places the outline frozen at RTL freeze, and the floorplan check holds the die to it | the smaller netlist would have shrunk the die and moved every macro; the starting utilization is now 50.68% | 039, 041 |
| the Vt level's leakage goal is release 1.0's Vt result (0.9373 mW with the macros' estimate) | run 013's 1.108 mW passed a Vt stage that recovered nothing; release 1.1 reads 0.9501 mW | 040 |

**The present layout** is run 044's, signed off on commit 9c47b37 and recorded in commit d8722b1 (runs/signoff.csv); it has not been made a release. It has two changes since release 1.2. The tile scheduler has the next row job waiting before the current row ends, so a row change, a strip change and rows whose pixels are all skipped cost no cycle while the next tile arrives in time (they cost three before). The shift constraints leave `scan_en` free with its 5 ns budget, so that every clock gate passes the clock and `scan_en` is timed to every scan enable in that mode. Run 044's `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` built every stage from an empty build folder and gave **SIGNOFF PASS** on both levels, `dsc` with 28 groups passed and `dsc_vt` with 29, with every own check passing (4 h 16 min). No `--release` run has been made on it. Since then the bench has gained the slots case (run 045), which changes no RTL; design.json is among synthesis's inputs, so synthesis runs again on it, and it wrote 99,219 cells with 11,147 flops as in run 044. The flow has no ECO or metal-change script outside the build, so none is kept for this layout.

Run 040 rebuilt release 1.1 from an empty build folder on a new machine and reproduced run 036's final and Vt databases byte for byte; it reports release 1.1's power by group, the place of its worst IR drop and the cause of R14's gap on the Vt database. Run 043 gives the same for release 1.2, with the checksums of every stage's DEF and netlist.

## Releases 1.0, 1.1 and 1.2

Run 044's layout is not a release, and its figures are in the targets table below and in its run record. Release 1.0's figures come from run 026's databases (sign-off in runs 026 to 028, clock report in run 027), release 1.1's from run 036's (sign-off in runs 036 and 037, power by group in run 040 on a byte-identical rebuild), and release 1.2's from run 043's. "Vt" is the Vt stage's database (`dsc_vt`). Power by group is sign-off's power of each instance summed by `scripts/power_groups.py`, with the clock pins' internal power from `scripts/clock_pin_power.tcl`; release 1.0's databases were not rebuilt, so its power was not split by group.

| Figure | Release 1.0 | Release 1.1 | Release 1.2 | Runs |
| --- | --- | --- | --- | --- |
| power on the workload: final / Vt | 89.0 / 88.1 mW | 92.04 / 91.14 mW | 77.97 / 76.94 mW | 028; 036; 043 |
| clock network (sign-off's clock power) | 9.9 mW | 13.09 mW | 4.42 mW | 028; 036; 043 |
| of it: root, trunk and region roots | not split | 2.67 mW (170 cells) | 1.30 mW (256 cells) | 040; 043 |
| of it: leaf buffers | not split | 9.12 mW (867, BUFx16f and BUFx24) | 2.61 mW (1,074, BUFx4 and BUFx8) | 040; 043 |
| of it: balancing pads, SRAM buffers, clock gates | not split | 1.03 (493), 0.14, 0.12 mW | 0.24 (107), 0.14, 0.14 mW | 040; 043 |
| register clock pins | not split | 10.06 mW | 5.18 mW | 040; 043 |
| registers, the rest | not split | 3.52 mW | 3.48 mW | 040; 043 |
| SRAM clock pins, SRAMs' rest | not split | 20.72, 1.50 mW | 20.72, 1.57 mW | 040; 043 |
| hold buffers | not split | 0.14 mW | 0.04 mW | 040; 043 |
| combinational cells: final / Vt | not split | 16.01 / 15.12 mW | 15.56 / 14.55 mW | 040; 043 |
| macros' configured power | 27.0 mW | 27.0 mW | 27.0 mW | limits |
| register and SRAM clock late spread, SS / FF (scripts/report_clock.tcl, extracted routed wires) | 92.6 / 83.1 ps | 52.7 / 55.6 ps | 38.7 / 33.2 ps | 027; 036; 043 |
| mean clock insertion, SS / FF | 431.6 / 266.3 ps | 377.2 / 241.5 ps | 339.1 / 211.9 ps | 027; 036; 043 |
| late insertion, SS | 387.0 to 479.6 ps | 349.0 to 401.7 ps | 319.9 to 358.6 ps | 027; 036; 043 |
| global skew with derates, SS / FF | 147.0 / 114.8 ps | 103.2 / 84.6 ps | 84.5 / 60.3 ps | 027; 036; 043 |
| sign-off clock latency at SS, clock skew | 402.2, 84.6 ps | 348.4, 48.8 ps | 313.6, 33.2 ps | 028; 036; 043 |
| port registers from the mean clock arrival (limit 45.45 ps) | 42.1 ps | 17.7 ps | 17.7 ps | 028; 036; 043 |
| clock slew at TT (limit 60 ps) | 51.9 ps | 42.3 ps | 55.3 ps | 028; 036; 043 |
| hold buffers: clock tree, global route, repair, ECO (total) | 2,000, 143, 1,133, 383 (3,659) | 738, 21, 304, 221 (1,284) | 731, 3, 258, 74 (1,066) | 026; 033, 036; 043 |
| cells named for hold repair in the final database | not counted | 2,113 | 1,066 | 040; 043 |
| setup func at SS: final / Vt | +11.7 / +8.7 ps | +13.5 / +8.6 ps | +13.2 / +10.3 ps | 028; 036; 043 |
| setup func at FF: final / Vt | +170.7 / +170.9 ps | +170.5 / +160.2 ps | +153.3 / +151.0 ps | 028; 036; 043 |
| hold func at SS: final / Vt | +36.5 / +36.4 ps | +28.6 / +28.6 ps | +42.5 / +42.5 ps | 028; 036; 043 |
| hold func at FF: final / Vt | +5.1 / +5.0 ps | +11.0 / +11.0 ps | +13.5 / +13.5 ps | 028; 036; 043 |
| setup shift at SS / FF, final | +4,520 / +4,711 ps | +4,546.8 / +4,711.5 ps | +4,504.2 / +4,694.3 ps | 028; 036; 043 |
| hold shift | as func | as func | as func | 028; 036; 043 |
| R14, buses on every reserved M7 track: worst setup at SS, hold at FF, final / Vt | +8.3, +4.1 / passed | +8.2, +8.1 / +4.7, +8.1 ps | +6.0, +9.9 / +6.1, +9.9 ps | 028; 036; 043 |
| cell leakage at TT: final / Vt | 187.1 / 35.0 uW | 190.3 / 43.6 uW | 187.0 / 31.3 uW | 028; 036; 043 |
| Vt mix, final: SLVT, LVT, RVT | 15.15%, 7.73%, 77.12% | 15.49%, 8.52%, 75.99% | 16.47%, 9.23%, 74.30% | 028; 036; 043 |
| Vt mix, Vt stage: SLVT, LVT, RVT | 1.09%, 7.85%, 91.06% | 1.66%, 8.69%, 89.66% | 0.94%, 10.39%, 88.68% | 028; 036; 043 |
| static IR drop, VDD / VSS, final | 0.83% / 0.77% | 1.02% / 1.12% | 0.68% / 0.77% | 028; 036; 043 |
| static IR drop, VDD / VSS, Vt | not listed | 1.01% / 1.11% | 0.68% / 0.75% | 036; 043 |
| cells synthesized (by unit in the Size table) | 111,588 | 111,588 | 99,627 | 026; 033; 041, 043 |
| placed cells, cell area | 109,878, 14,336.1 um2 | 108,035, 14,336.3 um2 | 98,186, 13,300.9 um2 | 028; 036; 043 |
| cells whose outputs drive nothing, final | not counted | 447 | 0 | 040; 043 |
| ECO stage: cells added, route time, markers | 408 (383 hold buffers), 70 min 36 s, 0 after 6 passes | 268 (221 hold buffers, 30 split, 17 slew buffers), 78 min 19 s, 0 after 6 passes | 124 (74 hold buffers, 32 buffers splitting 16 nets, 18 slew buffers), 70 min 21 s of route, 0 after 6 passes | 026; 036; 043 |

## Targets and results

The measured figures are the present layout's, from run 044's databases and its `--record` run. Release 1.2 added three targets to release 1.1's: clock network power on the workload at most 9.9 mW and total power at most 89.0 mW (release 1.0's), cell leakage after the Vt stage at most 35.0 uW, and no more hold buffers than release 1.1's 1,284 as the repair steps count them.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| setup at SS, func | 909 ps, slack >= 0 | +16.1 ps (estimate) | run 044 |
| setup at FF, func | slack >= 0 | +189.8 ps, +140.9 ps at TT (estimates) | run 044 |
| hold at SS and FF, func | >= 0 | +38.0 ps at SS, +23.5 ps at TT, +13.9 ps at FF (estimates) | run 044 |
| shift at 10 ns | setup and hold >= 0, every register and port timed, `scan_en` with its 5 ns budget | setup +4,205.2 ps at SS, +4,463.3 ps at FF (worst from `scan_en`); hold as in func; 58,086 endpoints timed over both modes (estimates) | run 044 |
| setup and hold after the Vt stage (`dsc_vt`) | slack >= 0, SS and FF, both modes | setup +10.0 ps at SS, +180.3 ps at FF; hold +38.0 ps at SS, +13.9 ps at FF; shift setup +4,114.0 ps at SS, hold as in func (estimates) | run 044 |
| R14: buses on every reserved M7 track | setup and hold >= 0 in every switching case, SS and FF | worst setup +11.8 ps at SS (split case; +14.3 without buses), worst hold +8.2 ps at FF (split case) on the final database; on the Vt database +9.1 ps at SS (split case; +9.6 without buses) and +8.1 ps at FF (estimates) | run 044 (scripts/reserved_track_timing.sh) |
| throughput (workload) | >= 90% of the bound | 98.5%; the bound between consecutive live pixels holds in every bench run where the specification promises it | run 044 (bench `case=workload`, every bench run) |
| bench, gatesim | every run passes | 15 of 15 items on the RTL with the slots case (run 045); 24 of 24 on the synthesized and final netlists, without the slots case (run 044) | runs 044, 045 |
| coverage | 90% lines and branches | 99.2% lines, 99.1% branches | runs 044, 045 |
| mutants | 26 of 30, 14 of 20 | 93.3% of all, 90.0% of control mutants | runs 044, 045 |
| equivalence, RTL match | proved | passed: the final netlist against the synthesized netlist, and the synthesized netlist against the RTL | run 044 |
| cells | about 50,000 placed in the requirement; about 100,000 in the plan, corrected for 16 lanes after the first synthesis (see Size) | 99,219 synthesized; 98,734 placed (13,314.5 um2), without taps and fill | runs 002, 008, 044 |
| utilization | 53% at the start (the outline frozen at RTL freeze) | 50.68% at the start (run 041), 51.25% routed | runs 041, 044 |
| outline | 1.4:1, die at most 42,066 um2 | 242.676 x 173.340 um die (42,065.5 um2), frozen | run 008; die-area goal passed in run 044 |
| scan | eight balanced chains | 8 chains, restitched by clock leaf; shift passes through all eight on the routed netlist in 1,522 cycles | run 044 |
| reserved M7 tracks | no shape of the block | 0 on the final and on the Vt database | run 044 |
| Vt mix | SLVT <= 28%, RVT >= 30% | 12.23% SLVT, 9.10% LVT, 78.67% RVT on the final database; 1.22% SLVT, 7.51% LVT, 91.28% RVT after the Vt stage | run 044 |
| leakage at TT | after the Vt stage at most 35.0 uW of cells (release 1.0's) | 148.4 uW of cells (SLVT 129.0) on the final database, 32.0 uW after the Vt stage; 902.3 uW of macros (estimate); sign-off's 0.9369 mW with the macros (estimate) against the Vt level's goal of 0.9373 mW | run 044 |
| clock insertion, skew | late spread at most 60 ps at SS on the routed wires; mean insertion at most 400 ps at SS and 260 ps at FF (specification, clock tree) | late arrivals 306.6 to 397.3 ps at SS (mean 378.3), late spread 40.0 ps, global skew 90.7 ps with OCV; 199.8 to 255.0 ps at FF (mean 241.9), late spread 25.1 ps (extracted routed wires, scripts/report_clock.tcl); sign-off: latency 350.8 ps at SS, skew 37.6 ps | run 044 |
| clock slew at TT | 60 ps at register clock pins | 56.4 ps | run 044 |
| registers at ports | within 5% of the period of the mean clock arrival | 18.9 ps against 45.45 (sign-off's port skew) | run 044 |
| hold buffers | no more than release 1.1's 1,284 | 1,117 as the repair steps count them: 674 in the clock-tree stage, 19 at global route, 421 in the repair stage, 3 in the ECO stage; the final database holds 1,301 cells named for hold repair (see the open items) | run 044 |
| static IR drop | 2% per rail | VDD 0.75% (5.26 mV), VSS 0.84% (5.86 mV) on the final database, which leaves 1.16% to the levels above; VDD 0.74%, VSS 0.83% (5.81 mV) on the Vt database | run 044 (sign-off's log of each rail) |
| DRC | clean | passed, 258 rules of the deck, 0 markers, on the 90 windows of 10 um that sign-off draws from the die's 450 (a fifth); the other 360 were not checked | run 044 |
| LVS | clean | passed | run 044 |
| slew | Liberty limits | passed (0 over at SS, TT and FF) | run 044 |
| routing | no marker, open or short | passed: 0 opens, 0 shorts, 0 rule violations; router 0 markers after 9 passes of the ECO stage's route | run 044 |
| power (workload) | clock network at most 9.9 mW, total at most 89.0 mW on the final database | 77.62 mW (estimate), of which the clock network 4.59 mW, and 76.91 mW after the Vt stage (estimate) | run 044 |
| cells that drive nothing | none in the final or Vt database | 0 on both | run 044 (scripts/check_unloaded_cells.tcl) |

Figures marked as estimates count the seven SRAM macros. The fakeram macros have a single typical timing view, which serves every corner, so their timing, power and leakage are estimates.

Layout and sign-off figures come from the run records in [runs/](runs/); each figure names its run. The summary table runs/runs.csv gives two areas: design_area_um2 is the placer's design area with tap cells and macros (runs 001 to 010), and cell_area_um2 the area of the standard cells without taps, fill and macros (from run 013). Run 044 recorded the sign-off figures of both levels of the present layout (runs/signoff.csv), so a `--release` run compares with them; release 1.2's were recorded by run 043, release 1.1's by run 036 and release 1.0's by run 026. The project's CI passed in 590 s on the landing of commit 62bca87, `.ci/run` passed in 506 s on a clean clone of commit f1c3988 with an empty HOME, and in 691 s on a clean clone of commit d8722b1, which holds run 044's records.

## RTL freeze

The RTL is frozen at commit 7de68dc, and the review findings are covered by tests (see the design review). After freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Releases 1.0 and 1.1 have the frozen RTL. Release 1.2 has two changes, each with its reason from a report (run 041), and its equivalence of the netlists, bench, coverage and mutants passed in run 043: the prefix adders build only the carry and group-propagate nodes that reach the sum (commit 1618f99), since the kept nodes below twice each level's distance and the top carry drove nothing (3,513 cells after synthesis, 447 in release 1.1's final database), and 57 clock gates stop registers that load only on rare events (commits 3e222dc to 8881eb4), which the workload's clock-gate duty report found idle on the ungated clock. The present RTL adds a third change, for a failing test (commit ecf9267): the testbench's check of the throughput bound between live pixels found three cycles lost at every row change, strip change and step across rows whose pixels are all skipped, and the tile scheduler now has the next row job waiting before the current row ends. The outline stays frozen. The frozen figures, from the synthesized netlist of run 008:

| Item | Value |
| --- | --- |
| standard cells, synthesized | 13,358.5 um2 (14,170.4 um2 with flops counted as scan flops) |
| macros | 7,174.0 um2 |
| core at 53% utilization | 238.356 x 169.020 um (40,286.9 um2, 52.98% after rounding) |
| die at 1.4:1 | 242.676 x 173.340 um, 42,065.5 um2 |
| west column | the three row buffers (42.0 um tall each) stack in it, 126 um of the 169.020 um core height |

## Size

The requirement estimates about 50,000 placed cells, and the plan first budgeted about 6,000 um2 of cells to match. The requirement accepts 12 to 16 lanes, but the pointwise banks' capacity fixes 16: a bank word holds one pair's weights for eight lanes, a bank has 256 words, and 64 outputs need 64/LANES groups of up to 64 pair words each, so fewer than 16 lanes do not hold a layer's weights (the specification's units section). The first synthesis of the full RTL gave 99,034 cells (run 002), and the plan was corrected to about 100,000: the flops and multipliers of sixteen lanes, two depthwise engines and ten requantization units make most of the difference, and the kept prefix adders most of the later growth (run 008).

The table below gives each unit's size in release 1.1's synthesized netlist (run 033's, the same as run 026's) and in release 1.2's netlist, with the pruned prefix adders and the gates of the idle registers (run 041; release 1.2's synthesized netlist in run 043 gives the same table, unit for unit), with the floorplan band that the unit belongs to. The last column counts every flop at the area of the scan flop that replaces it, which is the area the floorplan places:

| Unit | Band | Cells, release 1.1 | Cells, run 041 | Flops | Area, release 1.1 (um2) | Area, run 041 (um2) | With scan flops, run 041 (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| pointwise lanes 0 to 7 | lanes 0-7 | 17,336 | 15,721 | 1,544 | 2,046.5 | 1,936.1 | 2,048.6 |
| pointwise lanes 8 to 15 | east | 17,451 | 15,771 | 1,544 | 2,053.7 | 1,931.5 | 2,044.1 |
| requantizer (8 units) | east | 35,377 | 32,230 | 2,891 | 4,129.0 | 3,902.2 | 4,112.9 |
| output FIFO | east | 8,579 | 5,195 | 1,489 | 1,041.3 | 767.0 | 875.6 |
| depthwise engines (2) | depthwise | 19,018 | 18,120 | 916 | 2,237.4 | 2,168.6 | 2,235.4 |
| decoder | control | 5,366 | 4,711 | 1,164 | 748.3 | 689.4 | 774.2 |
| walker | control | 3,047 | 2,981 | 260 | 352.0 | 344.4 | 363.3 |
| tile scheduler | control | 2,230 | 1,637 | 424 | 295.7 | 234.0 | 264.9 |
| row-buffer wrappers (4) | depthwise | 980 | 981 | 260 | 143.1 | 143.2 | 162.1 |
| weight wrapper | depthwise | 849 | 1,048 | 235 | 118.9 | 127.6 | 144.8 |
| bank 0 wrapper | lanes 0-7 | 573 | 452 | 129 | 71.3 | 65.6 | 75.0 |
| bank 1 wrapper | east | 451 | 446 | 129 | 65.7 | 65.8 | 75.2 |
| top-level registers and logic | control | 331 | 334 | 153 | 55.5 | 55.7 | 66.8 |
| all standard cells | | 111,588 | 99,627 | 11,138 | 13,358.5 | 12,431.1 | 13,243.0 |

The present RTL's synthesized netlist, with the row job's change, holds 99,219 cells (run 044), 408 fewer than release 1.2's. In it the tile scheduler takes 2,185 cells and 434 flops (1,637 and 424 in release 1.2) and the walker 2,941 cells and 259 flops (2,981 and 260), and the other units differ by up to 3.3% as synthesis maps them afresh (`scripts/unit_size.py`, 11,147 flops in all).

The floorplan's macro columns were placed at RTL freeze with the logic width (132.9 um) shared by the plan's first estimate of each band's cells, 35,000 in all: control 6,000, depthwise 6,000, lanes 0 to 7 8,000 and the east band 15,000. Shared by the area that each band's units take (the last column), the bands would be 14.7, 25.5, 21.3 and 71.3 um wide against the frozen 22.8, 22.8, 30.4 and 57.0 um, so the east band's units fill 74% of its rows where the whole logic width holds 59% (the specification's floorplan section gives the derivation). Regions that held the requantizer and the output FIFO in the east band made placement timing worse and are not in the flow (run 039).

`scripts/unit_size.py build/flow/1_synth.v` makes this table from the flat netlist and the kit's Liberty areas. Synthesis names only registers, clock gates and macros after their unit, so every other cell is counted with the unit whose cells read its output. 3,513 of release 1.1's cells (1,523 in the lanes, 1,436 in the requantizer, 554 in the depthwise engines) are carry and group-propagate nodes of the kept prefix adders whose output nothing reads, and with the pruned adders 408 cells were left whose output nothing reads (365 with the gates, run 041), which the placement stage removes. Earlier versions of the RTL-freeze table gave 13,206 um2 of standard cells, the synthesized total less the macros' LEF area instead of their Liberty area.

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases, the full-size RTL of every unit (frozen, with the three changes after freeze that the RTL freeze section lists), the self-checking testbench, the constraints of both modes, and the flow from synthesis to GDS: floorplan with a fixed pin map, scan replacement, a power grid with every strap on a routing track, placement, scan stitching into eight chains, the clock tree with the SRAM clocks on the register tree, global routing with repair, a repair stage with the route's margins on the global route's estimate, which also extends the VSS M7 strap ends past their V7 cuts, detailed routing without a pass limit, the ECO stage on extracted parasitics, which splits nets whose extracted slew nears the limit and reroutes every signal net after repair, the Vt repair stage on the extracted route (port register clocks, the drivers of slew misses, hold by RVT swaps, and setup with R14's buses), fill and streaming, all part of `make final`. The Vt stage `dsc_vt` times the same bus-loaded case and has its own sign-off configuration (signoff/dsc_vt.toml), and `make signoff` runs both levels with the project's own checks, R14's bus-loaded timing among them. `make views` writes every hand-off view, including the bus-loaded SPEF and Liberty; run 044's views (GDS, LEF with 1,265 reserved M7 tracks free and 270 pin shapes clear, netlist, both modes' SDC, SPEF and late and early Liberty at SS and FF, and the bus-loaded SPEF and Liberty) pass the port-timing check, worst difference 0.00 ps at SS and -0.01 ps at FF over 490 figures each. Release 1.2 was built by one `make signoff` from an empty build folder (run 043), and so was the present layout (run 044). Coverage runs in CI, and the floorplan check in CI traces the scan chains and holds every port to the pin map.

Open:
- No second empty build of the present layout's scripts has run, so its stages have been built once (run 044).
- Gatesim has not run the slots case on the synthesized or the final netlist. The case was added after run 044's layout, and run 045 ran only the function checks on the RTL (bench, coverage and mutants) and synthesis.
- The mean clock insertion at SS is 378.3 ps against the 400 ps target (339.1 ps in release 1.2), and why it rose with the row job's change was not traced (run 044).
- Clock slew at TT is 56.4 ps against the 60 ps limit (run 044).
- Hold buffers are counted as the repair steps report them, 1,117 in run 044, while its final database holds 1,301 cells named for hold repair, more than release 1.1's 1,284. The global-route stage's database holds 52 more such cells than its repair step reports; the later stages were not counted (run 044). Release 1.1's databases showed the same gap (2,113 against 1,284, run 040).
- DRC judges the 90 windows of 10 um that sign-off draws from the die's 450. The other 360 windows of run 044's GDS were not checked, and no further draw has run.
- The hand-off Liberty models carry no arc of `scan_en`, since they are written from the functional constraints; the top level times the shift mode from the netlist and SPEF (integration notes).
- The comment in flow/global_place.tcl says that sign-off times each mode with its own case analysis, which no longer holds for the shift mode. It is left as it is so that the place stage's key stays the one that run 044 built.
- The ECO stage still reroutes every signal net after its repair (74 min in run 043, 77 min in run 044), which would not serve a small fix after hand-off. Two attempts to route only the changed nets failed (run 034): the detailed router holds every wire it is given fixed for its first three passes and visits the whole die in the first, so new hold buffers under unchanged M2 wires gave 1,387 markers, and opening 3,915 nets around them left 1,049 markers before an unrelated scan-enable pin lost its access point (DRT-1231). A third attempt was planned in run 034 but is in no commit and has not run.
- Release 1.1's cell leakage after the Vt stage was 43.6 uW with 1.66% SLVT cells against release 1.0's 35.0 uW and 1.09%; why its Vt stage kept more SLVT cells was not traced.
- The unit bands of the floorplan, fixed at RTL freeze, give the east band 57.0 um where its units need 71.3 um; regions that hold the requantizer and the FIFO there made placement timing worse (run 039).

Known weaknesses:
- Release 1.0 and 1.1's kept prefix adders cost about 12,500 cells. With only the live nodes built (release 1.2), synthesis still leaves 408 cells that drive nothing, where ABC builds a kept node's reader from other nodes; the placement stage removes them and the 151 cells behind them (`eliminate_dead_logic`), and `make signoff` fails on any cell of the final or Vt database whose outputs drive nothing (scripts/check_unloaded_cells.tcl, which fails on release 1.1's stitched database with 447 cells).
- Four mutants survive, none of which changes a port in any cycle or, for one, more than the latency of the first tile request (see the test plan in the specification). A mutant that holds the tile scheduler's row gate or the decoder's row-write gate open would change no port, so it would survive if drawn; none was drawn in run 041.

## Use

Tools the project needs: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and jq. The congestion probe (scripts/congestion_probe.tcl, outside CI) also needs ImageMagick for its pictures.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: cases against their generator, model unit tests, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` (coverage held to 90% of lines and branches), the flow through global placement in build/ci with the shift constraints checked on that placement (`check_setup` clean, a clock edge at every register, a setup and a hold check at every scan enable) and the chains stitched on it, the floorplan and scan chain check, and `signoff run --early` on the globally placed database. `.ci/run` installs what is missing and runs it as `make -j 5 -k ci NUM_CORES=4 SIGNOFF_CORES=4`, with the flow beside the sign-off runs |
| `make bench` | the twelve bench runs in Verilator, outside sign-off |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement; each stage restarts only when its inputs change |
| `make final` | the stages after placement: scan stitching, clock tree, global route, the repair stage, detailed route, the ECO stage, the Vt repair stage, fill, GDS and the routed picture |
| `make signoff` | rebuilds the design to GDS and through the Vt stage, runs `signoff run` on `signoff/dsc.toml` and `signoff/dsc_vt.toml` in full and the project's own checks (scan shift through every chain, four-state reset, utilization, no cell whose outputs drive nothing, clock insertion and skew, reserved M7 tracks, R14's bus-loaded timing, Vt mix, leakage at TT), writes the hand-off views from the Vt database and compares their Liberty port timing with the block's own; the parts run three at a time, and the target fails when any of them fails |
| `make views` | hand-off views of the Vt stage's database in build/views: GDS, LEF with the reserved M7 tracks open, Liberty (a late and an early model) and SPEF at SS and FF, scan netlist, the SDC of each mode, and the bus-loaded SPEF and Liberty |
| `make port-timing` | the hand-off models' port timing against the block's own at SS and FF |
| `make repair` | the repair stage on the global route: slew and load with 10% margin, hold with 15 ps, on the global route's parasitics, before the detailed route (`make route`) |
| `make eco` | the ECO stage on the detailed route: nets of 8 loads or more whose extracted slew lies within 20% of the limit split in two, repair on extracted parasitics (slew and load with 20% margin, setup 12 ps, hold 15 ps), then every signal net rerouted from its guides |
| `make vt-repair` | the Vt repair stage on the ECO stage's extracted wires: the clock buffers of registers on port paths far from the mean clock arrival, the drivers of slew misses, hold misses, then setup with buses on the reserved M7 tracks, by swaps to twins of another flavour that move no wire |
| `make vt` | the Vt stage on the final database |
| `make cases` | writes tests/cases from model/gen_cases.py |
| `make gate-duty` | each clock gate's enable duty and the idle ungated registers on the bench's workload run, in build/gate_duty |

Build output goes to build/, which is never committed, and `FLOW_DIR` on the make command line moves the flow's stages to another folder (sign-off reads build/flow only). A stage runs again only when its key changes. The key holds the content of the stage's scripts and constraints and of every script, constraint and kit file that they source or name, among them the sign-off tool's sdc.tcl, the kit's setRC.tcl and the Liberty and LEF files of each corner, together with the thread count, the cells kept out of use and the versions of OpenROAD, Yosys and KLayout. The file NAME.key beside each stage's output lists it. Runs 025 and 026 built different layouts from the same scripts, at 12 and 14 threads and on different machines, so `make signoff` runs every stage at `RELEASE_CORES` threads (14) whatever `NUM_CORES` says, and a release is built with it. `make stage-key-check`, part of `make ci`, shows the key moving with the thread count, sdc.tcl, a kit file and the OpenROAD version.
