Jeonju-DSC integration notes
============================

Jeonju-DSC is delivered as one hard macro, ``dsc``, with top module ``dsc_top``, on a die of 242.676 x 173.340 um. This note lists what the NPU's integration must provide and what it can rely on. Port functions and protocols are in the Jeonju-DSC interface document, and the floorplan, grid and pin map are derived in the Jeonju-DSC specification. A release is its commit. The present layout, run 044's (built and signed off on commit 9c47b37, figures recorded in commit d8722b1), is signed off on both levels but is not a release. It changes the row job and the shift constraints, and its views must not be mixed with release 1.2's, since its clock insertion is 39.2 ps (SS) and 30.0 ps (FF) later on average. Release 1.2 (commit 1ab23db) hands over the views of run 043's Vt database. Run 043's ``make signoff`` with ``--record``, in a clean clone of commit 62bca87 with a new, empty build folder, built every stage at 14 threads from synthesis to the Vt stage, wrote every view and passed on both levels; 1ab23db adds only the recorded figures, and ``make signoff`` with ``--release`` in a clean checkout of it found every stage's and the views' inputs unchanged and passed on both levels. Release 1.1 (commit db9959a) handed over run 036's views, whose clock insertion is 38.1 ps (SS) and 29.6 ps (FF) later on average than release 1.2's, so the two releases' views must not be mixed. Release 1.0 (commit 7292491) handed over run 026's views; a rebuild of its flow gave a different layout that failed sign-off on port skew (run 030), and its views must not be mixed with a later release's.

Views
-----

``make views`` writes the views below into ``build/views`` from the database of the Vt stage (``build/flow/7_vt.odb``) and its GDS. ``VIEWS_ODB``, ``VIEWS_GDS`` and ``VIEWS_DIR`` name another database, layout and folder. Each step runs in an OpenROAD session of its own, with its log in ``logs`` and its intermediate files (the raw abstract, the copy with buses) in ``work``. ``views.log`` records the database, each step's wall time and every view's size, and the script fails when a view is missing or empty. Each timing model is written in a session with only its own corner loaded, because a session with both corners gives the fast model the slow clock-to-output delays and hides hold misses at the top. The kit has one set of extraction rules, so the SS and FF parasitics come from the same extraction.

==============================  ==========================================================================
View                            How it is made
==============================  ==========================================================================
``dsc_top.gds``                 copy of the GDS that the flow streamed from the database's DEF with the
                                kit's cell layouts. The fakeram macros have no layout in the kit, so their
                                cells are empty.
``dsc_top.lef``                 ``write_abstract_lef -bloat_occupied_layers``, then
                                ``scripts/lef_obstructions.py``, which cuts every pin out of its layer's
                                obstruction one pitch all round and leaves each reserved M7 track open
                                0.048 um on either side. ``scripts/check_lef_tracks.py`` holds the LEF
                                to the reserved tracks and to the pin shapes of the database.
``dsc_top.v``                   ``write_verilog``, the scan-inserted netlist without tap, filler and
                                decap cells and without supply pins
``dsc_top_func.sdc``            ``write_sdc`` after the functional constraints are read with both corners
                                and the extracted parasitics loaded, so that each port delay names the
                                register nearest the mean clock arrival as its reference pin
``dsc_top_shift.sdc``           the same for the scan shift constraints
``dsc_top_ss.spef``             ``extract_parasitics`` with the kit's ``rcx_patterns.rules`` and the
                                platform's via resistances, as at sign-off
``dsc_top_ff.spef``             the same extraction
``dsc_top_ss.lib``              late model at SS: ``write_timing_model`` with the SS libraries and
                                ``dsc_top_ss.spef``, from ``dsc_top_func.sdc`` without
                                ``set_driving_cell``, so that no driver delay is counted into the arcs,
                                then ``flow/model_ocv.py`` (see below)
``dsc_top_ss_early.lib``        early model at SS, from the same session
``dsc_top_ff.lib``              the same at FF
``dsc_top_ff_early.lib``
``buses/dsc_top_ss.spef``       extraction of a copy with a wire on every reserved M7 track over the die
                                height, coupling kept down to 0.001 fF. The buses' own sections are left
                                out, and the coupling to them stays listed against their nodes, so a
                                reader that grounds coupling counts it once.
