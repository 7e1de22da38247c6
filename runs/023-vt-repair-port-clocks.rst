023: Vt repair with the port register clocks, and full sign-off of both levels
==============================================================================

Run 023 ran ``make final NUM_CORES=8`` on commit 1050eee with run 020's ECO database restored (``5_3_eco.odb``, the ECO stage's inputs again equal to run 020's), so only the Vt repair stage and the final stage ran. Then, side by side: ``signoff run signoff/dsc.toml -j 8 --record``, ``make vt NUM_CORES=4``, R14's check on the final database, the project's scan shift, layout and reset checks, and after the Vt stage ``signoff run signoff/dsc_vt.toml -j 5 --record``, ``make -k vt-reports``, ``make views NUM_CORES=4`` and ``make port-timing``. The sign-off runs read commit f575e92 (pending rows for the clock slew).

Vt repair stage
---------------

``5_4_vt_repair.rpt`` (12 min at 8 threads)::

   port_clocks: SS mean 433.4 ps over 11145 register clock pins; 383 registers on port paths from -19.0 to +47.4 ps, 1 beyond 40 ps
   port_clocks: FF mean 268.1 ps over 11145 register clock pins; 383 registers on port paths from -15.1 to +52.6 ps, 2 beyond 40 ps
   clkbuf_leaf_124_requant_clk BUFx12f_ASAP7_75t_L to SL: SS u_requant.units[1].u_requant_unit.product_carry[5] +47.4 ps; FF ... +52.6 ps
   clkbuf_leaf_102_requant_clk BUFx12f_ASAP7_75t_L to SL: FF u_requant.units[2].u_requant_unit.rounded[39] +42.1 ps
   round 1:    20 endpoints under 8 ps, worst    -5.1 ps,    70 cells to SLVT
   hold and slew round 1: 21 new misses, 22 swapped cells back
   hold and slew round 2: 0 new misses, 0 swapped cells back
   48 cells to SLVT (43 from RVT, 5 from LVT), 22 swaps undone
   corner check      before    clock swaps      after
   slow   setup        -5.1           -5.1       13.3
   slow   hold         34.1           34.1       34.1
   fast   setup       149.0          149.0      152.5
   fast   hold          3.4            3.4        3.4

The two clock swaps took 24 hold endpoints under the stage's 15 ps margin (worst +9.3 ps, requantizer accumulators); they are listed in the report and left to sign-off, which passed hold.

Sign-off of ``dsc``
-------------------

