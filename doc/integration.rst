FEC block integration notes
===========================

The FEC block is a flat ASAP7 hard block that corrects shot doses for
fogging and long-range backscatter. The data path chip carries four of them,
one for each quarter of the writing stripe. Each takes density tiles and
shots from the short-range correction block, which sits in the block's
upper-right notch, and sends corrected shots to the shot shaper below it.
It runs on one clock, ``core_clk``, at 1.0625 GHz (941 ps), with 12
convolver lanes (``LANES`` = 12).

The port-level contract is the FEC block interface, and the design is
described in the FEC block specification. These notes collect what the chip
team needs to place, connect, time, power and test the block. Figures marked
with a commit come from the run of that commit. The block has not been
signed off, and the outline is not frozen yet.

Hand-off set
------------

The block is handed over as the views below, built from the repository by
make. The targets that collect them are not complete yet.

===================  ==============================================  ====================================
View                 Content                                         State
===================  ==============================================  ====================================
Routed database      The placed and routed block                     Written by the layout flow
GDS                  The merged layout of the block                  Written by the layout flow
Netlist              The final netlist, with scan chains, clock      Written by the layout flow
                     tree and hold buffers
SPEF                 Extracted parasitics of the routed block        Not produced yet
SDC                  Constraints for the ``func`` and ``shift``      Written for both modes
                     modes
LEF                  Abstract with pins, obstructions and the        Not produced yet
                     power straps
Liberty, SS and FF   Timing models of the block                      Not produced yet
===================  ==============================================  ====================================

Until the LEF and Liberty views exist, the chip can place and time the block
only from its routed database and netlist.

Outline
-------

The outline is an L whose bounding box is 3:2, with the short-range
correction block in the upper-right notch. The figures below are those of
the first placement at 12 lanes (commit 02baec6 flow). The outline is sized
again from each synthesized netlist until the RTL is frozen, and after that
it never grows.

======================  ==================================================
Figure                  Value
======================  ==================================================
Bounding box (W x H)    254.34 x 169.56 um
Notch (W x H)           101.74 x 76.41 um, inner corner at (152.60, 93.15)
Die polygon             (0, 0), (254.34, 0), (254.34, 93.15),
                        (152.60, 93.15), (152.60, 169.56), (0, 169.56)
Core                    The same L, 1.08 um inside the die
L-shaped core area      34,441.3 um2
Utilization             54.0% by the sizing rule
======================  ==================================================

The die and core are drawn as the polygon, and the rows stop at the notch.
The sizing rule counts every flop at scan-flop area and one hold buffer per
SRAM input, as the FEC block specification derives in section Outline and
utilization.

Pins
----

Every port stands on one edge, chosen from the data flow. The positions are
pin centres in the first placement at 12 lanes (commit 02baec6 flow), in um
from the lower-left corner of the bounding box.

======================================  ===========  =====  =============================================
Ports                                   Edge         Layer  Position
======================================  ===========  =====  =============================================
``in_*`` (133 pins)                     Notch's      M4     x = 152.41, y from 95.58 to 167.15
                                        vertical
                                        edge
``out_*`` (67 pins)                     Bottom       M5     y = 0.04, x from 154.76 to 161.10, within an
                                                            allowed range of 154.76 to 231.52
``core_clk``, ``core_rst_n``,           Left         M4     x = 0.10, y from 3.56 to 77.82, below the
``scan_en``, ``scan_in``, ``scan_out``                      tile store SRAMs
(27 pins)
======================================  ===========  =====  =============================================

On the notch edge the record's control bits (``in_valid``, ``in_ready``,
``in_kind`` and ``in_last``) stand at the middle, with ``in_data`` in bit
order around them. These pins stand two M4 track pitches inside the edge,
because the router treats the notch as a wide obstruction. On the left edge
each chain's ``scan_in`` and ``scan_out`` stand together, chains 0 to 5 below
and 6 to 11 above ``core_rst_n``, ``core_clk`` and ``scan_en``.