``buses/dsc_top_ff.spef``       the same extraction
``buses/dsc_top_ss.lib``        ``write_timing_model`` on that copy at SS, with the coupling to the buses
                                counted twice on late paths and not at all on early ones (buses switching
                                against and with the block's nets), and all other coupling once
``buses/dsc_top_ss_early.lib``
``buses/dsc_top_ff.lib``        the same at FF
``buses/dsc_top_ff_early.lib``
==============================  ==========================================================================

On-chip variation in the models. ``write_timing_model`` sets the constraints' timing derates aside
while it builds the arcs, and gives each output one clock-to-output table, that of its latest path.
The model's session therefore times every port with zero port delays twice, with the block's derates
(5% on cells and nets, 10% on the SRAMs) and without them, for rising and falling data separately, and
``flow/model_ocv.py`` writes two libraries from the derate-free model: setup and hold arcs shifted by
the derates' share of the port's slack; clock-to-output tables anchored to the block's own latest
derated arrival (late library) or earliest derated arrival (early library) at the SDC's output load
plus the output pin's own capacitance in the model, with ``write_timing_model``'s slope over the load
times the cell derate; the clock tree path arcs derated. On a routed block the model gives each output
pin the capacitance of the block's wire inside (4.1 fF on ``desc_valid``), and a timing tool adds it to
the load it sees, so the table is anchored where the top level reads it. ``make port-timing`` times both
libraries in a wrapper at the SDC's load against the block: at that load the output figures agree by
construction, so the check tests the libraries as written and read, and the input arcs as shifted; it
does not test the tables' slope at other loads. A top level reads the late library for
late paths and setup and the early one for early paths and hold (``read_liberty -max`` and ``-min`` in
OpenSTA), and applies no derate of its own to the block's arcs, which already carry the block's. The
shares of each model are in ``work/*_shares.txt``.

On the views of run 023's Vt database, with the tables anchored at the SDC load alone, the check failed on
outputs: at SS 19 of its 490 figures differed by more than 5 ps (worst ``desc_valid``, 13.9 ps), at FF
one (``desc_valid``, 5.8 ps); inputs agreed. With the anchor at the SDC load plus the pin's capacitance,
the same models rewritten in a trial folder agree to 0.01 ps at SS and at FF (490 figures each). Run 026
wrote every view from its Vt database with that anchor (``make signoff``), and the check passed: worst
difference 0.01 ps at SS and at FF over 490 figures each; the LEF check found 1,265 reserved M7 tracks
free and 270 pin shapes clear. Run 036 wrote release 1.1's views from its Vt database in the same way, and
the check passed with a worst difference of 0.00 ps at SS and at FF over 490 figures each; the LEF check
found 1,265 reserved M7 tracks free and 270 pin shapes clear. Run 043 wrote release 1.2's views in the same
way: worst difference -0.01 ps at SS and 0.00 ps at FF over 490 figures each, and the LEF check found 1,265
reserved M7 tracks free and 270 pin shapes clear. Run 044 wrote the present layout's views in the same way: worst difference 0.00 ps at SS and -0.01 ps at FF over 490 figures each, and the LEF check found 1,265 reserved M7 tracks free and 270 pin shapes clear. Views of run 023 must not be used.

Pin map
-------

Every signal pin lies on the west or the east edge, is 0.084 um long and one wire wide (0.024 um on M4, 0.032 um on M6), and is centred on a track of its layer. Buses run in bit order from south to north. Heights are measured from the die's south edge to the centre of the first pin of a group, and the next pin of a group follows at the pitch given.

============================================================  ======  =====  =====================  ==========
Ports, south to north                                         Edge    Layer  First pin (um)         Pitch (um)
============================================================  ======  =====  =====================  ==========
``scan_in[0]``, ``scan_in[1]``                                west    M4     20.988, 49.980
``in_valid``, ``in_last``, ``in_data[0:127]``, ``in_ready``   west    M4     60.012                 0.384
``scan_in[5]``, ``scan_in[6]``, ``scan_in[7]``                west    M4     121.980, 135.516,
                                                                             155.004
``scan_in[2]``, ``scan_en``, ``rst_n``, ``scan_in[3]``        west    M6     70.032, 74.000,
                                                                             77.008, 80.016
``desc_valid``, ``desc_data[0:31]``, ``desc_ready``           west    M6     83.984                 0.448
``clk``                                                       west    M6     101.968
``scan_in[4]``                                                west    M6     106.000
``out_valid``, ``out_data[0:63]``, ``out_ready``              east    M4     120.012                0.384
``scan_out[0]`` to ``scan_out[7]``                            east    M6     21.008, 50.000,
                                                                             70.032, 86.992,
                                                                             104.976, 122.000,
                                                                             135.504, 155.024
``VDD``, ``VSS``                                              top     M9     straps 1.6 um wide     25.2
============================================================  ======  =====  =====================  ==========

The stream buses take every eighth M4 track, so the top level has seven free tracks between two pins.

Clock and reset
---------------

The block has one clock, ``clk``, with a period of 909 ps at the SS corner (0.63 V, 100 C). Hold is closed at the FF corner as well. The block's timing uses 27 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation on cells and nets. There is no clock output and no generated clock. The top level's tree must balance the block's insertion delay, which the timing models carry. On the final database of run 044 (the present layout), with the routed wires extracted (scripts/report_clock.tcl), the register and macro clock pins see 306.6 to 397.3 ps of late insertion at SS (mean 378.3 ps) and 199.8 to 255.0 ps at FF (mean 241.9 ps), the registers on port paths lie within 18.9 ps of the mean clock arrival, and the clock slew at TT is 56.4 ps. The figures below are release 1.2's. On the final database of run 043 (release 1.2), with the routed wires extracted (scripts/report_clock.tcl, run 043), the register and macro clock pins see 319.9 to 358.6 ps of late insertion at SS (mean 339.1 ps; 274.1 ps earliest with the 5% early derate) and 198.2 to 231.4 ps at FF (mean 211.9 ps; 171.1 ps earliest with the derate). The seven SRAM clock pins see 319.9 to 346.2 ps at SS. The top level's tree must balance this insertion, which is 38.1 ps (SS) and 29.6 ps (FF) less than release 1.1's mean (377.2 and 241.5 ps, run 036) and 92.5 and 54.4 ps less than release 1.0's (431.6 and 266.3 ps, run 027): a top balanced to an earlier release clocks release 1.2's registers that much early. The Vt stage keeps every clock network cell and wire, so these figures stand for its database too. The registers on port paths lie within 17.7 ps of the mean clock arrival (sign-off's port skew on run 043, against its limit of 45.45 ps, 5% of the period; release 1.0: 42.1 ps). The clock slew at TT is 55.3 ps at most (sign-off, run 043; limit 60 ps). The models of the final database give the figures to balance against.

``rst_n`` is synchronous to ``clk`` and active low, with an input budget of 450 ps. The block holds its handshake outputs low from the first edge that samples ``rst_n`` low, and accepts its first input beat on the second edge after ``rst_n`` is sampled high.

Rules for the DMA
-----------------

- After each reset the DMA must finish any packet that the reset cut and then send a one-beat null packet before the first layer descriptor. The decoder drops beats up to the next ``in_last`` after a reset, so a descriptor sent first would be lost.
- The DMA must answer no tile request made before the reset.
- A tile of the wrong length does not answer its request, and the engine sends the request again. The DMA must send no configuration packet of the next pass before a tile of the right length has answered the request marked last, repeated or not. A configuration packet sent earlier waits in the input buffer with ``in_ready`` low, so the tile that the pass still needs cannot arrive and the engine stops for good.
- A refused pass returns the refused word 0xC000_0000 (last and refused flags set) on the descriptor port and no tile request. The check is made when the bitmap has been received, whatever the cause, so a DMA that waits for the word before it sends the bitmap waits for ever. The DMA returns no tile for it and may send the next pass's configuration at once. The rest of the refused pass's configuration packets are dropped.

Port budgets
------------

The budgets below are the share of the cycle that the outside logic may use, counted from the mean clock arrival at the block's port registers. Outputs leave from registers, and inputs go straight to registers.

==================  ==========  =====================================================
Interface           Budget      Ports and edge
==================  ==========  =====================================================
input stream        400 ps      ``in_valid``, ``in_last``, ``in_data``, ``in_ready``, west
descriptor port     350 ps      ``desc_valid``, ``desc_data``, ``desc_ready``, west
output stream       450 ps      ``out_valid``, ``out_data``, ``out_ready``, east
reset               450 ps      ``rst_n``, west
scan                450 ps      ``scan_en`` and ``scan_in`` west, ``scan_out`` east
clock                           ``clk``, west
==================  ==========  =====================================================

In scan shift (100 MHz) every port has 5 ns, ``scan_en`` included. The shift constraints hold no port constant, so that every clock gate passes the clock and ``scan_en`` is timed to every scan enable and clock gate test enable. The Liberty models are written from the functional constraints, which hold ``scan_en`` low, so they carry no arc of ``scan_en``. The top level times the shift mode from the netlist and SPEF with ``dsc_top_shift.sdc``. The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load at each port.

Metal and the reserved M7 tracks
--------------------------------

The block routes its signals on M1 to M7. M8 (horizontal) and M9 (vertical) carry only its power grid. Every third vertical M7 track across the block, at 0.016 + 0.192 k um from the block's west edge, is left free for the top level's ISP-to-memory buses. The block places no shape and no V6 or V7 cut within 0.048 um of such a track's centre line, and the LEF obstructs M7 only in the stripes between reserved tracks. The block is closed in a copy with a wire on every reserved track as well, switching in the same and in the opposite direction, and the bus-loaded SPEF and timing models come from that copy. The top level should time the block with those views wherever its buses run.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with block pins on the M9 straps. The static IR drop inside the block is held to 2% per rail at the workload's power, counting 3 mW for each 256x64 macro and 5 mW for each 256x128 or 64x256 macro. The drop of the top level's grid adds to it, so the SoC's IR budget must be shared between the two levels. With the block's grid fed at its M9 straps, the workload drew 77.62 mW at TT on run 044's final database (the present layout), and sign-off's static analysis gave a worst drop of 0.75% (5.26 mV) on VDD and 0.84% (5.86 mV) on VSS, 0.74% and 0.83% on the Vt database, which leaves 1.16% (8.1 mV) to the levels above. Under release 1.2 the workload drew 77.97 mW at TT on run 043's final database, the release 1.2 database, and sign-off's static analysis of each rail there (run 043) gave a worst drop of 0.68% (4.75 mV) on VDD and 0.77% (5.38 mV) on VSS. On the Vt database the drops are VDD 0.68% (4.75 mV) and VSS 0.75% (5.27 mV). The worst rail, VSS, leaves 1.23% of the 2% to the levels above, so the top level's grid and package may take at most 1.23% (8.6 mV) of the drop at the block's M9 straps under release 1.2. Its worst point lies at x = 24.7, y = 26.5 um, beside the head and root buffers of one ungated clock region (run 043). Release 1.1 left 0.88% (6.2 mV) to the levels above, with its worst point among eleven BUFx24 clock buffers of one clock gate's region (runs 036 and 040). The drop moves with the layout on the same grid: release 1.0's final database (run 026) read 0.83% on VDD and 0.77% on VSS, release 1.1's 1.02% and 1.12% (run 036), and the final databases of runs 020 and 023 read 0.99% (6.91 mV) on VSS.

Test
----

Scan uses eight chains from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` as shift enable and as the test enable of every clock gate. ``scan_en`` must be held low in functional operation. The scan flops have only an inverted output, so a chain of odd length inverts from end to end.

Estimates
---------

The fakeram macros come with one typical timing view, which serves every corner, and with no layout. Their timing, their leakage and the power figures that count them are estimates.
