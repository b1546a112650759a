Scan order along the clock tree, a protected scan_en tree and an SLVT clock tree
================================================================================

Run 7 signed off, but 3,743 hold buffers held it there, and the clock tree
took a mean of 353 ps at SS (37% of the period) to reach the port registers. This
run brought back the scan restitch of run 6 with its fault found, protected
the scan_en tree, and rebuilt the clock tree after reading where its delay
went. The layout was rebuilt from synthesis to GDS at commit 9bb92ad. The
sign-off command's structure, electrical, equivalence, slack, corners and
clocks checks were run on it first (``--only``), and then the whole
sign-off, with the flow unchanged at commit 13b60cc. Every check passed but
one:

.. code-block:: text

    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 10461, recorded as 10768 (within 215)
    SIGNOFF FAIL fec (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check holds each figure to the one that ``runs/signoff.csv``
kept from run 7, and the cell area fell by 2.9% with the hold buffers. The
release run (run 10) records the new figures.

Scan restitch
-------------

Run 6 failed structure, electrical and equivalence because its stage tied
each ``scan_out`` port straight to the net of the chain's last flop output,
which also feeds the lane logic. Its ``chain_tail`` procedure followed the
port back through the port buffer only when the buffer's input net had a
single load, and otherwise moved the port itself. To find the cause of the
register differences we ran run 6's stage again, in a scratch copy, on this
run's placement and tree, took it to GDS and ran the three checks on it:

.. code-block:: text

    FAIL  structure    5 of 6 items passed, 22 s
            fail drivers: 9 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    FAIL  equiv        5 of 6 items passed, 200 s
            fail registers: 69 of 15477 registers' next states differ from the synthesised netlist: ...
    FAIL  electrical   12 of 13 items passed, 304 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0], ...

The final DEF shows why. Nine ports moved onto functional nets, and the
nets they left, still driven by the old port buffers, kept the ports' names:

.. code-block:: text

    - scan_out[0] + NET _007156_ + DIRECTION OUTPUT + USE SIGNAL
    - scan_out[0] ( output4424 Y ) + USE SIGNAL ;

A reader that joins a pin to the net of its name then finds the flop output
``_007156_`` and the old port buffer both driving ``scan_out[0]``, which is
the fight that structure reports. 25 of the 69 registers lie in the
combinational fan-out of the nine functional nets. The other 44, product
and partial-sum registers of the same lanes, lie neither there nor in the
fan-out of the old port buffers' inputs, and we did not trace them further.
The number differs from run 6's 85 because the layout differs.

The stage now always moves the input of the port buffer that the clock tree
stage gives every ``scan_out``, and stops if there is none. It also records,
for every input pin other than SI, SE and those port buffers, the cell that
drives its net, and stops if any of them changes. On its first try that self
check caught the 12 port buffers themselves, which it now leaves out.

.. code-block:: text

    stitched 12 chains of 1289, 1289, 1290, 1289, 1290, 1289, 1289, 1290, 1289, 1290, 1289, 1290 flops
    of 15461 shift hops, before: 4283 on one leaf, 7832 on one branch
    of 15461 shift hops, after: 12941 on one leaf, 14630 on one branch
    buffered 87 hops over 20.0 um

    PASS  structure    6 of 6 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 44 s
    PASS  electrical   13 of 13 items passed, 210 s

The scan shift simulation of the final netlist passed through all 12 chains
(1,590 shift cycles, no wrong or unknown bit).

scan_en tree
------------

Every stage after the stitch now marks the scan_en tree's buffers and nets
``dont_touch`` when it reads the database, and stops if there is no tree.
The floorplan and scan check follows scan_en through buffers alone to every
test input. On the placed design it reports ``17787 test inputs through 1170
buffers in 4 levels, fan-out at most 18 (limit 24)``, which is the tree as
the stitch built it. Run 7's final layout had 1,176 buffers in 6 levels,
because repair had already reworked the tree. On a copy of the placed design
with the tree taken out the check failed with ``scan_en drives 17787 loads``.

Clock insertion delay
---------------------

``scripts/clock_latency.tcl`` reads a layout with its SS parasitics from the
sign-off run and splits each register's clock path into segments. In run 7
the deepest register sat under the convolver's unit gate, the largest one
(6,575 of 15,473 registers):

.. code-block:: text

    stage                                        cell                   fanout    wire    cell arrival
    clkbuf_0_core_clk                            BUFx12f_L                   1    17.2    27.1    44.3
    clock_trunk                                  BUFx24_L                    1     6.8    31.8    83.0
    clock_root                                   BUFx24_L                    2     6.8    29.6   119.4
    u_conv.u_clock_gate.u_cell                   ICGx1_L                     1     0.5    26.1   146.1
    clkbuf_0__016311_                            BUFx12f_L                   4     0.3    26.2   172.5
    clkbuf_1_0_0__016311_                        BUFx12f_L                   4     2.9    30.9   206.3
    clkbuf_2_0__f__016311_                       BUFx12f_L                   6    12.5    37.1   255.9
    clkbuf_4_1__f__016311_                       BUFx12f_L                   5    10.1    33.9   299.9
    clkbuf_leaf_8__016311_                       BUFx12f_L                  18     4.3    40.5   344.7
    clockgate$_1696                              ICGx1_L                     1     3.5    31.3   379.5
    clkbuf_0__018011_                            BUFx12f_L                   7     0.3    24.7   404.5
    u_conv.u_window.right_q[0][431]$_DFFE_PP_    register                          0.8           405.3
    by segment, each with the wire into its cells (ps, cells):
      port to root                     119.4   3
      root to unit gate                 26.6   1
      unit gate subtree                233.4   6
      enable gate subtree               25.1   1

