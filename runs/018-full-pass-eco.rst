018: full pass with the row buffers spaced and the ECO stage
============================================================

Run 018 ran ``make final NUM_CORES=12`` from synthesis on commit b25c4dc, which is run 015's flow with the three row buffers 2.16 um apart, the pin map's M6 heights on exact tracks and global placement in a file of its own (flow/global_place.tcl, the same commands as before). It is the first run in which the ECO stage is part of ``make final``.

Stages
------

======================  ==============================================================
Stage                   Figures
======================  ==============================================================
placement               WNS -20.8 ps, all from ``scan_en`` into scan enables, which the flow
                        leaves free and sign-off holds constant in each mode
scan stitching          eight chains of 1,392 or 1,393 flops
clock tree              WNS +3.8 ps, hold +7.2 ps, 2,003 hold buffers
global route            no overflow (M2 36.7%, M6 9.0% of 694,336); WNS +7.3 ps, hold -1.9 ps
                        on routing estimates, 148 hold buffers
detailed route          0 markers after 6 passes, 1 h 48 min at 12 threads, 36.1 GB peak
ECO, before repair      setup +10.9 ps at SS and +159.9 ps at FF; hold +14.5 ps at SS and
                        -11.5 ps at FF (20 endpoints, TNS -58.1 ps); 36 pins at SS and 42
                        at FF over a slew or load limit (extracted)
ECO repair              1,243 cells added, none resized or removed, 2,416 nets routed again
ECO route               369 M2 shorts left after 64 passes of the second route; stage failed,
                        database kept as ``5_3_eco_markers.odb``
======================  ==============================================================

Detailed route
--------------

With the row buffers 2.16 um apart, the router converged by itself, without a pass limit::

   pass    0      1     2     3    4  5
   run 015 32956  5034  3775  66   5  5   (2 left after 64 passes, at the abutted row buffers)
   run 018 32590  5113  3793  118  3  0

This closes the router markers of run 013 (177, almost all at the old grid's via stacks on M6) and of run 015 (2, at the abutted row buffers' ``macro_data[0]`` pins) at detailed route. The sign-off checks of the layout (routing, DRC, LVS) had not run on this run's GDS at the end of this record.

ECO stage
---------

The ECO stage extracted the routed wires in a session of its own and read them at both corners. Before repair, hold at FF missed on scan links from the requantizer into the output FIFO (the SI pins of ``u_out.entries``)::

   Startpoint: u_requant.units[2].u_requant_unit.above$_DFF_P_
   Endpoint: u_out.entries[13][10]$_DFFE_PP_
   Path Type: min
   Corner: fast
           -11.5   slack (VIOLATED)

The slew misses are on the ``scan_en`` tree, worst at a lane clock gate's test enable (``lanes[12].u_clock_gate.u_icg/SE``, 406 ps at FF against 320 ps). Repair with a 10% slew and load margin, 12 ps of setup margin and 15 ps of hold margin added 1,243 cells. The detailed route of the changed nets found 2,316 markers in its first pass and 409 in its second, and then stopped with ``[ERROR DRT-1231] Pin u_dw_weight_ram.read_data\[185\]$_DFFE_PP_/SE does not have access point``, on a net that the repair had not changed. The stage destroyed that net's wires and started the route again, as it is written to do, and the second route began with 2,712 markers.

The second route brought the markers down to 369 and then stopped improving: from about the fifth pass on, each pass took no time and left the same 369 markers, and the stage failed on them after the 64th::

   eco: 0 markers in the input, 369 after the route, 369 new
   STAGE FAIL: the router left 369 new markers, for example {DRC Short M2} 201703 50166 201740 50184

