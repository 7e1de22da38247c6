Jeonju-DSC Vt mix and leakage
=============================

Jeonju-DSC is closed with whatever threshold flavours the flow needs, and its leakage is then recovered on the closed, routed database by the Vt stage ``dsc_vt``. The stage moves cells from SLVT to LVT and from LVT to RVT wherever the slack at both corners allows it, and changes nothing else. Cell leakage is given at TT (0.7 V, 25 C). The limits on the mix are the specification's: SLVT at most 28% and RVT at least 30% of placed cells, with taps, fill and decap not counted.

Results
-------

The present layout (run 044, signed off but not a release) has 98,734 placed cells. On its final database 12,075 are SLVT (12.23%), 8,988 LVT (9.10%) and 77,671 RVT (78.67%), with 129.0, 10.7 and 8.7 uW of leakage at TT (148.4 uW). After its Vt stage 1,201 are SLVT (1.22%), 7,410 LVT (7.51%) and 90,123 RVT (91.28%), with 13.0, 9.0 and 10.0 uW (32.0 uW), within the 35.0 uW target. Sign-off's leakage with the macros is 0.9369 mW on that database, within the Vt level's goal of 0.9373 mW. Its sign-off gives setup +10.0 ps at SS and +180.3 ps at FF and hold +38.0 and +13.9 ps, and R14's split case reads +9.1 ps of setup at SS and +8.1 ps of hold at FF. The Vt repair stage found one endpoint under its 9 ps setup margin (+8.9 ps) and left none. The rest of this section gives release 1.2.

Release 1.2 (commit 1ab23db) hands over the Vt database of run 043, which one ``make signoff`` built from an empty build folder with ``--record`` and which then passed on both levels with ``--release``. Leakage is given by ``scripts/report_leakage.tcl`` and the mix by ``scripts/report_vt.tcl``:

=========  ================  ================  ===================  ===================
Flavour    Cells, final      Cells, Vt stage   Leakage at TT,       Leakage at TT,
           (run 043)         (run 043)         final (run 043)      Vt stage (run 043)
=========  ================  ================  ===================  ===================
SLVT       16,169 (16.47%)   922 (0.94%)       168.1 uW             9.8 uW
LVT        9,063 (9.23%)     10,197 (10.39%)   10.7 uW              11.8 uW
RVT        72,954 (74.30%)   87,067 (88.68%)   8.2 uW               9.7 uW
cells      98,186            98,186            187.0 uW             31.3 uW
macros                                         902.3 uW (estimate)  902.3 uW (estimate)
=========  ================  ================  ===================  ===================

Cell leakage falls from 187.0 to 31.3 uW, by 83%, which meets the target of at most 35.0 uW after the stage (release 1.0's result). Release 1.0 (run 026) went from 187.1 to 35.0 uW with 1.09% SLVT left, and release 1.1 (run 036) from 190.3 to 43.6 uW with 1.66% (1,788 SLVT cells, 18.9 uW). The macro figure comes from the fakeram models' single typical view and is an estimate, since those models give no leakage at the process corners. The stage does not change it. Sign-off's leakage with the macros is 0.9361 mW on the Vt database, within the Vt level's goal of 0.9373 mW. Slack at each point:

=====================================================  ==========  ==========  ==========  ==========
Database and timing                                    Setup SS    Hold SS     Setup FF    Hold FF
=====================================================  ==========  ==========  ==========  ==========
final, sign-off (``func``, run 043)                    +13.2 ps    +42.5 ps    +153.3 ps   +13.5 ps
final, R14 split case (scripts/reserved_track_timing)  +6.0 ps     +38.5 ps    +146.3 ps   +9.9 ps
Vt stage, its own timing (split case, both modes)      +4.1 ps     +38.5 ps    +142.7 ps   +9.9 ps
Vt stage, R14 split case (same script)                 +6.1 ps     +38.5 ps    +144.1 ps   +9.9 ps
Vt stage, sign-off (``func``, run 043)                 +10.3 ps    +42.5 ps    +151.0 ps   +13.5 ps
=====================================================  ==========  ==========  ==========  ==========

The worst setup path in the split case is the port path from ``in_valid`` into ``u_decoder.head_data[81]``. It was under the 9 ps setup margin before the stage, whose timing read +4.0 ps at the start, so the stage could take at most 0.1 ps from it. Here R14's check reads the path 2.0 ps better than the stage's two-corner timing, since the two sessions count the port budgets from different registers (in release 1.1 it read 3.5 ps worse, run 040). Power on the workload falls from 77.97 to 76.94 mW (sign-off, leakage at TT 1.106 to 0.936 mW with the macros).

The Vt stage
------------

``flow/vt.tcl`` reads the final database of the ``dsc`` flow (``6_final.odb``) and writes ``7_vt.odb`` with its DEF, netlist, parasitics and GDS. The three flavours of every ASAP7 cell have the same size, site, pin shapes and obstructions and differ only in their implant layers. The stage checks this on all 212 cells of the kit before it changes any, so a swap moves no wire and the routing is kept as it is. Fill cells then take the flavour of the cell on their left, as the fill step placed them, so that no narrow implant island is left between two changed cells.

Timing is taken in one session with the SS and FF corners, with a bus on every reserved M7 track, in the split case of the design review's R14: the routed wires are extracted with and without the buses by the steps of R14's own check (``scripts/reserved_track_timing.tcl``), the constraints are read with the parasitics without buses, and then each corner reads the coupling to the buses counted 0 times for early paths (buses switching with the victim) and twice for late ones (against it). That case is the worst of R14's for setup and for hold, and never better than sign-off's timing without buses, so a swap that keeps its margins keeps both R14's check and sign-off's slack. The functional constraints are read with ``scan_en`` left free, so that the shift paths' hold checks, those from ``scan_en`` among them, stand beside the functional paths. Its setup at the functional period is left out, since it changes only between shift cycles. The buses leave the database before it is written. A swap must keep these margins:

==============  ==========  ==========================================================
Check           Margin      Held at
==============  ==========  ==========================================================
setup           9 ps        SS and FF, split case (8 ps in releases 1.0 and 1.1)
hold            15 ps       SS and FF, split case
slew and load   Liberty     every pin that was within its limit before the stage
==============  ==========  ==========================================================

The setup margin is that of the setup repair for the buses in the ``dsc`` flow (stage 5_5_vt_repair), which reads the same extraction. It covers the 3.5 ps by which R14's check reads a port path worse than the stages' own two-corner timing and the 5.1 ps by which sign-off's setup differed between builds (the specification's margins against a rebuild). The hold margin leaves room for the 4 to 6 ps by which hold inside a block can read worse in the top level's flat timing. An endpoint that was already under a margin before the stage must not lose more than 0.1 ps.

