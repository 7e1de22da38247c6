030: rebuild of release 1.0 from an empty build
===============================================

Run 030 rebuilt release 1.0's flow from an empty build and signed it off. It ran on another machine of the same kind (15 cores, 47 GB), from a clean clone of commit c894953, whose stages and constraints are those of ae7e5a1, with which run 026 built the release databases::

   make signoff NUM_CORES=14        (2 h 23 min, build/ empty, no sign-off flags)

It ended with SIGNOFF FAIL on both levels, ``dsc`` and ``dsc_vt``. The only failed item on either level was in sign-off's clocks group::

   port_skew/func/FF/clk: 0.047697 ns (at most 0.04545), u_requant.units[2].u_requant_unit.rounded[37]$_DFF_P_/CLK at 0.309, mean 0.2613; 1 of 384 port registers over

Every other group passed, and so did every one of the project's own checks. The record group found each figure within 2% of runs/signoff.csv. The databases, reports and logs of this run stayed on that machine and are not in this build folder, so the figures below are those that the run reported and were not read again here.

Cause
-----

The port registers' clock arrival is not set by the clock tree. In the Vt repair stage, the register above stood +50.5 ps at SS and +60.0 ps at FF from the mean arrival, over the stage's 40 ps, and its leaf buffer (``clkbuf_leaf_104_requant_clk``) went to SLVT. That swap is the stage's only step for a port register and was not enough: sign-off measured 47.7 ps against the limit of 45.45 ps (5% of the period). In run 026 the same stage moved two requantizer leaf buffers to SLVT and sign-off measured 42.1 ps, so release 1.0 passed by 3.4 ps on its own layout. Run 028's report (build/signoff/full) gives::

   port_skew/func/FF/clk: 0.042078 ns (at most 0.04545), u_requant.units[1].u_requant_unit.product_carry[5]$_DFF_P_/CLK at 0.291, mean 0.2489; 0 of 383 port registers over

Figures
-------

The synthesized netlist had the same 111,588 cells as run 026's, but the rebuild is a different layout:

==============================================================  ============================  ============================
Figure                                                          Run 026 (release databases)   Run 030
==============================================================  ============================  ============================
hold buffers: clock tree, global route, repair, ECO             2,000 / 143 / 1,133 / 383     3,147 / 200 / 948 / 620
router markers after the first detailed route                   0                             0 (123 at the last pass but
                                                                                              one)
setup, func at SS, ``dsc`` (sign-off)                           +11.7 ps                      +16.8 ps
hold at FF, ``dsc`` (sign-off)                                  +5.1 ps                       +10.3 ps
setup, func at SS, ``dsc_vt`` (sign-off)                        +8.7 ps                       +9.0 ps
clock at SS (scripts/report_clock.tcl): insertion mean, late    431.6, 92.6, 147.0 ps         449.5, 113.5, 167.7 ps
spread, global skew
clock at FF: insertion mean, late spread                        266.3, 83.1 ps                279.4, 99.7 ps
port skew (sign-off, func, FF), port registers                  42.1 ps, 383                  47.7 ps, 384
placed cells, cell area                                         109,878, 14,336.1 um2         110,534, 14,386.5 um2
power on the workload                                           89.03 mW                      89.27 mW
cell leakage at TT before the Vt stage                          187.1 uW                      193.6 uW
after the Vt stage, with SLVT and RVT shares                    35.0 uW, 1.09%, 91.06%        37.0 uW, 1.24%, 90.84%
==============================================================  ============================  ============================

Where the two builds part was not traced in this record: neither the netlists nor the placements were compared. The earliest figure above that differs is the hold buffer count at the clock tree, which also differed between runs 025 (12 threads, 2,754) and 026 (14 threads, 2,000). Run 030 ran at 14 threads like run 026, on another machine.

In runs/runs.csv the date, the global route's overflow and the TNS of this run are left empty, since the run did not report them here. The DRC field says pass, because sign-off's DRC group passed; its marker count was not reported.

What it means
-------------

Release 1.0 signed off on run 026's databases (runs 027 and 028), but its tagged flow does not rebuild to SIGNOFF PASS. A handed-over block must, so the port registers' arrival has to be set in the clock-tree stage, with a margin that covers the spread between rebuilds, rather than left to a late Vt swap.
