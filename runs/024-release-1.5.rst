Release 1.5 sign-off
====================

Release 1.5 adds the compact derivative ``fec16_compact`` to the five
levels of release 1.4. We cloned commit fd2fb4e into a fresh folder with an
empty build folder and ran ``make signoff`` once. It built all six levels
to GDS and hand-off views, ran the whole sign-off of each in turn with each
level's own checks beside the next level's sign-off, and ran the mutant
proofs beside the compact derivative's own checks. It took 159.0 minutes and
ended with exit status 0. Later commits touch only documents, run
records, the tools README and tools/logs.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fec16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec16_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fec16_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec16_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    mutant checks (proofs): 13 checks, 0 failed, 648 s

Each record check compared the run's figures with the rows of
``runs/signoff.csv`` (18 of 18 at ``fec`` and ``fec_eco1``, 17 of 17 at the
four derivative levels). Every own check passed: scan shift through the 12
chains and the four-state run on each final netlist, the cell shares, the
power of the three workloads, the floorplan and spare checks (the compact
derivative's with its own outline limit and band and the derivative's pin
order), the views read back, the grade's LEF held to the derivative's, the
hold-buffer and latency reports, the equivalence of ECO 1, ``fec16``, ECO
2, the grade and the compact derivative with their patched RTL, and the
power checks of both ECOs. ECO 1's own partial-load goal stays missed at
33.8% and listed in ``tb/pending``.

Checksums
---------

The five earlier levels kept the checksums of release 1.4, and the compact
derivative gave those of its run 42.

==================  ================================  ================================
Level               ``final.def``                     ``final.v``
==================  ================================  ================================
``fec``             a76591746719edb4c7125b81a28b6d12  80791ae8e04b3ffd0b7136ddf571712c
``fec_eco1``        4f3ff09981f2f4172cce46bf08fdc8a3  98d50c3bb768b0179ea6b73ac93097ba
``fec16``           b6f2be26067a1099bfec9b7df5eebfa6  4d5be7a284c111ebdf4656ffa574c4d6
``fec16_eco2``      d65159de2a6058991b674a64cf6e2ead  171d90c4b7201d8a98e772b35ee03ac2
``fec16_1g2``       ee3e9beb5e986bfc33a8334b5fb42dc2  fe53f89605d5d798ce25db5f4e47e1cb
``fec16_compact``   49861b0c32860fdc12fb511bfc1ba6b3  075bca6ff95bb57f1961bc6b5dd6acba
==================  ================================  ================================

Figures
-------

==========================================  ========  ============  =========  ==============  =============  =================
Figure                                      ``fec``   ``fec_eco1``  ``fec16``  ``fec16_eco2``  ``fec16_1g2``  ``fec16_compact``
                                            (run 43)  (run 44)      (run 45)   (run 46)        (run 47)       (run 48)
==========================================  ========  ============  =========  ==============  =============  =================
Setup, ``func``, SS                         +29.3 ps  +29.4 ps      +33.8 ps   +33.8 ps        +20.0 ps       +31.0 ps
Hold, FF                                    +3.7 ps   +3.7 ps       +4.0 ps    +4.0 ps         +2.4 ps        +3.8 ps
Hold, SS                                    +12.8 ps  +18.2 ps      +12.6 ps   +12.6 ps        +19.0 ps       +15.2 ps
Port registers from the mean arrival        16 ps     20 ps         11 ps      11 ps           12 ps          10 ps
Static IR drop, VDD                         1.09%     1.09%         1.11%      1.11%           1.22%          1.37%
Sign-off power with the SRAM estimates      65.3 mW   65.3 mW       67.4 mW    67.4 mW         74.4 mW        67.6 mW
Control mutants, both benches               95%       95%           90%        90%             90%            90%
Control mutants, main bench alone           90%       90%           85%        85%             85%            85%
Partial load, share of full (own)           35.9%     33.8%         27.0%      27.0%           27.1%          26.9%
Idle, share of full (own)                   2.3%      2.3%          2.1%       2.1%            2.1%           2.1%
Hold buffers (own)                          746       814           1,181      1,181           1,492          524
Hold buffers at SRAM inputs (own)           310       310           244        244             437            12
==========================================  ========  ============  =========  ==============  =============  =================

At ``fec`` the sign-off command drew mutant 102 this time (control mutants
95% with both benches, against 100% in release 1.4's run, where it set 102
aside). The compact derivative's figures equal those of its run 42, on
the same layout.

Not run
-------

Gate-level simulation with delays and ATPG were not run at any level, and
the mutant proofs' bad inputs (``make mutant-proofs-bad``) and the
floorplan check's bad inputs (``tests/cases/floorplan/make_bad.py``) are
not part of the release run. The SRAM figures rest on typical-only views.
