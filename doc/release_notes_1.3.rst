FEC block release 1.3
=====================

Release 1.3 readies the 16-lane derivative ``fec16`` for changes in metal
alone. Its base layers now carry 65 clusters of spare cells, and its first
metal-only change, ECO 2, puts the layout revision into bits 63:56 of every
status packet: 0 in ``fec16``, 1 in ``fec16_eco2``. Releases 1.0.1 and 1.1
of the block are unchanged and hold no spares. Release 1.3 was rebuilt from
an empty build folder on commit 21df15e with ``make signoff`` in 104.8
minutes, and the whole sign-off runs of release 1.0.1, ECO 1, ``fec16`` and
``fec16_eco2`` (runs 29 to 32) all ended in SIGNOFF PASS. Every one of the
project's own checks passed, with ECO 1's partial-load goal listed as open
in ``tb/pending``, and the layouts of releases 1.0.1 and 1.1 kept their
checksums (run record "Release 1.3 sign-off").

A first release run, of commit 7ef0301 (run 28), failed only ECO 2's
sign-off, which found no patched RTL or synthesized netlist, because make
did not build them with ECO 2's layout. Commit 21df15e makes them
prerequisites of that layout.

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

Spare cells
-----------

``fec16`` carries 65 clusters of 11 spare gates (inverters, a buffer,
NAND2, NOR2, AOI22, OAI22, AO22 as a mux and XOR2) with a TIELO and a TIEHI
each, 715 gates and 130 ties in all, or 1.17% of its standard cells. A
stage of their own (``flow/spares.tcl``, with the settings of
``flow/levels/fec16.tcl``) places them between the power grid and global
placement. Every row point lies within 23.9 um of each spare function. The
spares are tied low, fixed, dont-touch and off the scan nets, as the
floorplan check shows (run record "Spare cells in the derivative").

.. figure:: fec16_layout.png

   The routed derivative ``fec16`` (``make doc/fec16_layout.png``) has the
   block's floorplan in a bounding box of 259.20 x 172.80 um.

.. figure:: fec16_spares.png

   The 65 spare clusters (``make doc/fec16_spares.png``) lie on a grid over
   the L. Those whose grid point fell on an SRAM moved into the tile store's
   channels and beside the SRAMs.

ECO 2
-----

ECO 2 puts the layout revision 1 into status bits 63:56, which read 0 in
every other layout. It is an RTL and bench patch in ``eco/eco2/`` and a
stage on the derivative's routed database (``flow/eco2.tcl``), which takes
bit 56 of the four status FIFO entries off their own tie-low cells and onto
the spare ``spare_07_tiehi``. No cell is added, moved, removed or resized,
fill included. Its sign-off configuration (``signoff/fec16_eco2.toml``)
keeps the base layers, ports, pins, pin order, outline and clock tree
frozen, and M1 as well but for the V1 vias at the pins of the five touched
nets (run record "ECO 2, the layout revision in metal"). The plan of the
spares and of ECO 2 was reviewed with only the requirements, the plan and
the interface (FEC block design review, R27 to R35).

Mutant proofs
-------------

