011: global route and repair
============================

``make groute NUM_CORES=8`` routed the clock-tree database of run 010 globally. A first attempt stopped at ``ODB-0139`` (missing track structure for M7), because the stage had rebuilt the M7 track grid with vertical tracks only, to keep wrong-way jogs off the reserved tracks. The grid of the floorplan, which keeps the horizontal M7 tracks, is used again, and the reserved tracks are checked on the routed wires instead (scripts/check_m7_reserved.tcl).

The global route had no overflow on any layer::

   Layer   Resource   Demand   Usage (%)
   M2      904882     327542   36.20%
   M3      1240905    347830   28.03%
   M4      925262     123729   13.37%
   M5      1009461    47722     4.73%
   M6      758897     72826     9.60%
   M7      492372     2042      0.41%
   Total wirelength: 706540 um

Timing with global-route parasitics read WNS -51.0 ps and TNS -3.4 ns at SS, hold -4.8 ps, worst on ``out_ready`` to ``u_out.read_pointer`` and on ``rst_n`` to the descriptor register. The stage now repairs after the route, and reroutes the changed nets incrementally. Repair inserted 191 buffers, resized 220 cells and added 115 hold buffers.

==========================  ===========  ===========
Figure                      before       after repair
==========================  ===========  ===========
WNS (SS)                    -51.0 ps     -1.8 ps
TNS (SS)                    -3,390.7 ps  -1.8 ps
hold (SS and FF)            -4.8 ps      -7.0 ps
overflow                    0            0
==========================  ===========  ===========

Hold after the final legalization (-7.0 ps at FF, ``u_out.entries[7][0]`` to ``u_out.entries[6][0]``) is left to the ECO stage on extracted parasitics. Detailed routing started from this database with 12 threads.
