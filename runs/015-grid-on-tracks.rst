015: power grid on the routing tracks, fixed pin map
====================================================

Run 015 reran the flow from the floorplan with a new power grid and the designed pin map, on the frozen netlist of run 008. The clock tree used the script of run 013 (see the clock tree below), so the stages after placement differ from run 013 only through the grid and the pins.

Power grid
----------

In runs 012 and 013 the router ended with markers like these at every strap column::

   violation type: Short
     srcs: net:net12707 net:VDD
     bbox = (153.9090, 89.7280) - (153.9630, 89.7390) on Layer M6

The old grid joined each M2 rail to the M7 strap above it through a stack of single cuts. pdngen builds such a stack from generated vias, and the one between M5 and M6 (``via5_6_24_96``) has landings of 0.046 x 0.054 um on both layers. Its M6 landing is 0.054 um tall against a track width of 0.032 um, and it is centred on the row boundary, which lies off the M6 track grid (0.016 + 0.064 k um). Every strap column therefore carried an M6 obstruction every 0.27 um that reached 11 nm into the tracks beside it. The router could not clear them, and the three LVS shorts of run 013 sat on them.

The new grid puts every strap from M5 to M7 on a track:

- The rails climb through V2 to V4 only, to M5 straps one track wide (0.024 um) on M5 tracks three apart, 0.1 to 0.25 um east of each M7 pair. The stacks' M3 and M4 landings are the same as before, and they gave no markers in run 013.
- M6 straps one track wide, a VDD and VSS pair every 14 tracks (0.896 um), join the M5 straps to the M7 straps. pdngen makes the V6 cuts.
- pdngen builds no V5 cut between straps one track wide, since V5 gives only an end-of-line enclosure rule (``Violates minimum enclosure rules: M5 (0.0000 0.0110) width 0.0240 - M6 (0.0110 0.0000) width 0.0320`` with its Via debug output on). The grid stage places the kit's own ``VIA56``, whose landings stay inside both straps, at every crossing of the same net: 7,964 on VDD and 8,002 on VSS.
- The macros' M4 stripes reach the M5 straps through V4, in place of the V4 to V6 stacks.

A first try with M6 straps every 5.376 um passed the connectivity check, but the static drop estimate for the single V5 and V6 cuts and the M5 straps between crossings came to about 1,100 ohm um2 on top of the old 613, which would have taken the drop past 2%. At 0.896 um the estimate is 679 ohm um2 (the specification's Power grid section). The straps take 2 of every 14 M6 tracks. Global routing of run 015 saw 694,336 M6 resources against 758,897 in run 011, and used 9.95% of them.

Pin map
-------

The floorplan stage now places every port at a fixed place (the specification's Pins section), and placement no longer runs a first pass without pins. The scan links, stitched by location, stay short: of 11,138 links the median is 4.3 um and 90% are under 12.8 um. 535 are over 20 um, up to 91 um, where a column of a chain's band runs past a macro.

The floorplan check passed on the stitched database, and now also holds every port to its place in the map (it failed on copies with two ``in_data`` pins swapped, one pin moved by a track, and a port with two pins).

Clock tree
----------

The clock tree stage ran with the tree script of run 013. Its first run was lost: the script was being edited for a trial while OpenROAD was reading it, and it stopped on a corrupted line. A revised tree (leaf-feeding branches taken to BUFx24, delay buffers ahead of early leaves, SRAM clocks on the leaf nearest the mean arrival) was then built on the same placement in a separate folder, at the clock-tree stage:

==============================  =====================  =====================
Clock tree at SS, placement     run 015                revised tree
==============================  =====================  =====================
insertion min / mean / max      387.5 / 483.5 / 535.9  389.4 / 484.6 / 535.9
global skew (with 5% OCV)       148.5 ps               146.5 ps
late-arrival spread             88.7 ps                84.7 ps
hold buffers                    990                    1,089
WNS / worst hold after repair   +4.3 / +3.3 ps         +2.9 / -3.4 ps
==============================  =====================  =====================

The revision gained 2 ps and cost hold, so the flow keeps the tree of run 013. The latest arrival (535.9 ps) is ``u_row_buffer_3``'s clock pin, whose nearest register leaf is 52 um away, and 5% of OCV on 485 ps of insertion accounts for about 48 ps of the skew.

Stages
------

======================  ==============================================================
Stage                   Figures
======================  ==============================================================
placement               WNS -9.2 ps (``scan_en`` into scan enables only, as before)
clock tree              WNS +4.3 ps, hold +3.3 ps, 990 hold buffers
global route            no overflow; WNS -6.1 ps (``out_ready`` to ``u_out.read_pointer[3]``),
                        hold -13.0 ps (scan links), on routing estimates
detailed route          2 markers after 64 passes, 2 h 52 min at 10 threads, 33.8 GB peak
======================  ==============================================================

Detailed route
--------------

The router ran without a pass limit. Its marker counts fell as in run 012 for the first passes and then went to two::

   pass    0      1     2     3   4  5  6 ... 63
   run 012 34720  6396  5176  443 182 177 173   (stopped by hand after pass 26 at 138)
   run 015 32956  5034  3775  66  5  5  2 ...  2

No marker is on M5, M6 or M7, and none touches VDD or VSS. The two that are left are run 013's M4 markers at the row buffers::

   violation type: Metal Spacing
     srcs: inst:u_row_buffer_0.u_macro net:u_row_buffer_1.macro_data\[0\]
     bbox = (43.6420, 44.1600) - (43.6660, 44.2080) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_row_buffer_1.u_macro net:u_row_buffer_2.macro_data\[0\]
     bbox = (43.6420, 86.1600) - (43.6660, 86.2080) on Layer M4

Row buffers 0 to 2 stood abutted, and each upper macro's ``macro_data[0]`` pin lies at its south edge, within the M4 spacing of the lower macro's obstruction. No route to that pin can be legal, so the router kept both markers from pass 6 to the end. The floorplan now places the three row buffers one step of the 2.16 um macro grid apart, which needs 4.32 um more of the west column's 169.02 um. The change reruns the flow from the floorplan, which did not fit in this run, so the grid's LVS and routing results wait for that run.

The floorplan check now requires the 2.16 um gap. It passed on a floorplan written with the change and failed on run 015's stitched database (``FAIL row buffers 0 to 2 stand in one column on the core's south edge, 2.16 um apart``).

The detailed route stage now fails when the router leaves markers, and writes its database as ``5_2_droute_markers.odb`` first. The ECO stage was run by hand on that database (below).
