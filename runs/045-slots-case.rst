045: the slots case for the row buffers' release around skipped rows
====================================================================

Run 045 added a bench case and ran the function checks on it. The RTL is unchanged, so nothing after synthesis was run, and the layout stays run 044's.

What was missing
----------------

The tile scheduler counts the four row-buffer slots of a row job whose pixels are all skipped for release at one of three points: when the job steps while a live row waits for the walker (``offer_release``), when it steps in the cycle that the walker takes the waiting row (``busy_release``), and when it is retired at once with no row waiting or running (``released``). A slot counted too many lets a request overwrite a tile that a live row still reads, and a slot never counted stops the requests.

The one-line fault ``offer_release <= offer_release + {1'b1, advance_slots};`` (``rtl/dsc_tile_sched.sv``, the last assignment of ``offer_release``) passed all twelve bench runs. A copy of the scheduler that prints the three points showed why: over the twelve runs the locked cases reach the first point six times, and in five of them the pass had already requested every tile, so the four extra slots freed no request. The sixth, by the job's row and slot count, is the pacing pass with L = 0 and strip 0's row 3 skipped: its tiles carry no pixel data, and only strip 1's four tiles were left to request. The second point is reached six times, one of them with tiles left to request, and the third 4,030 times, 4,025 of them with tiles left (mostly in the 1024-row image of the shapes case).

The slots case
--------------

``model/gen_cases.py`` writes the new case ``tests/cases/slots``, and the capacity run now reads ``+case=capacity,pacing,slots``. The testbench and the other cases are unchanged. Its five passes have N = 64 and L = 4, so a tile of 5 or 9 beats arrives well within a row of 64 or 128 cycles, and each reaches one point with tiles still to request:

====  ===================  ==============================================  ===========================
Pass  W x H, S             Row skipped                                     Point reached
====  ===================  ==============================================  ===========================
0     16 x 8, 16           row 2, while row 0 runs and row 1 waits         steps beside a waiting row
1     80 x 2, 16           row 0 of strip 1                                steps beside a waiting row
2     64 x 1, 8            strip 2                                         steps beside a waiting row
3     80 x 2, 16           row 1 of strips 0 and 2                         steps as the walker takes
                                                                           the waiting row
4     16 x 8, 16           row 0                                           retired at once
====  ===================  ==============================================  ===========================

The instrumented copy counts 4, 1 and 1 events at the three points in this case, every one with tiles left to request. In pass 3, strip 2's skipped row reaches the second point only when the walker is idle at the strip's start, which happens if strip 0's slots were never released; with the slots released it reaches the first point.

Results
-------

On the present RTL, ``scripts/run_bench.sh`` passes all twelve runs (3.1 s in all). The capacity run makes these throughput checks, and misses none::

   - throughput checks, case slots: row 514, row change 18, strip change 14, skipped rows 0
   - throughput pairs not checked, case slots: 0 with the output stream stalled, 1 with a tile late

``signoff run signoff/dsc.toml --only lock,design,bench,coverage,mutants -j 8`` on commit 00c655c::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PARTIAL dsc (not signed off): 5 passed; not run: gatesim, ...

Coverage is 99.2% of lines and 99.1% of branches, and the mutants check catches 93.3% of all and 90.0% of control mutants, with the same four survivors as run 044 (its draw holds none of the slot counts). ``make synth NUM_CORES=14`` ran again, since design.json is among synthesis's inputs, and wrote 99,219 cells with 11,147 flops, as in run 044 (sha256 of ``1_synth.v`` ``8e0b2e90…``; run 044 recorded no checksum).

Faults at the three points
--------------------------

Each fault below was written into a copy of ``rtl/dsc_tile_sched.sv`` with the RTL's assertions removed, as the mutants check simulates the RTL, and the bench was run with the capacity run's locked cases (``+case=capacity,pacing``) and the shapes run (the column of locked cases), and with the new capacity run. The first is the fault above; it also passes all twelve runs of the bench as it was before this run.

=====================================================================  ============  =====================================================
Fault                                                                  Locked cases  New capacity run
=====================================================================  ============  =====================================================
``offer_release + {1'b1, advance_slots}``                              pass          slots pass 0, output beat 278 differs
``offer_release + {1'b0, advance_slots ^ 2'b01}``                      pass          slots pass 1, output beat 302 differs
``busy_release <= offer_release + (... ? {1'b1, advance_slots} ...)``  pass          slots pass 3, output beat 174 differs
``busy_release <= offer_release + (... ? advance_slots ^ 2'b01 ...)``  pass          slots pass 3, output beat 174 differs
``busy_release <= offer_release`` (the skipped job's slots dropped)    pass          slots pass 3, watchdog: no transfer for 20,000 cycles
``retire_now ? {1'b1, advance_slots}``                                 pass          slots pass 4, output beat 22 differs
``retire_now ? {1'b0, advance_slots ^ 2'b01}``                         shapes fails  slots pass 4, output beat 22 differs
=====================================================================  ============  =====================================================

With the assertions compiled in, as the bench runs, the first fault stops the new capacity run at the row buffer's ``write_read_apart`` assertion in slots pass 0, and the other eleven runs pass. To repeat one: change the line in a clone, then run ``scripts/run_bench.sh "+case=capacity,pacing,slots +min_checks=pacing,row=1500,row_change=36,strip_change=12,skipped_rows=10"``.

Not run
-------

Gatesim has not run the slots case on the synthesized or the final netlist: it needs the final database, and the flow after synthesis was not run. No layout stage, sign-off level or own check after synthesis ran in this run.
