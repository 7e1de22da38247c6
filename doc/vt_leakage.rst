Jeonju-DSC Vt mix and leakage
=============================

Jeonju-DSC is closed with whatever threshold flavours the flow needs, and its leakage is then recovered on the closed, routed database by the Vt stage ``dsc_vt``. The stage moves cells from SLVT to LVT and from LVT to RVT wherever the slack at both corners allows it, and changes nothing else. Cell leakage is given at TT (0.7 V, 25 C). The limits on the mix are the specification's: SLVT at most 28% and RVT at least 30% of placed cells, with taps, fill and decap not counted.

The Vt stage
------------

``flow/vt.tcl`` reads the final database of the ``dsc`` flow (``6_final.odb``) and writes ``7_vt.odb`` with its DEF, netlist, parasitics and GDS. The three flavours of every ASAP7 cell have the same size, site, pin shapes and obstructions and differ only in their implant layers. The stage checks this on all 212 cells of the kit before it changes any, so a swap moves no wire and the routing is kept as it is. Fill cells then take the flavour of the cell on their left, as the fill step placed them, so that no narrow implant island is left between two changed cells.

Timing is taken in one session with the SS and FF corners, with a bus on every reserved M7 track, in the split case of the design review's R14: the routed wires are extracted with and without the buses by the steps of R14's own check (``scripts/reserved_track_timing.tcl``), the constraints are read with the parasitics without buses, and then each corner reads the coupling to the buses counted 0 times for early paths (buses switching with the victim) and twice for late ones (against it). That case is the worst of R14's for setup and for hold, and never better than sign-off's timing without buses, so a swap that keeps its margins keeps both R14's check and sign-off's slack. The functional constraints are read with ``scan_en`` left free, so that the shift paths' hold checks stand beside the functional paths, and no path starts at ``scan_en``, which is constant in both modes. The buses leave the database before it is written. A swap must keep these margins:

==============  ==========  ==========================================================
Check           Margin      Held at
==============  ==========  ==========================================================
setup           8 ps        SS and FF, split case
hold            15 ps       SS and FF, split case
slew and load   Liberty     every pin that was within its limit before the stage
==============  ==========  ==========================================================

The setup margin is that of the setup repair for the buses in the ``dsc`` flow (stage 5_4_vt_repair), which reads the same extraction. The hold margin leaves room for the 4 to 6 ps by which hold inside a block can read worse in the top level's flat timing. An endpoint that was already under a margin before the stage must not lose more than 0.1 ps.

Runs 017 and 020 below timed the stage without buses, with a 12 ps setup margin; the stage has timed the split case since run 021.

The clock network, from ``clk`` through the tree's buffers and the clock gates to the register clock pins, keeps its cells, so insertion and skew are those of the closed database. Every other cell may change. The stage first moves SLVT cells to LVT, because in the closed database an SLVT cell leaks on average about 7 times as much as an LVT cell and 95 times as much as an RVT cell, and then moves LVT cells to RVT. Data-path cells go before registers in each of the two steps. The registers of the closed database (11,138 scan flops) and its 20 clock gates are all RVT already, so in practice only data-path cells change.

Within a step the cells are taken in batches by their spare setup slack beyond the margin (100, 40, 20, 8 and 0 ps), and each batch is timed again. Where a batch breaks a margin, the stage undoes swaps in rounds until none is broken: first only as many of the batch's cells on each failing path as the lost slack calls for, then all of them with the batch's cells that load the path's nets, and last the batch's cells in the endpoint's fan-in. A batch that still breaks a margin after ten rounds is undone whole. A cell whose own swap was undone keeps its flavour for the rest of that step.

Results
-------

The stage ran on the closed database of run 013, in run 017 (see Runs). Leakage is given by ``scripts/report_leakage.tcl`` and the mix by ``scripts/report_vt.tcl``.

=========  ================  ================  ===================  ===================
Flavour    Cells, closed     Cells, Vt stage   Leakage at TT,       Leakage at TT,
           (run 013)         (run 017)         closed (run 013)     Vt stage (run 017)
