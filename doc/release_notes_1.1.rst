FEC block release 1.1
=====================

Release 1.1 is release 1.0.1 of the FEC block with ECO 1, which adds 24
clock gates below the dose unit's gate so that, under partial load, the
clock stops short of the register-level gates of every dose stage that
takes no shot. Release 1.0.1 is release 1.0 with the router's own commands
moved out of the layout scripts; its layout is that of release 1.0, byte
for byte. Both were built from an
empty build folder on commit dd13847, and both whole sign-off runs ended in
SIGNOFF PASS, with every one of the project's own checks passing (run
record "Release 1.1 sign-off").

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

Known limits
------------

* ECO 1 misses its own goal of 33% for partial load by 0.8 points. The
  45 flops of the dose unit that must see every cycle lie all over the unit,
  so the rebuilt tree below its gate still draws 0.26 mW under partial load.
* Eight branches behind the new gates cannot be reached, because the
  registers' own enables are always high when their gate lets a clock
  through. Branch coverage of release 1.1 is 98.2%.
* The limits of release 1.0 hold as they were (release notes of release
  1.0, Known limits), except that partial load now has 6.2 points of margin.
