Spare cells in the derivative
=============================

The derivative ``fec16`` now carries 65 clusters of spare cells in its base
layers, placed by the spare stage between the power grid and the scan swap
(FEC block specification, Spare cells and metal-only changes). We rebuilt
the derivative from its floorplan with the spares, signed it off on
``signoff/fec16.toml`` and ran its own checks. The flow is that of commit
c48c0ad, and the figures below come from those runs. The "before" column is
the derivative of release 1.2, from the release run of commit 074aabf.

Placement of the spares
-----------------------

The stage put the 845 cells in 4.70 um strips, one for each of the 65 grid
centres inside the L. Of these, 31 clusters moved more than 3 um to get off
an SRAM or its halo, by at most 26.8 um, and they now sit in the tile
store's channels and beside the SRAMs:

.. code-block:: text

    spare cells: 65 clusters of 13 cells, 715 gates and 130 ties, 4.70 um wide each
    cluster    grid centre (um)   placed centre (um)      row           moved
    spare_07    153.16    12.34     153.22    12.29  MX  ROW_41_1       0.12
    spare_11    247.42    12.34     233.90    12.29  MX  ROW_41_1      13.58
    spare placement: 845 cells on the rows' sites, none overlapping

The spare cells kept the same DEF lines in every stage from the spare stage
to ``final.def``, and a second run to GDS gave byte-identical DEFs. The
floorplan check on the final layout reads:

.. code-block:: text

    pass  spare_count            715 spare gates, 1.17 % of 61198 standard cells (at least 1 %)
    pass  spare_mix              65 clusters for 65 grid points, each with inv x2, buf x1, nand2 x2, nor2 x2, aoi22 x1, oai22 x1, ao22 x1, xor2 x1 and both ties
    pass  spare_reach            worst 23.9 um for inv/buf/nand2/nor2/aoi22/oai22/ao22/xor2 at (141.1, 24.7) over 18866 row points, bound 26.0 um
    pass  spare_ties             every gate input on its cluster's TIELO, every gate output and TIEHI free
    pass  spare_scan             no spare is a flop or on any of 17579 scan nets
    pass  spare_placement        845 spare cells fixed, cells and tie nets dont_touch

Each of these checks was seen to fail on an edited copy of the placed DEF:
15 clusters deleted (count, mix and reach fail, the reach at 71.2 um), two
neighbouring clusters deleted (reach at 31.2 um, mix), one spare swapped for
another size (mix), a spare output put on a logic net (ties, scan), a spare
input put on the scan-enable tree (scan, ties), one spare PLACED instead of
FIXED, and a dont-touch flag cleared or its list missing (placement). A DEF
cannot hold dont-touch, so each stage writes the flags of the spare cells
and tie nets beside its DEF, and the check reads them there.

The repair steps warn about the 65 tie nets of 25 pins and leave them alone
(``RSZ-9918 ... constant output(s), such as spare_01_tielo/L, hold too many
pins``), as the dont-touch flags intend.

Before and after
----------------

=============================================  ====================  ====================
Figure                                         Release 1.2           With spares
=============================================  ====================  ====================
Cells after synthesis                          55,011                55,011
Spare cells (gates and ties)                   none                  845 (715 and 130)
Standard cells, without fill, decap and taps   60,828                62,051
Standard-cell area (sign-off)                  11,156 um2            11,276 um2
Utilization after placement (floorplan check)  55.1%                 55.4%
Setup, func, SS (sign-off)                     +26.9 ps              +33.8 ps
Hold, FF (sign-off)                            +4.0 ps               +4.0 ps
Hold, SS (sign-off)                            +15.7 ps              +12.6 ps
Hold buffers: scan inputs, SRAM inputs, other  188, 386, 407 (981)   176, 244, 761 (1,181)
Full load at TT (own check)                    35.397 mW             35.349 mW
Partial load                                   9.559 mW, 27.0%       9.555 mW, 27.0%
Idle                                           0.776 mW, 2.2%        0.749 mW, 2.1%
Static IR drop, VDD and VSS                    1.11% and 0.92%       1.11% and 0.92%
Mean clock arrival at the registers, SS        324.6 ps              324.4 ps
Coverage, lines and branches                   99.8% and 98.0%       99.8% and 98.0%
Mutants, all and control                       100% and 90%          100% and 90%
=============================================  ====================  ====================

The spares are 82.4 um2 of cells, 0.23% of the core. They cost no timing:
global placement works around the fixed strips, and the placed design read
-0.6 ps at global placement against +33.9 ps before, but +45.0 ps after
detailed placement and +33.8 ps at sign-off, against +26.9 ps. The placer
lands differently with the strips in place, and this placement left 200
more hold buffers, 354 more on other paths and 142 fewer at SRAM inputs.
Full load and idle fell slightly. The
spares' own leakage is in every figure, and their pins carry no activity
(99.7% of pins annotated in the own power check).

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS fec16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s

Every figure stayed within 2% of the row of release 1.2 in
``runs/signoff.csv``. A second whole run on the same layout with
``--record`` (run 27, also SIGNOFF PASS) renewed the derivative's rows. The own checks passed: scan shift through all 12
chains (16,384 flops), the four-state run, cell shares (SLVT 8.8%, gated
99.8%), the floorplan and scan check, the power of the three workloads,
hold buffers and clock latency, and the final netlist proved equal to the
patched RTL. Control mutants 102 and 109 survive as before.

The derivative's views were written from this layout and read back with
no fault (225 ports timed in ``func``, worst setup 92.9 ps and hold
31.4 ps at SS). Not run here: the block's and ECO 1's layouts, which the
release run rebuilds.
