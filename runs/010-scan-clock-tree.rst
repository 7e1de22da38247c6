010: scan chains and clock tree
===============================

``make cts NUM_CORES=8`` took the placement of run 008's flow (RTL commit 7de68dc) through the new stages 3_stitch and 4_cts. Stitching cut the 11,138 scan flops into eight bands by height and walked each band west to east in 8 um columns. The chains hold 1,392 or 1,393 flops, each with a buffer at its ``scan_in`` and ``scan_out`` port, and 596 placement buffers that had fed only SI pins were removed.

The first clock-tree run stopped on the tree builder's dummy load (``CTS-0118``, no physical master for ``CKINVDCx9p33_ASAP7_75t_R``), and the tree is now built with ``-dont_use_dummy_load``. The second reached repair with 10,296 failing endpoints, and stopped by hand::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_clock_gate_requant.u_icg (rising clock gating-check end-point clocked by clk)
   -258.0   slack (VIOLATED)

The flow leaves ``scan_en`` free so that hold repair covers the shift paths, and that also timed its buffer tree to every SE pin at the functional period. Its setup at 909 ps is now left out of repair (``set_false_path -setup -from scan_en`` in the flow only). Sign-off times ``scan_en`` as a constant in each mode. Without those paths the unrepaired tree read -67.9 ps and TNS -2.8 ns at SS, on the depthwise weight reads into the depthwise products and on ``rst_n`` into ``u_out.out_data``.

The SRAM clock pins were taken off the clock net during tree building and then joined to the nearest leaf of the register tree, 3.8 to 53.6 um from its driver. The root tree reaches the 20 clock gates after three to six levels, and each gated branch has up to six more, so registers see 389 to 664 ps of insertion at SS (report_clock.tcl on 4_cts.odb, placement parasitics) and the gates' own clock pins about 250 ps less.

==========================  ===========  ===========
Figure                      3_place      4_cts
==========================  ===========  ===========
WNS (SS)                    -0.1 ps      +4.3 ps
TNS (SS)                    -0.3 ps      0
hold (SS and FF)            +32.5 ps     +6.5 ps
                            (ideal)      (propagated)
design area                 21,086 um2   21,564 um2
hold buffers                0            3,363
==========================  ===========  ===========

Clock insertion at SS ran from 389.1 to 663.7 ps (mean 534.7) and at FF from 264.0 to 518.9 ps. Setup repair inserted 132 buffers and resized 205 cells, and hold repair at both corners (margin 10 ps) fixed 2,021 endpoints. The Vt mix of the tree stage is 15.3% SLVT, 8.0% LVT and 76.7% RVT by cell count (report_vt.tcl).

The fast-corner Liberty glob in ``flow/common.tcl`` also matches the kit's second fast SIMPLE RVT file (release 250407) beside the one that the platform uses. Both are read, and the stages' fast-corner figures may come from either. Sign-off reads its own Liberty. The glob is corrected when the flow next runs from the floorplan.
