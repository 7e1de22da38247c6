026: repair with route margins before the detailed route, the ECO stage after it, from an empty build
======================================================================================================

Run 026 rebuilt the flow from synthesis with build/ empty on a new machine, at 14 threads (``make final NUM_CORES=14``; synthesis ran in a first invocation at 12 threads, which was stopped after it, and the rest restarted at 14). It tried one change to the flow's structure, rejected part of it on the stage's own figures, and ended with the flow as committed in ae7e5a1: global route, a new repair stage on the global route's estimate (5_2_repair), one detailed route (5_3_droute), the ECO stage on the extracted wires with every signal net rerouted (5_4_eco), the Vt repair stage (5_5_vt_repair) and the final stage. ``make signoff NUM_CORES=14 SIGNOFF_FLAGS="--release --record"`` then ran on that final database; its figures follow below.

Why
---

Runs 024 and 025 lost their databases with their machines, and the flow from an empty build took more than a session: about five and a half hours to the final database at 12 threads, then about an hour and a half of sign-off. A release needs ``make signoff`` from an empty build. The idea tried first was to repair with the route's margins before the detailed route, on the global route's estimate, and to drop the ECO stage's second detailed route of every signal net, leaving what the routed wires still miss to the Vt repair stage, whose swaps move no wire (commit 1d90ff8).

Stages
------

=====================  ===========================================================================
Stage (commit)         Figures
=====================  ===========================================================================
synthesis to stitch    17:52 to 18:19; chains of 1,392 or 1,393 flops
clock tree             8 leaf buffers of lane 12 moved 42.3 to 59.5 um to the centre of their
                       registers; 2,000 hold buffers; setup +3.8 ps, hold +7.2 ps after repair
                       (the same figures as run 024's tree; run 025 at 12 threads had 2,754 hold
                       buffers)
global route           repair: setup 427 endpoints to +7.2 ps, 143 hold buffers to +5.0 ps; after
                       the incremental route of the changed nets setup -9.1 ps at SS, hold -8.2 ps at
                       FF on the estimate (as run 024)
repair (5_2_repair)    on the estimate: 6 slew misses (11 buffers), 1,135 hold endpoints (1,133
                       hold buffers); after: setup -9.1 ps at SS, hold +15.0 ps at FF, 0 slew or load
                       misses; 45 M7 strap ends extended; 5 min
detailed route         0 markers after 5 passes (32,951, then down to 0), 64 min 36 s at 14 threads,
                       34.8 GB peak
