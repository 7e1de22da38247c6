043: release 1.2 built from an empty build folder and signed off
================================================================

Run 043 built the present RTL and flow (commit 62bca87: pruned prefix adders, 77 clock gates, the clock trunk with median splits, 9 ps of setup in the Vt stages) in a clean clone of that commit with a new, empty build folder, by one command::

   make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record

It ran from synthesis through every stage, the views, both sign-off levels and every own check in 3 h 45 min (03:31 to 07:16), on an Intel Xeon at 2.60 GHz with OpenROAD 26Q2 (binary sha256 ``612d115f…``). Both levels gave SIGNOFF PASS::

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded figures went into runs/signoff.csv in commit 1ab23db, which changes nothing else. In a clean checkout of 1ab23db, ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release`` then ran on the same build folder, where every stage and the views found their inputs unchanged, and passed on both levels with every own check in 24 min 30 s, its figures equal to those recorded::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dsc_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is commit 1ab23db.

======================  ==========================================================  ============
Stage                   Result                                                      Time
======================  ==========================================================  ============
synthesis to repair     99,627 cells synthesized; hold buffers 731 (clock tree),    27 min
                        3 (global route), 258 (repair)
detailed route          32,761, 5,477, 4,159, 175, 2, 0 markers in six passes;      85 min,
                        on the extracted wires setup +12.6 ps at SS, hold +2.7 ps   peak 34.5 GB
                        at FF, 63 and 21 slew or capacitance misses at SS and FF
ECO                     16 nets split (32 buffers), 18 slew buffers, 74 hold        74 min,
                        buffers; every signal net rerouted, 32,946, 5,526, 4,181,   peak 38.0 GB
                        173, 13, 0 markers; after: setup +16.3 ps at SS, hold
                        +13.5 ps at FF
Vt repair, final        27 cells to SLVT, 22 swaps undone                           7 min
Vt stage, views,        both levels and every own check passed                      32 min
sign-off and own
checks
======================  ==========================================================  ============

The stages up to the repair stage equal those of the empty build of commit b06a877 at 14 threads (run 042), whose flow differs only in how the clock-tree stage places its trunk buffers: ``1_synth.v``, ``2_2_scan.v`` and ``3_stitch.v`` and the databases ``2_1_floorplan.odb`` to ``5_2_repair.odb`` have the same sha256 in both. That build stopped in its detailed route, so no second build of the detailed route and later stages exists, and no second empty build of commit 62bca87 has run.

Figures
-------

Sign-off's figures of both levels, with release 1.1's (run 036) beside them. "Vt" is the Vt stage's database.

=========================================  ==========================  ==========================
Figure                                     Release 1.1 (run 036)       Release 1.2 (run 043)
=========================================  ==========================  ==========================
setup func at SS: final / Vt               +13.5 / +8.6 ps             +13.2 / +10.3 ps
setup func at TT, FF: final                +126.6, +170.5 ps           +111.8, +153.3 ps
setup func at FF: Vt                       +160.2 ps                   +151.0 ps
hold func at SS, TT, FF (both levels)      +28.6, +21.8, +11.0 ps      +42.5, +27.0, +13.5 ps
setup shift at SS / FF, final              +4,546.8 / +4,711.5 ps      +4,504.2 / +4,694.3 ps
power on the workload: final / Vt          92.04 / 91.14 mW            77.97 / 76.94 mW
clock network power                        13.09 mW                    4.42 mW
leakage with the macros: final / Vt        1.11 / 0.95 mW              1.106 / 0.936 mW
clock latency at SS, clock skew            348.4, 48.8 ps              313.6, 33.2 ps
port skew (limit 45.45 ps)                 17.7 ps                     17.7 ps
clock slew at TT (limit 60 ps)             42.3 ps                     55.3 ps
IR drop VDD / VSS, final                   1.02% / 1.12%               0.68% / 0.77%
IR drop VDD / VSS, Vt                      1.01% / 1.11%               0.68% / 0.75%
placed cells, cell area                    108,035, 14,336.3 um2       98,186, 13,300.9 um2
utilization                                53.78%                      51.21%
=========================================  ==========================  ==========================

