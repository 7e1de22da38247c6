044: the row job ahead of the walker and the shift mode with scan_en free, laid out and signed off
==================================================================================================

Run 044 built the RTL with the tile scheduler's row job waiting before the current row ends (commit ecf9267) and the shift constraints that leave ``scan_en`` free (commits 52d5934, f214146 and 8b24341) in a new, empty build folder on a new machine, and signed both levels off by one command::

   make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record

The first four stages (synthesis to the power grid) were built at 14 threads by ``make pdn NUM_CORES=14`` on the same RTL while the constraints were still being changed. ``make signoff`` then ran in a clean clone of commit 9c47b37 from 16:32 to 20:48 (4 h 16 min), beside a CI run for its first 13 minutes. Synthesis ran again there because design.json had gained the pacing case's bench line, wrote the same netlist, and the floorplan, scan and power-grid stages found their inputs unchanged. During the clock-tree stage and the detailed route, the clone's working tree was moved on to commit ca72f4e: the hand-off views' shift check (8b24341), which the views stage then read, the testbench's list splitter, which sign-off's bench, gatesim and coverage ran, and documents. No stage that had started changed its inputs. Both levels gave SIGNOFF PASS::

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded figures are runs/signoff.csv (commit d8722b1). In the same build folder, ``make views NUM_CORES=14`` on commit 5fa6edb, which adds only records and documents, found every stage and the views unchanged. Every own check passed: scan shift through 8 chains in 1,522 cycles, the four-state reset simulation, utilization 51.25%, no cell whose outputs drive nothing, clock insertion and skew, the reserved M7 tracks (0 shapes on both databases), R14 on both databases, the Vt mix and the leakage reports.

Causes and fixes
----------------

The tile scheduler handed the walker one row job at a time. ``row_ready`` needed ``!row_busy``, and ``row_busy`` fell only on the registered ``row_finished`` one edge after ``row_end``, so the next row's first pair came three cycles late at every row change, strip change and row whose pixels were all skipped. The testbench now checks the bound between consecutive live pixels and failed on that RTL in 11 of its 12 runs (case pacing: 11 cycles against a bound of 8 at a row change, 14 across a skipped row). The job pointer now runs ahead of the walker, a job whose columns are all skipped is retired without the walker, and ring slots are released when the last live row ahead of them ends. With the repair every run passes. The tile lead that the check uses is 26 cycles: at 24 the shapes and backpressure runs miss by one cycle where the decoder took 4 cycles from a tile's last beat to its receipt, and at 25 and 26 no run misses.

The shift constraints held ``scan_en`` at 1, so OpenSTA passed no clock through the 77 clock gates and ``scan_en`` itself was timed in no mode. They now leave it free with the 5 ns budget of every port, the place stage fails unless ``check_setup`` is clean, every register clock pin has a clock edge and every SE pin a setup and a hold check (with the old constraints on the CI placement: 8,900 unconstrained endpoints, 9,486 of 11,145 register clock pins without a clock edge, 11,215 untimed SE pins), and the Vt stages false-path only setup from ``scan_en``.

Stages
------

======================  ==========================================================  ============
Stage                   Result                                                      Time
======================  ==========================================================  ============
synthesis to repair     99,219 cells synthesized; hold buffers 674 (clock tree),    40 min
                        19 (global route), 421 (repair); setup -1.2 ps at SS and
                        hold +15.0 ps at FF on the global route's estimate
detailed route          32,862, 5,561, 4,358, 119, 2, 1, 1, 0 markers; on the       78 min
                        extracted wires setup +2.7 ps at SS, hold +8.2 ps at FF,
                        30 slew or capacitance misses
ECO                     194 cells added and 8 resized, with 10 nets split, 39 slew  83 min,
                        buffers and 3 hold buffers; every signal net rerouted,      peak 38.4 GB
                        32,906, 5,663, 4,347, 185, 12, 2, 1, 1, 0 markers; after:
                        setup +13.4 ps at SS, hold +13.7 ps at FF, no slew miss
Vt repair, final        1 endpoint under the 9 ps margin (+8.9 ps), 12 cells to      8 min
                        SLVT, 1 swap undone; no endpoint under the margin left
Vt stage, views,        both levels, every own check and the views' port timing     47 min
sign-off and own        passed (490 figures a corner, worst difference -0.01 ps)
checks
======================  ==========================================================  ============

Figures
-------

Sign-off's figures, with release 1.2's (run 043) beside them. Figures that count the SRAM macros are estimates, since the fakeram macros have a single typical timing view.

