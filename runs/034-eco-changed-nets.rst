034: ECO stage routing only the changed nets, two attempts on run 026's route
==============================================================================

The ECO stage repairs the extracted route and then destroys every signal wire and routes the block again (70 min 36 s and 39.0 GB in run 026), since runs 018 and 019, which routed only the changed nets, stopped at M2 shorts beside the new hold buffers. Run 034 tried twice to route only what the repair changes, both times from run 026's detailed route (``5_3_droute.odb``, 0 markers) at 8 threads. Each trial read run 026's SPEF of that database instead of extracting it again, and the repair before the route matched run 026's: 408 cells added, 1 resized, 803 nets to route again. Neither trial reached a routed database, so the stage keeps its reroute of every signal net.

=====================================  ============================  =====================  ==============================
Figure                                 Run 026 (every net, 14        Trial 0 (803 changed   Trial 1 (new cells padded one
                                       threads)                      nets)                  site, 3,915 nets around them
                                                                                            opened)
=====================================  ============================  =====================  ==============================
nets routed                            110,320                       803                    4,718
pin access                             4 min 27 s                    11 min 20 s            6 min 25 s
markers after the first pass           32,970 (21 min 0 s)           1,387 (26 min 34 s)    14,296 (22 min 8 s)
markers after the second pass          4,947                         stopped at 20%         1,049 (25 min 25 s)
third pass                             3,753                                                612 at 90%, then DRT-1231
end                                    0 markers after 6 passes                             stopped in the restart's pin
                                                                                            access
peak memory                            39.0 GB                       32.8 GB                37.4 GB
=====================================  ============================  =====================  ==============================

Cause
-----

The detailed router treats a database with wires as an incremental run. In OpenROAD's public source (``FlexDR::main``, read there and not in the installed build) the first three passes then route only the nets without wires, and every net with wires is held fixed. Only from the fourth pass can the nets at a marker be ripped up. The first pass also visits every worker on the die, and pin access runs again over all 115,292 instances at the start of every route, so even a small ECO costs a whole-die pass.

Trial 0 shows where the M2 shorts of runs 018 and 019 come from. A new hold buffer is placed in a gap of a dense row, under M2 wires of unchanged nets, and its pins can be reached only on M2 tracks that those wires cover. For three passes the new net must route against them as fixed shapes. The first pass left 226 M2 shorts, 160 M2 spacing and 147 end-of-line markers, and 52 of M1 spacing at pin vias. Why run 018's markers then stayed at 369 in passes where both nets could be ripped up was not shown, since trial 0 was stopped in its second pass.

Opening the nets around the new cells (trial 1) frees the new pins, but each opened net is routed again over its whole length against the wires still held. Of the 1,049 markers after its second pass, 783 lay between two nets that the repair had not changed and 763 more than 2 um from any changed cell, among them 293 M4 spacing markers against the rails. In the third pass the router stopped with

::

   [ERROR DRT-1231] Pin lanes\[5\].u_pw_lane.product_1\[12\]$_SDFF_PN0_/SE does not have access point

on a scan enable net that the repair had not touched, as run 018's route did on another flop's SE pin. Pin access had found an access point for every cell pin, and no new cell stood within 2 um of that flop, so why the router found none there was not shown. The stage's answer, destroying that net's wires and routing again, repeats pin access and the whole-die first pass.

Ruled out on the trial databases: every changed net had guides from the incremental global route, detailed placement moved only the 409 new and resized cells, and the database held no filler cells.

What remains open
-----------------

Two attempts were made, not three. The third would run ``pin_access`` before the route, destroy the wires of every net on a pin left without an access point, route with ``-no_pin_access``, and open only the unchanged nets whose M2 wires cover a new cell's pins. A trial route of this size takes 33 to 37 GB, so it cannot run beside the release build's detailed route on this machine.

The repair and ECO stages now share one copy of the timing set-up after the tree, the step times and the stage figures (``flow/stage_report.tcl``) and of the locking of unchanged cells (``flow/locking.tcl``). On run 026's databases at 4 threads the repair stage wrote a byte-identical database with the same reports, and the ECO stage wrote a byte-identical database up to its route, with the same reports and log before the route. The ECO stage's route was not run again with the shared copy.
