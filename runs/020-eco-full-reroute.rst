020: ECO stage with every signal wire rerouted
==============================================

Run 020 ran ``make final NUM_CORES=12`` on commit ccb2acf. It reused every stage of run 018 up to the detailed route (``5_2_droute.odb``) and ran the ECO stage as changed after run 019: repair on extracted parasitics as before, then the wires of every signal net destroyed with their guides kept, the VSS M7 strap ends extended past their V7 cuts, and one detailed route. The final stage (fill, GDS, picture) followed. This is the third attempt at the ECO route; runs 018 and 019 rerouted only the changed nets and stopped at 369 M2 markers (see run 019).

Stages
------

======================  ==============================================================
Stage                   Figures
======================  ==============================================================
ECO, before repair      setup +10.9 ps at SS, +159.9 ps at FF; hold +14.5 ps at SS, -11.5 ps at
                        FF (20 endpoints, TNS -58.1 ps); 36 pins at SS and 42 at FF over a slew
                        or load limit (as runs 018 and 019)
ECO repair              1,243 cells added, none resized or removed; 2,416 nets changed, and the
                        wires of the other 107,602 signal nets destroyed
strap ends              45 M7 strap ends extended
ECO route               0 markers after 7 passes, 91 min 56 s at 12 threads, 38.4 GB peak
ECO, after repair       setup +7.9 ps at SS, +159.0 ps at FF, TNS 0; hold +37.3 ps at SS,
                        +5.7 ps at FF; no pin over a slew or load limit at either corner
                        (extracted, scan enable free so that shift hold paths are included)
final                   fill, DEF, GDS and picture in about a minute
======================  ==============================================================

The route converged by itself, much as run 018's first detailed route did::

   pass    0      1     2     3    4  5  6
   run 018 32590  5113  3793  118  3  0        (detailed route stage)
   run 020 32642  5103  3678  91   6  6  0     (ECO stage, every signal wire rerouted)

