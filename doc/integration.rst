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
with a commit come from the run of that commit.

The RTL and the outline are frozen (commit ae08f93, "Freeze the outline at
254.34 x 169.56 um with the RTL"). After the freeze the outline never grows,
and an RTL change comes as a patch, with a reason from a report, a review or
a failing test. These notes describe release 1.1, which is release 1.0.1
with ECO 1 (FEC block specification, Stage gates in the dose unit). Both
were rebuilt from an empty build folder on commit dd13847, and both whole
sign-off runs ended in SIGNOFF PASS (run record "Release 1.1 sign-off"). Figures marked sign-off
below come from those runs, and figures marked own checks from the
project's checks on each final netlist, with the parasitics that its
sign-off run extracted. Where a figure did not change from release 1.0, the
release 1.0 run gave it too.

The notes also cover the 16-lane derivative ``fec16`` in a section of its
own (`The 16-lane derivative (fec16)`_). Release 1.3 holds releases 1.0.1
and 1.1 of the block unchanged, with the same checksums, and two layouts of
the derivative. One is ``fec16``, laid out again with spare cells in its
base layers, and the other is ``fec16_eco2``, that layout after its first
metal-only change (ECO 2). The derivative's figures come from its sign-off
with the spares (run record "Spare cells in the derivative") and from
ECO 2's (run record "ECO 2, the layout revision in metal"), and the
release 1.3 run repeated them from an empty build folder (run record
"Release 1.3 sign-off"). Release 1.4 adds the derivative's 1.2 GHz speed
grade ``fec16_1g2`` in a section of its own (`The 1.2 GHz grade
(fec16_1g2)`_). Every other section describes the block at 12 lanes.

Changes in release 1.1
----------------------

Release 1.0.1 changed only how the layout scripts call the router; its
layout, and every view made from it, is byte for byte that of release 1.0.
ECO 1 adds 24 clock gates inside the dose unit and builds the dose unit's
clock tree below its gate again. For the chip this means:

* The LEF and the technology supplement are unchanged, and so are the
  outline, the pins, the power grid and the scan chains.
* The netlist, the Liberty models and the SPEF are new. They come from the
  ECO's database, in ``build/eco/views``.
* The port timing moved by a few ps (`Port timing`_), and the mean clock
  arrival at the port registers rose from 293 to 296 ps at SS.
* Partial-load power fell from 11.28 to 10.62 mW at TT; full load and idle
  did not change (`Power and IR drop`_).
* The function at the ports is unchanged. The ECO's netlist is proved equal
  to the patched RTL, and the locked testbench passes on it.

Hand-off set
------------

The layout flow writes the routed database and the GDS, and the ECO stage
writes release 1.1's into ``build/eco/layout``. ``make eco-views`` writes the
other views of release 1.1 from its routed database into
``build/eco/views``, as ``make views`` does for release 1.0.1 into
``build/views``. Each runs ``flow/views.tcl`` in the router once for each
set of views, each in a session of its own: the netlist, abstract, technology supplement and
parasitics first, then the SDC of each mode, then the Liberty model of each
corner. ``scripts/check_views.tcl`` then reads every view back in OpenROAD
and holds it to the netlist's ports.

===================  ====================================  ==============================================
View                 File                                  Content
===================  ====================================  ==============================================
Routed database      ``build/eco/layout/final.odb``        The placed and routed block
GDS                  ``build/eco/layout/final.gds``        The merged layout of the block
Netlist              ``fec.v``                             The final netlist, with scan chains, clock
                                                           tree and hold buffers
LEF                  ``fec.lef``                           Abstract with pins, obstructions, the L as
                                                           OVERLAP rectangles and the M7 power straps
Technology LEF       ``fec_tech.lef``                      The OVERLAP layer that the abstract uses
SPEF, SS and FF      ``fec_SS.spef``, ``fec_FF.spef``      Parasitics of the routed block
SDC                  ``fec_func.sdc``, ``fec_shift.sdc``   Stand-alone constraints of the ``func`` and
                                                           ``shift`` modes
Liberty, SS and FF   ``fec_SS.lib``, ``fec_FF.lib``        Timing models of the block
===================  ====================================  ==============================================

The netlist leaves out the supply connections. It keeps the fill, decap and
tap cells, which have no timing view.

The abstract's SIZE is the bounding box, as LEF requires. The L is an
obstruction on the OVERLAP layer, two rectangles whose union is the die
polygon: (0, 0) to (254.34, 93.15) and (0, 93.15) to (152.604, 169.56). The
obstructions on M1 to M7 cover the same L, less one spacing round each pin
and the stretch from each signal pin to its edge, so the abstract blocks
nothing in the notch. The abstract carries no antenna values. The kit's
technology LEF has no OVERLAP layer, so ``fec_tech.lef`` defines one, named
OVERLAP. A tool that reads several technology LEFs takes it after the kit's.
OpenROAD reads no second technology LEF into a loaded technology, so there
the layer must be added to the kit's technology LEF ahead of its first
layer, which the read-back check does in a scratch copy. The check requires
the OVERLAP rectangles to cover exactly the die polygon of ``final.def``,
and it failed on the earlier abstract, which had none.

The two SPEF files come from the router's extraction with the kit's single
set of RC rules, so they are equal, and the corners differ in their cells
alone. Sign-off's own extraction reads hold at FF 2.2 ps worse than these
files.

The SDC files stand alone. Their port delays are plain numbers with a
reference pin, the clock pin of ``u_egress.write_pointer_q[0]$_SDFFE_PP0P_``
in release 1.0. The view script takes the register nearest the mean clock
arrival among those whose branch of the clock tree has no clock gate, so
that OpenSTA clocks it in both modes, and it fails if none lies within
10 ps. This one is clocked 1.0 ps from the mean of 291.5 ps at SS (the
router's extraction), so every port budget moves by that much against
sign-off's. The driving cells name no
library, so that each corner takes its own.

OpenSTA passes no rising edge through an ICG whose test enable is held at
1. ``fec_shift.sdc`` therefore holds ``scan_en`` high at the SE pins of the
15,473 scan flops rather than at its port, and leaves the SE pins of the
2,314 clock gates free. The gates are open in shift either way, so the
clocks are the same, but ``scan_en`` is then timed to the gates' SE pins,
and the file is 1.4 MB. ``fec_func.sdc`` holds ``scan_en`` low at its port,
as the project's constraints do.

The read-back check times each mode in a session of its own, with the
netlist, the SS parasitics and the mode's SDC. Every port but ``core_clk``
and those held by case analysis must have a setup and a hold path with
finite slack. The check failed on the earlier ``fec_shift.sdc``, where no
port was timed, and with only its reference changed, where 216 ports were
still untimed. The views of release 1.0 gave these results at SS:

=======  ===========  ======================  ===========  ==========
Mode     Ports timed  Not counted             Worst setup  Worst hold
=======  ===========  ======================  ===========  ==========
func     225          ``core_clk``,           122.5 ps     28.1 ps
                      ``scan_en``
shift    226          ``core_clk``            5,421 ps     35.1 ps
=======  ===========  ======================  ===========  ==========

Each Liberty corner is written in a session of its own, with only that
corner's libraries loaded, from the ``func`` constraints without their
driving cells and without the case analysis on ``scan_en``. The arcs count
from the ``core_clk`` pin and so include the clock insertion delay, with a
mean clock arrival at the port registers of 293 ps at SS and 187 ps at FF.
The clock-to-output arcs carry no derate, so the chip applies its own 5% to
them. The setup and hold arcs already include the block's derates. The
models carry no power data, and they leave ``scan_en`` unconstrained, so
the chip must hold ``scan_en`` low in its functional timing.

Outline
-------

The outline is an L whose bounding box is 3:2, with the short-range
correction block in the upper-right notch. It was sized from the synthesized
netlist and frozen with the RTL in commit ae08f93, and from then on it never
grows. The utilization after placement comes from the floorplan check of the
sign-off run.

======================  ==================================================
Figure                  Value
======================  ==================================================
Bounding box (W x H)    254.34 x 169.56 um, 43,125.9 um2
Notch (W x H)           101.74 x 76.41 um, inner corner at (152.60, 93.15)
Die polygon             (0, 0), (254.34, 0), (254.34, 93.15),
                        (152.60, 93.15), (152.60, 169.56), (0, 169.56)
Core                    The same L, 1.08 um inside the die
L-shaped core area      34,441.3 um2
Utilization over the L  54.0% by the sizing rule, 55.3% after placement
======================  ==================================================

The die and core are drawn as the polygon, and the rows stop at the notch.
The sizing rule counts every flop at scan-flop area and one hold buffer per
SRAM input, as the FEC block specification derives in section Outline and
utilization.

Pins
----

Every port stands on one edge, chosen from the data flow. The positions are
pin centres in the released layout, in um from the lower-left corner of the
bounding box. They have not moved since the first placement at 12 lanes.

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
pin. The block's tree must clock its port registers within 47 ps of that
mean, and sign-off measures 20 ps in release 1.1 (16 ps in release 1.0.1).
The chip must therefore time the boundary against the block's mean
insertion delay at the port registers, 296 ps at SS, 226 ps at TT and
189 ps at FF in release 1.1 (293, 224 and 187 ps in release 1.0.1, sign-off).
The Liberty models already include it. Timed from the stand-alone SDCs, the
worst port slack of release 1.1 is 119.6 ps setup and 31.3 ps hold in
``func`` (122.5 and 28.1 ps in release 1.0.1).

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

``core_clk`` is the only clock. A port buffer beside the left-edge pin
drives a root buffer near the centre of the L, and the unit clock gates are
placed around the root. Below each unit gate the tree fans out to the
register-level gates and the registers. The tree's buffers and all clock
gates are SLVT, which took the mean insertion delay from 353 ps to 293 ps
at SS (run record "Scan order along the clock tree, a protected scan_en
tree and an SLVT clock tree").

=========  =======  =========  ===========================
Mode       Period   scan_en    Uncertainty (setup, hold)
=========  =======  =========  ===========================
func       941 ps   0          30 ps, 8 ps
shift      10 ns    1          30 ps, 8 ps
=========  =======  =========  ===========================

The routed figures below come from sign-off, with extracted parasitics.

========================================  ===========  =====================
Figure                                    Limit        Sign-off
========================================  ===========  =====================
Setup, ``func``, SS                       At least 0   +29.3 ps
Hold, ``func`` and ``shift``, FF          At least 0   +3.7 ps
Hold, ``func`` and ``shift``, SS          At least 0   +12.8 ps
Setup, ``shift``, SS                      At least 0   +5,570 ps
Mean clock arrival at port registers      Noted        293 ps (SS), 187 ps (FF)
Clock skew, SS                                         28 ps
Port registers from the mean arrival      47 ps        16 ps
Clock-pin slew, TT                        60 ps        42 ps
========================================  ===========  =====================

Over all 15,473 registers the mean arrival at SS is 317 ps and the largest
328 ps (own report ``scripts/clock_latency.tcl``, rising edge, no derate).
Of that, 90 ps lie between the pin and the root, and about 230 ps below the
unit gates, where the convolver's gate, the largest with 6,575 registers,
drives five buffer levels before its register-level gates.

The routed block holds 746 hold buffers: 310 at SRAM inputs, 134 on scan
inputs and 302 elsewhere (own report ``scripts/hold_buffers.py``).

``core_rst_n`` is synchronous and active low, and it is timed as a
functional input with the 470 ps external delay. It must be held low for at
least 8 cycles with ``core_clk`` running. Inside the block it passes two
synchronizer flops and a fan-out register. ``in_ready`` and ``out_valid``
are low from the second edge that samples ``core_rst_n`` low until the
reset pipeline has cleared. At that second edge one transfer can still
complete on each port, and a record taken then belongs to the stream that
the reset ends. After power-up both ports are unknown until that edge.
``in_ready`` rises in the cycle after the fourth edge that samples
``core_rst_n`` high, and a record offered from then on is taken normally.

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

Downstream, ``out_ready`` may fall in any cycle. Once ``out_valid`` is high
it stays high, with ``out_kind`` and ``out_data`` held, until the packet is
taken or a reset begins. Shots leave in arrival order. The merge of status
packets and shots sits ahead of a two-entry output buffer. A status packet
in the FIFO goes ahead of every shot that has not yet entered that buffer,
and packets already in it leave first. While the status FIFO is full,
ingress holds any record that would raise a status, so a long stall
downstream can close ``in_ready``.

Power and IR drop
-----------------

Power is taken at TT (0.7 V, 25 C) from the activity of three testbench
runs, after the first map: the workload run (full load, maps back to back
and one shot a cycle between density beats), the partial run (one shot
every four cycles, one tile every four map periods) and the idle run (no
records, ``out_ready`` high). The targets count standard cells only. The
figures come from the own power check on release 1.1's final netlist, with
the TT parasitics of its sign-off run. The clock column is the part of the
standard-cell power in the clock tree and the clock pins, and leakage is
part of the standard-cell power too. The SRAM column comes from the macros'
typical views and is an estimate.

=============  ==============  =======  ======  ==========  =========  =================
Workload       Standard cells  Of full  Target  Clock tree  Leakage    SRAMs (estimate)
=============  ==============  =======  ======  ==========  =========  =================
Full load      31.42 mW        100%             11.86 mW    0.165 mW   25.89 mW
Partial load   10.62 mW        33.8%    40%     4.52 mW     0.180 mW   13.83 mW
Idle           0.716 mW        2.3%     15%     0.596 mW    0.201 mW   1.03 mW
=============  ==============  =======  ======  ==========  =========  =================

Idle power is mostly the clock tree above the unit gates, which runs
whenever ``core_clk`` runs. In the partial run the dose unit's gate stays
open throughout, because at one shot in four cycles its 24-stage pipeline is
never empty, and in release 1.1 the gates below it keep the clock from the
stages that take no shot. Release 1.0's partial load was 11.28 mW, 35.9%.
With the SRAMs the workload run takes 57.3 mW in the own check, and the
sign-off command's power check, which estimates the SRAMs its own way, reads
65.3 mW. Of the final netlist's 56,009 standard cells 9.0% are SLVT, against a limit of 35%, and 99.8% of the flops are behind clock gates
(own checks).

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

Sign-off measures a static IR drop of 1.09% on VDD and 0.93% on VSS, with
feed points where the chip's M8 straps, 40 um a rail, cross the block's M7
straps. The block's 3% counts from the M8 crossings down. The drop in the
chip's own grid above them adds to it, so the chip's budget must leave room
for both.

Routing layers
--------------

Signals route on M1 to M7, and the block uses no M8 or M9, which belong to
the chip's power grid. The macros block M1 to M4, and M5 to M7 route over
them. The pins are on M4 on the left and notch edges and on M5 on the bottom
edge.

Scan
----

The block has full scan in 12 chains, shifted at 100 MHz with ``scan_en``
high. At 12 lanes a chain holds 1,289 or 1,290 flops in the final netlist
(own checks), so one pattern takes 1,290 shift cycles, or 12.9 us. The SRAMs
are not in the chains. Capture uses the functional mode, with ``scan_en``
low. The scan shift simulation of the final netlist passes through all 12
chains (own checks).

The scan flops have only an inverted output, which drives the next flop's
scan input, so a chain of odd length returns its pattern inverted at
``scan_out``. The stitching stage reports the length of every chain, and
the expected values of each odd chain must be inverted. In the final
netlist chains 0, 1, 3, 5, 6, 8 and 10 hold 1,289 flops and return their
pattern inverted.

The chains are stitched twice. After global placement the flops are cut
into 12 bands of equal count from the bottom up, and each chain runs out
along the lower half of its band and back along the upper half, so that
``scan_in`` and ``scan_out`` of a chain stand together on the left edge.
After the clock tree they are stitched again in the same 12 balanced bands,
this time in clock tree order: flops under one clock leaf stay together, and
leaves under one branch follow each other. A hop longer than 20 um gets a
buffer, no chain ends on a flop of the reset synchronizer, and every
``scan_out`` keeps its port buffer. In the released layout 12,941 of the
15,461 shift hops stay within one clock leaf and 14,630 within one branch,
so that shift paths see little skew and need few hold buffers.

``scan_en`` is also the test enable of every clock gate, both those in the
RTL and those that synthesis infers, so every gate is open during shift.
It reaches the 15,473 scan flops and 2,314 clock gates through its own
buffer tree of 1,170 buffers in 4 levels, with at most 18 loads on a net.
The layout stages after the stitch keep that tree out of repair, and the
floorplan and scan check holds the placed design to it.

``scan_en`` must be low in functional operation and high for the whole of a
shift. Each mode holds it constant, so its change is not timed: the tester
changes it with ``core_clk`` stopped, or with a whole shift period (10 ns)
before the next clock edge. Capture runs in the functional mode, whose
timing is signed off at 941 ps.

The 16-lane derivative (fec16)
------------------------------

The derivative ``fec16`` is the block with 16 convolver lanes in an outline
of its own. Its RTL is the frozen RTL with ECO 1's patch and
``fec16/lanes16.patch``, which renames the top to ``fec16`` and sets the
default of ``LANES`` to 16, so its function at the ports is that of
release 1.1 (FEC block specification, The 16-lane derivative). The 16 lanes
form four groups under four lane gates, where the block has three. With
them the derivative meets the map rate as measured, and a chip can hold
both blocks side by side, since their tops have different names.

The clock, the modes, the port budgets and the constraints are the block's,
and so are the eight SRAM macros, the 12 scan chains, the clock gating, the
power grid with its straps on M5 to M7, the routing layers (M1 to M7) and
the IR feed points at the chip's M8 straps every 40 um. The derivative differs
in the figures below, in its outline and its pin places, in its power, in
its hold buffers and in its spare cells. In release 1.3 it was laid out
again with the spares in its base layers. The RTL, the outline, the pins and
the grid are those of release 1.2. The layout figures in this section come
from the derivative's whole sign-off run with the spares and from the
project's own checks on its final netlist (run record "Spare cells in the
derivative"), which the release 1.3 run repeated from an empty build folder
(run record "Release 1.3 sign-off").

=====================================  ======================  ======================
Figure                                 Block (release 1.1)     Derivative
=====================================  ======================  ======================
Lanes (lane gates)                     12 (3)                  16 (4)
Cells after synthesis                  50,460                  55,011
Registers                              15,473                  16,384
Bounding box                           254.34 x 169.56 um      259.20 x 172.80 um
Cycles a map (testbench workload run)  4,369                   3,264
Spare cells (gates and ties)           none                    845 (715 and 130)
Hold buffers in the final netlist      814                     1,181
=====================================  ======================  ======================

The block's figures come from the release run of release 1.1 (run record
"Release 1.1 sign-off").

Hand-off set of fec16
~~~~~~~~~~~~~~~~~~~~~

``make f16-final`` writes the derivative's routed database and GDS into
``build/fec16/layout``, and ``make f16-views`` writes its other views into
``build/fec16/views``. The views are of the same kinds as the block's and
are made in the same way, with ``flow/views.tcl`` run once for each set of
views. Each corner's Liberty model is written in a session of its own, with
only that corner's libraries loaded. ``make signoff`` builds all six
levels (release 1.0.1, ECO 1, the derivative, ECO 2, the grade and the
compact derivative) from a clean checkout.

===================  ========================================  ==============================================
View                 File                                      Content
===================  ========================================  ==============================================
Routed database      ``build/fec16/layout/final.odb``          The placed and routed derivative
GDS                  ``build/fec16/layout/final.gds``          The merged layout of the derivative
Netlist              ``fec16.v``                               The final netlist, flat, one module
LEF                  ``fec16.lef``                             Abstract with pins, obstructions, the L as
                                                               OVERLAP rectangles and the M7 power straps
Technology LEF       ``fec16_tech.lef``                        The OVERLAP layer that the abstract uses
SPEF, SS and FF      ``fec16_SS.spef``, ``fec16_FF.spef``      Parasitics of the routed derivative
SDC                  ``fec16_func.sdc``, ``fec16_shift.sdc``   Stand-alone constraints of the ``func`` and
                                                               ``shift`` modes
Liberty, SS and FF   ``fec16_SS.lib``, ``fec16_FF.lib``        Timing models of the derivative
===================  ========================================  ==============================================

The abstract's SIZE is 259.2 x 172.8 um, and its two OVERLAP rectangles,
(0, 0) to (259.20, 95.04) and (0, 95.04) to (155.52, 172.80), cover the die
polygon exactly. The supply pins are 48 VDD and 48 VSS straps on M7. The
read-back check found no fault in the derivative's views, and the placed
and final netlists are proved equivalent to the patched RTL with
``scan_en`` held low (run record "Spare cells in the derivative"). As in
the block, ``fec16_shift.sdc`` holds ``scan_en`` high at the SE pins of the
16,384 scan flops rather than at its port. The netlist holds the 845 spare
cells too (`Spare cells of fec16`_).

The hand-off netlists are flat, with one module each (``fec`` and
``fec16``). In RTL only the top is renamed, and the derivative's submodules
are those of release 1.1's patched RTL, so an RTL simulation of release 1.1
beside the derivative compiles each of them once. Release 1.0.1's RTL must
not stand beside the derivative's in one RTL simulation, because it brings a
second, different ``fec_dose`` under the same name (FEC block design
review, R24).

Outline of fec16
~~~~~~~~~~~~~~~~

The derivative keeps the block's L, a 3:2 bounding box with the notch at
the upper right, 0.4 W wide and 0.45 H tall. It was sized from its own
synthesized netlist by the block's rule, and its height was fixed at
172.80 um in commit e1d07dd. It never grows after that.

======================  ==================================================
Figure                  Value
======================  ==================================================
Bounding box (W x H)    259.20 x 172.80 um, 44,789.8 um2
Notch (W x H)           103.68 x 77.76 um, inner corner at (155.52, 95.04)
Die polygon             (0, 0), (259.20, 0), (259.20, 95.04),
                        (155.52, 95.04), (155.52, 172.80), (0, 172.80)
Core                    The same L, 1.08 um inside the die
L-shaped core area      35,799.1 um2
Utilization over the L  53.9% by the sizing rule, 55.4% after placement
======================  ==================================================

The utilization after placement includes the spares, and it was 55.1%
without them in release 1.2. The bounding box is 1.9% larger than the
block's in each direction, so the notch's vertical edge lies 2.92 um
further right and its lower edge 1.89 um higher. A short-range correction
block drawn for the block's notch would leave gaps of 1.94 um and 1.35 um
beside a derivative, and the 376 ps input delay assumes that the two blocks
abut. The neighbour of a derivative must therefore be drawn for the
derivative's notch (FEC block design review, R19). The macros keep the
block's arrangement, placed again from the new core edges, and the channel
between the map SRAMs widens to 16.45 um.

Pins of fec16
~~~~~~~~~~~~~

The pins stand on the block's edges, in the block's order. The positions
are pin centres in the derivative's layout, in um from the lower-left
corner of its bounding box.

======================================  ===========  =====  =============================================
Ports                                   Edge         Layer  Position
======================================  ===========  =====  =============================================
``in_*`` (133 pins)                     Notch's      M4     x = 155.33, y from 97.50 to 170.36
                                        vertical
                                        edge
``out_*`` (67 pins)                     Bottom       M5     y = 0.04, x from 157.74 to 164.08, within an
                                                            allowed range of 157.68 to 236.38
``core_clk``, ``core_rst_n``,           Left         M4     x = 0.10, y from 3.61 to 79.93, below the
``scan_en``, ``scan_in``, ``scan_out``                      tile store SRAMs
(27 pins)
======================================  ===========  =====  =============================================

As in the block, the ``in_*`` pins stand two M4 track pitches inside the
notch edge, with the record's control bits at the middle, and each chain's
``scan_in`` and ``scan_out`` stand together on the left edge.

Timing and clock of fec16
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets, the modes and the uncertainties are those of the block
(`Port timing`_ and `Clock and reset`_). The read-back check times every
port from the derivative's stand-alone SDCs with its SS parasitics (run
record "Spare cells in the derivative"). Release 1.2's views gave 114.7 ps
setup and 39.2 ps hold in ``func``.

=======  ===========  ======================  ===========  ==========
Mode     Ports timed  Not counted             Worst setup  Worst hold
=======  ===========  ======================  ===========  ==========
func     225          ``core_clk``,           92.9 ps      31.4 ps
                      ``scan_en``
shift    226          ``core_clk``            5,418.7 ps   31.4 ps
=======  ===========  ======================  ===========  ==========

Sign-off gives the routed figures below, with extracted parasitics (run
record "Spare cells in the derivative").

========================================  ===========  =====================================
Figure                                    Limit        Sign-off
========================================  ===========  =====================================
Setup, ``func``, SS                       At least 0   +33.8 ps
Hold, ``func`` and ``shift``, FF          At least 0   +4.0 ps
Hold, ``func`` and ``shift``, SS          At least 0   +12.6 ps
Setup, ``shift``, SS                      At least 0   +5,566 ps
Mean clock arrival at port registers                   298.6 ps (SS), 228.1 ps (TT),
                                                       189.9 ps (FF)
Clock skew                                             34 ps
Port registers from the mean arrival      47 ps        11 ps
Clock-pin slew, TT                        60 ps        42 ps
========================================  ===========  =====================================

The worst setup path lies inside a lane, from ``partial_sum_q`` to
``product_q``, and the worst hold path runs from the tile store's write
data to the SRAM's ``wd_in``. The chip must time the boundary against the
derivative's own mean insertion delay at the port registers, which its
Liberty models already include (298.6 ps at SS and 189.9 ps at FF). Over
all registers the mean arrival at SS is 324.4 ps, from 300.9 to 339.1 ps
(own report ``scripts/clock_latency.tcl``). The routed derivative holds
1,181 hold buffers: 244 at SRAM inputs, 176 on scan inputs and 761
elsewhere (own report ``scripts/hold_buffers.py``). That is 200 more than
release 1.2's layout, because the placer lands differently around the
fixed spare strips.

The testbench's workload run on the derivative's RTL measures 3,264 cycles
a map at 16 lanes, against the goal of at most 3,600. That is one map every
3.07 us at 1.0625 GHz, where the block takes 4,369 cycles or 4.11 us. A
burst runs 100 shots per 100 cycles (run record "Spare cells in the
derivative").

Power, IR drop and scan of fec16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is taken as for the block (`Power and IR drop`_), from the own power
check on the final netlist at TT with extracted TT parasitics, and counts
standard cells only (run record "Spare cells in the derivative").

=============  ==============  =======  ======  ===================
Workload       Standard cells  Of full  Target  Block (release 1.1)
=============  ==============  =======  ======  ===================
Full load      35.349 mW       100%             31.415 mW
Partial load   9.555 mW        27.0%    40%     10.622 mW, 33.8%
Idle           0.749 mW        2.1%     15%     0.716 mW, 2.3%
=============  ==============  =======  ======  ===================

At full load the convolver does a third more work a cycle, while the
partial run's stimulus is fixed at one tile every 14,400 cycles. With the
SRAMs the workload run takes 61.90 mW in the own check, and the sign-off
command's power check reads 67.39 mW. Of the standard cells 8.8% are SLVT,
and 99.8% of the registers are behind clock gates (own checks). The spares'
leakage is part of every figure, and they never switch.

With the block's assumptions for the macros and the chip's M8 straps,
sign-off measures a static IR drop of 1.11% on VDD and 0.92% on VSS,
against 3%, with the worst drop at the shot queue's register file (run
record "Spare cells in the derivative").

The 16,384 flops form 12 chains of 1,365 or 1,366 flops, so one pattern
takes 1,366 shift cycles, or 13.7 us at 100 MHz. Chains 0, 1, 3, 4, 6, 7,
9 and 10 hold 1,365 flops and return their pattern inverted at
``scan_out``. The spares have no scan or clock pins and are in no chain.
The scan shift simulation of the final netlist passes through all 12
chains, and the four-state run passes too (own checks, run record "Spare
cells in the derivative").

Spare cells of fec16
~~~~~~~~~~~~~~~~~~~~

The derivative carries spare cells in its base layers, so that a fault
found after the base layers are made can be mended in metal alone (FEC
block specification, Spare cells and metal-only changes). The block's
releases 1.0.1 and 1.1 hold no spares, and neither did release 1.2's
``fec16``.

The spares form 65 clusters, one for each centre of an 11 x 7 grid over
the bounding box, less the 12 centres in the notch. Each cluster is a strip
4.70 um long in one row. A centre that fell on an SRAM, its halo or a gap
between rows was moved to the nearest free place in a row. Of the 65
clusters, 31 moved by more than 3 um, by at most 26.8 um, and they now sit
in the tile store's channels and beside the SRAMs. The spare stage's log
(``build/fec16/layout/logs/spares.log``) lists each cluster's grid centre
and placed centre, and ``final.def`` holds every spare cell. The clusters
are numbered from 01 at the lower left along each grid row. Their cells are
named ``spare_NN_<function>_<n>`` (``spare_12_nand2_2``, for example), the
tie cells ``spare_NN_tielo`` and ``spare_NN_tiehi``, and the cluster's low
net ``spare_NN_low``.

Each cluster holds the cells below, all LVT.

================  =====  ===================================================
Cell              Count  Typical use
================  =====  ===================================================
``INVx2``         2      Inversion, or the select of a mux
``BUFx4f``        1      Repeater on a long new net
``NAND2x1``       2      AND term, with an inverter for AND
``NOR2x1``        2      OR term, with an inverter for OR
``AOI22x1``       1      Two-term sum of products
``OAI22x1``       1      Two-term product of sums
``AO22x1``        1      Two-input mux, with an inverter on the select
``XOR2x1``        1      Compare or parity bit
``TIELOx1``       1      Holds every spare input of the cluster at 0
``TIEHIx1``       1      Free constant 1 for a later change
================  =====  ===================================================

That makes 715 spare gates and 130 tie cells, 82.4 um2 in all. The gates
are 1.17% of the standard cells, against at least 1%. The floorplan check
measures the distance from points every 5 um along every row to the nearest
cluster with each function. Every point lies within 23.9 um of each
function, against a bound of 26 um (run record "Spare cells in the
derivative").

Every input of a cluster's gates is on the cluster's low net, driven by its
``TIELOx1``. The gates' outputs and the ``TIEHIx1`` output connect to
nothing. The spares and their low nets are ``FIXED`` and dont-touch from
before global placement, so no later stage moves, sizes, buffers or removes
them. DEF cannot hold dont-touch, so each layout stage writes the flags
beside its DEF (``final.spares`` beside ``final.def``). Because the spares'
outputs drive nothing, they lie outside every cone that the equivalence
checks compare.

A later metal-only change follows the method of the FEC block
specification, section Metal-only change method. The change is an RTL
patch in ``eco/`` on the derivative's patched RTL, with its testbench
patch. Its synthesized netlist is compared with the derivative's register
by register, and only the difference is mapped onto the nearest spares,
with each new constant on a tie cell. On the routed database the chosen
spares are connected, the replaced drivers lose their loads and stay in
place, and only the touched nets are routed again. Sign-off then compares
the result with the derivative's layout, with ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` frozen, and M1
frozen too except for the V1 vias at the pins of the touched nets. A fix
path pays about 20 ps at SS for the wires to the cluster and back, plus the
delay of each spare gate. A hold miss can be mended only by routing the
early path through a spare buffer or an inverter pair. There are no spare
flops or clock gates, so a fix that needs a new register still needs new
base layers.

ECO 2 uses one spare, ``spare_07_tiehi`` at (155.5, 12.2) um, near the
bottom edge. It now drives the net ``eco2_revision_0`` to the D inputs of
bit 56 of the four status FIFO entries (``u_egress.status_fifo_q[56]``,
``[120]``, ``[184]`` and ``[248]``). The four tie cells that drove those
inputs stay in place with their outputs free. Every other spare is still
unused in ``fec16_eco2``, which the spare check on ECO 2's final layout
confirms (run record "ECO 2, the layout revision in metal").

fec16 after ECO 2 (fec16_eco2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fec16_eco2`` is the derivative's layout with spares after ECO 2, the
first metal-only change. ECO 2 puts the layout revision into bits 63:56 of
every status packet (FEC block specification, Layout revision code), and
changes nothing else in the function. Its top module is still named
``fec16``.

=============================================  ==========
Layout                                         Bits 63:56
=============================================  ==========
The block ``fec``, every release               0x00
``fec16`` of release 1.2, without spares       0x00
``fec16`` of release 1.3, with spares          0x00
``fec16_eco2`` of release 1.3                  0x01
=============================================  ==========

Each later metal-only change will raise the revision. Every status packet
carries it, but the block sends a status packet only when a record raises
one. To read the revision without changing the kernel, software can send a
configuration packet whose kernel sum is over the limit, such as one with
every coefficient at 0xFFFF. The kernel is rejected, the bound kernel stays
as it was, and the status packet (code 2) carries the revision (FEC block
interface, section Status packet).

``make e2-final`` writes the routed database and GDS into
``build/fec16_eco2/layout`` (``final.odb`` and ``final.gds``), and ``make
e2-views`` writes the other views into ``build/fec16_eco2/views`` under the
derivative's file names: ``fec16.v``, ``fec16.lef``, ``fec16_tech.lef``,
``fec16_SS.lib``, ``fec16_FF.lib``, ``fec16_SS.spef``, ``fec16_FF.spef``,
``fec16_func.sdc`` and ``fec16_shift.sdc``. The LEF and the technology
supplement are byte for byte those of ``fec16``, which ``make e2-views``
checks, so the chip's floorplan does not change between the two.

The netlist differs from that of ``fec16`` only in the revision net, which
replaces the four tie nets of bit 56. The SPEF differs in those nets and in
the coupling of 128 neighbouring nets to them, whose wires did not move.
The Liberty models differ by at most 0.01 ps in some arc values. The SDC
files of the two builds are equal. Timing, power and IR drop are those of
the derivative (run record "ECO 2, the layout revision in metal"):

==============================================  ==================  ==================
Figure                                          ``fec16``           ``fec16_eco2``
==============================================  ==================  ==================
Setup, ``func``, SS (sign-off)                  +33.8 ps            +33.8 ps
Hold, FF and SS (sign-off)                      +4.0 and +12.6 ps   +4.0 and +12.6 ps
Mean clock arrival at port registers, SS        298.6 ps            298.6 ps
Static IR drop, VDD and VSS (sign-off)          1.11% and 0.92%     1.11% and 0.92%
Standard cells, full, partial, idle (TT, own)   35.349, 9.555 and   35.349, 9.555 and
                                                0.749 mW            0.749 mW
Hold buffers                                    1,181               1,181
Spares in use                                   none                ``spare_07_tiehi``
==============================================  ==================  ==================

ECO 2's sign-off compares its layout with that of ``fec16`` and finds one
cell added (the spare TIEHI taken into use), four removed (the tie cells
left without loads), none moved or resized and five nets routed again. Its
frozen checks pass, and its final netlist is proved equivalent to ECO 2's
patched RTL.

Both layouts carry the top name ``fec16``, so a chip holds one or the
other. The chip tells them apart only by the revision in the status
packets and by the hand-off folder they come from.

The 1.2 GHz grade (fec16_1g2)
-----------------------------

``fec16_1g2`` is the derivative ``fec16`` at 833 ps (1.2 GHz) in
functional mode. Its RTL is the derivative's, unchanged, so its function,
its latency in cycles, its map cycles and its shot rate are those of
``fec16`` (FEC block specification, The 1.2 GHz speed grade). It has the
derivative's outline, pins, macro places, grid and spares, so it takes the
place of ``fec16`` in the chip's floorplan as it stands. The figures below
come from the grade's whole sign-off run and its own checks (run record
"The 1.2 GHz grade").

What the chip changes
~~~~~~~~~~~~~~~~~~~~~

* **Cell name.** The grade's hand-off views name the cell ``fec16_1g2``,
  so the chip's netlist instantiates ``fec16_1g2`` where it had ``fec16``.
  The RTL and the grade's own layout keep the top name ``fec16``, so an
  RTL simulation uses the derivative's RTL for either part.
* **Clock.** ``core_clk`` runs at 833 ps in functional mode, with the same
  30 ps of setup and 8 ps of hold uncertainty. Scan shift stays at 10 ns.
  The mean insertion delay at the port registers is 298.1 ps at SS and
  191.5 ps at FF, within 2 ps of the derivative's, so a chip tree balanced
  for ``fec16`` serves the grade too.
* **Port budgets.** The external delays are 333 ps at ``in_*`` and 416 ps
  at ``out_*`` and the other ports, 40% and 50% of the period, which
  assumes that the neighbours run at the same grade. The short-range
  correction block must deliver ``in_*`` within 333 ps of the clock, and
  the shot shaper has 416 ps of each cycle after ``out_*`` settles.
* **Latency and rate.** Every latency in cycles is unchanged, so each one
  is 11.5% shorter in time. A map takes 3,264 cycles, 2.72 us, and each
  block gives 367,800 maps a second against 325,600.
* **Power.** The standard cells draw 13% more at every workload. The
  chip's supply plan must allow for the sign-off command's 74.4 mW with
  the SRAMs' estimate (67.4 mW for ``fec16``), and the IR drop rises to
  1.22% on VDD and 1.02% on VSS.
* **Revision.** The grade sends revision 0 in bits 63:56, as ``fec16``
  does, so software cannot tell the two apart from a status packet. A
  metal-only change of the grade will send codes from 0x81 up (FEC block
  interface, Status packet).

=============================================  ======================  ======================
Figure                                         ``fec16``               ``fec16_1g2``
=============================================  ======================  ======================
Setup, ``func``, SS (sign-off)                 +33.8 ps                +20.0 ps
Hold, FF and SS (sign-off)                     +4.0 and +12.6 ps       +2.4 and +19.0 ps
Port registers from the mean arrival           11 ps                   12 ps (limit 41.6 ps)
Clock skew, clock-pin slew at TT               34 ps, 42 ps            27 ps, 41 ps
SLVT share of cells (own)                      8.8%                    9.4%
Full, partial, idle, TT, standard cells (own)  35.349, 9.555 and       40.093, 10.850 and
                                               0.749 mW                0.859 mW
Static IR drop, VDD and VSS (sign-off)         1.11% and 0.92%         1.22% and 1.02%
Hold buffers                                   1,181                   1,492
=============================================  ======================  ======================

Hand-off set of fec16_1g2
~~~~~~~~~~~~~~~~~~~~~~~~~

``make g12-final`` writes the grade's routed database and GDS into
``build/fec16_1g2/layout``, with the top ``fec16`` that sign-off reads.
``make g12-views`` writes the hand-off views into ``build/fec16_1g2/views``
under the grade's name: ``fec16_1g2.v``, ``fec16_1g2.lef``,
``fec16_1g2_tech.lef``, ``fec16_1g2_SS.lib``, ``fec16_1g2_FF.lib``,
``fec16_1g2_SS.spef``, ``fec16_1g2_FF.spef``, ``fec16_1g2_func.sdc``,
``fec16_1g2_shift.sdc`` and ``fec16_1g2.gds``, whose top cell is
``fec16_1g2``. The LEF differs from the derivative's only in the macro
name and in the header line that names the level, and the view check holds
its size, outline and pins to the derivative's LEF. The functional SDC
carries the 833 ps clock and the grade's port delays. The read-back check
times every port from the stand-alone SDCs, with 39.7 ps of setup and
37.3 ps of hold at the worst port in ``func``.

The compact derivative (fec16_compact)
--------------------------------------

``fec16_compact`` is the derivative ``fec16`` laid out in an L 15% smaller,
for a chip floorplan that gives the block 38,070 um2 at most. Its RTL,
synthesized netlist, constraints and clock (941 ps) are those of
``fec16``, so its function, its latency in cycles, its map cycles, its shot
rate and its port budgets are the derivative's (FEC block specification,
The compact derivative). It keeps the derivative's pin sides and order,
macro arrangement, grid, routing layers and 65 spare clusters, and it
sends revision 0. What moves is the outline, every pin and macro, the M7
straps and the clock tree, in which each SRAM's own clock buffer hangs two
tree buffers higher (``sram_clock_lift`` of 2), so that the SRAM inputs
take 12 hold buffers instead of 288 (run record "Hold at the SRAM
inputs").

The figures in this section come from the level's whole sign-off run with
``--record`` on commit f070a77 (run 42) and from the own checks on the
same build (``make cmp-own-checks``). The figures of ``fec16`` are those of
the release 1.4 run (run record "Release 1.4 sign-off").

What the chip changes for fec16_compact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Cell name.** The hand-off views name the cell ``fec16_compact``, so
  the chip's netlist instantiates ``fec16_compact`` where it had
  ``fec16``. The RTL and the level's own layout keep the top ``fec16``, so
  an RTL simulation uses the derivative's RTL.
* **Outline.** The block takes a smaller L, and the short-range correction
  block must be drawn for the new notch (`Outline of fec16_compact`_).
* **Pins.** Every pin keeps its edge, layer and order but moves, so the
  neighbours' pins and the chip's routes to them move too (`Pins of
  fec16_compact`_).
* **Power.** The block has 44 M7 straps on each rail instead of 48, and
  the chip's M8 straps feed it at 280 points instead of 354 (`Power and IR
  drop of fec16_compact`_).
* **Clock.** The chip's tree must be balanced against the compact
  derivative's own insertion delay at its port registers, which its
  Liberty models include (`Clock of fec16_compact`_).
* **Revision.** The compact derivative sends revision 0, as ``fec16``
  does, so the chip tells the two apart by the cell name alone. At run time
  software sees a difference only after a metal-only change of the compact
  derivative, which will send codes from 0x41 up (FEC block interface,
  Status packet).

=============================================  ======================  ======================
Figure                                         ``fec16``               ``fec16_compact``
=============================================  ======================  ======================
Bounding box                                   259.20 x 172.80 um,     238.95 x 159.30 um,
                                               44,789.8 um2            38,064.7 um2
Setup, ``func``, SS (sign-off)                 +33.8 ps                +31.0 ps
Hold, FF and SS (sign-off)                     +4.0 and +12.6 ps       +3.8 and +15.2 ps
Port registers from the mean arrival           11 ps                   10 ps (limit 47 ps)
SLVT share of cells (own)                      8.8%                    9.0%
Full, partial, idle, TT, standard cells (own)  35.349, 9.555 and       35.567, 9.568 and
                                               0.749 mW                0.737 mW
Static IR drop, VDD and VSS (sign-off)         1.11% and 0.92%         1.37% and 0.92%
Standard cells without fill, decap and taps    62,051                  61,450
Hold buffers (own)                             1,181                   524
=============================================  ======================  ======================

Sign-off runs the derivative's testbench unchanged on the compact
derivative. It measures 3,264 cycles a map and 100 shots per 100 cycles in
a burst, as in ``fec16``, and compares every status packet in all 64 bits,
the revision field included.

Outline of fec16_compact
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is the derivative's L scaled to the tallest 3:2 bounding box on
the placement grid (steps of two rows) within 38,070 um2. The notch keeps
the derivative's proportions, rounded to rows and sites.

======================  ==================================================
Figure                  Value
======================  ==================================================
Bounding box (W x H)    238.95 x 159.30 um, 38,064.7 um2
Notch (W x H)           95.58 x 71.82 um, inner corner at (143.37, 87.48)
Die polygon             (0, 0), (238.95, 0), (238.95, 87.48),
                        (143.37, 87.48), (143.37, 159.30), (0, 159.30)
Core                    The same L, 1.08 um inside the die
L-shaped core area      30,344.6 um2
Utilization over the L  63.6% by the sizing rule, 65.3% after placement
======================  ==================================================

The abstract ``fec16_compact.lef`` has a SIZE of 238.95 x 159.3 um, and its
two OVERLAP rectangles, (0, 0) to (238.95, 87.48) and (0, 87.48) to
(143.37, 159.30), cover the die polygon exactly. Against ``fec16`` the
notch's vertical edge lies 12.15 um further left and its lower edge
7.56 um lower, and the notch is 8.10 um narrower and 5.94 um shorter. A
short-range correction block drawn for the derivative's notch therefore
overlaps the compact derivative, and the 376 ps input delay still assumes
that the two blocks abut, so the neighbour must be drawn for this notch.
The floorplan check holds the bounding box within 38,070 um2 and the
utilization over the L between 62% and 68%, in place of the 54% start of
the other levels.

Pins of fec16_compact
~~~~~~~~~~~~~~~~~~~~~

The pins stand on the derivative's edges and layers, in its order on every
edge, which the floorplan check compares with the derivative's placed DEF.
The edges are shorter, so every pin moves. Positions are pin centres, in
um from the lower-left corner of the bounding box. The pitch is the mean
over each group, with its range in parentheses.

=======================  ===========  ==============================  ==============================
Pins                     Edge, layer  ``fec16``                       ``fec16_compact``
=======================  ===========  ==============================  ==============================
``in_*`` (133)           Notch, M4    x = 155.33, y from 97.50 to     x = 143.18, y from 89.92 to
                                      170.36 (72.86 um), pitch        156.88 (66.96 um), pitch
                                      0.552 (0.528 to 0.576)          0.507 (0.480 to 0.528)
``out_*`` (67), one      Bottom, M5   y = 0.04, x from 157.74 to      y = 0.04, x from 145.55 to
group                                 164.08 (6.34 um), pitch 0.096,  151.88 (6.34 um), pitch 0.096,
                                      allowed 157.68 to 236.38        allowed 145.53 to 216.13
Clock, reset, scan (27)  Left, M4     x = 0.10, y from 3.61 to 79.93  x = 0.10, y from 3.37 to 67.21
                                      (76.32 um), pitch 2.935 (2.928  (63.84 um), pitch 2.455 (2.448
                                      to 2.976)                       to 2.496)
=======================  ===========  ==============================  ==============================

The ingress pins stand two M4 track pitches inside the notch edge, as in
``fec16``, and the egress group keeps its distance from the inner corner
(2.18 um against 2.22 um), so it moves 12.19 um left with the notch.

Macro places of fec16_compact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros keep the derivative's arrangement, orientations and 5 um halos,
placed again from the new core edges (macro stage logs of both levels).
The tile store keeps its x places and moves down with the top edge, and
the other macros follow the notch and the right edge.

=======================================  ======  ==================  ==================
Macro                                    Orient  ``fec16`` (um)      ``fec16_compact``
=======================================  ======  ==================  ==================
``u_tile_store.u_buffer0_even.u_macro``  MY      (1.080, 86.400)     (1.080, 73.440)
``u_tile_store.u_buffer0_odd.u_macro``   R0      (39.798, 86.400)    (39.798, 73.440)
``u_tile_store.u_buffer1_even.u_macro``  MY      (61.506, 86.400)    (61.506, 73.440)
``u_tile_store.u_buffer1_odd.u_macro``   R0      (100.224, 86.400)   (100.224, 73.440)
``u_conv.u_row_pass_buffer.u_macro``     R0      (241.380, 2.160)    (221.130, 2.160)
``u_shot_queue.u_queue_memory.u_macro``  R0      (146.070, 58.320)   (133.920, 51.840)
``u_map_store.u_map0.u_macro``           MY      (159.408, 51.840)   (147.258, 43.200)
``u_map_store.u_map1.u_macro``           R0      (202.608, 51.840)   (182.358, 43.200)
=======================================  ======  ==================  ==================

The channel between the map SRAMs halves, from 16.45 um to 8.35 um as the
macro stage measures it (8.38 um between the placed halos), and stays
above the floor of 5 um. The tile store reaches 14.04 um below the notch
line, against 8.64 um in ``fec16``.

Power and IR drop of fec16_compact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the derivative's, with straps on M5, M6 and M7 at the same
pitch and offsets. The abstract's supply pins are the M7 straps, 44 VDD
and 44 VSS (48 each in ``fec16``), 26 of each running the full height of
the upper arm and 18 stopping at the notch. The IR check feeds the block
where the chip's M8 straps cross them, every 40 um on each rail
(``signoff/fec16_compact.sources.toml``, written from the routed DEF by
``scripts/power_sources.tcl``).

=====================  ===============================  ===============================
Feed points            ``fec16``                        ``fec16_compact``
=====================  ===============================  ===============================
VDD                    200, M8 at y = 10, 50, 90, 130   140, M8 at y = 10, 50, 90, 130
                       and 170 um
VSS                    154, M8 at y = 30, 70, 110 and   140, M8 at y = 30, 70, 110 and
                       150 um                           150 um
=====================  ===============================  ===============================

The same current flows through fewer feed points. VDD loses the most,
because its M8 strap at y = 90 um now lies above the notch line and meets
only the upper arm's straps, and the one at y = 170 um lies above the
block. Sign-off measures a static IR drop of 1.37% on VDD and 0.92% on VSS
against 3% (1.11% and 0.92% in ``fec16``), with the worst drop again at the
shot queue's register file. The chip's supply plan must allow for the
sign-off command's 67.6 mW with the SRAMs' estimate (67.4 mW for
``fec16``).

The own power check on the final netlist, at TT with the sign-off run's TT
parasitics, gives the standard cells' power below. The layout changes the
wires and the hold buffers but not the activity, so every workload stays
within 1% of the derivative's.

=============  ======================  ======================  ======
Workload       ``fec16``               ``fec16_compact``       Target
=============  ======================  ======================  ======
Full load      35.349 mW               35.567 mW
Partial load   9.555 mW, 27.0%         9.568 mW, 26.9%         40%
Idle           0.749 mW, 2.1%          0.737 mW, 2.1%          15%
=============  ======================  ======================  ======

Of the standard cells 9.0% are SLVT (8.8% in ``fec16``), and 99.8% of the
registers are behind clock gates (own checks).

Clock of fec16_compact
~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in ``fec16``, and then each SRAM's own clock buffer
is moved two tree buffers up its branch. The macros take their clock ahead
of their write flops, so the SRAM inputs need almost no hold buffers, while
the registers of each branch keep their clock.

========================================  ===========  ==========================  ==========================
Figure                                    Limit        ``fec16``                   ``fec16_compact``
========================================  ===========  ==========================  ==========================
Setup, ``func``, SS                       At least 0   +33.8 ps                    +31.0 ps
Hold, ``func`` and ``shift``, FF          At least 0   +4.0 ps                     +3.8 ps
Hold, ``func`` and ``shift``, SS          At least 0   +12.6 ps                    +15.2 ps
Setup, ``shift``, SS                      At least 0   +5,566 ps                   +5,477 ps
Mean clock arrival at port registers                   298.6 ps (SS), 228.1 ps     288.4 ps (SS), 220.5 ps
                                                       (TT), 189.9 ps (FF)         (TT), 183.9 ps (FF)
Clock skew                                             34 ps                       40 ps
Port registers from the mean arrival      47 ps        11 ps                       10 ps
Clock-pin slew, TT                        60 ps        42 ps                       43 ps
Mean arrival at all registers, SS (own)                324.4 ps, 300.9 to          313.2 ps, 296.6 to
                                                       339.1 ps                    338.5 ps
========================================  ===========  ==========================  ==========================

The insertion delay at the port registers is 10.2 ps shorter at SS and
6.0 ps shorter at FF than in ``fec16``, so a chip tree balanced for the
derivative must be balanced again against the compact derivative's Liberty
models, which include it. The last row comes from the own report
``scripts/clock_latency.tcl`` on the final DEF with the sign-off run's SS
parasitics. The worst setup path runs in the configuration unit's sums,
from ``pair_first_q`` to ``beat_sum_q``, and the worst hold path at FF from
the configuration's bound kernel to the sequencer's copy.

The routed layout holds 524 hold buffers: 12 at SRAM inputs, 196 on scan
inputs and 316 elsewhere (own report ``scripts/hold_buffers.py``), against
1,181 in ``fec16`` (244, 176 and 761). The same layout without the lift
had 1,162, with 288 at SRAM inputs. Most of the drop outside the SRAMs is
on the ingress input registers, whose hold is counted from the register
nearest the mean clock arrival, so any change of the tree moves it and it
is not counted as a gain of the lift (run record "Hold at the SRAM
inputs").

Hand-off set of fec16_compact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cmp-final`` writes the routed database and GDS into
``build/fec16_compact/layout``, with the top ``fec16`` that sign-off reads.
``make cmp-views`` writes the hand-off views into
``build/fec16_compact/views`` under the compact derivative's name, each set
in a session of its own.

===================  ================================================  ==============================================
View                 File                                              Content
===================  ================================================  ==============================================
Netlist              ``fec16_compact.v``                               The final netlist, flat, one module, with the
                                                                       845 spare cells
LEF                  ``fec16_compact.lef``                             Abstract with pins, obstructions, the L as
                                                                       OVERLAP rectangles and the M7 power straps
Technology LEF       ``fec16_compact_tech.lef``                        The OVERLAP layer that the abstract uses
Liberty, SS and FF   ``fec16_compact_SS.lib``,                         Timing models, one corner a session
                     ``fec16_compact_FF.lib``
SPEF, SS and FF      ``fec16_compact_SS.spef``,                        Parasitics of the routed layout
                     ``fec16_compact_FF.spef``
SDC                  ``fec16_compact_func.sdc``,                       Stand-alone constraints of the ``func`` and
                     ``fec16_compact_shift.sdc``                       ``shift`` modes
GDS                  ``fec16_compact.gds``                             The merged layout, top cell ``fec16_compact``
===================  ================================================  ==============================================

The read-back check found no fault in the views. It times every port from
the stand-alone SDCs with the SS parasitics, with 52.2 ps of setup and
33.1 ps of hold at the worst port in ``func`` (92.9 ps and 31.4 ps in
``fec16``) and 5,369.6 ps and 33.1 ps in ``shift``. The abstract's SIZE,
its OVERLAP outline and its pins are those of the compact layout, so the
check does not compare them with the derivative's LEF. The floorplan check
holds the pins' sides and order to ``fec16`` instead. The final netlist is
proved equivalent to the patched RTL with ``scan_en`` held low, the scan
shift simulation passes through all 12 chains, and the four-state run
passes (own checks).

Known limits
------------

* The SRAMs have a single timing view, at 0.7 V and 25 C, which the
  constraints derate by 10%. Every timing figure that rests on an SRAM path,
  and the SRAMs' power, is therefore an estimate.
* At 12 lanes a map takes 4,369 cycles (257 batches of 17), which is 4.1 us
  at 941 ps. Scaled to 16 lanes that is 3,277 cycles against the goal of
  3,600, but the chip sees 4,369 cycles per 32 x 32 map. The figure comes
  from the workload run of the testbench and the convolver test.
* Three mutants keep a clock gate open or change a reset value that no port
  shows. Only the clock gate checks catch them, and those run in a second
  bench, which the sign-off command counts in a normal run but not under
  ``--release``. The main bench alone catches 28 of 30 mutants and 19 of 20
  in control logic (run record "Idle-gate assertions").
* Partial-load power has 6.2 points of margin against its 40% limit, and
  misses ECO 1's own goal of 33% by 0.8 points.
* The L reaches a placer only through the OVERLAP obstruction. OpenROAD
  reads it into the block's master, but in a trial its placement check
  (``check_placement``) did not report even a block placed inside the L,
  and no OpenROAD placer has been tried with it. A placer that ignores
  OVERLAP shapes sees the bounding box, and then the short-range correction block must be placed
  in the notch as a fixed instance, (152.604, 93.15) to (254.34, 169.56) in
  the block's coordinates, with that overlap of the two boxes waived.
* In ``fec_shift.sdc``, ``scan_en`` is held at the scan flops and not at its
  port. A chip that holds ``scan_en`` high at its own port meets the same
  OpenSTA limit, and the block's registers behind clock gates go untimed
  in its flat shift timing.
* The derivative's spares hold no flops or clock gates, so a metal-only
  change cannot add a register. Such a fix needs new base layers.
* Release 1.3's ``fec16`` supersedes the layout of release 1.2, which has
  no spares. That layout can be rebuilt only from its commit 074aabf. Both
  send revision 0, so software cannot tell them apart, and ECO 2 applies to
  release 1.3's layout alone.
* In the sign-off runs of ``fec16`` and ``fec16_eco2``, control mutants 102
  and 109 survive, and 18 of 20 control mutants are caught. Mutant 102
  inverts a bit of the reset value of the sequencer's ``centre_tap_q``, and
  mutant 109 changes the restore step of the window's slot rings. Both are
  proved unobservable at the boundaries of the units that they change, at
  every level where they survive, with the limits that the specification
  lists (FEC block specification, Known limits).
* The grade ``fec16_1g2`` sends the same status packets as ``fec16``, so
  software cannot tell the two apart. Its routed layout has 21 endpoints
  within 40 ps at SS, so a metal-only fix on those paths may need new base
  layers.
* The compact derivative ``fec16_compact`` sends the same status packets
  as ``fec16`` until its first metal-only change, so only its cell name
  tells it apart.
