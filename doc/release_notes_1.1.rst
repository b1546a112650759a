FEC block release 1.1
=====================

Release 1.1 is release 1.0.1 of the FEC block with ECO 1, which adds 24
clock gates below the dose unit's gate so that, under partial load, the
clock stops short of the register-level gates of every dose stage that
takes no shot. Release 1.0.1 is release 1.0 with the router's own commands
moved out of the layout scripts into hook procs in ``tools/``, and its
layout is that of release 1.0, byte for byte (run record "Release 1.0.1:
the router's own steps out of the layout scripts"). Both were built from an
empty build folder on commit dd13847 with ``make signoff``, and both whole
sign-off runs ended in SIGNOFF PASS with every figure matching
``runs/signoff.csv`` (runs 18 and 19). Every one of the project's own checks
passed, with ECO 1's partial-load goal listed as open in ``tb/pending`` (run
record "Release 1.1 sign-off").

The RTL is frozen, so ECO 1 is a patch to the RTL in ``eco/``, which make
applies to a copy, and a script on release 1.0.1's routed database
(``flow/eco1.tcl``), with a sign-off configuration of its own
(``signoff/fec_eco1.toml``). ``make`` therefore still rebuilds release 1.0.1
as it was (run record "ECO 1: stage gates in the dose unit").

.. figure:: layout.png

   The routed block of release 1.1 (``make doc/layout.png``). The four
   tile-store SRAMs lie against the top edge, the map SRAMs and the
   shot-queue register file at the inner corner, and the row-pass SRAM
   against the right edge. The notch is at the upper right.

What changed for the chip
-------------------------

The outline, the pins and their order, the abstract and its technology
supplement, the power grid and the scan chains are those of release 1.0.
The LEF of release 1.1 equals release 1.0's byte for byte, so a chip
floorplan built on release 1.0 stands as it is. The netlist, the Liberty
models and the SPEF are new, because the dose unit's clock tree was built
again below its gate, and the stand-alone SDCs are written again from the
ECO's database with the same content.

==============================================  ==================  ==================
Port figure (view read-back check)              Release 1.0.1       Release 1.1
==============================================  ==================  ==================
Ports timed in ``func``, worst setup             122.5 ps            119.6 ps
Ports timed in ``func``, worst hold              28.1 ps             31.3 ps
Ports timed in ``shift``, worst setup            5,421.4 ps          5,418.5 ps
Ports timed in ``shift``, worst hold             35.1 ps             38.3 ps
Mean clock arrival at port registers, SS         293 ps              296 ps
==============================================  ==================  ==================

The shot timing, the interface and the function at the ports do not
change. Release 1.1 draws 0.66 mW less under partial load at TT, and the
same under full load and at idle.

Hand-off set
------------

``make signoff`` builds every file below from a clean checkout. The views of
release 1.0.1 stay in ``build/views`` and ``build/layout``.

========================  =================================  ============================================
View                      File                               Made by
========================  =================================  ============================================
Routed database           ``build/eco/layout/final.odb``     ``flow/eco1.tcl`` on release 1.0.1's
                                                             ``build/layout/final.odb``
GDS                       ``build/eco/layout/final.gds``     ``flow/gds.py`` in KLayout
Netlist                   ``build/eco/views/fec.v``          ``flow/views.tcl``, from the ECO's database
LEF abstract              ``build/eco/views/fec.lef``        ``flow/views.tcl``, equal to release 1.0.1's
Technology supplement     ``build/eco/views/fec_tech.lef``   ``flow/views.tcl``, equal to release 1.0.1's
Liberty, SS and FF        ``build/eco/views/fec_SS.lib``,    ``flow/views.tcl``, one corner a session
                          ``build/eco/views/fec_FF.lib``
SPEF, SS and FF           ``build/eco/views/fec_SS.spef``,   ``flow/views.tcl``, the router's extraction
                          ``build/eco/views/fec_FF.spef``
