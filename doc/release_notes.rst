FEC block release 1.0
=====================

Release 1.0 is the first hand-off of the FEC block to chip integration: a
flat ASAP7 hard block at 1.0625 GHz (941 ps) with 12 convolver lanes, eight
SRAM macros and an L-shaped outline of 254.34 x 169.56 um whose upper-right
notch holds the short-range correction block. The RTL and the outline were
frozen together in commit ae08f93: a bounding box of 43,125.9 um2 with a
notch of 101.74 x 76.41 um, which leaves an L-shaped core of 34,441.3 um2.
The release was built from an empty build folder on commit eac4ac1, and
the whole sign-off run on that build ended in SIGNOFF PASS, with every one
of the project's own checks passing (run record "Release 1.0 sign-off",
run 10). The FEC block integration notes tell
how to place, connect, time, power and test it.

Hand-off set
------------

``make signoff`` builds every file below from a clean checkout.

========================  ==============================  ============================================
View                      File                            Made by
========================  ==============================  ============================================
Routed database           ``build/layout/final.odb``      The layout flow, ``flow/`` stages
GDS                       ``build/layout/final.gds``      ``flow/gds.py`` in KLayout, with the kit's
                                                          cell layouts and the SRAMs' abstracts
Netlist                   ``build/views/fec.v``           ``flow/views.tcl``, from the routed database
LEF abstract              ``build/views/fec.lef``         ``flow/views.tcl``, with the L as OVERLAP
                                                          rectangles
Technology supplement     ``build/views/fec_tech.lef``    ``flow/views.tcl``, the OVERLAP layer alone
Liberty, SS and FF        ``build/views/fec_SS.lib``,     ``flow/views.tcl``, one corner a session
                          ``build/views/fec_FF.lib``
SPEF, SS and FF           ``build/views/fec_SS.spef``,    ``flow/views.tcl``, the router's extraction
                          ``build/views/fec_FF.spef``
SDC, func and shift       ``build/views/fec_func.sdc``,   ``flow/views.tcl``, stand-alone, with an
                          ``build/views/fec_shift.sdc``   ungated reference register
========================  ==============================  ============================================

``scripts/check_views.tcl`` reads every view back in OpenROAD, holds it to
the netlist's ports, checks that the OVERLAP rectangles cover exactly the
die polygon, and times every port of both modes from the stand-alone SDC.

Figures against the targets
---------------------------

Figures come from the release sign-off run, or from the project's own checks
on its final netlist where the row says so. Power is that of the standard
cells at TT, with the release run's extracted parasitics.

=============================================  ==================  ==============================
Target                                         Limit               Release 1.0
=============================================  ==================  ==============================
Setup, func, SS, 5% OCV                        At least 0          +29.3 ps
Hold, func and shift, FF                       At least 0          +3.7 ps
Setup, shift (10 ns), SS                       At least 0          +5,570 ps
Port registers from the mean clock arrival     47 ps               16 ps
Clock-pin slew, TT                             60 ps               42 ps
Map rate, scaled to 16 lanes                   3,600 cycles        3,277 (4,369 at 12 lanes)
Shot rate in a burst                           99 per 100 cycles   100
Outline, bounding box                          43,126 um2          43,126 um2
SLVT share of cells (own check)                35%                 9.0%
Flops behind clock gates (own check)           90%                 99.8%
Partial-load power, share of full (own check)  40%                 35.9%
Idle power, share of full (own check)          15%                 2.3%
Static IR drop per rail                        3%                  1.09% VDD, 0.93% VSS
DRC and router markers                         0                   0 and 0
Coverage, lines and branches                   90%                 100% and 100%
Mutants caught, all and control logic          85% and 70%         100% and 100%, 102 set aside
=============================================  ==================  ==============================

The run set one control mutant aside, mutant 102 (a reset value of the
convolver sequencer's centre tap flags), and drew another in its place, so
20 of 20 were caught. The sign-off command sets 102 aside in some runs and
samples it in others, and where it is sampled it survives. The control
figure of this configuration is therefore 100% or 95% (19 of 20), and the
release 1.2 run read 95% (run record "Release 1.2 sign-off", run 22).
Mutant 102 is proved unobservable at the boundaries of the convolver's
units (FEC block specification, Known limits).

Full-load power is 31.42 mW of standard cells, of which 11.87 mW is the
clock tree. The SRAMs add about 25.9 mW in the own check, an estimate from
their typical views.

Known limits
------------

* The SRAMs have a typical timing view only, so every figure on a path
  through them, and their power, is an estimate.
* At 12 lanes a map takes 4,369 cycles. That meets the goal scaled to 16
  lanes but not 3,600 cycles in absolute terms.
* The L reaches a chip placer only as OVERLAP rectangles in the abstract. No
  OpenROAD placer has been tried with them, and OpenROAD's placement check
  did not report a block placed inside the L. Until the chip's placer is
  known to honour them, the short-range correction block must be placed in
  the notch as a fixed instance, with the overlap of the two bounding boxes
  waived.
* ``fec_shift.sdc`` holds ``scan_en`` at the scan flops rather than at its
  port, because OpenSTA passes no clock edge through a clock gate whose test
  enable is held at 1. A chip that holds ``scan_en`` at its own port leaves
  the block's gated registers untimed in flat shift timing.
* The clock gate checks, which catch mutants 24, 28 and 110, run in a second
  bench. The sign-off command counts it in a normal run but not under
  ``--release``, where the main bench alone catches 93.3% of all mutants and
  95% of those in control logic, still above the bars, and mutants 24, 28
  and 110 survive. The sign-off command under ``--release`` also ended in
  SIGNOFF PASS on the same build (commit 8613dbb).
* Partial-load power has 4.1 points of margin, because the dose unit's clock
  gate stays open through the whole partial run.