Control mutants 102 (the reset value of the sequencer's centre tap flags)
and 109 (the restore of cell 31 of slot 0's left ring) survived in more than
one release. Both are now proved unobservable at the boundaries of the
units that they change, 102 at 12 and 16 lanes (release 1.0.1, ECO 1,
``fec16`` and ``fec16_eco2``) and 109 at 16 lanes, with sby (smtbmc,
k-induction) in ``tests/mutants/`` (``make mutant-proofs``). The 13 checks
passed in 14.5 minutes on commit 2c6a481, and each refused the input it
must refuse (``make mutant-proofs-bad``, 5 of 5 in 8.4 minutes). At 12
lanes mutant 109 is visible, and the locked testbench catches it.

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

All four levels of the release run are compared below. Each column comes
from its own sign-off run (runs 29 to 32) and the project's own checks on
the same build.

===========================================  ========================  ================================  ====================  ====================  ===========================  ===================
Target                                       Limit                     Release 1.0.1                     Release 1.1           fec16                 fec16_eco2                   Source
===========================================  ========================  ================================  ====================  ====================  ===========================  ===================
Setup, func, SS (0.63 V, 100 C), 5% OCV      At least 0                +29.3 ps                          +29.4 ps              +33.8 ps              +33.8 ps                     Sign-off
Hold, func and shift, FF                     At least 0                +3.7 ps                           +3.7 ps               +4.0 ps               +4.0 ps                      Sign-off
Setup, shift (10 ns), SS                     At least 0                +5,570 ps                         +5,566 ps             +5,566 ps             +5,566 ps                    Sign-off
Port registers from the mean clock arrival   5% of the period          16 ps                             20 ps                 11 ps                 11 ps                        Sign-off
Clock-pin slew, TT                           60 ps                     42 ps                             42 ps                 42 ps                 42 ps                        Sign-off
Map rate                                     3,600 cycles at 16 lanes  3,277 scaled (4,369 at 12 lanes)  3,277 scaled          3,264 at 16 lanes     3,264 at 16 lanes            Bench, workload run
Shot rate in a burst                         99 per 100 cycles         100                               100                   100                   100                          Bench, burst run
Outline, bounding box                        Fixed per level           43,126 um2                        43,126 um2            44,790 um2            44,790 um2                   Sign-off
Cells after synthesis                                                  50,449                            50,460                55,011                55,011                       Synthesis
Spare gates and ties                         1% of cells (fec16)       none                              none                  715 and 130           715 and 130, one TIEHI used  Floorplan check
Status bits 63:56 (layout revision)                                    0                                 0                     0                     1                            Bench
Base layers, pins, outline, clock tree       Unchanged against fec16                                                                                 0 changes                    Sign-off, frozen
SLVT share of cells                          35%                       9.0%                              9.0%                  8.8%                  8.8%                         Own check
Flops behind clock gates                     90%                       99.8%                             99.8%                 99.8%                 99.8%                        Own check
Idle power, share of full load (TT)          15%                       2.3%                              2.3%                  2.1%                  2.1%                         Own check
Partial-load power, share of full load (TT)  40%                       35.9%                             33.8%                 27.0%                 27.0%                        Own check
Partial-load goal of ECO 1                   33%                                                         33.8%, missed                                                            Own check
Power of ECO 2                               No more than fec16                                                                                      Equal on all three runs      Own check
Static IR drop per rail                      3%                        1.09% VDD, 0.93% VSS              1.09% VDD, 0.93% VSS  1.11% VDD, 0.92% VSS  1.11% VDD, 0.92% VSS         Sign-off
DRC and router markers                       0                         0 and 0                           0 and 0               0 and 0               0 and 0                      Sign-off
Coverage, lines and branches                 90%                       100% and 100%                     100% and 98.2%        99.8% and 98.0%       99.8% and 98.0%              Sign-off
Mutants caught, all and control logic        85% and 70%               100% and 100%, 102 set aside      100% and 95%          100% and 90%          100% and 90%                 Sign-off
Hold buffers                                                           746                               814                   1,181                 1,181                        Own report
===========================================  ========================  ================================  ====================  ====================  ===========================  ===================

Power at TT for the three workloads comes from the own power check with each
sign-off run's extracted TT parasitics (standard cells, with the clock tree
and leakage).

=============================  ==================  ==================  ==================  ==================
Workload                       Release 1.0.1       Release 1.1         fec16               fec16_eco2
=============================  ==================  ==================  ==================  ==================
Full load (workload run)       31.42 mW            31.42 mW            35.35 mW            35.35 mW
Partial load                   11.28 mW, 35.9%     10.62 mW, 33.8%     9.56 mW, 27.0%      9.56 mW, 27.0%
Idle                           0.716 mW, 2.3%      0.716 mW, 2.3%      0.749 mW, 2.1%      0.749 mW, 2.1%
=============================  ==================  ==================  ==================  ==================

Closed in this release
----------------------

* The derivative with spares: 65 clusters, 715 spare gates and 130 ties,
  every row point within 23.9 um of each function, tied low, fixed,
  dont-touch and off the scan nets, as its floorplan check shows, and its
  whole sign-off (SIGNOFF PASS) and own checks on the new layout, with its
  rows in ``runs/signoff.csv`` renewed.
* ECO 2 in metal alone: SIGNOFF PASS with the frozen check against the
  derivative's final layout, its own checks (scan shift, four-state run,
  cell shares, power of the three workloads equal to the derivative's, the
  spares after the change, hold buffers and clock latency, equivalence of
  its final netlist with its patched RTL), and a LEF equal to the
  derivative's.
* The plan of the spares and of ECO 2 was reviewed with only the
  requirements and the plan, and each fault has a fix or a reason and a
  covering check or run (FEC block design review, R27 to R35).

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
21df15e in 13 minutes 32 seconds, while the release run built its layouts
on the same machine, and on commit 1b1ebfb in 15 minutes 13 seconds with
nothing else running.

Known limits
------------

* The spares hold no flops or clock gates, so a metal-only change cannot
  add a register.
* Control mutants 102 and 109 survive the sign-off benches of ``fec16`` and
  ``fec16_eco2``, and 102 that of release 1.1. In release 1.0.1 the sign-off
  command sets 102 aside in some runs and draws another mutant, as in this
  one (20 of 20 control mutants, run 29), and samples it in others, where
  it survives (19 of 20, or 95%, in run 22 of release 1.2). Sign-off still
  counts both as survivors, and the proofs run neither in ``make signoff``
  nor in CI.
* The mutant proofs work at unit boundaries. The step from the units to the
  ports rests on the convolver's wiring, the units' gated clocks are taken
  as one clock, and both copies start equal at the first edge that samples
  reset, so for 109 the at most two edges before it are not covered. The
  mutant patches follow the sign-off's mutated netlist but were not checked
  against it by a tool (FEC block specification, Known limits).
* The clock gate checks run in a second bench, which the sign-off command
  counts in a normal run but not under ``--release``. There the main bench
  alone catches 93.3% of all mutants and 95% of the control mutants in
  release 1.0.1 with 102 set aside (run 29), 90% of control mutants where
  102 is sampled (run 22), and 90% and 90% in ECO 1's own draw (run 30),
  still above the bars.
* ECO 2's sign-off counts one cell added and four removed. It counts cells
  by their use, so the spare TIEHI that came into use and the four tie
  cells left without loads count, although none moved, was resized or left
  the layout.
* ECO 1 still misses its own partial-load goal of 33% (release notes of
  release 1.1, Known limits).
* Gate-level simulation with delays and ATPG were not run at any level.
* The limits of release 1.2 stand (release notes of release 1.2, Known
  limits): typical-only SRAM views, the OVERLAP outline untried with a chip
  placer, and ``scan_en`` held at the scan flops in ``fec16_shift.sdc``.
