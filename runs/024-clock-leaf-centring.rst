024: leaf buffers centred in the clock-tree stage, and sign-off of dsc
=====================================================================

Run 024 ran ``make final NUM_CORES=12`` on commit 0400a85, from the clock-tree stage: the stage's trial database (flow/cts.tcl of that commit on the stitched database of the earlier runs) was installed as ``4_cts.odb`` under its stage key, and global route, detailed route, the ECO stage, the Vt repair stage and the final stage ran after it. Then, side by side: ``signoff run signoff/dsc.toml -j 8 --record``, ``make vt``, R14's check on the final database, and the project's own checks.

The machine that held the run's databases and logs was replaced before the rest of the pipeline (sign-off of ``dsc_vt``, the Vt reports, the views and the port-timing check) ended, so those parts have no result, and the figures below are the ones read from the logs before then. No layout picture of this run was kept; the README's picture is still run 020's routes.

Clock-tree stage
----------------

Run 021 found the clock slew at TT over 60 ps on 32 register clock pins of lane 12, set by eight leaf buffers standing 46 to 65 um from their registers. Run 022 moved them in the ECO stage and broke setup and hold. The clock-tree stage now moves them (``centre_clock_buffers 20`` after ``clock_tree_synthesis``): every leaf buffer whose loads include registers (clock gates aside) goes to the centre of its loads' pins when it stands more than 20 um from it, before legalisation and repair, so that repair times the tree on its final places. In this run it moved lane 12's eight western leaves by 42 to 60 um. A first version also moved branch buffers; it took hold before repair from -68 to -97 ps and was dropped.

========================================  =============  =============
Clock-tree stage (placement estimate)     before         after
========================================  =============  =============
clock slew at SS, worst register pin      70.1 ps        52.8 ps
setup after repair                        +3.8 ps        +3.8 ps
hold after repair                         +7.2 ps        +7.2 ps
hold buffers                              2,003          2,000
========================================  =============  =============

Routing and repair
------------------

- Global route: setup -9.1 ps (``out_ready`` into ``u_out.read_pointer[3]``, a port path), hold -8.2 ps on routing estimates (run 020: +7.3 and -1.9).
- Detailed route: converged by itself to 0 markers.
- ECO stage: before repair setup +8.6 ps at SS and hold -9.4 ps at FF (34 endpoints); after repair and the reroute of every signal net, setup +17.6 ps at SS and hold +4.2 ps at FF, 1,285 cells added; the route reached 0 markers in 4 passes (99 min 58 s at 12 threads); 45 VSS M7 strap ends extended. The stage reported 20 pins over a slew or load limit at FF after the reroute.
- Vt repair stage: 2 clock leaf buffers of registers on port paths to SLVT (``clkbuf_leaf_124_requant_clk`` and ``clkbuf_leaf_102_requant_clk``), 14 cells to SLVT for setup in R14's split case; split-case setup at SS from +6.8 to +8.5 ps, hold at FF +3.9 ps. 20 requantizer hold endpoints lay under the stage's 15 ps margin (+8.3 to +14.9 ps) after the clock swaps and were left to sign-off.

Sign-off of ``dsc``
-------------------

``signoff run signoff/dsc.toml -j 8 --record`` read the final database. The clocks group's slew items now pass: its only failure was the pending row itself (``nothing fails under the pending row dsc:clocks:slew/*``), so the row is removed, and with it the same row of ``dsc_vt``, whose Vt stage keeps every cell of the clock network.

A new failure, in the electrical group: ``slew/func/FF`` and ``slew/shift/FF`` each found 20 pins over 0.32 ns, worst 0.3364 ns, all scan-enable pins (``SE``) of register tables: ``lanes[6].u_pw_lane`` bias table and accumulator, and entry 4 of the requantizer's scale and shift tables. They are the 20 pins that the ECO stage had reported after its reroute. Run 022 found the same kind of miss (0.32 to 0.35 ns on the requantizer tables' scan enables) after its reroute, where run 020 had 0.302 ns at worst: the ECO stage repairs slew with a 10% margin on the wires before the reroute of every signal net, and these marginal nets come out of the reroute longer. The fix (the Vt repair stage moves the driver of each net with a slew or load miss to SLVT, which moves no wire) is recorded in run 025.

Every other group that was read passed: slack (36 of 36 items), DRC, LVS, IR drop, routing, power and the function groups. The verdict line itself was not read before the machine was lost. ``--record`` wrote these figures to runs/signoff.csv (the ``dsc_vt`` rows there are still run 023's):

==================  ============  =================================
figure              run 023       run 024
==================  ============  =================================
setup slack         +21.4 ps      +18.7 ps
hold slack          +5.7 ps       +4.2 ps
cell area           14,311.1 um2  14,313.6 um2
wire length         542,798 um    542,379 um
power (workload)    89.04 mW      89.02 mW
clock slew at TT    67.8 ps       passes (under 60 ps)
slew, 0.32 ns       0 over        20 over at FF (0.3364 ns)
==================  ============  =================================

Own checks
----------

R14's check (scripts/reserved_track_timing.sh) passed on the final database; its figures were not copied before the machine was lost. ``make vt`` ended without error; its reports, the scan shift, layout and reset checks had not been read.
