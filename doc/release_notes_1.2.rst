FEC block release 1.2
=====================

Release 1.2 is release 1.1 of the FEC block, unchanged, together with the
16-lane derivative ``fec16``. The block stays at 12 lanes with ECO 1, and
its layout and views are those of release 1.1. The derivative is the block
with 16 lanes and ECO 1's stage gates in an outline of its own, and it
takes 3,264 cycles a map as measured, within the goal of 3,600. Release
1.2 was rebuilt from an empty build folder on commit 074aabf with ``make
signoff`` in 104.7 minutes, and the whole sign-off runs of release 1.0.1,
ECO 1 and the derivative (runs 22 to 24) all ended in SIGNOFF PASS with
their recorded figures, and every own check passed (run record "Release
1.2 sign-off").

The derivative is built from the frozen RTL with ECO 1's patch and a patch
in ``fec16/`` that sets ``LANES`` to 16 and names the top ``fec16``. It is
laid out with the block's stage scripts and its own level settings
(``flow/levels/fec16.tcl``). Its outline was fixed in commit e1d07dd at
259.20 x 172.80 um (44,789.8 um2), with a notch of 103.68 x 77.76 um and an
L-shaped core of 35,799.1 um2.

The FEC block integration notes, section The 16-lane derivative (fec16),
tell how to place, connect, time, power and test the derivative.

What changed for the chip
-------------------------

Nothing changes for a chip that uses the block. The derivative is a second
macro, named ``fec16``, with its own outline, notch and pin places, and
with the block's clock, modes, port budgets, constraints, SRAMs, scan chains
and power grid. A short-range correction block drawn for the block's notch
does not fit beside the derivative, whose notch is 103.68 x 77.76 um
against 101.74 x 76.41 um (FEC block design review, R19). The hand-off
netlists are flat, one module each. In RTL the derivative shares its
submodules with release 1.1, and release 1.0.1's RTL must not be simulated
beside it (FEC block design review, R24).

Within the project, the scripts that name no tool (cell counts, the kit's
cell models, the constraint check and the equivalence job's netlist
scripts) moved from ``tools/`` to ``scripts/``, and the command inventory of
the layout scripts left the project. Its last run is kept as a record in
the document Tools, section Command inventory (record). The layouts of
releases 1.0.1 and 1.1 are unchanged.

Hand-off set
------------

The views of release 1.1 stay in ``build/eco/views`` and
``build/eco/layout``, and those of release 1.0.1 in ``build/views`` and
``build/layout``. ``make signoff`` builds them and the derivative's from a
clean checkout.

========================  ======================================  ============================================
View                      File                                    Made by
========================  ======================================  ============================================
Routed database           ``build/fec16/layout/final.odb``        The block's stage scripts with the settings
                                                                  of ``flow/levels/fec16.tcl``
GDS                       ``build/fec16/layout/final.gds``        ``flow/gds.py`` in KLayout
Netlist                   ``build/fec16/views/fec16.v``           ``flow/views.tcl``, flat, one module
LEF abstract              ``build/fec16/views/fec16.lef``         ``flow/views.tcl``, with the L as OVERLAP
                                                                  rectangles
Technology supplement     ``build/fec16/views/fec16_tech.lef``    ``flow/views.tcl``, the OVERLAP layer alone
Liberty, SS and FF        ``build/fec16/views/fec16_SS.lib``,     ``flow/views.tcl``, one corner a session
                          ``build/fec16/views/fec16_FF.lib``
SPEF, SS and FF           ``build/fec16/views/fec16_SS.spef``,    ``flow/views.tcl``, the router's extraction
                          ``build/fec16/views/fec16_FF.spef``
SDC, func and shift       ``build/fec16/views/fec16_func.sdc``,   ``flow/views.tcl``, stand-alone
                          ``build/fec16/views/fec16_shift.sdc``
========================  ======================================  ============================================

The read-back check of the derivative's views found no fault. It timed 225
ports in ``func`` (worst setup 114.7 ps, worst hold 39.2 ps) and 226 in
``shift`` (5,397.6 ps and 39.3 ps) at SS.

Figures against the targets
---------------------------

The derivative's figures come from its whole sign-off run, repeated in the
release run, or from the project's own checks on its final netlist where the row
says so (run record "The 16-lane derivative"). Release 1.1's come from its
release run (run record "Release 1.1 sign-off"). Power is that of the
standard cells at TT.

=============================================  ==================  ==================  ==================
Figure                                         Limit               Release 1.1         fec16
=============================================  ==================  ==================  ==================
Cells after synthesis                                              50,460              55,011
Registers                                                          15,473              16,384
Outline, bounding box                                              254.34 x 169.56 um  259.20 x 172.80 um
Map cycles (workload run)                      3,600               4,369 (12 lanes)    3,264
Setup, func, SS, 5% OCV                        At least 0          +29.4 ps            +26.9 ps
Hold, func and shift, FF                       At least 0          +3.7 ps             +4.0 ps
Setup, shift (10 ns), SS                       At least 0          +5,566 ps           +5,570 ps
Port registers from the mean clock arrival     47 ps               20 ps               14 ps
Clock-pin slew, TT                             60 ps               42 ps               41 ps
Full-load power (own check)                                        31.415 mW           35.397 mW
Partial-load power (own check)                 40% of full         10.622 mW, 33.8%    9.559 mW, 27.0%
Idle power (own check)                         15% of full         0.716 mW, 2.3%      0.776 mW, 2.2%
Hold buffers (own check)                                           814                 981
Static IR drop per rail                        3%                  1.09%, 0.93%        1.11%, 0.92%
DRC markers in judged rules                    0                   0                   0
Coverage, lines and branches                   90%                 100% and 98.2%      99.8% and 98.0%
Mutants caught, all and control logic          85% and 70%         100% and 95%        100% and 90%
=============================================  ==================  ==================  ==================

At 16 lanes a map takes 3.07 us at 1.0625 GHz, against 4.11 us for the
block. The outline is 44,789.8 um2 against 43,125.9 um2. With the SRAMs the
derivative's workload run takes 61.94 mW in the own check, and the sign-off
command's power check reads 67.45 mW.

Closed in this release
----------------------

* The derivative ``fec16``: its whole sign-off (SIGNOFF PASS) with 3,264
  cycles a map at 16 lanes, setup and hold in both modes at SS and FF, and
  every other check of the block's configuration, and its own checks (scan
  shift through all 12 chains, four-state run, cell shares, power of the
  three workloads, floorplan and scan check, hold buffers and clock
  latency, equivalence of its final netlist with the patched RTL).
