021: setup repair for R14's buses by Vt swaps, and the first full sign-off after the ECO stage
==============================================================================================

Run 021 ran ``make vt NUM_CORES=8`` on commit 1ac5547. It reused every stage of run 020 up to the ECO stage (``5_3_eco.odb``) and ran the new stage after it (then named 5_4_bus_repair, now part of 5_4_vt_repair), the final stage and the Vt stage, which now times the same bus-loaded case. ``signoff run signoff/dsc.toml -j 8 --record`` and ``signoff run signoff/dsc_vt.toml -j 6`` then ran in full, with R14's check (scripts/reserved_track_timing.sh) on both databases.

The miss
--------

R14's check on run 020's final database missed setup at SS by 5.1 ps in the split case (buses switching with early paths and against late ones), on the design's worst path, which lost 9.8 ps to the buses (run 020). A repair with a wider margin in the ECO stage would cost another full reroute (92 min), and the reroute itself moves slack by 7 to 10 ps.

The fix
-------

The new stage times the routed database with a bus on every reserved M7 track in the split case at SS and FF in one session (flow/bus_timing.tcl: the plain and bus-loaded extractions of R14's own check, the constraints read with the parasitics without buses, then each corner's coupling to the buses read 0 times early and twice late). Each cell of the worst path of every endpoint under 8 ps of setup slack goes to its SLVT twin, which has the same size, site, pins and obstructions (checked on all 212 cells of the kit), so no wire moves. Swaps on the path of a new hold miss (under 15 ps, or 0.1 ps below the start where it was already under) or beside a new slew or load miss go back. R14's extraction now takes the platform's via resistance, as sign-off's and the views' do. The Vt stage times the same case, with an 8 ps setup margin, so that it keeps R14's check.

Stage log (``5_4_bus_repair.rpt``, 9 min at 8 threads)::

   round 1:    20 endpoints under 8 ps, worst    -5.1 ps,    70 cells to SLVT
   hold and slew round 1: 21 new misses, 22 swapped cells back
   hold and slew round 2: 0 new misses, 0 swapped cells back
   48 cells to SLVT (43 from RVT, 5 from LVT), 22 swaps undone
   corner check      before      after
   slow   setup        -5.1       13.3
   slow   hold         34.1       34.1
   fast   setup       149.0      152.5
   fast   hold          3.4        3.4
   slack in ps, split case

R14's check on the final database (``6_final.odb``) passed::

   corner case           setup      delta          tns      delta       hold      delta
   ss     no buses        18.0                     0.0                  37.9
   ss     opposite        12.7       -5.3          0.0        0.0       37.9        0.0
   ss     split            9.1       -8.9          0.0        0.0       34.1       -3.8
   ff     no buses       157.8                     0.0                   5.7
   ff     split          154.4       -3.4          0.0        0.0        3.4       -2.3
   reserved_track_timing: passed

======================  ================  ================
R14, split case         run 020           run 021
======================  ================  ================
setup at SS             -5.1 ps           +9.1 ps
TNS at SS               -20.8 ps          0
hold at FF              +3.4 ps           +3.4 ps
======================  ================  ================

The worst split-case path at SS is now an input path (``in_valid`` into ``u_decoder.spare_data[31]``) at +9.1 ps, where the stage's two-corner session read 13.3 ps: the input budgets count from the register nearest the mean clock arrival, which the constraints pick with the corners loaded in the session.

The Vt stage on this database (23 min at 8 threads) moved SLVT cells from 16,679 to 1,282 (1.17%), LVT 8,462 (7.72%), RVT 99,832 (91.11%); its own split-case timing ended at setup +8.0 ps at SS (the margin) and hold +6.9 ps at FF. R14's check on ``7_vt.odb`` passed: setup +3.7 ps at SS in the split case (+8.2 without buses), hold +6.9 ps at FF.

Sign-off
--------

``dsc`` (``--record``, 45 min at -j 8): SIGNOFF FAIL, 27 passed, failed: clocks. Every other group passed, among them slack, electrical, LVS, DRC (90 of 450 windows), IR drop, routing and power::

   FAIL  clocks       7 of 10 items passed, 1804 s
           fail slew/func/TT: 67.806 ps (at most 60), lanes[12].u_pw_lane.bias_table[1][23]$_DFFE_PP_/CLK; 32 of 11138 pins over
           fail port_skew/func/FF/clk: 0.046231 ns (at most 0.04545), u_requant.units[1].u_requant_unit.product_carry[5]$_DFF_P_/CLK at 0.2961, mean 0.2499; 1 of 383 port registers over
           fail slew/shift/TT: 67.806 ps (at most 60), lanes[12].u_pw_lane.bias_table[1][23]$_DFFE_PP_/CLK; 32 of 11138 pins over
   figures: ... power_mw=89.037 period_ns=0.909 setup_slack_ns=0.021367 hold_slack_ns=0.005746 ...
   SIGNOFF FAIL dsc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``dsc_vt`` (``--record``, 51 min at -j 6): SIGNOFF FAIL, 27 passed; failed: the same three clocks items, and routing only by its pending row, under which nothing failed any more (the row is removed). Frozen passed 16 of 16; setup +8.7 ps and hold +9.2 ps (worst over the corners)::

   SIGNOFF FAIL dsc_vt (not signed off): 27 passed; failed: routing, clocks; not applicable: antenna, rebuilt, levels, faults, record

The clocks group had not run since run 013, and the clock tree was rebuilt in runs 015 and 018.

Clock slew at TT. Timing at TT on sign-off's parasitics (an own session, ``report_net`` and ``report_checks`` on the clock path) shows the cause: the leaf buffer drives the pin with 10 ps of slew, and the 67.5 ps at the pin comes from the leaf wire (22 ps of wire delay). The 16 leaf buffers of lane 12's gated branch are split in two groups: eight stand beside their registers, and eight (``clkbuf_4_0__f`` to ``clkbuf_4_7__f``) stand at x = 176 to 184 um, 46 to 65 um from their registers at x = 128 to 144 um. The 32 pins over the limit are the registers of two of them.

Port skew. The register is the last flop of scan chain 0, so it drives ``scan_out[0]``, a port path in the functional mode. It sits in the requantizer's gated branch, the latest of the tree (run 018), 46.2 ps after sign-off's mean at FF; an own session at FF reads it 52.4 ps after the mean of all register clock pins (late arrivals with derates), the next register on a port path 42.3 ps after. Changing its leaf buffer (``clkbuf_leaf_124_requant_clk``) from LVT to SLVT takes its arrival 4.9 ps earlier at FF and 12.0 ps earlier at SS (an own trial on this database).

Both fixes went into run 022: the ECO stage moves every clock leaf buffer whose farthest register is over 40 um away to the centre of its registers before its repair (18 buffers on run 020's detailed route, lane 12's eight among them), and the Vt repair stage (5_4_vt_repair, which took over this run's stage) first moves the buffer of each register on a port path more than 40 ps from the mean at SS or FF to SLVT (late) or RVT (early).