The median register's path is the same down to the leaf buffer, and its
enable gate drives six registers directly (384.2 ps). Wire is under a tenth
of the delay, so the cells make it: 11 stages of 25 to 40 ps each. The
trunk buffer halfway between the port buffer and the root adds a stage and
no drive the root needs. The five buffer levels below the unit gate are the
tree builder's, over the whole lane area.

We tried the clock tree stage alone on run 7's placement, judging each try
by the tree stage's own timing at SS (placement parasitics):

==================================================  ==========  =========  ============
Clock tree stage trial                              Mean (ps)   Max (ps)   Tree buffers
==================================================  ==========  =========  ============
As in run 7 (LVT, trunk buffer)                     398.9       416.3      1,440
Without the trunk buffer                            384.5       401.5      n/a
SLVT tree buffers                                   355.1       368.2      n/a
BUFx24 and BUFx16f added to the buffer list         418.3       432.5      n/a
Sink clusters of 30                                 n/a         423.5      n/a
Buffers up to 100 um apart                          n/a         428.1      n/a
SLVT tree and clock gates, no trunk (taken)         333.0       342.2      978
==================================================  ==========  =========  ============

Larger buffers, larger clusters and longer hops made the tree slower, so the
levels below the largest gate stay the tree builder's. The tree cells and
all 2,314 clock gates are now SLVT, and the trunk buffer is gone.

In the routed layout the segments compare as below (ps at SS, extracted, in
brackets the number of cells). A segment counts its cells and the wire into
each. The unit gate subtree runs down to and includes the enable gate, and
the enable gate subtree is the buffer below it, where there is one.

=======================  ==================  ==================  ==================  ==================
Segment                  Run 7, deepest      Run 7, median       This run, deepest   This run, median
=======================  ==================  ==================  ==================  ==================
Port to trunk            83.0 (2)            83.0 (2)            n/a                 n/a
Trunk to root            36.4 (1)            36.4 (1)            n/a                 n/a
Port to root             119.4 (3)           119.4 (3)           90.0 (2)            90.0 (2)
Root to unit gate        26.6 (1)            26.6 (1)            24.6 (1)            90.6 (4)
Unit gate subtree        233.4 (6)           237.7 (6)           193.5 (7)           136.7 (5)
Enable gate subtree      25.1 (1)            none                19.5 (1)            none
Wire to the register     0.8                 0.4                 0.8                 0.4
Total                    405.3               384.2               328.4               317.7
=======================  ==================  ==================  ==================  ==================

In both layouts the deepest register sits under the convolver's gate. In
this run the median one sits under the tile store's gate, which the tree
builder delays by three buffers between the root and the gate so that its
small subtree ends level with the convolver's. Every unit's mean now lies
between 315.6 and 322.3 ps, and the free-clock registers at 318.8 ps.

Figures
-------

Before is run 7 (commit 178569e), after is this run (layout of commit
9bb92ad). Timing
and clock figures are the sign-off command's, hold buffers and cells from
``scripts/hold_buffers.py``, the mean and largest register latency from
``scripts/clock_latency.tcl`` (SS, extracted, rising edge), power from the
project's power check at TT with the sign-off run's TT parasitics (standard
cells; the clock column is the tree and the clock pins).

==========================================  ==========  ==========
Figure                                      Run 7       This run
==========================================  ==========  ==========
Hold buffers                                3,743       746
Hold buffers on scan inputs                 2,603       134
Hold buffers on SRAM inputs                 569         310
Hold buffers on other logic                 571         302
Cells without fill, decap and tap           59,265      55,894
Clock tree buffers                          1,440       978
Setup, func, SS (ps)                        +29.0       +29.3
Hold, func, FF (ps)                         +3.8        +3.7
Hold, func, SS (ps)                         +9.8        +12.8
Setup, shift, SS (ps)                       +5,552      +5,570
Mean arrival at port registers, SS (ps)     353         293
Mean register latency, SS (ps)              383.8       317.4
Largest register latency, SS (ps)           405.3       328.4
Clock skew (ps)                             38          28
Port skew (ps)                              16          16
Clock slew at TT (ps)                       42          41.9
Workload power, standard cells (mW)         31.32       31.42
Clock tree share of it (mW)                 11.73       11.87
Leakage in the workload run (mW)            0.080       0.164
Partial load, share of full (%)             35.6        35.9
Idle, share of full (%)                     2.1         2.3
==========================================  ==========  ==========

Setup slack at SS stayed at +29 ps. Its worst path lies inside the dose
unit (``denominator_q`` to ``saturate_q``), where launch and capture share
most of their clock path, so a shorter tree changes it little. The clock
tree's power did not fall with its buffer count, since SLVT cells switch
more charge, and leakage doubled from a small base. Partial load keeps 4.1
points of margin against its target of 40%.

DRC, LVS and IR drop passed in the whole run (IR drop 1.09% on VDD and
0.93% on VSS), as did the bench, coverage and mutants, which do not depend
on the layout.
