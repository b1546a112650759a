Release 1.3 sign-off
====================

Release 1.3 was built from a clean clone of commit 21df15e into an empty
build folder with ``make signoff``. That built release 1.0.1 from the
frozen RTL to GDS and views, then ECO 1 on its routed database, then the
derivative ``fec16`` with its spares, then ECO 2 on the derivative's routed
database, and signed off each in turn, with each level's own checks beside
the next level's sign-off. It took 104.8 minutes on 15 cores and
ended with exit status 0. No ``--record`` was given, so the four
record checks compared every figure with ``runs/signoff.csv``. Later
commits touch only documents, run records, the mutant proofs and their
make targets.

A first release run, of commit 7ef0301, built every layout and signed off
release 1.0.1, ECO 1 and ``fec16`` (all SIGNOFF PASS), but ECO 2's sign-off
failed at once, because make had built ECO 2's layout without its patched
RTL copy and synthesis, which that sign-off reads:

.. code-block:: text

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 25 named files do not exist: build/fec16_eco2/src/rtl/fec_pkg.sv, ...
    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/fec16_eco2/synth/fec16.v

In the working build, earlier make targets had made them. Commit
21df15e makes them prerequisites of ECO 2's layout target, and the run
was stopped and started again from an empty build folder.

The layouts came out as in the working build, and those of the block as
in release 1.2:

.. code-block:: text

    a76591746719edb4c7125b81a28b6d12  build/layout/final.def             (release 1.0.1, as release 1.2)
    80791ae8e04b3ffd0b7136ddf571712c  build/layout/final.v
    4f3ff09981f2f4172cce46bf08fdc8a3  build/eco/layout/final.def         (release 1.1, as release 1.2)
    98d50c3bb768b0179ea6b73ac93097ba  build/eco/layout/final.v
    b6f2be26067a1099bfec9b7df5eebfa6  build/fec16/layout/final.def       (fec16 with spares)
    4d5be7a284c111ebdf4656ffa574c4d6  build/fec16/layout/final.v
    d65159de2a6058991b674a64cf6e2ead  build/fec16_eco2/layout/final.def  (ECO 2)
    171d90c4b7201d8a98e772b35ee03ac2  build/fec16_eco2/layout/final.v

Verdicts
--------

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec16_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

=========================================  ==============  ==============  ==============  ==============
Figure                                     Release 1.0.1   Release 1.1     fec16           fec16_eco2
=========================================  ==============  ==============  ==============  ==============
Setup, func, SS                            +29.3 ps        +29.4 ps        +33.8 ps        +33.8 ps
Hold, func and shift, FF                   +3.7 ps         +3.7 ps         +4.0 ps         +4.0 ps
Hold, func and shift, SS                   +12.8 ps        +18.2 ps        +12.6 ps        +12.6 ps
Port registers from the mean arrival, SS   16 ps           20 ps           11 ps           11 ps
Static IR drop, VDD                        1.09%           1.09%           1.11%           1.11%
Coverage, lines and branches               100%, 100%      100%, 98.2%     99.8%, 98.0%    99.8%, 98.0%
Mutants caught, all and control            100%, 100%      100%, 95%       100%, 90%       100%, 90%
Map cycles (workload run)                  4,369           4,369           3,264           3,264
=========================================  ==============  ==============  ==============  ==============

Control mutant 102 survived in ECO 1, ``fec16`` and ``fec16_eco2``, and
the command set it aside for release 1.0.1 this time, as it had in the
release 1.1 run but not in the release 1.2 run, so release 1.0.1 reads
100% of control mutants. Mutant 109 survived in ``fec16`` and
``fec16_eco2``. The mutant proofs cover both (``tests/mutants``). ECO 2's
frozen check again counted one cell added, four removed, none resized or
moved, and five nets routed again.

Own checks
----------

Every own check passed at every level: scan shift through all 12 chains,
the four-state run, cell shares, power of the three workloads, the
floorplan and scan check of release 1.0.1 and of ``fec16`` (spares
included), ECO 1's power check with its partial-load goal open as
``eco1_partial_share``, ECO 2's power check against ``fec16`` and its spare
check, the hold-buffer and clock latency reports, and the equivalence of
the final netlists of ECO 1, ``fec16`` and ECO 2 with their patched RTL.
The four view read-back checks reported 0 faults, and ECO 2's LEF and
technology supplement equal the derivative's.

.. code-block:: text

    pass  spare_ties             every gate input on its cluster's TIELO, every gate output and TIEHI free          (fec16)
    pass  spare_ties             every unused gate input on its cluster's TIELO, every unused output free, 1 used by the change  (ECO 2)
    eco_power_check: PASS, every target met                                                                         (ECO 2)
    hold buffers 1181, on scan inputs 176, on SRAM inputs 244, other 761, unloaded 0; cells without fill, decap and tap 62051

=============  ==================  ==================  ==================  ==================
Power at TT    Release 1.0.1       Release 1.1         fec16               fec16_eco2
=============  ==================  ==================  ==================  ==================
Full load      31.416 mW           31.415 mW           35.349 mW           35.349 mW
Partial load   11.283 mW, 35.9%    10.622 mW, 33.8%    9.555 mW, 27.0%     9.555 mW, 27.0%
Idle           0.716 mW, 2.3%      0.716 mW, 2.3%      0.749 mW, 2.1%      0.749 mW, 2.1%
=============  ==================  ==================  ==================  ==================

Not run
-------

Gate-level simulation with delays and ATPG were not run at any level. The
SRAMs have typical views only, so every figure through them, and their
power, is an estimate. The mutant proofs (``make mutant-proofs``) are not
part of ``make signoff``; they passed on commit 2c6a481, 13 of 13 in 14.5
minutes, and their bad inputs were refused, 5 of 5 in 8.4 minutes. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of commit 21df15e
in 13 minutes 32 seconds, while this run's layouts were being built on the
same machine, and on commit 1b1ebfb, which records this run, in 15
minutes 13 seconds with nothing else running.