The worst register clock pin at TT is 55.3 ps (sign-off). At global route it read 62.2 ps in run 042's estimate, and on this build's routed wires before the ECO stage ``u_pw_bank_1.read_data[116]`` read 53.3 ps behind a BUFx8 leaf of 12 loads. The clock gates' own clock pins, which sign-off's figure leaves out, read up to 57.3 ps on the trunk tap ``clktrunk_030`` (13 heads, the output FIFO's gates and the requantizer's).

Clock on the routed wires (``scripts/report_clock.tcl`` on ``6_final.odb`` in ``make signoff``):

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.2
=====================================  ==================  ==================
late arrivals at SS                    349.0 to 401.7 ps   319.9 to 358.6 ps
mean insertion SS / FF                 377.2 / 241.5 ps    339.1 / 211.9 ps
late spread SS / FF                    52.7 / 55.6 ps      38.7 / 33.2 ps
global skew with derates SS / FF       103.2 / 84.6 ps     84.5 / 60.3 ps
SRAM clock pins at SS                  373.0 to 390.9 ps   319.9 to 346.2 ps
=====================================  ==================  ==================

Hold buffers, as the repair steps count them and as the final database holds cells named for hold repair: 731 in the clock-tree stage, 3 at global route, 258 in the repair stage and 74 in the ECO stage, 1,066 in all, and 1,066 cells in the database (release 1.1: 738, 21, 304 and 221, 1,284, and 2,113 cells in the database).

Power by group
--------------

``scripts/power_groups.py`` on sign-off's power of each instance and ``scripts/clock_pin_power.tcl`` on the same run's inputs, as in run 040. Sign-off adds the macros' configured 27.0 mW to the sum of the instances.

==========================  ========  =============  =============  =============  ====================================
Group                       Cells,    Release 1.1,   Release 1.2,   Release 1.2,   Note
                            1.2       final (mW)     final (mW)     Vt (mW)
==========================  ========  =============  =============  =============  ====================================
root buffer                 1         0.02           0.03           0.03           BUFx24 at ``clk``
trunk and region roots      255       2.65           1.27           1.27           21 trunk, 35 ungated heads,
                                                                                   199 region roots
leaf buffers                1,074     9.12           2.61           2.61           1,043 BUFx4, 31 BUFx8
balancing buffers           107       1.03           0.24           0.24           BUFx2
SRAM clock buffers          7         0.14           0.14           0.14           BUFx12f
clock gates                 164       0.12           0.14           0.14           77 in the RTL, copied by region
clock network               1,608     13.09          4.42           4.42           sign-off's clock power
register clock pins         11,138    10.06          5.18           5.18           of the registers' 7.07 mW internal
registers, the rest                   3.52           3.48           3.47
SRAM clock pins             7         20.72          20.72          20.72
SRAMs, the rest                       1.50           1.57           1.57           leakage 0.90 mW (estimate)
hold buffers                1,066     0.14           0.04           0.04
combinational cells         84,374    16.01          15.56          14.55          leakage 197.7 against 27.5 uW
macros' configured power              27.00          27.00          27.00
sign-off's total                      92.04          77.97          76.94
==========================  ========  =============  =============  =============  ====================================

The clock network fell by 8.7 mW, more than run 040's derivation of about 7 mW from the leaves, pads and cells that drive nothing, and the register clock pins by 4.9 mW, as the gates' derivation gave (4.8 mW). The total fell by 14.1 mW to 77.97 mW, against the derivation's about 80 mW.

IR drop
-------

VSS's worst drop is 5.38 mV (0.77%) at x = 24.7, y = 26.5 um, at the BUFx2 head of ungated region 1 beside the region root ``clkbuf_0_clknet_region_1`` (BUFx12f, 12.9 uW); 4,406 cells within 10 um draw 0.38 mW (``scripts/ir_map.py``, ``runs/pictures/043-ir-vss.png``). VDD's worst is 4.75 mV (0.68%) at x = 184.2, y = 76.4 um beside the trunk tap ``clktrunk_021`` (BUFx16f, 26.0 uW). Release 1.1's worst point at x = 23.7, y = 56.7 um, among eleven BUFx24 buffers, has no counterpart: no leaf buffer of release 1.2 is larger than a BUFx8.

