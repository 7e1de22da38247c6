014: timing with buses on the reserved M7 tracks
================================================

``scripts/reserved_track_timing.sh`` ran on the final database of run 013 at four threads, in about 23 minutes. It added 1,264 bus wires, one on every reserved M7 track over the die's height, extracted the copy with coupling kept down to 0.001 fF, and timed it at SS and FF in sessions of one corner each. 657.5 fF of coupling to the buses falls on 3,185 nets; the most coupled is ``row_write_data[16]`` (11.7 of its 29.8 fF). Only the coupling to the buses is scaled: 1 for quiet buses, 0 for buses switching with the victim, 2 against it, and 0 on early and 2 on late paths together (split).

=============  =========  ========  =========  ========
Case (ps)      setup SS   hold SS   setup FF   hold FF
=============  =========  ========  =========  ========
no buses       19.6       -4.0      195.5      -1.8
quiet          18.4       -1.9      190.6      -2.2
same           19.8       -3.8      194.5      -1.7
opposite       17.1       -1.2      187.0      -2.8
split          10.8       -13.9     178.6      -9.3
=============  =========  ========  =========  ========

Setup holds in every case, with 8.8 ps lost at SS in the split case. Hold misses already without the buses (the scan links of run 013), and the split case takes it to -13.9 ps at SS, so the script exits with a failure and R14 stays open until hold is repaired with the buses in place. The two corner steps and the report were run again by hand after the SPEF read was moved ahead of the constraints. The hand-off views are still written from the database without the buses.