=========  ================  ================  ===================  ===================
SLVT       16,788 (15.41%)   1,229 (1.13%)     168.6 uW             13.1 uW
LVT        8,784 (8.06%)     9,053 (8.31%)     12.3 uW              12.0 uW
RVT        83,366 (76.53%)   98,656 (90.56%)   8.8 uW               10.4 uW
cells      108,938           108,938           189.7 uW             35.5 uW
macros                                         902.3 uW (estimate)  902.3 uW (estimate)
=========  ================  ================  ===================  ===================

Cell leakage falls from 189.7 to 35.5 uW, by 81%, and the mix ends far inside its limits. The macro figure comes from the fakeram models' single typical view and is an estimate, since those models give no leakage at the process corners. The stage does not change it.

Slack, with the sign-off command's own extraction:

=========================  ==========  ==========  ==========  ==========
Database                   Setup SS    Hold SS     Setup FF    Hold FF
=========================  ==========  ==========  ==========  ==========
run 013, ``func``          +19.9 ps    -4.2 ps     +196.8 ps   -1.9 ps
run 013, ``shift``         +4587.1 ps  -4.2 ps     +4737.8 ps  -1.9 ps
run 017, ``func``          +12.0 ps    -4.2 ps     +190.0 ps   -1.9 ps
run 017, ``shift``         +4541.6 ps  -4.2 ps     +4724.3 ps  -1.9 ps
=========================  ==========  ==========  ==========  ==========

Setup at SS ends at the stage's 12 ps margin. The hold misses of the closed database are scan links into ``lanes[2].u_pw_lane.bias_table``. Its 2 endpoints at SS miss as before, and at FF 4 of its 5 endpoints miss, with the worst unchanged. Its slew misses (20 pins at SS and 25 at FF over 0.32 ns) are the same pins, within 0.1 ps of their figures. Both are left to the ECO stage on the routed database.

The stage has also run on run 018's detailed route, before that run's ECO stage (its final database was written by hand from the detailed route, see run 018). Timing is the stage's own, on parasitics extracted in the same flow:

=========  ================  ================  ===================  ===================
Flavour    Cells, routed     Cells, Vt stage   Leakage at TT,       Leakage at TT,
           (run 018)         (run 018)         routed (run 018)     Vt stage (run 018)
=========  ================  ================  ===================  ===================
SLVT       16,626 (15.35%)   1,230 (1.14%)     165.9 uW             12.7 uW
LVT        8,488 (7.84%)     8,623 (7.96%)     12.1 uW              11.7 uW
RVT        83,219 (76.82%)   98,480 (90.90%)   8.8 uW               10.4 uW
cells      108,333           108,333           186.8 uW             34.8 uW
=========  ================  ================  ===================  ===================

After the stage, setup is +12.0 ps at SS (the margin) and +159.8 ps at FF, and hold is +14.5 ps at SS and -11.5 ps at FF, the start database's own miss on a scan link into ``u_out.entries``, which the stage leaves as it is. ``signoff run signoff/dsc_vt.toml`` has not run on this database.

Run 020 is the first database with the ECO stage finished (repair on the extracted wires and every signal net rerouted), and the stage ran on its final database:

=========  ================  ================  ===================  ===================
Flavour    Cells, final      Cells, Vt stage   Leakage at TT,       Leakage at TT,
           (run 020)         (run 020)         final (run 020)      Vt stage (run 020)
=========  ================  ================  ===================  ===================
SLVT       16,631 (15.18%)   1,137 (1.04%)     165.9 uW             12.2 uW
LVT        8,493 (7.75%)     8,724 (7.96%)     12.1 uW              11.8 uW
RVT        84,452 (77.07%)   99,715 (91.00%)   8.9 uW               10.5 uW
cells      109,576           109,576           186.9 uW             34.4 uW
macros                                         902.3 uW (estimate)  902.3 uW (estimate)
=========  ================  ================  ===================  ===================

Cell leakage falls from 186.9 to 34.4 uW, by 82%. Timing with the scan enable free, so that shift hold paths are included: the ECO stage gave the final database setup +7.9 ps at SS and +159.0 ps at FF and hold +37.3 ps at SS and +5.7 ps at FF; after the Vt stage its own timing gives the same setup and SS hold and +9.2 ps of hold at FF. At the start 1 endpoint was under the 12 ps setup margin (the worst one, at SS, which the stage may not make worse) and 115 under the 15 ps hold margin.

