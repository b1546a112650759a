ECO 1: stage gates in the dose unit
===================================

Release 1.0 met the partial-load limit (40% of full load) at 35.9%. The
per-instance power of its partial run showed that the dose unit drew
3.51 mW of the 11.28 mW, and that 1.69 mW of that went into the clock below
the unit gate: 85 tree buffers and 420 register-level gates, whose clock
pins toggled in every cycle because at one shot in four cycles the unit gate
never closes. The fix, the estimate and the review are in the FEC block
specification, section Stage gates in the dose unit (ECO 1), and in the
design review, rows R14 to R18. This record keeps the trials on the routed
database and the figures before and after.

Unit tree trials
----------------

The ECO stage runs in about a minute on the released database, so the unit
tree was judged on the routed result at the flow's extraction. The latency
columns are mean clock arrivals at SS over the flops behind the new gates
and over the dose unit's flops left on the unit clock. The rest of the
block stays at 316 ps, as in the release (dose flops 310 and 315 ps there).

========================================================  ========  ==========  =====  ====
Unit tree                                                 Behind    Unit clock  Hold   WNS
                                                          gates                 bufs.
========================================================  ========  ==========  =====  ====
Tree builder on the unit net and every gate net           n/a       n/a         n/a    n/a
Own tree, three buffer levels above every sink, ICGx2     421 ps    310 ps      399    10.6
Own tree, gates one level above their sinks, ICGx4        380 ps    318 ps      184    18.6
One BUFx24 root for the gates                             397 ps    364 ps      319    18.2
Unit gate as ICGx4 driving the branches                   337 ps    287 ps      163    12.2
Tree builder on the unit net alone                        335 ps    325 ps      68     21.7
========================================================  ========  ==========  =====  ====

The first trial built trees below every gate as well and added 247 buffers,
so the gates now drive up to 12 register-level gates themselves and the
four larger ones drive theirs through buffers in clusters of ten. Our own
trees left the flops behind the gates 20 to 110 ps late against those left
on the unit clock, because a gate and a register-level gate sit between the
unit tree and each gated flop. That skew cost up to 400 hold buffers, and
the worst path (``u_products.denominator_q`` into the divider's first
saturate flag) runs between two gates. The tree builder on the unit net
alone balances through the gates (45 cells, 4.9 mm of wire, skew 29.5 ps),
which kept setup where the release had it. We kept that.

Sign-off
--------

The first whole run of the ECO's configuration stopped in the rtl check:
the divider's stage registers were one array written on 16 gated clocks,
which the command's RTL reader kept as a memory. The patch now keeps them in
each stage's generate block, ``eco/register_names.txt`` maps the new names
to the released ones, and the layout did not change (``final.v`` md5
``98d50c3bb768b0179ea6b73ac93097ba`` before and after). The same change
gave the mutant proofs back their four replaced mutants. The next run
passed 29 checks and failed only the record, which had no row for the ECO
yet. A run with ``--record`` then wrote those rows. The release run of
release 1.1 (run record "Release 1.1 sign-off") gives the verdicts.

The frozen check starts from the released ``final.def``. Its figures:

.. code-block:: text

    cells_added 183, cells_removed 60, cells_resized 28, cells_moved 25, nets_rerouted 414
    placement: frozen.except allows 85 changes
    clock_tree: frozen.except allows 609 changes

The 85 placement changes are the unit tree's buffers, whose names the tree
builder used again (60 removed, 25 at new places). The 28 resized cells are
the routed repair's. The 609 clock tree changes are those buffers, the new
gates and their buffers, the 420 register-level gates and the 38 flops
whose clock driver changed.

Before and after
----------------

Power at TT from the own power check on the final netlists, with the TT
parasitics of each sign-off run (standard cells):

=============  ===========  ============  ===========  ============
Workload       Release 1.0  Of full       ECO 1        Of full
=============  ===========  ============  ===========  ============
Full load      31.416 mW    100%          31.415 mW    100%
Partial load   11.283 mW    35.9%         10.622 mW    33.8%
Idle           0.716 mW     2.3%          0.716 mW     2.3%
=============  ===========  ============  ===========  ============

The dose unit by kind of cell (mW, full, partial and idle):

===============  =====================  =====================
Kind             Release 1.0            ECO 1
===============  =====================  =====================
Flops            2.545, 1.120, 0.011    2.546, 1.124, 0.011
Logic            1.289, 0.700, 0.010    1.299, 0.723, 0.011
Clock buffers    0.827, 1.054, 0.006    0.558, 0.429, 0.005
Clock gates      0.817, 0.641, 0.012    1.073, 0.578, 0.013
Total            5.478, 3.515, 0.039    5.476, 2.854, 0.039
===============  =====================  =====================

The gates' own clock pins and the buffers below the four larger gates move
power from the buffers to the gates at full load, and the enable cones and
hold buffers add 0.023 mW of logic under partial load. The partial goal of
33% is missed by 0.8 points (specification, Estimate and result).

Timing and cells, sign-off figures:

=========================================  ===========  ===========
Figure                                     Release 1.0  ECO 1
=========================================  ===========  ===========
Setup, func, SS                            +29.3 ps     +29.4 ps
Hold, func and shift, FF                   +3.7 ps      +3.7 ps
Hold, func and shift, SS                   +12.8 ps     +18.2 ps
Setup, shift, SS                           +5,570 ps    +5,566 ps
Mean clock arrival at port registers, SS   293 ps       296 ps
Clock skew, SS                             28 ps        48 ps
Port registers from the mean arrival       16 ps        20 ps
Hold buffers                               746          814
Hold buffers on scan inputs                134          181
Standard cells without fill, decap, taps   55,886       56,009
Standard-cell area                         10,461 um2   10,473 um2
Wire length                                458,625 um   459,867 um
Workload power with SRAMs (sign-off)       65.32 mW     65.34 mW
=========================================  ===========  ===========

The sign-off command's own workload power, which counts the SRAMs from
their typical views, reads 0.02 mW more for the ECO, while the own check's
standard-cell figure reads 0.001 mW less. Both differ by less than
0.05%. The clock skew grew because the gated flops of the dose unit now
arrive up to 30 ps after the rest of the block, which the port registers do
not see.

What was not run: a gate-level simulation with delays, and ATPG on the
ECO's netlist. The scan shift simulation passes through all 12 chains of
the ECO's netlist, whose chains the ECO does not touch.
