Release 1.4 sign-off
====================

Release 1.4 adds the 1.2 GHz grade ``fec16_1g2`` to the four levels of
release 1.3. We cloned commit 3dc4fea into a fresh folder with an empty
build folder and ran ``make signoff`` once, with nothing else running. It
built all five levels to GDS and hand-off views, ran the whole sign-off of
each in turn with each level's own checks beside the next level's sign-off,
and ran the mutant proofs beside the grade's own checks. It took 134.6
minutes and ended with exit status 0.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fec16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec16_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fec16_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    mutant checks (proofs): 13 checks, 0 failed, 645 s

Each record check compared the run's figures with the rows of
``runs/signoff.csv`` (18 of 18 at ``fec`` and ``fec_eco1``, 17 of 17 at the
three derivative levels). Every own check passed: scan shift through the 12
chains and the four-state run on each final netlist, the cell shares, the
power of the three workloads, the floorplan and spare checks, the views
read back, the grade's LEF held to the derivative's, the hold-buffer and
latency reports, the equivalence of ECO 1, ``fec16``, ECO 2 and the grade
with their patched RTL, and the power checks of both ECOs. ECO 1's own
partial-load goal stays missed at 33.8% and listed in ``tb/pending``. At
``fec`` the sign-off command set mutant 102 aside and drew another in its
place (control mutants 100%).

Checksums
---------

The four earlier levels kept the checksums of release 1.3, and the grade
gave those of its run 34.

==============  ================================  ================================
Level           ``final.def``                     ``final.v``
==============  ================================  ================================
``fec``         a76591746719edb4c7125b81a28b6d12  80791ae8e04b3ffd0b7136ddf571712c
``fec_eco1``    4f3ff09981f2f4172cce46bf08fdc8a3  98d50c3bb768b0179ea6b73ac93097ba
``fec16``       b6f2be26067a1099bfec9b7df5eebfa6  4d5be7a284c111ebdf4656ffa574c4d6
``fec16_eco2``  d65159de2a6058991b674a64cf6e2ead  171d90c4b7201d8a98e772b35ee03ac2
``fec16_1g2``   ee3e9beb5e986bfc33a8334b5fb42dc2  fe53f89605d5d798ce25db5f4e47e1cb
==============  ================================  ================================

Figures
-------

======================================  ========  ============  =========  ==============  =============
Figure                                  ``fec``   ``fec_eco1``  ``fec16``  ``fec16_eco2``  ``fec16_1g2``
                                        (run 35)  (run 36)      (run 37)   (run 38)        (run 39)
======================================  ========  ============  =========  ==============  =============
Setup, ``func``, SS                     +29.3 ps  +29.4 ps      +33.8 ps   +33.8 ps        +20.0 ps
Hold, FF                                +3.7 ps   +3.7 ps       +4.0 ps    +4.0 ps         +2.4 ps
Hold, SS                                +12.8 ps  +18.2 ps      +12.6 ps   +12.6 ps        +19.0 ps
Port registers from the mean arrival    16 ps     20 ps         11 ps      11 ps           12 ps
Static IR drop, VDD                     1.09%     1.09%         1.11%      1.11%           1.22%
Sign-off power with the SRAM estimates  65.3 mW   65.3 mW       67.4 mW    67.4 mW         74.4 mW
Control mutants caught                  100%      95%           90%        90%             90%
Partial load, share of full (own)       35.9%     33.8%         27.0%      27.0%           27.1%
Idle, share of full (own)               2.3%      2.3%          2.1%       2.1%            2.1%
Hold buffers (own)                      746       814           1,181      1,181           1,492
======================================  ========  ============  =========  ==============  =============

Not run
-------

Gate-level simulation with delays and ATPG were not run at any level, and
the mutant proofs' bad inputs (``make mutant-proofs-bad``) are not part of
the release run. The SRAM figures rest on typical-only views.
