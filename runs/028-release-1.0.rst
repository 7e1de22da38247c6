028: release 1.0, ``make signoff`` with ``--release`` on commit 7292491
=======================================================================

Run 028 is the release run of release 1.0. On commit 7292491 (tagged v1.0), with the build folder holding run 026's databases::

   make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release        (58 min 27 s)

``make signoff`` first found every stage's inputs unchanged, from synthesis to the final stage, and the Vt stage's and the views' inputs unchanged, so the databases and views judged are those that run 026 built from an empty build with the same flow (commit ae7e5a1; the commits after it change no stage's input). It then ran its parts three at a time: ``signoff run signoff/dsc.toml -j 7 --release``, the Vt stage (inputs unchanged), the project's own checks on the final database, ``signoff run signoff/dsc_vt.toml -j 7 --release``, the own checks on the Vt database, and the port-timing check of the hand-off models. Every part passed and the target exited 0::

   SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both report files (build/signoff/full and build/signoff/vt) say ``release: true`` with no group left out, and the record group passed 15 of 15 items on each level: the figures are run 026's, as in run 027.

=====================================  ======================================  ======================================
Figure                                 ``dsc`` (final database)                ``dsc_vt`` (Vt database)
=====================================  ======================================  ======================================
setup, func (sign-off)                 +11.7 ps SS, +119.3 TT, +170.7 FF       +8.7 ps SS, +119.4 TT, +170.9 FF
hold, func and shift (sign-off)        +36.5 ps SS, +18.7 TT, +5.1 FF          +36.4 ps SS, +18.7 TT, +5.0 FF
setup, shift (sign-off)                +4,519.7 ps SS, +4,710.5 FF             +4,512.1 ps SS, +4,708.1 FF
TNS                                    0                                       0
clock (sign-off)                       latency 402.2 ps at SS, skew 84.6 ps,   the same
                                       slew 51.9 ps at TT, port skew 42.1 ps
IR drop (sign-off)                     0.83% (5.84 mV)                         0.83% (5.81 mV)
power, workload (sign-off)             89.03 mW                                88.08 mW
R14, worst case (own check)            setup +8.3 ps at SS, hold +4.1 ps at    setup +8.0 ps at SS, hold +4.1 ps at
                                       FF, both split (+9.9 and +5.5 ps        FF, both split (+8.5 and +5.5 ps
                                       without buses)                          without buses)
reserved M7 tracks (own check)         0 of 96,754 shapes                      0 of 96,754 shapes
Vt mix (own check)                     15.15% SLVT, 7.73% LVT, 77.12% RVT      1.09% SLVT, 7.85% LVT, 91.06% RVT
cell leakage at TT (own check)         187.1 uW (SLVT 166.1)                   35.0 uW (SLVT 12.8)
utilization (own check)                53.78%, 109,878 cells                   the same cells
clock (scripts/report_clock.tcl)       late 387.0 to 479.6 ps at SS, spread    the same network
                                       92.6 ps; 237.7 to 320.8 ps at FF,
                                       spread 83.1 ps
=====================================  ======================================  ======================================

Also passed: scan shift through all 8 chains on the routed netlist, the four-state reset simulation, and the port-timing check of the hand-off models (worst difference 0.01 ps at SS and at FF, 490 figures each). Macro leakage at TT is 902.3 uW from the fakeram typical views, an estimate.

What release 1.0 leaves open: the register clock spread of 92.6 ps at SS against the aim of about 60 ps (run 027's record gives what sets it), and CI's time over its 20-minute aim.
