033: empty build of the release 1.1 flow to the detailed route
===============================================================

Run 033 built the flow from an empty build folder at the release thread count (14), with synthesis to stitching from commit d018585 and the clock-tree stage onwards from commit a8a7bba (``make stitch``, ``make repair`` and ``make route`` with ``NUM_CORES=14``). The stitched database is byte-identical to run 026's, and the repair stage wrote a byte-identical database with the script before and after the shared-procedure change. The ECO, Vt repair and final stages, sign-off and the release runs have not run yet.

===================================  ===================================  ==========================
Stage                                Figures                              Time
===================================  ===================================  ==========================
synthesis to stitching               as run 026                           27 min
clock tree                           setup +5.0 ps, hold +4.2 ps          13 min
                                     (estimate), 738 hold buffers,
                                     493 balancing buffers
global route                         setup +1.4 ps, hold -0.9 ps,         7 min
                                     21 hold buffers, no overflow
repair                               setup +1.5 ps at SS, hold +14.7 ps   6 min
                                     at FF, 304 hold buffers
detailed route                       0 markers after 5 passes (31,736,    67 min, peak 34.3 GB
                                     4,675, 3,537, 104, 0), 0 antenna
                                     violations
===================================  ===================================  ==========================

Clock on the routed wires (``scripts/report_clock.tcl`` on ``5_3_droute.odb``, extracted wires read back as SPEF):

=======================  ===========  ===========  ======================================
Figure                   SS           FF           release 1.0 (run 027, final database)
=======================  ===========  ===========  ======================================
late spread              51.1 ps      53.9 ps      92.6 ps, 83.1 ps
insertion min to max     298.3 to     180.9 to     387.0 to 479.6 ps at SS
                         399.1 ps     263.8 ps
mean insertion           376.7 ps     241.2 ps     431.6 ps, 266.3 ps
global skew              100.8 ps     82.9 ps      147.0 ps at SS
=======================  ===========  ===========  ======================================

Hold buffers to the detailed route: 1,063 (738, 21, 304), against 3,276 for release 1.0 at the same stages (run 026). These are figures before the ECO stage, whose repair and reroute will change them. Not run: the ECO stage, the Vt repair and final stages, both sign-off levels, the own checks and the Vt stage.
