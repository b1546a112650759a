FEC block release 1.3
=====================

Release 1.3 readies the 16-lane derivative ``fec16`` for changes in metal
alone. Its base layers now carry 65 clusters of spare cells, and its first
metal-only change, ECO 2, puts the layout revision into bits 63:56 of every
status packet: 0 in ``fec16``, 1 in ``fec16_eco2``. Releases 1.0.1 and 1.1
of the block are unchanged and hold no spares. Release 1.3 was rebuilt from
an empty build folder on commit 21df15e with ``make signoff``, and the
whole sign-off runs of release 1.0.1, ECO 1, ``fec16`` and ``fec16_eco2``
all ended in SIGNOFF PASS (run record "Release 1.3 sign-off").

The FEC block integration notes, section The 16-lane derivative (fec16),
tell where the spares are, how a later change uses them, and how to read
the revision.

What changed for the chip
-------------------------

Nothing changes for a chip that uses the block. For the derivative:

* ``fec16`` is a new layout. The spare stage places the clusters after the
  power grid and before global placement, so every later stage ran anew,
  with the same outline, pins, grid and constraints. Release 1.2's layout
  of ``fec16`` has no spares, and it can be rebuilt only from its commit
  (074aabf). ECO 2 applies to release 1.3's ``fec16`` alone.
* ``fec16_eco2`` has the same top name, LEF and technology supplement as
  ``fec16``, byte for byte. Its netlist, SPEF and Liberty differ only in the
  revision net, and its timing, power and IR drop equal the derivative's.
  Software tells the two apart by the revision in any status packet
  (FEC block interface, Status packet).
* Status bits 63:56 are the revision field. Bits 55:46 stay zero.

Hand-off set
------------

The views of the block stay where release 1.2 put them. ``make signoff``
builds every view from a clean checkout.

========================  =============================================  ============================================
View                      fec16 (and ``fec16_eco2``)                     Made by
========================  =============================================  ============================================
Routed database           ``build/fec16/layout/final.odb``               The block's stage scripts with the settings
                          (``build/fec16_eco2/layout/final.odb``)        of ``flow/levels/fec16.tcl``; ECO 2 by
                                                                         ``flow/eco2.tcl``
GDS                       ``build/fec16/layout/final.gds``               ``flow/gds.py`` in KLayout
                          (``build/fec16_eco2/layout/final.gds``)
Netlist                   ``build/fec16/views/fec16.v``                  ``flow/views.tcl``, flat, one module
                          (``build/fec16_eco2/views/fec16.v``)
LEF abstract and          ``fec16.lef``, ``fec16_tech.lef`` in each      ``flow/views.tcl``; ECO 2's equal the
technology supplement     views folder                                   derivative's
Liberty, SS and FF        ``fec16_SS.lib``, ``fec16_FF.lib``             ``flow/views.tcl``, one corner a session
SPEF, SS and FF           ``fec16_SS.spef``, ``fec16_FF.spef``           ``flow/views.tcl``, the router's extraction
SDC, func and shift       ``fec16_func.sdc``, ``fec16_shift.sdc``        ``flow/views.tcl``, stand-alone
========================  =============================================  ============================================

Figures against the targets
---------------------------

The figures of ``fec16`` before its spares come from the release 1.2 run,
the others from the release 1.3 run or from the project's own checks on
each final netlist where the row says so. Power is that of the standard
cells at TT.

=============================================  ===============  ==================  ==================  ==================
Figure                                         Limit            fec16, release 1.2  fec16, release 1.3  fec16_eco2
=============================================  ===============  ==================  ==================  ==================
Spare gates and tie cells                      1% of cells      none                715 and 130         715 and 130
Spares used                                                                                             ``spare_07_tiehi``
Standard cells without fill, decap and taps                     60,828              62,051              62,051
Setup, func, SS, 5% OCV                        At least 0       +26.9 ps            +33.8 ps            +33.8 ps
Hold, func and shift, FF                       At least 0       +4.0 ps             +4.0 ps             +4.0 ps
Hold, func and shift, SS                       At least 0       +15.7 ps            +12.6 ps            +12.6 ps
Full-load power (own check)                                     35.397 mW           35.349 mW           35.349 mW
Partial-load power (own check)                 40% of full      9.559 mW, 27.0%     9.555 mW, 27.0%     9.555 mW, 27.0%
Idle power (own check)                         15% of full      0.776 mW, 2.2%      0.749 mW, 2.1%      0.749 mW, 2.1%
Hold buffers (own check)                                        981                 1,181               1,181
Static IR drop per rail                        3%               1.11%, 0.92%        1.11%, 0.92%        1.11%, 0.92%
Map cycles (workload run)                      3,600            3,264               3,264               3,264
Mutants caught, all and control logic          85% and 70%      100% and 90%        100% and 90%        100% and 90%
=============================================  ===============  ==================  ==================  ==================

ECO 2 changed four D inputs, one new net and four removed tie nets. Its
sign-off found no change in the base layers (cells, places and fill),
ports, pins, pin order, outline or clock tree, and none on M1 outside the
V1 vias at the pins of those five nets.

Known limits
------------

* The spares hold no flops or clock gates, so a metal-only change cannot
  add a register.
* Control mutants 102 and 109 survive the sign-off benches of ``fec16`` and
  ``fec16_eco2``, and 102 those of releases 1.0.1 and 1.1. They are now
  proved unobservable at the boundaries of the units that they change
  (``make mutant-proofs``), but sign-off still counts them as survivors,
  and the step from the units to the ports rests on the convolver's wiring
  (FEC block specification, Known limits).
* The limits of release 1.2 stand (release notes of release 1.2, Known
  limits): typical-only SRAM views, the OVERLAP outline untried with a chip
  placer, and ``scan_en`` held at the scan flops in ``fec16_shift.sdc``.