``signoff run signoff/dsc.toml -j 8 --record`` (36 min): SIGNOFF OPEN, 27 passed, open: clocks (the clock slew at TT under its pending row)::

   OPEN  clocks       8 of 10 items passed, 1425 s
           fail slew/func/TT: 67.806 ps (at most 60), lanes[12].u_pw_lane.bias_table[1][23]$_DFFE_PP_/CLK; 32 of 11138 pins over [open: ...]
           fail slew/shift/TT: 67.806 ps (at most 60), ... [open: ...]
   figures: bench_throughput_pct=98.3 synth_cells=1.1159e+05 die_area_um2=42065 core_area_um2=40287 cell_area_um2=14311 wire_length_um=5.428e+05 power_mw=89.04 period_ns=0.909 setup_slack_ns=0.021367 hold_slack_ns=0.005746 timed_endpoints=46472 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN dsc (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  ===============  ===============  ===============  ===============  ======================
Corner      Setup, func      Hold, func       Setup, shift     Slew (0.32 ns)   Port registers (45.45)
==========  ===============  ===============  ===============  ===============  ======================
SS          +21.4 ps         +37.4 ps         +4,513.0 ps      0 over, 0.293    29.1 ps
TT          +113.2 ps        +24.4 ps         +4,631.9 ps      0 over, 0.288    35.6 ps
FF          +158.3 ps        +5.7 ps          +4,697.1 ps      0 over, 0.302    41.8 ps
==========  ===============  ===============  ===============  ===============  ======================

Hold in shift mode equals hold in func at each corner. The register at the end of scan chain 0 now sits 41.8 ps after sign-off's mean at FF (46.2 ps in run 021). DRC passed in 90 of 450 windows, LVS, IR drop (0.832% on VDD, 0.987% on VSS), routing (0 opens of 110,487 nets, 0 shorts, 0 rule violations), power (89.04 mW on the workload at TT), the function groups (bench, coverage, mutants, gatesim, equivalence, RTL match) and the die-area goal passed.

Own checks on the final database
--------------------------------

- R14 (scripts/reserved_track_timing.sh): passed; setup +20.0 ps at SS without buses, +13.3 ps in the split case; hold +3.4 ps at FF in the split case (+5.7 without buses).
- Scan shift through all eight chains passed; four-state reset simulation passed; 0 shapes on reserved M7 tracks.
- Utilization: 109,576 cells (14,311.1 um2), 5,407 taps, utilization 53.72%, die 42,065.5 um2.
- Clock (scripts/report_clock.tcl): 253.8 to 358.8 ps at SS (mean 324.9, global skew 105.0 ps, late spread 62.7 ps), 151.2 to 212.5 ps at FF (mean 192.2, late spread 38.7 ps), as in run 020: the two swapped leaves do not hold the extremes.
- Vt mix 15.22% SLVT, 7.74% LVT, 77.03% RVT; cell leakage at TT 187.4 uW (SLVT 166.4), macros 902.3 uW (estimate).

Vt stage
--------

``make vt NUM_CORES=4`` (24 min): SLVT 16,681 to 1,284 (1.17%), LVT 8,470 (7.73%), RVT 99,822 (91.10%); its own split-case timing ends at setup +8.1 ps at SS (the margin) and hold +6.9 ps at FF. ``make -k vt-reports``: 0 shapes on reserved M7 tracks; cell leakage at TT 35.7 uW (SLVT 13.7, LVT 11.6, RVT 10.5); R14 passed with setup +8.1 ps at SS in the split case and hold +6.9 ps at FF.

Sign-off of ``dsc_vt``
----------------------

``signoff run signoff/dsc_vt.toml -j 5 --record`` (47 min, beside the views): SIGNOFF OPEN, 28 passed, open: clocks (the same clock slew item under its pending row; the port registers passed with the same figures as ``dsc``)::

   figures: ... power_mw=88.093 period_ns=0.909 setup_slack_ns=0.008748 hold_slack_ns=0.009217 ...
   SIGNOFF OPEN dsc_vt (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

Frozen passed all 16 items (logic, ports, placement, clock tree, pins, pin order, outline, layers M1 to M9: 0 changes). Setup func +8.7 ps at SS (into ``lanes[0].u_pw_lane.product_1``), +113.3 at TT, +158.8 at FF; hold +37.0 ps at SS, +24.4 at TT, +9.2 at FF; shift setup +4,509.2 ps at SS; slew 0 over (worst 0.304 ns at FF); IR drop 0.83% and 0.99%; power 88.09 mW; DRC (90 of 450 windows), LVS, routing and the function groups passed.

Views and port timing
---------------------

``make views NUM_CORES=4`` wrote every view from ``7_vt.odb`` (about 20 min): GDS, LEF (``check_lef_tracks: PASS, 1265 reserved M7 tracks free, 1264 M7 obstructions, 270 pin shapes clear``), netlist, the SDC of both modes, SPEF and the late and early Liberty at SS and FF, and the bus-loaded SPEF and Liberty. ``make port-timing`` wrote the views a second time (its target depends on ``views``, which has no stage key) and then failed at SS; the FF check ran by hand (``CORNER=fast ... scripts/check_port_timing.tcl``)::

   FIGURE port_timing_slow_compared 490
   FIGURE port_timing_slow_worst_diff_ps -13.94
   check_port_timing: 19 failures, see build/port_timing/views/slow/port_timing.rpt
   FIGURE port_timing_fast_compared 490
   FIGURE port_timing_fast_worst_diff_ps -5.78
   check_port_timing: 1 failures, see build/port_timing/views/fast/port_timing.rpt

The check lists model slack less block slack above 2 ps and fails above 5 ps. Every failure is an output: at SS ``desc_valid`` (late model 13.9 ps under the block for setup, early model 9.6 ps over it for hold), six ``desc_data`` bits (up to 8.3 ps) and ``out_data`` bits (up to 11.7 ps); at FF ``desc_valid`` by 5.8 ps. Inputs agree. On run 018's placed-only trial the same check matched all 490 figures to 0.00 ps, so the cause lies in what the routed wires change between the model's anchoring and the block's own output timing; it is not yet found.

Correction (run 027)
--------------------

The clock figures that ``scripts/report_clock.tcl`` gave on routed databases in this record carry no wire delay (its figures on placed databases, from estimated parasitics, do): the script ran ``extract_parasitics``, which fills the database's RC network only, and did not write the result as SPEF and read it back, so timing saw pin capacitance alone. This run's database was not kept, so its figures with the wires are not known. On run 026's final database the script with the wires read back gives 387.0 to 479.6 ps of late insertion at SS and a late spread of 92.6 ps (run 027's record).
