FEC block release 1.5
=====================

Release 1.5 adds ``fec16_compact``, the 16-lane derivative laid out in an L
15% smaller, for a chip floorplan that gives the block at most 38,070 um2.
Its bounding box is 238.95 x 159.30 um (38,064.7 um2, against 259.20 x
172.80 um and 44,789.8 um2 for ``fec16``), with the notch 95.58 x 71.82 um
from (143.37, 87.48). The RTL, netlist and constraints are those of
``fec16`` at 941 ps, unchanged, and so are the pin sides and order, the
macro arrangement, the grid and the spares. The compact derivative sends
revision 0, like ``fec16``. Releases 1.0.1 and 1.1 of the block,
``fec16``, ``fec16_eco2`` and ``fec16_1g2`` keep their RTL and settings,
since the new clock step is off unless a level sets it, and the release
run gave each of them the checksums of release 1.4.

The figures in these notes come from the compact derivative's whole
sign-off run with ``--record`` on commit f070a77 (run 42), which ended in
SIGNOFF PASS with 28 checks passed, and from its own checks on the same
build (``make cmp-own-checks``), which all passed. The level had no rows in
the record yet, so the record check wrote 15 figures to
``runs/signoff.csv`` and compared none. The release run rebuilt all six
levels from an empty build folder on commit fd2fb4e with ``make signoff``
in 159 minutes (run record "Release 1.5 sign-off", runs 43 to 48). Every
level ended in SIGNOFF PASS with its record check matched, every own check
passed, the mutant proofs passed 13 of 13, and the compact derivative gave
the same layout and figures as run 42.

Earlier releases are described in their own notes: `release 1.0
<release_notes.rst>`_, `releases 1.0.1 and 1.1 <release_notes_1.1.rst>`_,
`release 1.2 <release_notes_1.2.rst>`_, `release 1.3
<release_notes_1.3.rst>`_ and `release 1.4 <release_notes_1.4.rst>`_.

What changed for the chip
-------------------------

Nothing changes for a chip that uses the block, ``fec16``, ``fec16_eco2``
or ``fec16_1g2``. For the compact derivative (FEC block integration notes,
The compact derivative):

* The hand-off views name the cell ``fec16_compact``, while its RTL and
  its own layout keep the top ``fec16``.
* The LEF's SIZE is 238.95 x 159.3 um, with the OVERLAP rectangles (0, 0)
  to (238.95, 87.48) and (0, 87.48) to (143.37, 159.30). The notch is
  8.10 um narrower and 5.94 um shorter than the derivative's, so the
  short-range correction block must be drawn for it.
* Every pin keeps its edge, layer and order but moves. The ingress pitch
  falls from 0.552 to 0.507 um and the left edge's from 2.935 to 2.455 um,
  and the egress group moves 12.19 um left with the notch.
* Each rail has 44 M7 straps instead of 48, and the chip's M8 straps feed
  the block at 140 VDD and 140 VSS points instead of 200 and 154. The IR
  drop on VDD rises from 1.11% to 1.37%.
* The mean clock insertion at the port registers is 288.4 ps at SS and
  183.9 ps at FF, 10.2 ps and 6.0 ps earlier than in ``fec16``, so the
  chip's tree is balanced again against the compact derivative's Liberty
  models.
* The compact derivative sends revision 0. A metal-only change of it will
  send codes from 0x41 up, with bit 62 set (FEC block interface, Status
  packet).

How the compact derivative was laid out
---------------------------------------

The plan (FEC block specification, The compact derivative) takes the
tallest 3:2 bounding box on the placement grid within the area limit and
keeps the derivative's notch proportions and macro arrangement. The tile
store stays against the top edge and now reaches 14.04 um below the notch
line, the row-pass SRAM fills the lower arm's height to within 0.24 um, and
the channel between the map SRAMs halves to 8.38 um. The plan was reviewed
with only the requirements, the plan, the interface and the level's limits
(FEC block design review, R43 to R48). The review led to the egress pin
order taken from the derivative's pin stage, the floorplan check's own
figures for this level (bounding box within 38,070 um2, utilization over
the L from 62% to 68%), the placed map channel of 8.38 um, result rows for
the SLVT share, the gated share and power, and the revision codes from
0x41.

