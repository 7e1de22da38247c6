029: clock-tree trials against the register clock spread, judged at the clock-tree stage
========================================================================================

Run 029 tried twelve changes to the clock-tree stage on run 026's stitched placement (``build/flow/3_stitch.odb``), each in a build folder of its own outside the flow, to find a well-founded way to the spread of about 60 ps that the specification aims at. No trial entered the flow: the committed clock-tree stage is unchanged, and release 1.0 keeps run 026's tree.

Each trial ran ``flow/cts.tcl`` with one change (4 threads, about 7 minutes), then ``scripts/report_clock.tcl`` at SS on its database, with parasitics estimated from placement and clock wires on M5, and a probe that groups the late arrivals by the clock network that drives each register's leaf. On run 026's tree that estimate gives a late spread of 101.9 ps where the routed wires give 92.6 ps (run 027), so it ranks trials but overstates the routed figure by about 10 ps.

What sets the spread at this stage
----------------------------------

On run 026's tree (trial 0 below), late arrivals at SS by branch:

=======================================  =========  =======  =======  =======
Branch                                   Registers  Min      Mean     Max
=======================================  =========  =======  =======  =======
ungated registers (``clk_regs``)         3,956      434.5    454.5    490.2
requantizer (``requant_clk``)            2,891      432.1    461.6    511.8
depthwise engine 0                       455        409.9    425.5    434.7
depthwise engine 1                       461        442.4    450.5    458.4
decoder write gate                       301        463.6    470.0    474.6
=======================================  =========  =======  =======  =======

The latest register is in the requantizer and the earliest in depthwise engine 0. The tree builder's H-tree gives each last-level node an equal share of the branch's leaves ("Sinks per sub-region: 11" for the requantizer's 166 leaf clusters), and the leaves that this share sends to a distant node hang on long wires: in the requantizer and ungated branches 67 leaves stand 27 to 133 um from their driver where a node of the same branch and level stands at least 20 um nearer.

Trials
------

======  ===========================================================  ===========  ==========================================
Trial   Change to the clock-tree stage                               Late spread  Notes
======  ===========================================================  ===========  ==========================================
0       none (run 026's tree)                                        101.9 ps     requantizer 511.8 ps latest, depthwise
                                                                                  engine 0 409.9 ps earliest
1       ``-balance_levels``                                          101.9 ps     the same tree, buffer for buffer
2       ``-distance_between_buffers 40``                             122.9 ps     requantizer tree 189 buffers instead of
                                                                                  197; earliest arrival 335.8 ps
3       trials 1 and 2 together                                      122.9 ps     as trial 2
4       ``-clustering_unbalance_ratio 0.7``                          109.0 ps     latest 520.8 ps
5       ``-clustering_unbalance_ratio 0.8``                          115.5 ps     latest 523.8 ps
6       ``-clustering_unbalance_ratio 0.95``                         155.6 ps     earliest 324.6, latest 532.0 ps
7       each leaf whose driver stands 20 um or more farther than     117.6 ps     67 leaves moved; the nodes that took
        the nearest node of its branch and level is reconnected                   them slowed: ungated branch latest
        to that node                                                              490.2 to 527.5 ps
8       each node that drives leaves is moved to the centre of       107.4 ps     27 nodes moved; requantizer latest
        its leaves (as the stage already does for leaves and their                511.8 to 492.2 ps, but the lanes 0 to 2
        registers)                                                                became the latest (519.9 ps)
9       trial 7 with no node taking more loads than the most that    101.9 ps     58 leaves moved; ungated branch latest
        any node of its branch and level had before                               490.2 to 485.0 ps; the requantizer's
                                                                                  latest leaf kept its driver
11      one BUFx4 inserted at the clock pin of depthwise engine 0's  93.4 ps      that branch moves 48 ps later (457.8 to
        gate, whose branch has two levels fewer than the                          482.7 ps), more than it needed; lane 12
        requantizer's                                                             (418.4 ps) is now the earliest and the
                                                                                  requantizer (511.8 ps) the latest
13      trials 9 and 11 together                                     93.4 ps      as trial 11, with the ungated branch's
                                                                                  latest at 485.0 ps; setup +10.2 ps
======  ===========================================================  ===========  ==========================================

Setup and hold after the stage's own repair stayed met on the estimate in trials 1 to 9, 11 and 13 (worst setup +3.1 to +10.2 ps, hold +6.0 to +7.6 ps). Trial 10, trials 8 and 9 together, left setup violations that the stage's repair could not remove (-54.5 ps into lane 2 before hold repair), and was stopped. Trial 12 was to put two buffers at depthwise engine 0's gate; the second was not inserted (``STA-0363: pin 'trialbuf_dw0_a/A' not found``: the first buffer took another name), so it repeated trial 11 and counts for nothing.

What this shows
---------------

None of the tree builder's options narrows the spread: balancing levels changes nothing here, buffering long wires and unbalanced clustering widen it. Moving leaves or their drivers helps one branch and hurts another, since each move adds load or wire elsewhere in the same branch. Delaying the depthwise engine 0 branch at its gate is the one change that narrowed the spread (101.9 to 93.4 ps on the estimate), and with a smaller delay than one BUFx4 (about 25 ps would bring that branch to the others' mean) it would leave lane 12 and the requantizer to set it. The next attempt should put that delay into the stage's script and, for the requantizer, cluster its leaves by location before the H-tree assigns them, so that no leaf is sent to a far node; then judge it at the clock-tree stage and at global route before a full run. The figures here are estimates at the clock-tree stage; none was carried to a route.