Vt repair without ECO  split case (R14's buses) at the start: setup +1.8 ps at SS, hold -8.7 ps at FF
(rejected)             on 19 endpoints, 36 slew or load misses; 3 drivers to SLVT left 31 slew misses
                       (scan enables of lanes 5 and 6 and the requantizer's table 4, driven by
                       BUFx24 cells already at SLVT); no cell on the hold paths was faster than RVT,
                       so the new hold step moved none; after: setup +11.7 ps, hold -8.0 ps
ECO (5_4_eco)          extracted, no buses, before repair: setup +9.2 ps at SS, hold -4.8 ps at FF (8
                       endpoints), 32 slew or load misses at FF; repair (slew and load 20% margin,
                       setup 12 ps, hold 15 ps): 24 buffers on 20 slew nets, 1 cell resized, 383 hold
                       buffers (408 cells, against run 024's 1,285); every signal net rerouted: 0
                       markers after 6 passes (70 min 36 s, 39.0 GB peak); after: setup +11.4 ps at
                       SS, hold +5.1 ps at FF, 0 slew or load misses at SS and FF; 82 min in all
Vt repair (5_5)        split case at the start: setup +2.4 ps at SS, hold +4.1 ps at FF, 4 slew or
                       load misses, 2 endpoints under the 8 ps setup margin; two requantizer leaf
                       buffers to SLVT (port registers +47.3 ps at SS and +53.0 ps at FF from the
                       mean); 1 driver to SLVT, 0 slew misses left; no hold miss; 11 cells to SLVT (4
                       swaps undone); after: setup +8.3 ps at SS, hold +4.1 ps at FF; 12 min
final                  21:44; fill, DEF, GDS, picture (runs/pictures/routed-026.png)
=====================  ===========================================================================

Slack in the table is OpenROAD's on the stage's own parasitics: the global route's estimate up to the repair stage, the extraction (flow/extract.tcl) after the routes, and in the Vt repair stage the split case of R14 (coupling to the buses on the reserved M7 tracks counted 0 times on early paths and twice on late ones) at SS and FF.

What the trial showed
---------------------

The estimate at global route does not carry the route's hold and slew closely enough to repair on it alone. The repair stage left hold at +15.0 ps at FF on the estimate, and the extracted route read -4.8 ps without buses (-8.7 ps in the split case), a loss of about 20 ps on the worst scan links (into ``u_pw_bank_0.read_data`` and ``pointwise_address_stage[0]``), where the ECO stage's reroute in runs 020 to 025 lost about 10 ps against the wires it had repaired on. The slew misses were long scan-enable nets whose estimate lay under the 10% margin. Neither can be repaired by a Vt swap: the hold paths' data cells were all RVT already, and the slew nets' drivers were BUFx24 at SLVT. The ECO stage with its second route is therefore back (commit 6333335), with the repair stage kept before the first route, where it leaves the ECO stage 408 cells to add instead of 1,285. The ECO stage's slew and load margin is now 20%, since run 024's 10% let the same scan-enable nets come out of the reroute at 0.3364 ns against 0.32; in this run its reroute left none over.

Time from an empty build at 14 threads: synthesis to the detailed route 1 h 55 min, the ECO stage 82 min, the Vt repair and final stages 13 min: about 3 h 30 min to the final database without the rejected attempt.

Known weakness: flow/repair.tcl keeps its own copy of the stage figures that flow/stage_report.tcl now holds for the ECO stage; the repair stage's script was left byte-equal so that this run's databases stay keyed to the committed scripts.

Sign-off and own checks
-----------------------

``make signoff NUM_CORES=14 SIGNOFF_FLAGS="--release --record"`` started both sign-off runs with both flags, which the command refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``); the Makefile now says so. The rest of the target ran: the Vt stage, the project's checks on both databases, the views and the port-timing check. The two sign-off runs were then started by hand beside it, ``signoff run signoff/dsc.toml -j 7 --record --out build/signoff/full`` (62 min) and ``signoff run signoff/dsc_vt.toml -j 7 --record --out build/signoff/vt-record`` (about 60 min)::

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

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
wire length            542,320 um                              the same (0 nets rerouted)
=====================  ======================================  ======================================

DRC passed in 90 of the die's 450 windows; LVS, routing (0 opens, 0 shorts, 0 rule violations), electrical, bench (15 of 15), gatesim (24 of 24), mutants (93.3%, control 90.0%), coverage, equivalence and the die-area goal passed. The frozen group of ``dsc_vt`` passed 16 of 16 items (21,202 cells changed flavour, none added, moved or removed).

Own checks (``make signoff``, same run): scan shift through all 8 chains (1,521 cycles) passed; the four-state reset simulation passed; 0 shapes on reserved M7 tracks on both databases (96,754 shapes); utilization 53.78% (109,878 cells, 14,336.1 um2); R14 (scripts/reserved_track_timing.sh) passed on the final database, worst setup +8.3 ps at SS and worst hold +4.1 ps at FF, both in the split case (+9.9 and +5.5 without buses), and passed on the Vt database; Vt mix 15.15% SLVT, 7.73% LVT, 77.12% RVT on the final database and 1.09%, 7.85%, 91.06% after the Vt stage; cell leakage at TT 187.1 uW (SLVT 166.1) before and 35.0 uW after (macros 902.3 uW from their typical view, an estimate); clock insertion at SS 253.8 to 358.8 ps (mean 324.9), late spread 62.7 ps, at FF 151.2 to 212.5 ps (mean 192.2); the port-timing check of the hand-off models passed, worst difference 0.01 ps at SS and at FF over 490 figures each.

``signoff run --release`` has not run on either level.

Correction (run 027)
--------------------

The clock insertion figures above (253.8 to 358.8 ps at SS, late spread 62.7 ps, and 151.2 to 212.5 ps at FF) carry no wire delay: ``scripts/report_clock.tcl`` ran ``extract_parasitics``, which fills the database's RC network only, and did not read the result back as SPEF, so timing saw pin capacitance alone. The same figures on four different routed databases (runs 018, 020, 023 and 026) came from that. With the wires read back, this run's final database gives 387.0 to 479.6 ps of late insertion at SS (mean 431.6 ps), a late spread of 92.6 ps, and 237.7 to 320.8 ps at FF (mean 266.3 ps), late spread 83.1 ps (run 027's record).