Port timing
-----------

The external delays of the block's constraints are the chip's share of each
boundary path. They count from the clock edge at the block's registers,
taken at the mean arrival of the clock there, and not from the ``core_clk``
pin. The block's tree clocks its port registers within 47 ps of that mean.
The chip must therefore time the boundary against the block's mean
insertion delay, which has not been measured yet.

===================  ==============  ===========  ======  =====================================
Ports                External delay  Internal     Load    Boundary register
                                     budget
===================  ==============  ===========  ======  =====================================
``in_*`` inputs      376 ps          535 ps       4 fF    Each lands in a flop beside the notch
                                                          edge
``in_ready``         376 ps          535 ps       4 fF    Comes from a flop
``out_*`` outputs    470 ps          441 ps       12 fF   Each comes from a flop at the bottom
                                                          edge
``out_ready``        470 ps          441 ps       12 fF   Lands in a flop
Other ports          470 ps          441 ps       8 fF    One flop near the left edge
===================  ==============  ===========  ======  =====================================

The internal budget is the period less the external delay and the 30 ps
setup uncertainty, before derates. The constraints drive every input from a
BUFx4_ASAP7_75t_L. In ``shift`` mode every port has 4 ns
of the 10 ns period, and every port carries at least 8 fF. The ingress delay
is the smaller one, because the short-range correction block is adjacent,
while the shot shaper is farther away.

Both streams are register to register across the boundary. Nothing in the
block passes a port combinationally to another port.

Clock and reset
---------------

``core_clk`` is the only clock. The block's tree starts at a root buffer
near the centre of the L, which a trunk buffer feeds from the left-edge pin.
The unit clock gates are placed near the root.

=========  =======  =========  ===========================
Mode       Period   scan_en    Uncertainty (setup, hold)
=========  =======  =========  ===========================
func       941 ps   0          30 ps, 8 ps
shift      10 ns    1          30 ps, 8 ps
=========  =======  =========  ===========================

The clock tree's insertion delay and skew, and hold at SS and FF, belong to
the routed figures, which have not been measured yet. The first placement
shows a worst setup slack of +59.9 ps and no negative slack at SS with ideal
clocks and estimated parasitics (commit 02baec6 flow).

``core_rst_n`` is synchronous and active low, and it is timed as a
functional input with the 470 ps external delay. It must be held low for at
least 8 cycles with ``core_clk`` running. Inside the block it passes two
synchronizer flops and a fan-out register, and for as long as any of them
holds the reset, ``in_ready`` and ``out_valid`` stay low. ``in_ready`` may
rise in the first cycle after the reset pipeline clears, and a record
offered then is taken.

The block has one clock domain and one reset, so no part of it can be reset
alone. After a reset it expects the stream to restart at tile 0 and group 0,
so the short-range correction block must be reset together with it. Records
sent before the reset produce no output after it. A framing error is fatal
too. ``in_ready`` then falls in the cycle after the record that shows the
error and stays low until the next reset of both blocks.

Stream rules
------------

Upstream must keep the rules of the FEC block interface, section Stream
rules:

* shot group k starts after the last beat of density tile k,
* tile k + 2 starts after group k - 1 has ended, and
* configuration packets are not interleaved with each other.

Within these rules density beats, shots and configuration beats may
interleave freely, and at full load tile k + 2 should be sent among the
shots of group k, so that the next tile is complete before the convolver
needs it. A stream that breaks the first or second rule can stall ingress
for good. A packet whose third beat comes before beat 0 of a tile applies to
that tile (section Binding of configuration to tiles), and a tile or packet
with the wrong number of beats is a framing error (section Framing errors).