R14 and the Vt stage
--------------------

R14's check (``scripts/reserved_track_timing.sh``, 1,264 buses, 447.8 fF of coupling on 2,950 nets) passed on both databases. The worst setup is the split case at SS, +6.0 ps on the final database and +6.1 ps on the Vt database (+11.1 and +9.5 ps without buses), on the port path from ``in_valid`` into ``u_decoder.head_data[81]``, whose input budget counts from ``u_decoder.tile_skip[62]`` (clocked at 347.0 ps). The worst hold is the split case at FF, +9.9 ps on both (+13.6 ps without buses).

The Vt repair stage found 10 endpoints of the split case under its 9 ps setup margin on the routed database, swapped 49 cells to SLVT (27 kept after the hold and slew rounds) and left the worst at +4.0 ps. The Vt stage's own timing ended at +4.1 ps on ``u_decoder.head_data[81]``, an endpoint that was under the margin before the stage and so could lose at most 0.1 ps. Here the check reads the worst port path 2.0 ps better than the stages' two-corner timing, where in release 1.1 it read 3.5 ps worse (run 040); the sign of the gap follows the register from which each session counts the port budgets. The 9 ps margin was therefore not reached on these endpoints, and sign-off's setup on both levels (+13.2 and +10.3 ps without buses) and R14's check passed.

==========================================  ==========================  ==========================
Figure                                      Release 1.1 (run 036)       Release 1.2 (run 043)
==========================================  ==========================  ==========================
cell leakage at TT: final / Vt              190.3 / 43.6 uW             187.0 / 31.3 uW
SLVT leakage: final / Vt                    166.9 / 18.9 uW             168.1 / 9.8 uW
Vt mix, final: SLVT, LVT, RVT               15.49%, 8.52%, 75.99%       16.47%, 9.23%, 74.30%
Vt mix, Vt stage: SLVT, LVT, RVT            1.66%, 8.69%, 89.66%        0.94%, 10.39%, 88.68%
sign-off leakage with the macros, Vt        0.9501 mW                   0.9361 mW (goal 0.9373)
==========================================  ==========================  ==========================

Own checks: scan shift through all eight chains (1,392 or 1,393 flops, 1,521 cycles), the four-state reset simulation, the reserved M7 tracks (0 shapes on the final and the Vt database), ``scripts/check_unloaded_cells.tcl`` (98,190 cells with outputs, 0 drive nothing, on both databases), and the hand-off models' port timing (490 figures at each corner, worst difference -0.01 ps at SS) all passed.

Checksums
---------