The first layout (``make cmp-final`` on commit 8ad1f79) routed without a
violation at +24.2 ps of setup in the flow's own figures, but held 1,162
hold buffers, 288 of them at SRAM inputs against 244 in ``fec16``.

.. figure:: fec16_compact_layout.png

   The routed compact derivative ``fec16_compact`` (``make
   doc/fec16_compact_layout.png``) in its 238.95 x 159.30 um bounding box.

Hold at the SRAM inputs
-----------------------

Every SRAM has a single typical view with a hold time of 50 ps on each
input. The tree builder balances each SRAM clock pin with the flops that
write it, and the macro hangs below its own leaf buffer, one or two
buffers under the point where its branch parts from the flops'. With the
early derate on the launching flop and the late one on the macro, the
macro takes its clock 4 to 11 ps after its flops on average over a level's
macros. The macro's hold time itself is not derated, so an input needs
about 58 ps plus that skew of data path, and most paths from the write
flops fall just short (run record "Hold at the SRAM inputs").

The clock tree stage can now hang each SRAM's own clock buffer higher in
its branch after the tree is built, by the level setting
``sram_clock_lift``. Only that buffer's input moves, so the macro keeps
the buffer that drives its 25 fF clock pin and the registers of the branch
keep their clock. The step never lifts a buffer onto the net of a clock
gate or of the root. The default is 0, and only ``fec16_compact`` sets 2.

=================================  ==================  ==================
Figure                             Without the lift    With a lift of 2
=================================  ==================  ==================
Hold buffers                       1,162               524
On SRAM inputs                     288                 12
On scan inputs                     209                 196
Other                              665                 316
Setup, SS (flow)                   +24.2 ps            +27.2 ps
Hold, FF and SS (flow)             +6.1 and +17.8 ps   +6.1 and +13.0 ps
=================================  ==================  ==================

The first column is the run record's scratch run without the setting,
whose ``final.def`` has the md5 of the first layout's. The final layout of
commit f070a77 gave the same hold-buffer counts (own report
``scripts/hold_buffers.py``) and the same flow timing report as the
scratch run with the lift, and sign-off measured +31.0 ps of setup and
+3.8 ps of hold at FF on it. Most of the drop outside the SRAMs is on the
ingress input registers, whose hold is counted from the register nearest
the mean clock arrival, so it is not counted as a gain of the fix. A lift
of one buffer left 93 hold buffers at SRAM inputs. On a scratch copy of
``fec16`` the lift took those from 244 to 2, but the earlier levels are
signed off and keep the default.

Other changes
-------------

* The floorplan check judges a level by its own outline limit and
  utilization band and compares its pins' sides, layers and order with
  another level's placed DEF. Bad placed DEFs made from the compact
  derivative's (``tests/cases/floorplan``) go with it.
* ``scripts/macro_hold.tcl`` reports hold into each SRAM at FF and setup
  into and out of it at SS, with the clock arrivals of the macro and its
  launching flop, the tree levels and the hold buffers on its inputs.
* CI runs the compact derivative's function checks, placement,
  equivalence of the placed netlist, early sign-off and floorplan check.
  ``make signoff`` builds and signs off six levels.

Hand-off set of the compact derivative
--------------------------------------

====================  =======================================================  ==========================================
View                  File                                                     Made by
====================  =======================================================  ==========================================
Routed database       ``build/fec16_compact/layout/final.odb``                 The block's stage scripts with
                                                                               ``flow/levels/fec16_compact.tcl``
GDS (sign-off)        ``build/fec16_compact/layout/final.gds``, top ``fec16``  ``flow/gds.py``
GDS (hand-off)        ``build/fec16_compact/views/fec16_compact.gds``, top     ``flow/gds.py`` with ``cell_name``
                      ``fec16_compact``
Netlist               ``fec16_compact.v``                                      ``flow/views.tcl``, flat, one module
LEF and supplement    ``fec16_compact.lef``, ``fec16_compact_tech.lef``        ``flow/views.tcl``
Liberty, SS and FF    ``fec16_compact_SS.lib``, ``fec16_compact_FF.lib``       ``flow/views.tcl``, one corner a session
SPEF, SS and FF       ``fec16_compact_SS.spef``, ``fec16_compact_FF.spef``     ``flow/views.tcl``
SDC, func and shift   ``fec16_compact_func.sdc``, ``fec16_compact_shift.sdc``  ``flow/views.tcl``, stand-alone
====================  =======================================================  ==========================================