Run 023 was the final database after run 020: run 020's routes with the Vt repair stage after the ECO stage (two requantizer clock leaves and 48 data-path cells to SLVT, see the specification's physical flow), and the Vt stage timed with buses on the reserved M7 tracks in the split case and an 8 ps setup margin:

=========  ================  ================  ===================  ===================
Flavour    Cells, final      Cells, Vt stage   Leakage at TT,       Leakage at TT,
           (run 023)         (run 023)         final (run 023)      Vt stage (run 023)
=========  ================  ================  ===================  ===================
SLVT       16,681 (15.22%)   1,284 (1.17%)     166.4 uW             13.7 uW
LVT        8,486 (7.74%)     8,470 (7.73%)     12.1 uW              11.6 uW
RVT        84,409 (77.03%)   99,822 (91.10%)   8.9 uW               10.5 uW
cells      109,576           109,576           187.4 uW             35.7 uW
macros                                         902.3 uW (estimate)  902.3 uW (estimate)
=========  ================  ================  ===================  ===================

Cell leakage falls from 187.4 to 35.7 uW, by 81%, 1.3 uW more than in run 020, whose Vt stage timed the block without buses and with a 12 ps margin: the bus-loaded case keeps 147 more SLVT cells. Slack at each point:

=====================================================  ==========  ==========  ==========  ==========
Database and timing                                    Setup SS    Hold SS     Setup FF    Hold FF
=====================================================  ==========  ==========  ==========  ==========
final, sign-off (``func``, run 023)                    +21.4 ps    +37.4 ps    +158.3 ps   +5.7 ps
final, R14 split case (scripts/reserved_track_timing)  +13.3 ps    +34.1 ps    +153.7 ps   +3.4 ps
Vt stage, its own timing (split case, both modes)      +8.1 ps     +34.1 ps    +153.1 ps   +6.9 ps
Vt stage, R14 split case                               +8.1 ps     +34.1 ps    +154.2 ps   +6.9 ps
Vt stage, sign-off (``func``, run 023)                 +8.7 ps     +37.0 ps    +158.8 ps   +9.2 ps
=====================================================  ==========  ==========  ==========  ==========

Shift mode has the same hold as ``func`` at each corner (the same scan links) and over 4.4 ns of setup.

