FEC block release 1.4
=====================

Release 1.4 adds ``fec16_1g2``, the 16-lane derivative at a 1.2 GHz speed
grade (833 ps in functional mode). It is the derivative's RTL unchanged,
laid out in the derivative's outline with its pins, macro places, grid and
spares, so that a chip takes it in place of ``fec16`` without a floorplan
change. Releases 1.0.1 and 1.1 of the block, ``fec16`` and ``fec16_eco2``
are unchanged. Release 1.4 was rebuilt from an empty build folder on commit
3dc4fea with ``make signoff`` in 134.6 minutes. The whole sign-off runs of
all five levels (runs 35 to 39) ended in SIGNOFF PASS, every one of the
project's own checks passed, with ECO 1's partial-load goal still listed
as open in ``tb/pending``, and the 13 mutant proofs passed (run record
"Release 1.4 sign-off").

Earlier releases are described in their own notes: `release 1.0
<release_notes.rst>`_, `releases 1.0.1 and 1.1 <release_notes_1.1.rst>`_,
`release 1.2 <release_notes_1.2.rst>`_ and `release 1.3
<release_notes_1.3.rst>`_.

What changed for the chip
-------------------------

Nothing changes for a chip that uses the block, ``fec16`` or
``fec16_eco2``. For the grade (FEC block integration notes, The 1.2 GHz
grade):

* The hand-off views name the cell ``fec16_1g2``, and their LEF equals the
  derivative's but for that name and the header line that names the level.
* ``core_clk`` runs at 833 ps, and the port delays are 333 ps at ``in_*``
  and 416 ps at the other ports, which assumes neighbours at the same
  grade.
* Latency, map cycles and shot rate are the derivative's in cycles, so a
  map takes 2.72 us instead of 3.07 us.
* Standard-cell power rises by 13% at every workload, and the IR drop to
  1.22%.
* The grade sends revision 0, as ``fec16`` does. A metal-only change of
  the grade will send codes from 0x81 up.

How the grade was found
-----------------------

