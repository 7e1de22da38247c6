032: where two builds of one commit part
=========================================

Runs 025 (12 threads), 026 (14 threads) and the rebuild of release 1.0 (run 030, 14 threads) ran the same stage scripts from an empty build on three machines and parted by the clock tree at the latest (2,754, 2,000 and 3,147 hold buffers there). Run 032 built the flow of commit 1e95a1b (whose stage scripts equal ae7e5a1's) twice from empty folders on this machine and compared every stage's output with the other build's and with run 026's databases. Databases were compared by their bytes, and where those differed by a sorted dump of every instance (name, master, place, orientation) and net (its pins), by ``write_def`` and by the logs without their run times.

==========================  =============  =============  ==========================================
Build                       Stages         Threads        Time
==========================  =============  =============  ==========================================
a and b, side by side       synthesis to   2 each         32 min 48 s and 33 min 36 s to placement
                            stitching
clock tree, twice on b's,   clock tree     2 each         706.6 s, 706.7 s and 600.8 s
once on a's
global route, repair        5_1, 5_2       2 and 3        459.8 to 541.5 s, about 7 min
Vt repair, final, Vt stage  5_5, 6, 7      3              772.5 s, 70.6 s, 1,490.1 s, from run 026's
                                                          ECO database
==========================  =============  =============  ==========================================

Results
-------

==================================  ===========================================  ===================================
Stage output                        a against b                                  b against run 026
==================================  ===========================================  ===================================
synthesized netlist                 132 lines differ                             equal bytes
floorplan, scan, power grid         database bytes differ                        equal bytes
placement, stitching                dump, DEF, netlist and log equal             equal bytes
clock tree                          dump and log equal (2,000 hold buffers)      equal bytes, and b's two runs equal
global route, repair                DEF and log equal (143 and 1,133 hold        equal bytes
                                    buffers)
Vt repair, final, Vt stage          not run                                      database, DEF and netlist equal;
                                                                                 GDS differs only in its dates
==================================  ===========================================  ===================================

Synthesis is the one place where two builds here part. Seven syntheses gave three netlists with the same 111,588 cells, which differ only in which of about 40 tie-off buffers drives which output. The tie-low of ``scan_out`` (``assign scan_out = '0;``) and constant bits of lane 6's prefix adder share one tie net, and the flow scripts' buffer insertion numbers its buffers in the order of Yosys's connection list, where the ``scan_out`` assignment stood at a different place in each run. Global placement removes every synthesis buffer (12,104) and gives each tie load its own tie cell, so the layouts are equal from placement on. Thread counts of 2, 3, 4 and 14 gave equal stage outputs on this machine, and an empty build of commit d018585 at 14 threads (run 033) reproduced run 026's stitched database byte for byte.

Cause and what follows
----------------------

Since neither the thread count nor a repeated run changes any stage through the repair stage here, the builds of runs 025, 026 and 030 most likely parted on their machines, through another build of the tools behind the same version string (``openroad -version`` prints only ``26Q2``) or another processor taking other floating-point paths, so that a tie in placement or timing broke the other way. Neither could be checked, since no other machine and no database or log of runs 025 and 030 is here. This machine (AMD EPYC, family 23) reproduces run 026's databases exactly.

What was changed: each stage's key now holds its thread count, the OpenROAD, Yosys and KLayout versions and the content of every script, constraint and kit file that the stage sources or names (``NAME.key`` beside each stage's output), and ``make signoff`` builds every stage at 14 threads. The margins against the spread between machines are derived in the specification (Margins against a rebuild). Release checksums are to be taken from the DEF and the netlists, which were equal across the synthesis variants, and not from the ODB files, whose bytes follow the netlist's order, nor from the GDS, which carries its write time.

Not compared: the detailed route and the ECO stage (about 65 and 70 minutes each at 14 threads in run 026) were not run twice, so their dependence on the thread count is not excluded. The synthesis variant was not removed, because a renumbering of the netlist's buffers would be a text rewrite of the netlist, and it does not reach the layout.