Run 026 is the current final database, rebuilt from an empty build with the repair stage before the detailed route and the ECO stage after it (see the specification's physical flow), and signed off on both levels with ``--record``:

=========  ================  ================  ===================  ===================
Flavour    Cells, final      Cells, Vt stage   Leakage at TT,       Leakage at TT,
           (run 026)         (run 026)         final (run 026)      Vt stage (run 026)
=========  ================  ================  ===================  ===================
SLVT       16,645 (15.15%)   1,197 (1.09%)     166.1 uW             12.8 uW
LVT        8,496 (7.73%)     8,628 (7.85%)     12.1 uW              11.7 uW
RVT        84,737 (77.12%)   100,053 (91.06%)  8.9 uW               10.5 uW
cells      109,878           109,878           187.1 uW             35.0 uW
macros                                         902.3 uW (estimate)  902.3 uW (estimate)
=========  ================  ================  ===================  ===================

Cell leakage falls from 187.1 to 35.0 uW, by 81%. Slack at each point:

=====================================================  ==========  ==========  ==========  ==========
Database and timing                                    Setup SS    Hold SS     Setup FF    Hold FF
=====================================================  ==========  ==========  ==========  ==========
final, sign-off (``func``, run 026)                    +11.7 ps    +36.5 ps    +170.7 ps   +5.1 ps
final, R14 split case (scripts/reserved_track_timing)  +8.3 ps     +34.3 ps    +167.3 ps   +4.1 ps
Vt stage, its own timing (split case, both modes)      +8.0 ps     +34.3 ps    +165.3 ps   +4.1 ps
Vt stage, sign-off (``func``, run 026)                 +8.7 ps     +36.4 ps    +170.9 ps   +5.0 ps
=====================================================  ==========  ==========  ==========  ==========

R14's check passed on the Vt database as well. Power on the workload falls from 89.03 to 88.08 mW (sign-off, leakage at TT 1.11 to 0.94 mW with the macros). Release 1.0's run (run 028, ``make signoff`` with ``--release`` on the tagged commit, on the same databases) repeated every figure of this section.

Where the limit was met
-----------------------

In run 023 the stage stopped where the 8 ps setup margin in the split case was reached (+8.1 ps at SS on the worst path). ``7_vt_limit.rpt`` lists the 1,198 setup paths within 28 ps of slack (margin and 20 ps more) that keep SLVT cells, 711 SLVT cells in all, and the 569 other SLVT cells, each of which the stage tried to move to LVT and put back because a margin broke. The endpoint groups with the most such paths:

=============================================================  ======  ==========
Endpoint registers                                             Paths   Worst
=============================================================  ======  ==========
output FIFO entries (``u_out.entries``)                        841     8.5 ps
output data (``u_out.out_data``)                               64      9.1 ps
pointwise lane products (``lanes[*].u_pw_lane.product_*``)     96      8.1 ps
depthwise engine products (``u_dw_engine_*.products``)         58      8.1 ps
requantizer sums and carries (``u_requant.units[*]...``)       44      8.1 ps
tile scheduler row columns and descriptor (``u_tile_sched``)   37      8.2 ps
others                                                         58      8.1 ps
=============================================================  ======  ==========

These are the multiplier, requantizer and output-FIFO paths that set the clock at closure, so the SLVT cells that remain are those that the 909 ps period needs with the margin and the buses.

Runs
----

==========  ===============================================================  ==================================
Run         What ran                                                         Result
==========  ===============================================================  ==================================
013         closure to GDS and full sign-off of ``dsc``                      closed database above
016         ``flow/vt.tcl`` on run 013's database, then ``signoff run        SLVT 1.08%, LVT 14.26%, RVT
            signoff/dsc_vt.toml --only timing,frozen``                       84.66%, 40.2 uW of cells, and
                                                                             setup +12.0 ps at SS
017         the same, with the rounds of undoing described above, then       figures above
            ``--only frozen,slack,electrical``
018         ``flow/vt.tcl`` on run 018's detailed route before the ECO,      SLVT 1.14%, LVT 7.96%, RVT 90.90%,
            then the project's scripts                                       34.8 uW of cells, setup +12.0 ps
                                                                             at SS
020         ``make vt`` on run 020's final database (timing without          SLVT 1.04%, 34.4 uW of cells
            buses, 12 ps margin), then ``--only slack,electrical,
            frozen,lvs``
021         ``make vt`` with the split-case timing, 8 ps margin; full        SLVT 1.17%; sign-off failed only
            ``signoff run signoff/dsc_vt.toml --record``                     the clocks group
023         the same on run 023's final database, with the project's         figures above
            scripts and the full sign-off run
026         ``make signoff`` from an empty build, both sign-off runs         SLVT 1.09%, 35.0 uW of cells;
            with ``--record``                                                SIGNOFF PASS on both levels
==========  ===============================================================  ==================================

In run 016 a batch whose misses were not cleared after six rounds was undone whole, and every one of its cells was barred from the rest of the step, so the move from LVT to RVT kept only its first batch. Run 017 added the later rounds and lets the cells of an undone batch be tried again.

Both runs read parasitics extracted from run 013's database in an earlier session of the same flow, instead of extracting them again, since the stage changes no wire. The frozen check passed on all 16 items in both runs (logic, ports, placement, clock tree, pins, pin order, outline and the layers M1 to M9). The timing group of run 016 also passed the clocks, constraints and exceptions checks. Hold and slew misses are those of run 013 on the same pins, with one hold miss at FF fewer. The GDS of run 017 passed ``signoff run signoff/dsc_vt.toml --only drc`` on the same 90 of 450 windows as run 013, with the same markers in each window (38,440 in the 13 rules that stock blocks also break). Neither run ran LVS, power or the bench on the stage's database.
