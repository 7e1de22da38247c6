012: detailed route, first attempt
==================================

``make route NUM_CORES=12`` started the detailed route of run 011's database with the router's default of 64 passes. Pin access took 10 minutes and the first four passes 90 minutes, at a peak of 34 GB. The marker counts after each pass were::

   pass   0      1     2     3    4    5    6    7    8 ... 26
   count  34720  6396  5176  443  182  177  173  170  170 ... 138

After the fourth pass 172 of the 177 markers were shorts and spacing faults on M6 against VDD or VSS, all at the columns of the M7 straps::

   violation type: Short
     srcs: net:net12707 net:VDD
     bbox = (153.9090, 89.7280) - (153.9630, 89.7390) on Layer M6

The grid joins the M2 rails to each M7 strap through a stack of single cuts (V2 to V6) at every row, so every strap column carries an M6 landing pad each 0.27 um. The rows do not fall on the M6 track pitch, and the pads cut into the signal tracks beside them by 11 nm. The router went on removing about one marker a pass, at four minutes a pass by pass 26, and would have needed about two more hours for the remaining 38 passes. It was stopped by hand after 2 h, and its work was lost, since the router writes no database before it ends.

The detailed route now stops after five passes (``-droute_end_iter 5``), where the count had levelled off, and the markers that are left stay for the ECO stage and are listed as open items. The cause sits in the grid: the next grid must keep the via stacks' M6 pads off the signal tracks (M6 pads aligned to the M6 track grid, or a different stack), and that needs the flow to run again from the power grid.
