Release 1.1 sign-off
====================

Release 1.1 was built from a clean clone of commit dd13847 into an empty
build folder with ``make signoff``. That synthesized the frozen RTL, ran
the layout stages to GDS and the hand-off views of release 1.0.1, ran its
whole sign-off and its own checks, then applied ECO 1's patches, synthesized
the patched RTL, ran the ECO stage on release 1.0.1's routed database, wrote
the ECO's GDS and views, and ran the ECO's whole sign-off and own checks. It
took 72.6 minutes on 15 cores. No ``--record`` was given, so both record
checks compared every figure with ``runs/signoff.csv``. The run was made
on the tree of commit dd13847 under an earlier hash; only that commit's
message was reworded afterwards, and the tree is the same.

The two layouts came out as before:

.. code-block:: text

    a76591746719edb4c7125b81a28b6d12  build/layout/final.def      (release 1.0.1, as release 1.0)
    80791ae8e04b3ffd0b7136ddf571712c  build/layout/final.v
    4f3ff09981f2f4172cce46bf08fdc8a3  build/eco/layout/final.def  (release 1.1)
    98d50c3bb768b0179ea6b73ac93097ba  build/eco/layout/final.v

Release 1.0.1
-------------

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 131 s
    PASS  slack        36 of 36 items passed, 372 s
    PASS  rtl          6 of 6 items passed, 773 s
    PASS  gatesim      24 of 24 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1193 s
    PASS  mutants      2 of 2 items passed, 1363 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control 100 % (at least 70), 20 of 20 caught (5 others proved equivalent, 1 set aside)

Its own checks passed: scan shift through all 12 chains, the four-state
run, cell shares (SLVT 9.0%, gated flops 99.8%), power (partial 35.9%, idle
2.3% of full load), the floorplan and scan check, and the reports (746 hold
buffers, mean clock arrival 317.4 ps over all registers at SS).

ECO 1
-----

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 156 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  rtl          6 of 6 items passed, 665 s
    PASS  gatesim      24 of 24 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1119 s
    PASS  mutants      2 of 2 items passed, 1225 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
    coverage lines 100 %, branches 98.2 %

Its own checks passed too:

.. code-block:: text

    scan_tb: 1590 shift cycles, 0 of 12 chains failed
    SCAN PASS
    XPROP PASS
    SLVT share 9.0% (at most 35%), gated share 99.8% (at least 90%)
    partial: 33.8% of the ECO's full load (release 35.9%), goal at most 33%, missed, listed as eco1_partial_share in tb/pending
    workload: 31.415 mW against the release's 31.416 mW, no higher, met
    idle: 0.716 mW against the release's 0.716 mW, no higher, met
    eco_power_check: PASS, with the partial-load goal open as eco1_partial_share
    hold buffers 814, on scan inputs 181, on SRAM inputs 310, other 323, unloaded 0; cells without fill, decap and tap 56017
    registers 15473, mean 320.9, min 299.3, median 319.2, max 350.5

The equivalence check proved the ECO's netlist equal to the patched RTL
(exit 0; its verdict lines stand in ``tools/logs/eco1.txt``).

The dose unit's registers arrive at a mean of 335.8 ps at SS (320.5 to
350.5 ps), against 316.9 ps in release 1.0.1, and the rest of the block as
before. The view read-back check passed with 0 faults, the ECO's LEF and
technology supplement equal release 1.0.1's, and its port timing gave 225
ports in ``func`` (worst setup 119.6 ps, hold 31.3 ps) and 226 in ``shift``
(5,418.5 ps and 38.3 ps).

A first release run, from an empty build folder on commit 35fea98, gave the
same checksums and the same sign-off verdicts (both SIGNOFF PASS, records
18 of 18), and every own check passed except the ECO's own equivalence job,
which ended inconclusive (exit 2) because it found no relation between the
registers. The patch had moved the divider's stage registers into their
generate blocks, and the ECO's netlist keeps their released names, so the
check found no pairing for 1,072 registers. An earlier proof on the working build had
passed only because it ran before that rename. The job now gives those
registers their patched names in the candidate's copy, by the same rules
that the ECO stage uses, and the proof took 23 s (commit dd13847).

Control mutant 102 (a reset value of the convolver sequencer's
``centre_tap_q``, which no port shows) survives in the ECO's run. The
release 1.0.1 run set it aside, but in the first release run it survived in
both, so the command's analysis of it does not always finish. The frozen figures are those of run record "ECO 1: stage
gates in the dose unit", and so are the before-and-after tables, whose
figures this run gave again.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
d3d93b5, whose changes after dd13847 touch only documents, run records and
the tools README, in 10 minutes 14 seconds.