=========================================  ==========================  ==========================
Figure                                     Release 1.2 (run 043)       Run 044
=========================================  ==========================  ==========================
setup func at SS: final / Vt               +13.2 / +10.3 ps            +16.1 / +10.0 ps
setup func at TT, FF: final                +111.8, +153.3 ps           +140.9, +189.8 ps
setup func at FF: Vt                       +151.0 ps                   +180.3 ps
hold func at SS, TT, FF (both levels)      +42.5, +27.0, +13.5 ps      +38.0, +23.5, +13.9 ps
setup shift at SS / FF, final              +4,504.2 / +4,694.3 ps      +4,205.2 / +4,463.3 ps
setup shift at SS / FF, Vt                 +4,504.3 / +4,692.0 ps      +4,114.0 / +4,435.8 ps
hold shift (both levels)                   as func                     as func
timed endpoints, exceptions                46,760, 2                   58,086, 1
power on the workload: final / Vt          77.97 / 76.94 mW            77.62 / 76.91 mW
clock network power                        4.42 mW                     4.59 mW
combinational power: final / Vt            15.56 / 14.55 mW            15.29 / 14.59 mW
leakage with the macros: final / Vt        1.106 / 0.936 mW            1.064 / 0.937 mW
clock latency at SS, clock skew            313.6, 33.2 ps              350.8, 37.6 ps
port skew (limit 45.45 ps)                 17.7 ps                     18.9 ps
clock slew at TT (limit 60 ps)             55.3 ps                     56.4 ps
IR drop VDD / VSS, final                   0.68% / 0.77%               0.75% / 0.84%
IR drop VDD / VSS, Vt                      0.68% / 0.75%               0.74% / 0.83%
placed cells, cell area                    98,186, 13,300.9 um2        98,734, 13,314.5 um2
utilization                                51.21%                      51.25%
DRC                                        0 markers, 90 of 450        0 markers, 90 of 450
                                           windows                     windows
=========================================  ==========================  ==========================

The shift mode's worst setup is now a path from ``scan_en`` with its 5 ns budget, and its worst hold is the functional one at both corners. Sign-off timed 58,086 endpoints over both modes, where release 1.2's timed 46,760.

DRC ran the deck's 258 rules on the 90 windows of 10 um that sign-off draws from the die's 450, a fifth, and found no marker (31,644 markers in the 11 rules that stock blocks break are not judged). The other 360 windows were not checked, and no further draw (``--seed``) ran.

Clock on the routed wires (``scripts/report_clock.tcl`` on ``6_final.odb``):

=====================================  ==================  ==================
Figure                                 Release 1.2         Run 044
=====================================  ==================  ==================
late arrivals at SS                    319.9 to 358.6 ps   306.6 to 397.3 ps
mean insertion SS / FF                 339.1 / 211.9 ps    378.3 / 241.9 ps
late spread SS / FF                    38.7 / 33.2 ps      40.0 / 25.1 ps
global skew with derates SS / FF       84.5 / 60.3 ps      90.7 / 55.2 ps
=====================================  ==================  ==================

R14, buses on every reserved M7 track (``scripts/reserved_track_timing.sh``): on the final database setup +11.8 ps at SS in the split case (+14.3 ps without buses) and hold +8.2 ps at FF in the split case; on the Vt database +9.1 ps (+9.6 without buses) and +8.1 ps.

Leakage at TT and Vt mix: 148.4 uW of cells on the final database (12.23% SLVT, 9.10% LVT, 78.67% RVT) and 32.0 uW after the Vt stage (1.22%, 7.51%, 91.28%); sign-off's leakage with the macros' estimate after the Vt stage is 0.9369 mW against the Vt level's goal of 0.9373 mW.

Hold buffers: the repair steps report 674, 19, 421 and 3, 1,117 in all against the target of 1,284. The final database holds 1,301 cells named for hold repair. Counted in each stage's database, the clock-tree stage holds 674 and the global-route stage 745, so that stage adds 52 such cells that its repair step's message does not count. The count of the later stages' databases crashed in OpenROAD (malloc_consolidate) after the second database and was not repeated.

Not checked or open
-------------------

- No second empty build of these scripts has run.
- The mean clock insertion at SS rose from 339.1 to 378.3 ps, within the 400 ps target, and its cause was not traced.
- The comment in flow/global_place.tcl still says that sign-off times each mode with its own case analysis. It was left so that the place stage's key stays the one that this run built.
- The power of the workload was not split by group for this run.