SDC, func and shift       ``build/eco/views/fec_func.sdc``,  ``flow/views.tcl``, stand-alone
                          ``build/eco/views/fec_shift.sdc``
========================  =================================  ============================================

Figures against the targets
---------------------------

Figures come from the two sign-off runs of the release run, or from the
project's own checks on each final netlist where the row says so. Power is
that of the standard cells at TT.

=============================================  ==================  ==================  ==================
Target                                         Limit               Release 1.0.1       Release 1.1
=============================================  ==================  ==================  ==================
Setup, func, SS, 5% OCV                        At least 0          +29.3 ps            +29.4 ps
Hold, func and shift, FF                       At least 0          +3.7 ps             +3.7 ps
Setup, shift (10 ns), SS                       At least 0          +5,570 ps           +5,566 ps
Port registers from the mean clock arrival     47 ps               16 ps               20 ps
Clock-pin slew, TT                             60 ps               42 ps               42 ps
Outline, bounding box                          43,126 um2          43,126 um2          43,126 um2
Partial-load power, share of full (own check)  40%                 35.9%               33.8%
Partial-load goal of ECO 1 (own check)         33%                                     33.8%, missed
Full-load power (own check)                    No more than 1.0.1  31.416 mW           31.415 mW
Idle power, share of full (own check)          15%                 2.3%                2.3%
Static IR drop per rail                        3%                  1.09%, 0.93%        1.09%, 0.93%
DRC and router markers                         0                   0 and 0             0 and 0
Coverage, lines and branches                   90%                 100% and 100%       100% and 98.2%
Mutants caught, all and control logic          85% and 70%         100% and 100%       100% and 95%
=============================================  ==================  ==================  ==================

Control mutant 102 (a reset value of the convolver sequencer's centre tap
flags) survived in ECO 1. In release 1.0.1 the sign-off command set it
aside and drew another mutant, so that column reads 100%. The command does
not always do so. In the first release run, on commit 35fea98 (runs 16 and
17), 102 survived at both levels, and where it survives release 1.0.1 reads
95% (19 of 20), as in the release 1.2 run (run 22).

Closed in this release
----------------------

* Both whole sign-off runs (SIGNOFF PASS), release 1.0.1 and ECO 1, with
  function, coverage and mutants, equivalence, setup and hold in both modes
  at SS and FF, clock, port, slew and capacitance checks, placement,
  routing, DRC, LVS, grid and IR drop, and for ECO 1 the frozen check of
  ports, pins, pin order, outline, placement and clock tree.
* The layout scripts keep to OpenROAD's commands. The router's own steps
  are hook procs in ``tools/router_steps.tcl``, and an inventory of the
  layout scripts on commit 24ff0e7 found them nowhere else. The inventory
  is kept as a record in the document Tools, and tests of the build scripts
  are out of scope.
* ECO 1 cuts partial load from 35.9% to 33.8% of full load, with full load
  and idle not higher. Its netlist is proved equal to the patched RTL, the
  locked testbench passes on it unchanged, and the patched clock gate checks
  hold every new gate to its bounds (FEC block design review, R14 to R18).
* ECO 1's hand-off views come from its database, and its LEF equals release
  1.0.1's.
* Everything closed in release 1.0 holds.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
d3d93b5 in 10 minutes 14 seconds.

Known limits
------------

* ECO 1 misses its own goal of 33% for partial load by 0.8 points. The
  45 flops of the dose unit that must see every cycle lie all over the unit,
  so the rebuilt tree below its gate still draws 0.26 mW under partial load,
  more than the estimate allowed (FEC block specification, Estimate and
  result). The miss stands in ``tb/pending`` as ``eco1_partial_share``, and
  the limit of 40% holds.
* Eight branches behind the new gates cannot be reached, because the
  registers' own enables are always high when their gate lets a clock
  through. Branch coverage of release 1.1 is 98.2%.
* The limits of release 1.0 hold as they were (release notes of release
  1.0, Known limits), except that partial load now has 6.2 points of margin.