Every marker is an M2 short between a net that the repair changed (a new buffer's net, such as ``net20932``) and a net that it did not (such as ``_016179_``, or the clock leaf ``clknet_leaf_25_depthwise_clk_0``). The router works only on the nets whose wires were destroyed and treats every other wire as fixed, so where a new or moved cell's pin can be reached only across an old wire, no pass can clear the short. The 369 markers name 341 nets, 339 of which have wires and guides in the stage's database.

The ECO stage now routes in rounds. When a route leaves new markers, the stage reads the nets at each of them from the router's report, destroys the wires of both nets and routes again, for at most three rounds, and it still fails on any marker that is left. The part that reads the nets was run on this run's marker database (369 markers, 341 nets found). The changed stage has not yet run in the flow, so this run has no ECO database, and its GDS, sign-off and Vt stage below come from the detailed route before the ECO.

Sign-off before the ECO
-----------------------

So that the layout of this run could be judged, the final stage was run by hand on the detailed route (``FLOW_DIR`` pointed at a folder whose ``5_3_eco.odb`` is ``5_2_droute.odb``), and ``signoff run`` was given a copy of signoff/dsc.toml whose ``odb`` and ``gds`` name that folder's files. Each group ran with its own ``--out``:

=====================  =================================================================
Check                  Result on run 018 before the ECO
=====================  =================================================================
lvs                    7 of 8 items passed. The eighth is the pending row for run 013's
                       three shorts, under which nothing fails any more.
slack                  setup +8.5 ps at SS, +108.3 ps at TT, +155.9 ps at FF (func);
                       hold +14.5 ps at SS, -0.1 ps at TT (1 endpoint), -11.5 ps at FF
                       (20 endpoints, -58.1 ps in all), scan links into ``u_out.entries``;
                       shift the same hold, setup +4,517 ps at SS
electrical             slew over 0.32 ns at 36 pins at SS, 33 at TT and 42 at FF, 37 of
                       the 42 at FF scan enables on the ``scan_en`` tree
ir                     0.83% on VDD and 0.98% on VSS (limit 2%), 88.9 mW on the workload;
                       run 013's grid gave 0.87% and 0.90%
drc                    3 of 4 items passed in 90 of 450 windows; 2 markers of V7.M7.EN.1
                       (V7 enclosed by M7 on two opposite sides by 11 nm) at (40.98, 2.38)
                       and (46.35, 2.38), V7 cuts 0.22 um above the core's south edge at the
                       ends of two M7 straps; run 013's grid had none
routing                not finished when this record was written
=====================  =================================================================

The project's own scripts on the same database: scan shift passed through all eight chains (1,521 cycles), no shape on a reserved M7 track (96,724 shapes checked), utilization 53.50% with 108,333 cells of 14,220.0 um2, Vt mix 15.35% SLVT, 7.84% LVT and 76.82% RVT, and cell leakage at TT of 186.8 uW (SLVT 165.9 uW), with 902.3 uW of macros from their typical view (an estimate).

On the routed wires the clock insertion is 253.8 to 358.8 ps at SS (mean 324.9 ps), with a global skew of 105.0 ps including the 5% OCV and a late spread of 62.7 ps, and 151.2 to 212.5 ps at FF (mean 192.2 ps, late spread 38.7 ps). The clock-tree stage's estimate with clock wires on M5 was 101.9 ps of late spread, so the estimate overstates the spread of the routed tree by about 40 ps.

Clock tree
----------

At the clock-tree stage the register and macro clock pins see 353.5 to 511.8 ps of insertion at SS (mean 456.5 ps, estimated parasitics with clock wires on M5), a global skew of 158.3 ps with the 5% OCV, and a spread of late arrivals of 101.9 ps (``scripts/report_clock.tcl``). Run 015 had 148.5 and 88.7 ps. On the routed wires of this run the late spread is 62.7 ps (see above), close to the aim of about 60 ps, so the figures below are those of the estimate.

Grouping the late arrivals by the clock gate above each register shows what sets it:

==============================  =========  ==============  =========================  ======
Branch                          Registers  Gate clock pin  Late arrival min / mean /   Levels
                                                           max                         below
==============================  =========  ==============  =========================  ======
requantizer gate                2,891      185.3 ps        432.1 / 461.6 / 511.8 ps   6
ungated registers               3,956      (root)          434.5 / 454.5 / 490.2 ps   13
depthwise engine 0 gate         455        240.4 ps        409.9 / 425.5 / 434.7 ps   4
depthwise engine 1 gate         461        296.7 ps        442.4 / 450.5 / 458.4 ps   3
decoder write gate              301        328.8 ps        463.6 / 470.0 / 474.6 ps   3
sixteen lane gates              193 each   281.8-343.1 ps  418.4 / 458.6 / 481.0 ps   2 or 3
==============================  =========  ==============  =========================  ======

Within most gated branches the registers lie within 10 to 25 ps of each other. The spread comes from two places. The requantizer's gate drives 2,891 registers through six levels, and they alone span 80 ps. The tree builder also balances the gated branches against each other only coarsely, so the branch means lie between 425.5 and 478.8 ps. The latest register (``u_requant.units[2].u_requant_unit.rounded[22]``) is in the requantizer branch and the earliest (``u_dw_engine_0.window[0][51]``) in depthwise engine 0's. On the worst setup paths the capturing register is clocked 84 to 96 ps before the launching one. A tree that splits the requantizer branch into clusters of its own and balances the branch means would address both.

Scan stitching and the reset stage
----------------------------------

The stitcher finds the reset stage by following the D net of each scan flop back through any chain of buffers and inverters to ``rst_n``. Two copies of flow/stitch.tcl, run outside the flow on this run's placed database, put the reset stage (``reset$_DFF_P_``) at the end of chain 4. With the stitcher's move in place it printed ``stitch: chain 4 ended on the reset stage reset$_DFF_P_, moved one place up``, and the chain then ended on ``u_out.entries[9][15]``. With the move taken out it stopped with ``STAGE FAIL: chain 4 would end on the reset stage reset$_DFF_P_``.

CI
--

CI now takes the flow through global placement only (flow/place_ci.tcl in build/ci), stitches the chains on that placement, and runs the floorplan and chain check and ``signoff run --early`` there. ``.ci/run`` on a clean clone of commit b25c4dc passed in 27 min 24 s (from 38 min 30 s), with this run's placement and clock tree using the same machine at the time. The early run's sdc check took 395 s of it at two cores, so the sign-off runs now get four.

Correction (run 027)
--------------------

The clock figures that ``scripts/report_clock.tcl`` gave on routed databases in this record carry no wire delay (its figures on placed databases, from estimated parasitics, do): the script ran ``extract_parasitics``, which fills the database's RC network only, and did not write the result as SPEF and read it back, so timing saw pin capacitance alone. This run's database was not kept, so its figures with the wires are not known. On run 026's final database the script with the wires read back gives 387.0 to 479.6 ps of late insertion at SS and a late spread of 92.6 ps (run 027's record).