Before any change the derivative was laid out at 833 ps as it is, and its
setup paths were sorted by kind (run record "Trial of the derivative at
833 ps"). With the clock tree built and before repair only the dose
divider's last step missed, by 10.1 ps, and the routed trial met every
path with +31.1 ps. So the grade needs no pipeline stage and no RTL
change. Its plan (FEC block specification, The 1.2 GHz speed grade) was
reviewed with only the requirements, the plan, the interface and the
grade's limits (FEC block design review, R36 to R42). The review led to
the grade's own view names, the floorplan and LEF checks against the
derivative, the revision codes for the grade's later changes, and the
routed sort of paths.

The trial's pins came from the pin placer, which put the egress pins
1.44 um to the right of the derivative's, so the grade copies every pin
from the derivative's pin stage. With the copied pins the grade closed at
+20.0 ps (run record "The 1.2 GHz grade").

.. figure:: fec16_1g2_layout.png

   The routed grade ``fec16_1g2`` (``make doc/fec16_1g2_layout.png``) in the
   derivative's 259.20 x 172.80 um bounding box.

Other changes
-------------

* The mutant proofs of control mutants 102 and 109 run on z3 wherever a
  check holds a multiplier, a divider or an adder wider than 16 bits, and
  the window pair too, so every check uses one solver. The 13 checks passed
  in 10 minutes on commit 2975694, the 5 bad inputs were refused, and
  ``make signoff`` now runs the proofs (``tests/mutants/README.md``).
* CI runs ``signoff run --early`` on every level: ECO 1 on its synthesized
  netlist, ECO 2 on its stage's placed DEF, and the other levels on their
  placed DEFs. It runs three jobs at a time.
* The README was cut to the design, its results, what is open and how to
  build it, and the history of releases 1.0 to 1.3 moved into their notes.
  At ``fec`` control mutant 102 is set aside by the sign-off command in
  some runs and survives in others, so the README gives 100% or 95%.

Hand-off set of the grade
-------------------------

====================  ================================================  ==========================================
View                  File                                              Made by
====================  ================================================  ==========================================
Routed database       ``build/fec16_1g2/layout/final.odb``              The block's stage scripts with
                                                                        ``flow/levels/fec16_1g2.tcl``
GDS (sign-off)        ``build/fec16_1g2/layout/final.gds``, top         ``flow/gds.py``
                      ``fec16``
GDS (hand-off)        ``build/fec16_1g2/views/fec16_1g2.gds``, top      ``flow/gds.py`` with ``cell_name``
                      ``fec16_1g2``
Netlist               ``fec16_1g2.v``                                   ``flow/views.tcl``, flat, one module
LEF and supplement    ``fec16_1g2.lef``, ``fec16_1g2_tech.lef``         ``flow/views.tcl``
Liberty, SS and FF    ``fec16_1g2_SS.lib``, ``fec16_1g2_FF.lib``        ``flow/views.tcl``, one corner a session
SPEF, SS and FF       ``fec16_1g2_SS.spef``, ``fec16_1g2_FF.spef``      ``flow/views.tcl``
SDC, func and shift   ``fec16_1g2_func.sdc``, ``fec16_1g2_shift.sdc``   ``flow/views.tcl``, stand-alone
====================  ================================================  ==========================================

Figures of the grade
--------------------

=============================================  ===============  ==================  ==================
Figure                                         Limit            ``fec16``           ``fec16_1g2``
=============================================  ===============  ==================  ==================
Clock period, ``func``                                          941 ps              833 ps
Setup, ``func``, SS, 5% OCV                    At least 0       +33.8 ps            +20.0 ps
Hold, FF and SS                                At least 0       +4.0 and +12.6 ps   +2.4 and +19.0 ps
Port registers from the mean clock arrival     5% of the        11 ps               12 ps
                                               period
Standard cells without fill, decap and taps                     62,051              61,997
Utilization over the L after placement                          55.4%               55.5%
SLVT share of cells (own)                      35%              8.8%                9.4%
Flops behind clock gates (own)                 90%              99.8%               99.8%
Full load, TT, standard cells (own)                             35.349 mW           40.093 mW
Partial load (own)                             40% of full      9.555 mW, 27.0%     10.850 mW, 27.1%
Idle (own)                                     15% of full      0.749 mW, 2.1%      0.859 mW, 2.1%
Static IR drop, VDD and VSS                    3%               1.11% and 0.92%     1.22% and 1.02%
Map cycles, maps a second                      3,600 cycles     3,264, 325,600      3,264, 367,800
Hold buffers                                                    1,181               1,492
Mutants caught, all and control logic          85% and 70%      100% and 90%        100% and 90%
=============================================  ===============  ==================  ==================

Checksums
---------

The release run gave the same final layouts as release 1.3 for the four
earlier levels.

==============  ================================  ================================
Level           ``final.def``                     ``final.v``
==============  ================================  ================================
``fec``         a76591746719edb4c7125b81a28b6d12  80791ae8e04b3ffd0b7136ddf571712c
``fec_eco1``    4f3ff09981f2f4172cce46bf08fdc8a3  98d50c3bb768b0179ea6b73ac93097ba
``fec16``       b6f2be26067a1099bfec9b7df5eebfa6  4d5be7a284c111ebdf4656ffa574c4d6
``fec16_eco2``  d65159de2a6058991b674a64cf6e2ead  171d90c4b7201d8a98e772b35ee03ac2
``fec16_1g2``   ee3e9beb5e986bfc33a8334b5fb42dc2  fe53f89605d5d798ce25db5f4e47e1cb
==============  ================================  ================================

Known limits
------------

The known limits of release 1.3 stand (FEC block specification, Known
limits), and the grade adds two:

* The grade sends the same status packets as ``fec16``, so software cannot
  tell the two apart. The chip knows the grade by its cell name.
* The routed grade has 21 endpoints within 40 ps at SS, so a metal-only fix
  on those paths may need new base layers.
