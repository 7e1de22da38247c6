025: rebuild from synthesis to the detailed route, and slew repair by driver flavour
===================================================================================

Run 025 ran ``make final NUM_CORES=12`` from synthesis on commit 477ded2, on a new machine with build/ empty (run 024's databases were lost with the old one). It was stopped when the ECO stage began, since that stage and the ones after it could not end within the session; the stages up to the detailed route are kept.

=================  ===================================================================
Stage              Figures
=================  ===================================================================
clock tree         10 leaf buffers moved to the centre of their registers (20.6 to 58.0 um,
                   lanes 2, 6 and 12 among them); setup +3.8 ps, hold +5.4 ps after repair;
                   2,754 hold buffers (run 024's trial database: 2,000)
global route       setup -14.4 ps (TNS -227.2 ps), hold -5.0 ps on routing estimates
                   (run 024: -9.1 and -8.2 ps)
detailed route     0 markers, 1 h 34 min at 12 threads, 34.0 GB peak
=================  ===================================================================

The stages before the ECO stage do not repeat run 024 exactly: run 024's clock tree came from a trial of the stage on an earlier stitched database, and this run placed and stitched again.

Slew repair in the Vt repair stage
----------------------------------

Run 024's sign-off found 20 scan-enable pins over 0.32 ns at FF after the ECO stage's reroute (worst 0.3364 ns). The Vt repair stage now takes each slew or load miss it finds at the start (split case, both corners) and moves the driver of its net to SLVT, which drives the same wire faster and moves no wire; a clock network cell is left alone, and a miss that stays is listed in the report. The Vt stage keeps those drivers, since it undoes any move that brings a new slew miss.

Trial: flow/vt_repair.tcl with ``FLOW_DIR=build/trial025`` on this run's detailed route (``5_2_droute.odb`` standing in for the ECO database, so before the ECO stage's repair), 8 threads, about 17 min. From its report::

   drivers of slew or load misses:
   place14907/A: driver _185816_ INVx3_ASAP7_75t_R to SL
   place14909/A: driver _185816_ (INVx3_ASAP7_75t_SL) left
   place14908/A: driver _185816_ (INVx3_ASAP7_75t_SL) left
   _185816_/Y: driver _185816_ (INVx3_ASAP7_75t_SL) left
   place14892/A: driver _185821_ INVx3_ASAP7_75t_R to SL
   2 drivers to SLVT, 0 slew or load misses left

The five misses (four slew, one load) on two nets were cleared by two swaps. They are not run 024's scan-enable pins, which only the ECO stage's reroute makes, so the step is not yet shown on those; a full run through the ECO stage will show it. The rest of the trial (setup swaps, hold on a database before hold repair) does not stand for the stage's result and is not used.
