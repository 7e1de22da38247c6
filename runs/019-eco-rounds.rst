019: ECO stage in rounds on run 018's detailed route
====================================================

Run 019 ran ``make final NUM_CORES=12`` on commit 51d026d, which reused every stage of run 018 up to its detailed route (``5_2_droute.odb``) and ran the changed ECO stage: repair as in run 018, the VSS M7 strap ends extended past their outermost V7 cut (below), and the detailed route of the changed nets in rounds, each round rerouting both nets of every marker that the previous one left. The stage was stopped by hand in its third round. The stage's log was overwritten by the next run; the figures below were read from it while the run went on.

Stages
------

======================  ==============================================================
Stage                   Figures
======================  ==============================================================
ECO, before repair      as run 018: setup +10.9 ps at SS, +159.9 ps at FF; hold +14.5 ps at
                        SS, -11.5 ps at FF (20 endpoints, TNS -58.1 ps); 36 pins at SS and 42
                        at FF over a slew or load limit
ECO repair              1,243 cells added, none resized or removed, 2,416 nets routed again
                        (the same as run 018)
strap ends              45 M7 strap ends extended
round 1                 2,316 and 409 markers in the first two passes, then DRT-1231 on
                        ``u_dw_weight_ram.read_data[185]``'s SE pin (net16143 rerouted); the
                        second route began at 2,712 and stayed at 369 markers from its fourth
                        pass to its 64th; 108 min 53 s
round 2                 339 nets at those markers rerouted: 1,876, 458, 418, 370 markers in the
                        first four passes, then 369 to the 64th; 47 min 9 s
round 3                 stopped by hand after it had started, since round 2 had ended at the same
                        count
======================  ==============================================================

Strap ends
----------

Run 018's DRC (90 of 450 windows) found 2 markers of V7.M7.EN.1 (enclosure of V7 by M7 at least 11 nm on two opposite sides) at the south ends of two VSS M7 straps. A script on run 018's database found the same geometry at the south end of every one of the 45 VSS M7 straps: pdngen ends each one at the south edge of the first M8 strap (y = 2.360 um), and the outermost cut of the M7 to M8 array stands at 2.364 um. The strap is as wide as the cut (0.032 um), so the cut is enclosed on neither side across the strap and by 4 nm along it. The ECO stage now adds a piece of strap on the strap's own track that reaches 11 nm past every such cut (flow/strap_ends.tcl); on run 018's grid database that gave 45 pieces, and a second pass over the patched grid found none to add. The grid stage is unchanged, so that the stages before the ECO keep their databases; the patch is in the ECO stage because that stage runs on every build.

The patch was tried on run 018's final database before the ECO (the one that DRC had run on): flow/strap_ends.tcl extended the 45 ends, the database was written as DEF and streamed with flow/stream.sh, and ``signoff run --only drc -j 2`` on a copy of the configuration pointed at that GDS ran the deck in the same 90 of 450 windows (55 min). Every rule passed; the one failing item was the pending row for V7.M7.EN.1, under which nothing failed any more::

   FAIL  drc          3 of 4 items passed, 3319 s
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row dsc:drc:rule/V7.M7.EN.1: remove the row

The row is removed from signoff/pending. The deck has not run on the other 360 windows.

Route
-----

The rounds did not help. Round 2 destroyed the wires of 339 nets (both nets of each marker that has wires) and routed again from their guides, and the router came back to 369 markers. Of the 369 left by round 1, 124 are shorts, 201 metal spacing, 36 end-of-line keep-out, 7 end-of-line spacing and 1 cut spacing, all on M2. At the first of them (201.703, 50.166 um), the unchanged net ``_016179_`` runs on M2 along the track at y = 50.175 um between two M3 vias, from x = 201.609 to 201.789 um, straight over the new hold buffer ``hold20931`` (BUFx2, x 201.528 to 201.798 um), whose output net ``net20932`` reaches its pin on the same track. What makes the router return to the same conflict after both nets lose their wires was not found.

Next: the third attempt destroys every signal wire after repair and keeps the guides, so that the router treats no wire as fixed (commit ccb2acf, run 020).
