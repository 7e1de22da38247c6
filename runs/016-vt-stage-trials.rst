016 and 017: Vt stage on the closed database of run 013
=======================================================

``flow/vt.tcl`` ran twice on a copy of run 013's final database (4 threads, about 25 and 22 minutes), each followed by ``signoff run signoff/dsc_vt.toml`` with ``--only``: run 016 with ``timing,frozen`` (40 minutes), run 017 with ``frozen,slack,electrical`` (14 minutes) and ``drc`` (53 minutes). Both read parasitics extracted from the same database in an earlier session, so the stage's own extraction path has not run end to end. The Jeonju-DSC Vt mix and leakage document gives the method and the full tables.

In run 016 a batch whose misses were not cleared after six rounds of undoing was undone whole, and its cells were barred from the rest of the step, so the move from LVT to RVT kept only its first batch. Run 017 added later rounds that undo the batch's cells on each failing path's nets and fan-in, and lets an undone batch's cells be tried again.

=================  ================  ==========  ==========
Figure             run 013 (start)   run 016     run 017
=================  ================  ==========  ==========
SLVT / LVT / RVT   15.41 / 8.06 /    1.08 /      1.13 / 8.31
                   76.53%            14.26 /     / 90.56%
                                     84.66%
cell leakage, TT   189.7 uW          40.2 uW     35.5 uW
setup at SS        +19.9 ps          +12.0 ps    +12.0 ps
hold at SS / FF    -4.2 / -1.9 ps    as before   as before
=================  ================  ==========  ==========

The frozen check passed all 16 items in both runs, and the GDS of run 017 passed the DRC deck with the same markers as run 013 in each of its 90 windows. The hold and slew misses are run 013's own, on the same pins. LVS, power, the bench and R14's check were not run on the stage's database. The hand-off models written from the trial views failed the new port-timing check (446 of 490 figures more than 5 ps apart at SS): ``write_timing_model`` leaves out the 5% OCV derates that the block's own timing applies, and gives one clock-to-output table for early and late paths, so the models are 19 to 38 ps optimistic for input setup, input hold and early clock-to-output. With the derates removed on both sides the inputs agree within 2 ps.