``scripts/release_checksums.sh`` on this build::

   f1ba36e1ad340afc87769d9f71cf4fa09b68747f75ac9bea2e14aa0625286136  1_synth.v
   04dde6ad9abaccc25c832b41b241376d80a224662584dc9205f68d0e65e3e3db  2_2_scan.v
   cdcd68d645e9389cb02b2b8dbb5ef2731d6a00cc5f0822156d67df3161305003  3_stitch.v
   8712e1c99ba14ac69b93a240c49adfe4e3e278d75919dfb7f2b87fcf5d9e90aa  6_final.def
   78f4b367f535725c6ec50331f4872baa503b8e3c9c56b0d51d051007863d1c23  6_final.v
   75dded1a7281432644730f8017f68b6ad3bfd0faf31aa0faa7c8942d4ec83852  7_vt.def
   12cd29755e5522caabf64bac6abc6c4e9099899b48f3fcfdc7d81b9347cee80b  7_vt.v
   9f3b30b8387f58d557ede533fe776bfa66edf6021e0d38541db152119ec53bb2  2_1_floorplan.def
   24154bb85d7d6cafe3190465f38763d39145bd5b6c7e99b35e5950007901aec3  2_1_floorplan.v
   792e269fcdcfcc41be8028a26ffd2dddf99f4968f15655ed78c424ccdf026d1f  2_2_scan.def
   5a5b72a6e374d59a79469c1d5c400048f78feff81759d8a7aa9700ebaa79d493  2_2_scan.v (written from the database)
   a70d5feabb04fa221c9e55bb6aa30e2604bb779d2d7e25bb507f80e3dd330d3b  2_3_pdn.def
   5a5b72a6e374d59a79469c1d5c400048f78feff81759d8a7aa9700ebaa79d493  2_3_pdn.v
   6be5f72d0b8da4b919b0735b0b8476468bd5c82146f0d97b1d466c9a252d599d  3_place.def
   e69e44752bc26d501a53fca0562488cbf8c04d0a106490647d7557c4ae86286d  3_place.v
   1bd1204974aa732c8ccde7e656726c1ef6b792872ac4807b2b8d9dbacbc2b8fb  3_stitch.def
   814f09b42adbc506b582996c1bc98a99290063e81b47b73020a92060d1673d8c  3_stitch.v (written from the database)
   ea9264e79799068ba722912ec5943b7fa262137fd41bd7094c257e4742acaa68  4_cts.def
   d6c2915c361e998361cd1b7ee0671f0ac63d813caf3d899be99c8ce64fa09421  4_cts.v
   7889b8adf609c6a2c94441fb3457b45f6323172ecd4dbe7313f838f95b54a819  5_1_groute.def
   733440d78568738ac06c85d48c8d7a258e8337bca7d6bfb579d04ffb6673eadf  5_1_groute.v
   321e59d0c166dc6a9a792cea1a63c2a63884421623e112e9f8621551dbdd7503  5_2_repair.def
   123204fca1519cd29fc9e442411a48b4228028456a169fb8dbd10c8e76a6e741  5_2_repair.v
   f09309a120a100c21aeedfef6bdb2861a351c3e9e73d0997346fb11240ea6a42  5_3_droute.def
   123204fca1519cd29fc9e442411a48b4228028456a169fb8dbd10c8e76a6e741  5_3_droute.v
   9f6650f86c32d25793186989d63d022e178e5ee46f049e175bfc977c201d926f  5_4_eco.def
   981fd1be45bcc8e97086f8743f8b7445a5397eefa326508925ce32fb28891040  5_4_eco.v
   16e6404d88ab2e3376533e45765d8a812de3162562f725d40009d00e96606455  5_5_vt_repair.def
   35300404f17cb1ca17758da21b4021386d46fb97b8049298cd249630453484d4  5_5_vt_repair.v
   63ba8dfdf877bacb71603a3b8409c4c06d8bfaec7bf0e775515e7c880ea41564  6_final.v (written from the database)
   22f4e11375078af74bba7f186c105fe13c5ea3a7f348fc118bdfe2814749fa68  7_vt.v (written from the database)

   stage keys (first 32 hex digits)
   c9061df5a09b7e87b314cd7ab884a784  1_synth          9a362143b687c71346dd8588ca28e13f  4_cts
   88a1eb4ea375474cbdea8db693136d77  2_1_floorplan    9f6d8f3a4a95979cda61a61d3cb91977  5_1_groute
   5b5fb92bc2a005052e313aa1f136c367  2_2_scan         fd1cf1ef3095636523eaf4866424990b  5_2_repair
   e77e6f2e4cf3d51746f6fa21b6745f0f  2_3_pdn          72a710362986d03a9caa38f784055571  5_3_droute
   b9c9be92a092c3426769ec58f37ffd01  3_place          1c95bcb0d135eb483717bf19b00dff25  5_4_eco
   f95276bf262fa60474b8f9d957221d16  3_stitch         d3956ca86eefb2a63d973610e3df7e48  5_5_vt_repair
   9e2c256259f499fa491f71b68d13b1c8  6_final          3f9917ca1466411e0c9f77cd7ce4fb87  7_vt
   3e7a057cdef2bed9b2093b2a3e62d53d  8_views

   cpu       Intel(R) Xeon(R) Processor @ 2.60GHz
   openroad  612d115f42d6b5f450fec6a9e19f1fa3f7f8e4173b55cc523b062362beb7af3f

The layout of the final database is ``runs/pictures/routed-043.png``, and ``runs/pictures/043-clock-routed.png`` draws its clock nets as routed, the trunk in yellow (``QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/picture_clock.tcl`` with ``ODB`` naming ``6_final.odb``; 528 nets between clock cells, 164 clock gates).

Not run: a second empty build of commit 62bca87 to compare the detailed route and later stages, and any ECO that routes only the changed nets.
