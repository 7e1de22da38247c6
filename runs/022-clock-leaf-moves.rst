022: clock leaf buffers moved to their registers in the ECO stage (rejected)
==========================================================================

Run 022 ran ``make final NUM_CORES=14`` on commit 5e6824d, from run 020's detailed route (``5_2_droute.odb``). It aimed at the clock slew misses of run 021 (32 register clock pins of lane 12 over 60 ps at TT, worst 67.8 ps, set by leaf wires 46 to 65 um long). A first start at 12 threads was stopped by the kernel's out-of-memory killer 30% into the first route pass (27.8 GB resident), while a trial of the Vt repair stage and a sign-off run shared the machine; the run was started again with nothing beside it.

Change
------

Before its repair, the ECO stage moved every clock leaf buffer (one that drives only register and macro clock pins) whose farthest sink lay more than 40 um away (Manhattan) to the centre of its sinks' bounding box; detailed placement then legalized the buffers with the repair's new cells, and every signal net was routed again from the guides as in run 020. 18 buffers moved: lane 12's eight far leaves (farthest sink 46 to 65 um before, 3 to 6 um after) and ten leaves of the register tree and the requantizer's branch (41 to 101 um before, 29 to 57 um after).

Result
------

The route converged by itself, in one pass fewer than run 020's (78 min at 14 threads)::

   pass    0      1     2     3    4  5  6
   run 020 32642  5103  3678  91   6  6  0
   run 022 32740  4862  3711  112  2  0

The stage's own timing after the route (extracted, both modes' paths, scan enable free)::

   corner  setup ps     tns ps   hold ps hold tns hold eps   slew/cap
   slow        -9.9      -57.2       0.5      0.0        0         37
   fast       157.3        0.0     -28.7  -2569.2      319         52

==================================  ==============  ==============
ECO stage, after the route          run 020         run 022
==================================  ==============  ==============
setup at SS                         +7.9 ps         -9.9 ps (TNS -57.2 ps)
hold at FF                          +5.7 ps         -28.7 ps (319 endpoints)
slew or load misses (SS, FF)        0, 0            37, 52
==================================  ==============  ==============

Diagnosis
---------

The repair times the design on the detailed route's extracted wires. The moved leaves' nets kept their old parasitics until the reroute, so the repair saw the old clock arrivals. After the reroute the moved leaves clocked their registers tens of ps earlier or later: the worst hold paths end at ``u_dw_weight_ram.read_data`` (leaf ``clkbuf_leaf_214_clk_regs``, moved) and the worst setup paths start at ``u_decoder.strip_width[0]`` (leaf ``clkbuf_leaf_62_clk_regs``, moved). The slew misses are on scan-enable pins (``SE``) of the requantizer's tables, 0.32 to 0.35 ns, where run 020 had 0.302 ns at worst: the reroute of every net moves these marginal wires too.

The run is rejected: the ECO stage goes back to run 020's form (commit 1050eee), and run 020's ECO database is used again. A leaf move needs the clock timed on the moved leaves before repair, which the clock-tree stage gives (it estimates the tree's wires from placement); moving leaves there reruns the flow from the tree (about four and a half hours to the final database). The clock slew at TT stays open with this attempt recorded.
