First placement
===============

The first pass of the layout flow took the 16-lane netlist (54,945 cells,
16,384 flops) through floorplan, macro placement, pins, grid, scan swap,
global placement, chain stitching and detailed placement. The flow scripts
are those of commit 72de347.

=========================  ================================
Figure                     Value
=========================  ================================
Outline (W x H)            259.20 x 172.80 um
Notch                      103.68 x 77.76 um
L-shaped core area         35,799 um2
Utilization, sizing rule   53.9%
Utilization, placed        55.5%
Scan chains                12 of 1,365 or 1,366 flops
Setup WNS / TNS at SS      +54.7 ps / 0
Worst path                 ``u_dose.u_divider.remainder_q[15][0]`` to ``final_sticky_q``
Congestion                 0.5% of the die over 100%, worst over the odd tile SRAM of buffer 0
=========================  ================================

Timing is with ideal clocks and estimated parasitics, 5% derates and 30 ps of
uncertainty. Without ``repair_timing -setup`` in the detailed placement stage
runs swung between -15 and -62 ps, so the stage keeps the repair.

The macros sit on a 2.16 um grid in y so that their M4 pins land on tracks;
without that the router found no access point for 1,517 macro pins. The
``in_*`` pins stand two M4 track pitches inside the notch edge, because pins
on the edge itself gave 266 DRC markers in a trial route.

Not checked here: the clock tree, hold, routing and the 12-lane netlist.
