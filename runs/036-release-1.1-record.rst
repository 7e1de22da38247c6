036: release 1.1 record run
===========================

Run 036 ran ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` at commit 773817b (run 035's flow with the ECO stage's slew split) on run 033's build: synthesis to the detailed route had been built there from an empty build folder at 14 threads, and every one of those stages found its inputs unchanged. The ECO, Vt repair and final stages, the Vt stage, the views, both sign-off levels and the own checks ran at 14 threads (the sign-off runs at 7 each, three parts at a time). Both levels signed off::

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed: scan shift through all eight chains on the routed netlist (1,521 cycles), the four-state reset simulation, the reserved M7 tracks on both databases, R14's bus-loaded timing on both databases, the Vt mix, and the hand-off models' port timing (worst difference 0.00 ps over 490 figures at SS and at FF). ``--record`` wrote the figures of both levels to runs/signoff.csv.

Stages
------

==================  ======================================================================  =============================
Stage               Figures                                                                 Time
==================  ======================================================================  =============================
ECO                 before repair: setup +9.0 ps at SS, hold -4.8 ps at FF (1 endpoint);    89 min (route 78 min 19 s,
                    15 nets split (30 BUFx12f), 17 slew buffers in 10 nets, 221 hold        peak 38.7 GB)
                    buffers, 3 cells resized; 268 cells added, every signal net rerouted;
                    markers 32,147, 4,657, 3,511, 101, 1, 0 in six passes; after: setup
                    +11.8 ps at SS, hold +11.0 ps at FF, 0 slew or load misses
Vt repair           0 endpoints under the setup margin, 156 under the hold margin (none     about 5 min
                    under 0 ps), 1 slew miss with buses on the reserved tracks, whose
                    driver went to SLVT
final               582,754 fill cells, GDS                                                 about 2 min
Vt stage            setup +8.0 ps at SS and hold +8.1 ps at FF in R14's split case; SLVT    30 min
                    16,732 to 1,788 cells
==================  ======================================================================  =============================

The slew split found the two scan-enable nets that failed run 035 (75 and 84 loads) among its 15 nets, and no pin missed its slew limit after the reroute, in the stage's own timing or at sign-off.

Sign-off figures
----------------

=========================================  ==========================  ==========================
Figure                                     ``dsc`` (final database)    ``dsc_vt``
=========================================  ==========================  ==========================
setup func at SS / TT / FF                 +13.5 / +126.6 / +170.5 ps  +8.6 / +107.3 / +160.2 ps
hold func at SS / TT / FF                  +28.6 / +21.8 / +11.0 ps    +28.6 / +21.8 / +11.0 ps
setup shift at SS / FF                     +4,546.8 / +4,711.5 ps      +4,511.6 / +4,701.2 ps
clock latency at SS, skew                  348.4 ps, 48.8 ps           same clock cells and wires
port skew (at most 45.45 ps)               17.7 ps                     17.7 ps
clock slew at TT (at most 60 ps)           42.3 ps                     42.3 ps
power on the workload (clock network)      92.0 mW (13.1 mW)           91.1 mW (13.1 mW)
static IR drop, VDD / VSS                  1.02% (7.13 mV) /           VDD 1.01% (7.08 mV), VSS 1.11% (7.80 mV)
                                           1.12% (7.83 mV)
placed cells, cell area, utilization       108,035, 14,336.3 um2,      same
                                           53.78%
DRC, router markers                        0, 0                        0, 0
=========================================  ==========================  ==========================

Own checks
----------

Clock on the final database's extracted wires (``scripts/report_clock.tcl``):

=======================  =======================  =======================
Figure                   SS                       FF
=======================  =======================  =======================
late insertion           349.0 to 401.7 ps        210.6 to 266.2 ps
mean late insertion      377.2 ps                 241.5 ps
earliest, early derate   298.5 ps                 181.6 ps
global skew (with OCV)   103.2 ps                 84.6 ps
late spread              52.7 ps                  55.6 ps
SRAM clock pins (late)   373.0 to 390.9 ps        (in the report)
=======================  =======================  =======================

R14, buses on every reserved M7 track (``scripts/reserved_track_timing.sh``): on the final database the worst setup is +8.2 ps at SS (split case; +13.0 without buses) and the worst hold +8.1 ps at FF (split case; +11.0 without buses); on the Vt database +4.7 ps at SS (split case; +8.1 without buses) and +8.1 ps at FF (split case; +11.0 without buses).

Vt mix and cell leakage at TT (``scripts/report_vt.tcl``, ``scripts/report_leakage.tcl``): the final database has 15.49% SLVT, 8.52% LVT and 75.99% RVT cells and 190.3 uW of cell leakage; the Vt database 1.66%, 8.69% and 89.66% and 43.6 uW. The macros' 902.3 uW come from the fakeram typical views, an estimate.

Hold buffers by stage: 738 in the clock-tree stage, 21 at global route, 304 in the repair stage (run 033) and 221 in the ECO stage, 1,284 in all, against 3,659 in release 1.0 (run 026).

Sign-off's power of each instance (``build/signoff/full/power/instances.tsv``, grouped by instance name and cell) gives the clock network 13.09 mW: 1,021 clock buffers, most of them BUFx16f and BUFx24, 493 BUFx2 balancing buffers and 72 clock gates, against 9.93 mW for 905 buffers and 20 gates in release 1.0's run 026. Hold buffers draw 0.14 mW against 0.42 mW.

Checksums of the databases that release 1.1 hands over, written by ``scripts/release_checksums.sh``:

::

   # sha256 of the stages' outputs, written by scripts/release_checksums.sh
   e60725d77969cc08ccd93e0270bbc1ec26a8f4408718d20e3578cb69d4c92436  6_final.def
   124e43dc69a718ceef57ed69465b4ee0b76b15215d9fa7c1b68f404995783395  6_final.v
   a5c6c5ec41487dea5b8c66bf1a861ed87c7cb84a4cad58e6c9f1a9c5ad715771  7_vt.def
   27b916573221d765c8c8eb0bcc87bafc7e4b1c40b5994fe5e41aa67df4cb0b33  7_vt.v
   # stage keys (first 32 hex digits of the sha256 of NAME.key)
   2c03816eb4ca8790f1c20ba6decf527b  1_synth
   c4c7f24117e9f5d35c8ee214df224dfc  2_1_floorplan
   80d0d148bbbd68e83dd6eaaa46e482a8  2_2_scan
   7e6c928ba62986fc85e11d3b59ed1da9  2_3_pdn
   849643afd8af9657785f8764bceccd2c  3_place
   a8ede044bff53cc72e0224e7f2f8568e  3_stitch
   4ca24305117a91536eb9ded76a3fb46d  4_cts
   3fdbd198d7e8e0ec35e59c158162217a  5_1_groute
   1f369a5551366255c9838eece22a8977  5_2_repair
   898db21ae1544b6eaf2c592108ce9d3b  5_3_droute
   9e292557eabbb8d9c4ed68773e58f790  5_4_eco
   7e4a30fc1fddf4493cd78a52de3802e3  5_5_vt_repair
   660a4e1638d24ffc1a7c9a1e8781a82e  6_final
   895f3d7cc92d0e6cf07d61e8d3892277  7_vt
   02149f0a751375d16bf53b6ebed5cbe7  8_views