The stage's own timing after repair: the repair aimed at 15 ps of hold margin and 12 ps of setup margin on run 018's wires, and the new route took 9.3 ps of that margin at FF (worst hold +5.7 ps, at ``u_dw_weight_ram.u_macro/wd_in[126]``, the SRAM's 50 ps hold requirement) and left setup at SS at +7.9 ps (``u_requant.units[0].scale[10]``). Both are within the 7 to 10 ps by which a full reroute is known to move slack.

Own checks on the final database
--------------------------------

R14's check (scripts/reserved_track_timing.sh, 15 min at four threads) failed on setup at SS in the split case and met hold in every case::

   corner case           setup      delta          tns      delta       hold      delta
   ss     no buses         4.7                     0.0                  37.9
   ss     split           -5.1       -9.8        -20.8      -20.8       34.1       -3.8
   ff     no buses       154.3                     0.0                   5.7
   ff     split          150.9       -3.4          0.0        0.0        3.4       -2.3
   reserved_track_timing: FAILED, negative slack for setup at ss in the split case

The failing path is the design's worst setup path (``group_stage[0][27]`` into ``u_requant.units[0].scale[10]``, through ``place12355``, which drives 66 fF); 1,264 buses couple 575.5 fF onto 2,513 of the block's nets. The ECO stage's 12 ps setup margin was chosen from run 014's 9 ps loss, but the reroute of every net after repair left this path at +4.7 ps on the script's extraction (+7.9 ps at sign-off), under the margin.

====================================  ============================================================
Check                                 Result
====================================  ============================================================
scan shift (scripts/scan_shift.sh)    passed, 8 chains of 1,392 or 1,393 flops, 1,521 cycles
reserved M7 tracks                    0 shapes of the block on a reserved track
utilization                           109,576 cells (14,311.1 um2), 5,407 taps, 7 macros;
                                      core 40,286.9 um2, utilization 53.72%, die 42,065.5 um2
====================================  ============================================================

Sign-off
--------

Each group ran with its own ``--out`` while the Vt stage ran beside it.

``dsc`` on the final database (``6_final.odb`` and its GDS):

- LVS (``--only lvs -j 2``): passed.
- Slack and electrical (``--only slack,electrical -j 6``, 11 min): every item passed; the only failures were the pending rows for hold and slew, under which nothing failed any more, and which are removed::

   FAIL  electrical   13 of 14 items passed, 651 s
           fail pending/slew/*: nothing fails under the pending row dsc:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 653 s
           fail pending/hold/*: nothing fails under the pending row dsc:slack:hold/*: remove the row
   figures: period_ns=0.909 setup_slack_ns=0.007853 hold_slack_ns=0.005746

==========  ===============  ===============  ===============  ===============
Corner      Setup, func      Hold, func       Setup, shift     Slew (0.32 ns)
==========  ===============  ===============  ===============  ===============
SS          +7.9 ps          +37.3 ps         +4,513.4 ps      0 over, 0.293
TT          +105.4 ps        +24.4 ps         +4,631.9 ps      0 over, 0.288
FF          +154.6 ps        +5.7 ps          +4,695.6 ps      0 over, 0.302
==========  ===============  ===============  ===============  ===============

Hold in shift mode equals hold in func at each corner (the same paths). The worst setup path at SS runs from the group stage into ``u_requant.units[0].scale[10]``; the worst hold at FF is the SRAM's write-data input named above. No load is over its limit (worst 10.3 of 23.04 fF).

- DRC (``--only drc -j 4``, 28 min): passed, 3 of 3 items, in 90 of the die's 450 windows. The V7.M7.EN.1 markers at the M7 strap ends are gone (the row was already removed after run 019's trial)::

   PASS  drc          3 of 3 items passed, 1653 s
           note: the deck ran on 90 of the die's 450 windows; --seed draws others

- IR drop (``--only ir -j 4``, 16 min): passed, 0.832% on VDD (5.82 mV) and 0.987% on VSS (6.91 mV) against 2%, static with the supplies on the M9 pin shapes.
- Routing (``--only routing -j 6``, 17 min): passed, 0 opens of 110,487 signal nets, 0 shorts, 0 rule violations, no net above M7; the pending row, under which nothing failed, is removed.
- Power and the function groups: not run on this database in this run.

``dsc_vt`` on the Vt stage's database (``7_vt.odb``), ``--only slack,electrical,frozen,lvs -j 6`` (11 min): every item passed, and the failures were again only the pending rows for hold, slew and LVS, which are removed::

   PASS  frozen       16 of 16 items passed, 385 s
   FAIL  electrical   13 of 14 items passed, 569 s
   FAIL  slack        36 of 37 items passed, 571 s
   FAIL  lvs          7 of 8 items passed, 660 s
   figures: period_ns=0.909 setup_slack_ns=0.006026 hold_slack_ns=0.009217

Setup after the Vt stage is +6.0 ps at SS (an input path from ``in_valid``, which the stage's own timing did not rank first), +105.3 ps at TT and +154.6 ps at FF; hold +37.3, +24.4 and +9.2 ps; shift setup +4,497.0 ps at SS; no slew over the limit (worst 0.305 ns).

Vt stage
--------

The stage ran with ``make vt NUM_CORES=4`` on the final database (18 min). SLVT cells 16,631 (15.18%) to 1,137 (1.04%), LVT 8,493 to 8,724 (7.96%), RVT 84,452 to 99,715 (91.00%); cell leakage at TT 186.9 to 34.4 uW (scripts/report_leakage.tcl; macros 902.3 uW from their typical view, an estimate). Both reports and the reserved-track check (0 shapes) ran on ``7_vt.odb``. See the Vt and leakage report.

Clock
-----

scripts/report_clock.tcl on the final database at SS: register and macro clock pins from 253.8 to 358.8 ps (mean 324.9 ps), global skew 105.0 ps with OCV, late spread 62.7 ps, the same as run 018's routed database to the tenth of a picosecond; launch-to-capture skew on the worst setup paths -66.8 to -30.8 ps, on the worst hold paths +73.0 to +100.1 ps. At FF: 151.2 to 212.5 ps (mean 192.2 ps), global skew 61.3 ps, late spread 38.7 ps. The top level balances against these figures (integration notes).

Correction (run 027)
--------------------

The clock figures that ``scripts/report_clock.tcl`` gave on routed databases in this record carry no wire delay (its figures on placed databases, from estimated parasitics, do): the script ran ``extract_parasitics``, which fills the database's RC network only, and did not write the result as SPEF and read it back, so timing saw pin capacitance alone. This run's database was not kept, so its figures with the wires are not known. On run 026's final database the script with the wires read back gives 387.0 to 479.6 ps of late insertion at SS and a late spread of 92.6 ps (run 027's record).