Figures of the compact derivative
---------------------------------

The ``fec16`` column gives release 1.4's figures (run 37 and its own
checks, run record "Release 1.4 sign-off"). The ``fec16_compact`` column
comes from run 42 and its own checks, and the last column from the
release run (run 48 and its own checks).

===========================================  ============  ==================  ==================  =================
Figure                                       Limit         ``fec16``           ``fec16_compact``   Release run
===========================================  ============  ==================  ==================  =================
Sign-off verdict                             SIGNOFF PASS  PASS                PASS                PASS
Bounding box                                 38,070 um2    44,789.8 um2        38,064.7 um2        38,064.7 um2
                                             (compact)
Utilization over the L after placement       62% to 68%    55.4%               65.3%               65.3%
                                             (compact)
Setup, ``func``, SS, 5% OCV                  At least 0    +33.8 ps            +31.0 ps            +31.0 ps
Hold, FF and SS                              At least 0    +4.0 and +12.6 ps   +3.8 and +15.2 ps   +3.8 and +15.2 ps
Port registers from the mean clock arrival   47 ps         11 ps               10 ps               10 ps
Mean clock arrival at port registers, SS                   298.6 ps            288.4 ps            288.4 ps
Map cycles, shot rate in a burst             3,600, 99     3,264, 100          3,264, 100          3,264, 100
Standard cells without fill, decap and taps                62,051              61,450              61,450
SLVT share of cells (own)                    35%           8.8%                9.0%                9.0%
Flops behind clock gates (own)               90%           99.8%               99.8%               99.8%
Full load, TT, standard cells (own)                        35.349 mW           35.567 mW           35.567 mW
Partial load (own)                           40% of full   9.555 mW, 27.0%     9.568 mW, 26.9%     9.568 mW, 26.9%
Idle (own)                                   15% of full   0.749 mW, 2.1%      0.737 mW, 2.1%      0.737 mW, 2.1%
Sign-off power with the SRAM estimates                     67.4 mW             67.6 mW             67.6 mW
Static IR drop, VDD and VSS                  3%            1.11% and 0.92%     1.37% and 0.92%     1.37% and 0.92%
DRC and router markers                       0             0                   0                   0
Coverage, lines and branches                 90%           99.8%, 98.0%        99.8%, 98.0%        99.8%, 98.0%
Mutants caught, all and control logic        85% and 70%   100% and 90%        100% and 90%        100% and 90%
Hold buffers (own)                                         1,181               524                 524
===========================================  ============  ==================  ==================  =================

The mutant row counts both benches. By the main testbench alone, which
binds at a release, the compact derivative catches 90% of all mutants and
85% of the control mutants, as ``fec16`` does. Control mutants 102 and 109
survive at the compact derivative as at ``fec16``. The compact derivative's ``final.def`` has the md5
49861b0c32860fdc12fb511bfc1ba6b3 and its ``final.v``
075bca6ff95bb57f1961bc6b5dd6acba in both runs. The release run record
gives the checksums of all six levels.

What is open
------------

The known limits of release 1.4 stand (FEC block specification, Known
limits), and the compact derivative adds these:

* It sends the same status packets as ``fec16`` until its first metal-only
  change, so software cannot tell the two apart. The chip knows it by its
  cell name.
* The level sets no placement density of its own. The global placer
  raises the derivative's 0.62 to 0.65 by itself, with a warning (the
  level's settings say so), and
  spreads lane group 2 and the configuration unit into the tile store's
  channels (FEC block design review, R45). Global routing's tightest spot
  lies over the tile store at 104% of what detailed routing can fill,
  without overflow.
* The hold at the SRAM inputs rests on the SRAMs' typical-only views, as
  every SRAM figure does.
* The earlier levels keep the tree builder's SRAM clocking, since their
  layouts are signed off, although a scratch copy of ``fec16`` with the
  lift had 242 fewer hold buffers at SRAM inputs.