Downstream, ``out_ready`` may fall in any cycle. ``out_kind`` and
``out_data`` hold while ``out_valid`` is high and ``out_ready`` is low.
Shots leave in arrival order, and a status packet goes ahead of a shot that
is ready in the same cycle. While the status FIFO is full, ingress holds any
record that would raise a status, so a long stall downstream can close
``in_ready``.

Power and IR drop
-----------------

Power is taken at TT (0.7 V, 25 C) from the activity of three testbench
runs, after the first map. The figures count standard cells only and come
from the first routed 12-lane netlist, with wires estimated from the
placement, because the routed layout has not been extracted yet.

=============  =================================================  ==========  ===========  ========
Workload       Stimulus                                           Power       Of full      Target
=============  =================================================  ==========  ===========  ========
Full load      Workload run                                       31.95 mW    100%         Reference
Partial load   One shot every four cycles, one tile every four    11.42 mW    35.7%        40%
               map periods
Idle           No records, ``out_ready`` high                     0.687 mW    2.1%         15%
=============  =================================================  ==========  ===========  ========

Idle power is mostly the clock tree above the unit gates, which runs
whenever ``core_clk`` runs. In the partial run the dose unit's gate stays
open throughout, because at one shot in four cycles its 24-stage pipeline is
never empty. Of the routed netlist's 59,210 cells 3.2% are SLVT, against a
limit of 35%, and 99.8% of the flops are behind clock gates.

The block's grid has M1 and M2 rails and straps on M5, M6 and M7, and its
supply pins are the M7 straps. The chip feeds it where its own M8 straps
cross the block's M7 straps. For IR analysis these values are assumed:

=========================================  ==============================
Assumption                                 Value
=========================================  ==============================
Chip's M8 strap pitch                      40 um for each rail
Each 256x128 SRAM (five)                   2.0 mW
Each 256x64 SRAM (two)                     1.2 mW
The 128x64 two-port register file          1.0 mW
All macros                                 13.4 mW
Static IR drop within the block            At most 3% of the supply on
                                           each rail
=========================================  ==============================

The block's 3% counts from the M8 crossings down. The drop in the chip's own
grid above them adds to it, so the chip's budget must leave room for both.
The static IR drop has not been measured yet.

Routing layers
--------------

Signals route on M1 to M7, and the block uses no M8 or M9, which belong to
the chip's power grid. The macros block M1 to M4, and M5 to M7 route over
them. The pins are on M4 on the left and notch edges and on M5 on the bottom
edge.

Scan
----

The block has full scan in 12 chains, shifted at 100 MHz with ``scan_en``
high. At 12 lanes a chain holds 1,289 or 1,290 flops (commit 02baec6 flow),
so one pattern takes 1,290 shift cycles, or 12.9 us. The SRAMs are not in
the chains. Capture uses the functional mode, with ``scan_en`` low.

The scan flops have only an inverted output, which drives the next flop's
scan input, so a chain of odd length returns its pattern inverted at
``scan_out``. The stitching stage reports the length of every chain, and
the expected values of each odd chain must be inverted.

``scan_en`` is also the test enable of every clock gate, both those in the
RTL and those that synthesis infers, so every gate is open during shift.
``scan_en`` must be low in functional operation.

Known limits
------------

* At 12 lanes a map takes 4,369 cycles (257 batches of 17), which is 4.1 us
  at 941 ps. Scaled to 16 lanes that is 3,277 cycles against the goal of
  3,600, but the chip sees 4,369 cycles per 32 x 32 map. The figure comes
  from the workload run of the testbench and the convolver test.
* The SRAMs have a single timing view, at 0.7 V and 25 C, which the
  constraints derate by 10%. Every timing figure that rests on an SRAM path
  is therefore an estimate.
* The power figures use estimated wires, not extracted parasitics.
* The clock tree, hold, routed setup slack and static IR drop have not been
  measured yet.
* The LEF, the Liberty views and the SPEF are not produced yet.
* The outline is not frozen, so the figures under Outline and Pins may still
  change before the RTL is frozen.
