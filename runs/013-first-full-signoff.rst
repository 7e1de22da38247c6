013: first full pass to GDS and sign-off
========================================

The detailed route of run 011's database, now ending after five passes, ran with 14 threads from 01:55 to 03:44 and left 177 markers, as in run 012::

   pass    0      1     2     3    4    5
   count   34720  6396  5176  443  182  177

   violation type   M2  M3  M4  M6
   Short             2   1   0  73
   Metal Spacing     0   0   3  98

``make final`` then placed fill cells in all three flavours (588,697 cells), wrote the DEF and netlist, streamed a GDS of 171 MB and drew the routed picture (runs/pictures/routed.png). ``signoff run signoff/dsc.toml -j 14 --record`` ran on that database and GDS in both modes at SS, TT and FF.

==================  =======  ==============================================================
Check               Verdict  Figures and lines
==================  =======  ==============================================================
function            PASS     bench, coverage, mutants and gatesim (24 runs on the synthesized
                             and final netlists)
logic               PASS     size, equiv, rtl, structure (three listed constant outputs),
                             crossings
placement, macros,  PASS     grid 7 of 7, macros 15 of 15
grid
power, ir           PASS     drop 0.87% on VDD and 0.90% on VSS (limit 2%)
drc                 PASS     90 of 450 windows; 38,440 markers in 13 rules that stock blocks
                             also break, which are not judged
lvs                 FAIL     ``3 shorts: VDD to VSS to _000116_ to _000120_, _075741_ to
                             net14356 to net14383, _084092_ to net13834``
slack               FAIL     setup met in every mode and corner; hold misses at 2 (SS) and 5
                             (FF) endpoints, worst -4.2 ps at SS
electrical          FAIL     ``20 pins over; worst _134911_/B 0.3348 ns (at most 0.32)`` at
                             SS, 25 at FF (0.351 ns)
clocks, sdc,        PASS
constrained,
exceptions,
corners,
parasitics
==================  =======  ==============================================================

======  ==========  ===========  ==========  ===========
Mode    Setup SS    Hold SS      Setup FF    Hold FF
======  ==========  ===========  ==========  ===========
func    +19.9 ps    -4.2 ps      +196.8 ps   -1.9 ps
shift   +4587.1 ps  -4.2 ps      +4737.8 ps  -1.9 ps
======  ==========  ===========  ==========  ===========

The run ended after 65 minutes with ``SIGNOFF FAIL dsc (not signed off): 24 passed; failed: routing, lvs, slack, electrical``. The routing check re-checked the router's markers in strips with tiles of three sizes and failed on them (``rules/Short/M6: 73``, 50 shorts, most of them VDD or VSS against a signal net on M6 at the strap columns). The goals check passed (throughput 98.3%), power was 88.69 mW on the workload, and ``--record`` wrote runs/signoff.csv. signoff/pending was written after the run had started, so the run printed FAIL, not OPEN.

The hold misses sum to 6.6 ps at SS and 5.2 ps at FF. The worst is a scan link, ``u_dw_engine_0.u_requant_unit.shifted_byte[6]`` QN into the SI pin of ``lanes[2].u_pw_lane.bias_table[3][7]``; the SI pin's hold check stands in both modes. The slew misses lie on 20 to 25 cell inputs at 0.335 to 0.351 ns against the 0.32 ns limit. Both kinds come from the detailed route's own parasitics, since the routed database has not been through the ECO stage (``make eco``), which repairs on extracted parasitics and routes the changed nets again.

The three LVS shorts are the router's M6 markers against the grid's via-stack pads (run 012): one joins VDD to VSS through two signal nets. They need the grid's fix, and with it the flow from the power grid onward.

The project's own checks on the same database (``make own-checks`` steps, run by hand):

=================================  ===========================================================
Check                              Result
=================================  ===========================================================
scripts/scan_shift.sh (6_final.v)  8 chains passed, 1,521 cycles
scripts/reset_xcheck.sh            passed
scripts/check_m7_reserved.tcl      0 shapes on a reserved track, 0 M7 routing tracks on one
scripts/report_utilization.tcl     cells 14,258.9 um2, taps 157.2, macros 7,174.0; 53.59%
scripts/report_vt.tcl              SLVT 15.41%, LVT 8.06%, RVT 76.53% of 108,938 cells
scripts/report_leakage.tcl         cells 189.7 uW at TT (SLVT 168.6, LVT 12.3, RVT 8.8);
                                   macros 902.3 uW (typical view, an estimate)
scripts/report_clock.tcl           insertion 226.1 to 374.9 ps at SS (mean 335.6, spread 148.8);
                                   135.6 to 222.3 ps at FF (mean 199.0, spread 86.7); extracted
=================================  ===========================================================