The clock network, from ``clk`` through the tree's buffers and the clock gates to the register clock pins, keeps its cells, so insertion and skew are those of the closed database. Every other cell may change. The stage first moves SLVT cells to LVT, because in the closed database an SLVT cell leaks on average about 7 times as much as an LVT cell and 95 times as much as an RVT cell, and then moves LVT cells to RVT. Data-path cells go before registers in each of the two steps. The registers (11,138 scan flops) and the 72 clock gates of the closed database are RVT with few exceptions, so in practice only data-path cells change.

Within a step the cells are taken in batches by their spare setup slack beyond the margin (100, 40, 20, 8 and 0 ps), and each batch is timed again. Where a batch breaks a margin, the stage undoes swaps in rounds until none is broken: first only as many of the batch's cells on each failing path as the lost slack calls for, then all of them with the batch's cells that load the path's nets, and last the batch's cells in the endpoint's fan-in. A batch that still breaks a margin after ten rounds is undone whole. A cell whose own swap was undone keeps its flavour for the rest of that step.

Where the limit was met
-----------------------

In run 043 the stage stopped where the 9 ps setup margin in the split case was reached, apart from the decoder's ``head_data`` port paths, which were under it before the stage. The output FIFO's entries are named ``u_out.slots[*].word`` since the entry gates of release 1.2 (``u_out.entries`` before). ``7_vt_limit.rpt`` lists the setup paths within 29 ps of slack (margin and 20 ps more) that keep SLVT cells, by endpoint group; the largest groups, with release 1.1's (run 036, 8 ps margin, 28 ps listed) beside them:

=============================================================  ===========================  ===========================
Endpoint registers                                             Release 1.2: paths, worst,   Release 1.1: paths, worst,
                                                               SLVT cells                   SLVT cells
=============================================================  ===========================  ===========================
output FIFO entries (``u_out.slots[*].word``)                  344, 9.1 ps, 1,410           940, 8.1 ps, 2,547
decoder header (``u_decoder.head_data``)                       81, 4.1 ps, 84               not listed
requantizer product sums (``u_requant.units[*]...``)           70, 9.1 ps, 120              74, 8.2 ps, 151
output data (``u_out.out_data``)                               62, 9.2 ps, 338              64, 8.8 ps, 166
pointwise lane products (``lanes[*].u_pw_lane.product_1``)     55, 9.0 ps, 251              55, 8.0 ps, 368
pointwise lane products (``lanes[*].u_pw_lane.product_0``)     46, 9.0 ps, 215              45, 8.1 ps, 349
depthwise engine products (``u_dw_engine_*.products``)         48, 9.2 ps, 209              59, 8.1 ps, 386
=============================================================  ===========================  ===========================

A cell on many paths is counted in each group. These are the multiplier, requantizer and output-FIFO paths that set the clock at closure, so the SLVT cells that remain are those that the 909 ps period needs with the margin and the buses.

Earlier databases
-----------------

The stage was built up on the databases of runs 013 (runs 016 and 017), 018, 020, 021 and 023. Up to run 020 it timed the block without buses and with a 12 ps setup margin, and it has timed the split case with an 8 ps margin since run 021. Their figures, and what changed between them, are in those run records.