* The derivative's plan was reviewed with only the requirements and the
  plan, and each of its faults has a fix or a reason and a covering check
  (FEC block design review, R19 to R26).
* The derivative's hand-off views come from its database, with its own L
  outline in its LEF, and read back with no fault.
* ``tools/`` holds only the make includes, the synthesis script, the hooks,
  the log excerpts and its README.
* Release 1.0.1 and ECO 1 signed off again (SIGNOFF PASS), with the
  checksums of their layouts unchanged.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
705a078, which records the release run, in 12 minutes 0 seconds.

Known limits
------------

* Five checks of the sign-off run did not apply: frozen (the configuration
  freezes nothing), antenna (the kit has no antenna rules), rebuilt (no
  rebuilt view is listed), levels (no macro is a hardened block) and faults
  (no fault is listed for the run). The record check wrote the derivative's
  figures without comparing them, because none had been recorded before.
  LVS passed on the metal and vias traced to the cells' pins, since the kit
  has no LVS deck.
* Two control-logic mutants survive in the derivative. Mutant 102 inverts
  a reset value bit of the convolver sequencer's ``centre_tap_q``, and
  mutant 109 a constant bit in the window's shift of ``left_q``. By the main
  bench alone, which is what binds under ``--release``, 90.0% of all
  mutants and 85.0% of the control mutants are caught.
* In this run the sign-off command sampled mutant 102 in release 1.0.1 as
  well, where it survived, so release 1.0.1 read 95% of control mutants
  (19 of 20, run 22) where the release 1.1 run, which set 102 aside, read
  100%. Release 1.1 read 95% as before (run 23).
* The block's limits hold for the derivative in the same way (release notes
  of release 1.0, Known limits). The SRAMs have a typical timing view only,
  the L reaches a chip placer only as OVERLAP rectangles, and
  ``fec16_shift.sdc`` holds ``scan_en`` at the scan flops rather than at its
  port. The map rate is no longer a limit, because the derivative meets
  3,600 cycles as measured.
