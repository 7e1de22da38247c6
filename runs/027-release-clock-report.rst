027: release runs of both levels on run 026's databases, and the clock report with the routed wires
=====================================================================================================

Run 027 made no new database. It ran ``signoff run --release`` on both levels over the databases that run 026 built from an empty build, and found and fixed a fault in ``scripts/report_clock.tcl``, whose clock figures on routed databases had carried no wire delay.

Release runs
------------

The build folder held run 026's databases. ``make final NUM_CORES=14`` on commit 83d5dd0 reported every stage's inputs unchanged, from synthesis to the final stage, so the databases are those that the committed flow (as of commit ae7e5a1; the commits after it change only the Makefile's comments, docs and records) writes. On that commit, both levels side by side::

   signoff run signoff/dsc.toml --release -j 7 --out build/signoff/release        (47 min)
   signoff run signoff/dsc_vt.toml --release -j 7 --out build/signoff/release-vt  (47 min)

   SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both report files say ``release: true`` with nothing left out. The record group (15 of 15) found every main figure within 2% of runs/signoff.csv, which run 026 wrote, and the figures are run 026's to the last digit:

=====================  ======================================  ======================================
Figure (sign-off)      ``dsc``                                 ``dsc_vt``
=====================  ======================================  ======================================
setup, func            +11.7 ps SS, +119.3 TT, +170.7 FF       +8.7 ps SS, +119.4 TT, +170.9 FF
hold, func and shift   +36.5 ps SS, +18.7 TT, +5.1 FF          +36.4 ps SS, +18.7 TT, +5.0 FF
setup, shift           +4,519.7 ps SS, +4,710.5 FF             +4,512.1 ps SS, +4,708.1 FF
clock                  latency 402.2 ps at SS, skew 84.6 ps,   the same
                       slew 51.9 ps at TT, port skew 42.1 ps
IR drop                0.83% (5.84 mV)                         0.83% (5.81 mV)
power                  89.03 mW (leakage 1.11 mW at TT)        88.08 mW (leakage 0.94 mW)
layout                 DRC 0 judged markers (90 of 450         the same
                       windows), LVS, routing 0 opens, 0
                       shorts, 0 rule violations
=====================  ======================================  ======================================

Function, mutants (93.3%, control 90.0%), coverage (99.1% of lines and branches), gate-level simulation (24 of 24), equivalence, the die-area goal and, for ``dsc_vt``, the frozen group (16 of 16) and its Vt-mix and leakage goals passed as in run 026. The project's own checks were not run again, except the clock report below; their figures are run 026's.

Clock report with the routed wires
----------------------------------

Runs 018, 020, 023 and 026 gave the same five clock figures on four different routed databases (253.8 to 358.8 ps at SS, mean 324.9 ps, late spread 62.7 ps), though run 024 had moved leaf buffers in between. Sign-off's own latency at SS was 402.2 ps, above the script's latest arrival. The cause: the script ran ``extract_parasitics``, which fills the database's RC network only, and timing sees those wires once they are written as SPEF and read back, as the flow's own extraction (flow/extract.tcl) does. ``report_parasitic_annotation`` after the extraction alone found all 110,789 drivers unannotated, and a clock leaf net read 0 wire capacitance; after the SPEF was read back it read 3.32 fF, and the first register's clock arrival moved from 334.5 to 438.5 ps.

The script now writes the extraction to a temporary SPEF and reads it back, and fails unless every driver of a net that reaches a register or macro clock pin carries parasitics. Seen failing on the bad input: a copy of the script without the write and read of the SPEF stopped with ``STAGE FAIL: 725 of 725 clock-net drivers have no parasitics, first clkbuf_leaf_103_clk_regs/Y``. A first version of the check matched only 469 of the 725 drivers, since the annotation report escapes the brackets of names such as ``clkbuf_4_9__f_lanes[0].lane_clk``; names are now compared without the escapes.

With the fix, on run 026's final database (``ODB=build/flow/6_final.odb CORNER=slow|fast scripts/report_clock.tcl``):

========================  ===================  ===================
Figure                    SS                   FF
========================  ===================  ===================
late insertion            387.0 to 479.6 ps    237.7 to 320.8 ps
mean late insertion       431.6 ps             266.3 ps
earliest, early derate    332.6 ps             206.0 ps
global skew (with OCV)    147.0 ps             114.8 ps
late spread               92.6 ps              83.1 ps
SRAM clock pins (late)    435.6 to 458.1 ps    (in the report)
========================  ===================  ===================

The worst setup path between registers (+11.7 ps, ``u_decoder.strip_width[0]`` to ``u_tile_sched.row_columns[60]``) has a launch at 436.0 and a capture at 368.1 ps, 67.9 ps against it; the worst hold path (+36.5 ps, ``u_dw_engine_0.result[5]`` into ``lanes[2].u_pw_lane.depthwise_0_value[5]``) has 122.9 ps of skew, which its own hold repair covers. The slack of both equals sign-off's, which the old figures could not show.

What sets the spread
--------------------

Late arrival at SS by the clock network that drives the leaf (the gated branches by their clock gate), from a probe on the same extraction:

=======================================  =========  =========  ==============  =======
Branch                                   Registers  Min        Mean            Max
=======================================  =========  =========  ==============  =======
ungated registers (``clk_regs``)         3,956      407.0      431.8           473.4
requantizer (``requant_clk``)            2,891      404.1      427.7           479.6
depthwise engine 0                       455        387.0      401.1           411.8
depthwise engine 1                       461        419.9      427.9           436.3
decoder write gate                       301        447.2      454.6           461.6
pointwise lanes 0 to 15, each gated      193 each   400.5      417.8 to 456.2  460.5
                                                    (lane 12)  by lane
=======================================  =========  =========  ==============  =======

The latest pins hang on leaf buffers far from the tree buffer that drives them. The requantizer's latest register (``u_requant.units[1].u_requant_unit.product_sum[21]``, 479.6 ps) sits under leaf buffer ``clkbuf_leaf_125_requant_clk`` at (237.2, 31.9) um, driven by ``clkbuf_4_10__f_requant_clk`` at (145.7, 40.2) um, 92 um away: that stage takes 108 ps, where the stages above it take 33 to 35 ps. The ungated branch's latest (``u_pw_bank_0.read_data[121]``, 473.4 ps) sits under a leaf at (116.7, 106.7) um driven from (190.7, 113.7) um, 74 um away, a 77 ps stage. The requantizer's units span the die's width while the top of its branch stands between x = 112 and 145 um, near its clock gate. The earliest pins are those of depthwise engine 0, whose branch has four buffer levels under its gate where the requantizer's has six; the delay buffers above its gate (gate output at 257.7 ps against the requantizer gate's 199.3 ps) make up only part of that. Bringing the spread to about 60 ps needs the tree builder to buffer the long parent-to-leaf wires of the two large branches (or cluster their leaves by distance to the parent) and to balance the depthwise branch later; that changes the clock-tree stage and every stage after it, and was not tried in this run.

The figures of the old script are corrected in the records of runs 018, 020, 023 and 026, in the README and in the integration notes, which gave the top level the insertion to balance against.
