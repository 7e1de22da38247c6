031: clock structure trials, judged at the clock-tree stage and global route
============================================================================

Run 031 tried clock structures on run 026's stitched placement (``build/flow/3_stitch.odb``, which two empty builds of the current flow repeat cell for cell), each in a folder of its own outside the flow. Every trial ran a copy of the clock-tree stage with 2 or 3 threads, then a probe that times the late arrival at SS of all 11,145 register and SRAM clock pins on the placement estimate (clock wires on M5) and groups them by the clock gate or leaf buffer that heads each pin's branch. Trials G and J also ran the global-route stage, whose own session timed the same pins on the global route's parasitics. Trial J became the flow's clock-tree stage (commit 85c8d50); no trial was carried to a detailed route.

What set the spread
-------------------

Trial B is run 026's stage with the SRAM clock pins taken into the register tree by stand-in flops. Its tree was built from BUFx24 at the root and BUFx12f, BUFx8 and BUFx4 below, and three things set its figures:

- The port's driver in the SDC (BUFx2) drove the wire to the tree's root near the die's centre: 29.2 fF, 107 to 124 ps and a 230 ps slew at SS, before any clock buffer.
- The gates' tree (the tree builder's separate tree for the 20 gates) had three levels with long wires: one BUFx8 drove 57 to 62 fF at a 107 ps slew, and the BUFx12f behind it took 116 ps. Its arrivals moved by up to 20 ps whenever legalisation or repair changed a load on it.
- The requantizer's gate clocked 2,891 registers from x = 34 to 239 um. The RTL's units give no better split, since the placer spreads one requantization unit over up to 165 um.

Trials
------

Late spread and mean are at SS on the placement estimate at the end of the trial's clock-tree stage.

======  ==========================================================  ==========  =========  ========================================
Trial   Change                                                      Spread      Mean       Notes
======  ==========================================================  ==========  =========  ========================================
B       run 026's stage, SRAM clock pins in the register tree       102.2 ps    456.3 ps   SRAMs 451.9 to 480.8 ps
        through stand-ins
A       B, and each gate split into regions of at most 40 um at     97.3 ps     469.7 ps   72 gates; arrivals inside one region
        their registers' centre                                                            within 20 ps, region means 416 to 499 ps
C       A, and a BUFx24 root at the ``clk`` pin                     95.2 ps     403.9 ps   port wire 10.5 ps instead of 124 ps
D       C, and early branches delayed towards the latest branch,    stopped                target rose 12 ps a pass (444 to 494 ps)
        the target taken again each pass
E       C, and branches delayed by BUFx2 steps (20 ps) towards a    47.5 ps     434.2 ps   518 buffers; the latest pin an SRAM
        fixed target 12 ps below the latest (no repair)                                    (467.1 ps)
F       E with 13 ps steps and SRAM buffers on the leaf nets        stopped                a BUFx2 gives about 20 ps, so 13 ps
                                                                                           steps overshot (latest 580 ps)
G       C, SRAM buffers fed from the net above their leaf, no       72.6 ps     432.9 ps   branch means 420.6 to 442.5 ps after
        delay on a head above another, scan restitched, the                                balancing, spread by the repair that
        stage's repair                                                                     followed; 250 hold buffers
H       G with the gates' tree clustered within 40 um               stopped                latest branch 465.9 ps after the first
                                                                                           balancing pass
I       gates joined to the register tree through stand-ins, each   stopped                the chosen levels left branches from 329
        at the level predicted to meet the target                                          to 571 ps
J       G with BUFx16f and BUFx12f only, and balancing after the    39.1 ps     403.2 ps   branch means 394.8 to 419.4 ps; 614 hold
        first setup repair                                                                 buffers; setup -17.5 ps after the hold
                                                                                           repair
======  ==========================================================  ==========  =========  ========================================

At global route (the stage's repair with 10 ps of setup and 5 ps of hold margin, then the global route's parasitics):

=========================  ===========  ===========
Figure                     Trial G      Trial J
=========================  ===========  ===========
late spread at SS          75.1 ps      50.5 ps
insertion at SS            412.9 to     395.4 to
                           488.0 ps     445.9 ps
mean insertion at SS       446.3 ps     416.9 ps
setup                      +0.9 ps      +1.7 ps
hold                       +4.7 ps      +4.1 ps
hold buffers, tree stage   250          614
hold buffers, this stage   89           21
=========================  ===========  ===========

Run 026 put 2,000 hold buffers in at the clock-tree stage and 143 at global route.

The stage as committed
----------------------

Trial J's structure is the clock-tree stage of commit 85c8d50 (doc/plan.rst gives it with its targets). In one change from trial J, setup is repaired once more after balancing and before hold, since balancing after the first setup repair left -17.5 ps on the estimate, which the global route stage then had to take back. The stage as committed first ran in run 033's empty build, where it gave the same clock figures as trial J (late spread 39.1 ps, mean 403.2 ps at SS on the estimate), setup +5.0 ps and 738 hold buffers.

The last lines of trial J's balancing:

::

   cts: balancing pass 1, 312 branches, means 318.6 to 416.7 ps, target 404.7 ps
   cts: balancing pass 2, 312 branches, means 380.2 to 419.4 ps, target 404.7 ps
   cts: balancing pass 3, 312 branches, means 393.5 to 419.4 ps, target 404.7 ps
   cts: balancing pass 4, 312 branches, means 394.8 to 419.4 ps, target 404.7 ps
   cts: 493 balancing buffers, branch means 394.8 to 419.4 ps
   cts: scan links between leaf nets, 6462 before and 1118 after restitching

.. image:: pictures/031-clock-tree.png

The picture (``scripts/picture_clock.tcl`` on trial J's database) draws the nets between clock cells as flight lines over the floorplan, without the leaf nets to the registers. The long lines from the west edge run from the root at the ``clk`` pin and the gates' tree to the regions in the east.

Not done
--------

The figures are estimates before the detailed route, where run 026's spread read about 10 ps lower than at its clock-tree stage. None of the trials was routed, and trial I (gates hung at chosen levels of the register tree) was stopped after one attempt, without a second choice of levels.
