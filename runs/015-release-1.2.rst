Release 1.2 sign-off
====================

Release 1.2 was built from a clean clone of commit 074aabf into an empty
build folder with ``make signoff``. That built release 1.0.1 from the
frozen RTL to GDS and views, ran its whole sign-off and own checks, then
ECO 1 on release 1.0.1's routed database with its sign-off and own checks,
and then the derivative ``fec16`` from its patched RTL to GDS and views,
with its whole sign-off and own checks. It took 104.7 minutes on 15 cores
and ended with exit status 0. No ``--record`` was given, so the three
record checks compared every figure with ``runs/signoff.csv``. Later
commits touch only documents and run records.

The layouts came out as in the working build:

.. code-block:: text

    a76591746719edb4c7125b81a28b6d12  build/layout/final.def        (release 1.0.1, as release 1.0)
    80791ae8e04b3ffd0b7136ddf571712c  build/layout/final.v
    4f3ff09981f2f4172cce46bf08fdc8a3  build/eco/layout/final.def    (release 1.1)
    98d50c3bb768b0179ea6b73ac93097ba  build/eco/layout/final.v
    8367e5230980e4097efce20d990c067e  build/fec16/layout/final.def  (fec16)
    14197213ab6d74e5357d42f9ca53c56f  build/fec16/layout/final.v

The feed points that the run wrote for both levels equal the committed
``signoff/fec.sources.toml`` and ``signoff/fec16.sources.toml``.

Verdicts
--------

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 237 s
    PASS  drc          3 of 3 items passed, 1073 s
    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================================  ==============  ==============  ==============
Figure                                     Release 1.0.1   Release 1.1     fec16
=========================================  ==============  ==============  ==============
Setup, func, SS                            +29.3 ps        +29.4 ps        +26.9 ps
Hold, func and shift, FF                   +3.7 ps         +3.7 ps         +4.0 ps
Port registers from the mean arrival, SS   16 ps           20 ps           14 ps
Static IR drop, VDD                        1.09%           1.09%           1.11%
Coverage, lines and branches               100%, 100%      100%, 98.2%     99.8%, 98.0%
Mutants caught, all and control            100%, 95%       100%, 95%       100%, 90%
Map cycles (workload run)                  4,369           4,369           3,264
=========================================  ==============  ==============  ==============

Control mutant 102 (a reset value of ``centre_tap_q``, which no port
shows) survived in all three runs. In this run the command did not set it
aside for release 1.0.1 either, which it had done in the release 1.1 run,
so release 1.0.1 reads 95% where that run read 100%. Control mutant 109
survives in the derivative only (run record "The 16-lane derivative").

Own checks
----------

Every own check passed at every level: scan shift through all 12 chains,
the four-state run, cell shares, power of the three workloads, the
floorplan and scan check of release 1.0.1 and of the derivative, ECO 1's
power check with its partial-load goal open as ``eco1_partial_share``, the
hold-buffer and clock latency reports, and the equivalence of ECO 1's and
the derivative's final netlists with their patched RTL. The three view
read-back checks reported 0 faults.

.. code-block:: text

    scan_tb: 1666 shift cycles, 0 of 12 chains failed                 (fec16)
    SLVT share 8.9% (at most 35%), gated share 99.8% (at least 90%)  (fec16)
    partial: 27.0% of full load, target at most 40%, met             (fec16)
    idle: 2.2% of full load, target at most 15%, met                 (fec16)
    hold buffers 981, on scan inputs 188, on SRAM inputs 386, other 407, unloaded 0
    registers 16384, mean 324.6, min 305.3, median 324.2, max 342.3

=============  ==================  ==================  ==================
Power at TT    Release 1.0.1       Release 1.1         fec16
=============  ==================  ==================  ==================
Full load      31.416 mW           31.415 mW           35.397 mW
Partial load   11.283 mW, 35.9%    10.622 mW, 33.8%    9.559 mW, 27.0%
Idle           0.716 mW, 2.3%      0.716 mW, 2.3%      0.776 mW, 2.2%
=============  ==================  ==================  ==================

Not run
-------

Gate-level simulation with delays and ATPG were not run at any level. The
SRAMs have typical views only, so every figure through them, and their
power, is an estimate. CI (``.ci/run`` with an empty HOME) passed on a
clean clone of commit c72bc5a in 13 minutes 42 seconds, and on commit
705a078, which records this run, in 12 minutes 0 seconds. Both have the
same scripts, constraints and sign-off configurations as commit 074aabf.
