Jeonju-DSC Vt mix and leakage
=============================

Jeonju-DSC is closed with whatever threshold flavours the flow needs, and its leakage is then recovered on the closed, routed database by the Vt stage ``dsc_vt``. The stage moves cells from SLVT to LVT and from LVT to RVT wherever the slack at both corners allows it, and changes nothing else. Cell leakage is given at TT (0.7 V, 25 C). The limits on the mix are the specification's: SLVT at most 28% and RVT at least 30% of placed cells, with taps, fill and decap not counted.

Results
-------

Release 1.0 hands over the Vt database of run 026. The stage ran on that run's final database, built from an empty build, and both levels signed off there with ``--record`` (run 026) and with ``--release`` (runs 027 and 028). Leakage is given by ``scripts/report_leakage.tcl`` and the mix by ``scripts/report_vt.tcl``:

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

Cell leakage falls from 187.1 to 35.0 uW, by 81%, and the mix ends far inside its limits. The macro figure comes from the fakeram models' single typical view and is an estimate, since those models give no leakage at the process corners. The stage does not change it. Slack at each point:

=====================================================  ==========  ==========  ==========  ==========
Database and timing                                    Setup SS    Hold SS     Setup FF    Hold FF
=====================================================  ==========  ==========  ==========  ==========
final, sign-off (``func``, run 026)                    +11.7 ps    +36.5 ps    +170.7 ps   +5.1 ps
final, R14 split case (scripts/reserved_track_timing)  +8.3 ps     +34.3 ps    +167.3 ps   +4.1 ps
Vt stage, its own timing (split case, both modes)      +8.0 ps     +34.3 ps    +165.3 ps   +4.1 ps
Vt stage, sign-off (``func``, run 026)                 +8.7 ps     +36.4 ps    +170.9 ps   +5.0 ps
=====================================================  ==========  ==========  ==========  ==========

R14's check passed on the Vt database as well. Power on the workload falls from 89.03 to 88.08 mW (sign-off, leakage at TT 1.11 to 0.94 mW with the macros). Release 1.0's run (run 028, ``make signoff`` with ``--release`` on the tagged commit, on the same databases) repeated every figure of this section. A rebuild of the same flow from an empty build gave 193.6 uW before and 37.0 uW after the stage, with 1.24% SLVT and 90.84% RVT, on a different layout that failed sign-off on port skew (run 030).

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

The setup margin is that of the setup repair for the buses in the ``dsc`` flow (stage 5_5_vt_repair), which reads the same extraction. The hold margin leaves room for the 4 to 6 ps by which hold inside a block can read worse in the top level's flat timing. An endpoint that was already under a margin before the stage must not lose more than 0.1 ps.

The clock network, from ``clk`` through the tree's buffers and the clock gates to the register clock pins, keeps its cells, so insertion and skew are those of the closed database. Every other cell may change. The stage first moves SLVT cells to LVT, because in the closed database an SLVT cell leaks on average about 7 times as much as an LVT cell and 95 times as much as an RVT cell, and then moves LVT cells to RVT. Data-path cells go before registers in each of the two steps. The registers (11,138 scan flops) and the 20 clock gates of the closed database are RVT with few exceptions (in run 026 one register moved from SLVT to LVT), so in practice only data-path cells change.

Within a step the cells are taken in batches by their spare setup slack beyond the margin (100, 40, 20, 8 and 0 ps), and each batch is timed again. Where a batch breaks a margin, the stage undoes swaps in rounds until none is broken: first only as many of the batch's cells on each failing path as the lost slack calls for, then all of them with the batch's cells that load the path's nets, and last the batch's cells in the endpoint's fan-in. A batch that still breaks a margin after ten rounds is undone whole. A cell whose own swap was undone keeps its flavour for the rest of that step.

Where the limit was met
-----------------------

In run 026 the stage stopped where the 8 ps setup margin in the split case was reached (+8.0 ps at SS on the worst path). ``7_vt_limit.rpt`` lists the 1,114 setup paths within 28 ps of slack (margin and 20 ps more) that keep SLVT cells, 738 SLVT cells in all, and the 455 other SLVT cells, each of which the stage tried to move to LVT and put back because a margin broke. The endpoint groups with the most such paths:

=============================================================  ======  ==========
Endpoint registers                                             Paths   Worst
=============================================================  ======  ==========
output FIFO entries (``u_out.entries``)                        768     8.2 ps
pointwise lane products (``lanes[*].u_pw_lane.product_*``)     98      8.1 ps
output data (``u_out.out_data``)                               62      10.4 ps
depthwise engine products (``u_dw_engine_*.products``)         56      8.0 ps
requantizer sums and carries (``u_requant.units[*]...``)       42      9.0 ps
tile scheduler row columns (``u_tile_sched.row_columns``)      28      9.5 ps
others                                                         60      8.1 ps
=============================================================  ======  ==========

These are the multiplier, requantizer and output-FIFO paths that set the clock at closure, so the SLVT cells that remain are those that the 909 ps period needs with the margin and the buses.

Earlier databases
-----------------

The stage was built up on the databases of runs 013 (runs 016 and 017), 018, 020, 021 and 023. Up to run 020 it timed the block without buses and with a 12 ps setup margin, and it has timed the split case with an 8 ps margin since run 021. Their figures, and what changed between them, are in those run records.
