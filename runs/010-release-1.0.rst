Release 1.0 sign-off
====================

Release 1.0 was built from a clean clone of commit eac4ac1 into an empty
build folder with ``make signoff SIGNOFF_FLAGS=--record``. That synthesized
the RTL, ran the layout stages to GDS and the hand-off views, ran the whole
sign-off with ``--record``, which wrote ``runs/signoff.csv``, and then the
project's own checks. It took 36.6 minutes on 15 cores, while CI ran beside
it. The final netlist and DEF equal those of run 9 (same checksums), so
every layout figure of run 9 holds for the release.

The verdict lines of the report:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  corners      11 of 11 items passed, 203 s
    PASS  crossings    2 of 2 items passed, 237 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  macros       15 of 15 items passed, 484 s
    PASS  bench        15 of 15 items passed, 493 s
    PASS  rtl          6 of 6 items passed, 528 s
    PASS  coverage     3 of 3 items passed, 705 s
    PASS  exceptions   3 of 3 items passed, 709 s
    PASS  constrained  19 of 19 items passed, 710 s
    PASS  clocks       10 of 10 items passed, 710 s
    PASS  sdc          20 of 20 items passed, 710 s
    PASS  routing      6 of 6 items passed, 779 s
    PASS  power        3 of 3 items passed, 986 s
    PASS  gatesim      24 of 24 items passed, 1051 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1153 s
    PASS  mutants      2 of 2 items passed, 1295 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some of its items and notes:

.. code-block:: text

    ir drop/VDD 1.088 % (at most 3), 7.62 mV at u_shot_queue.u_queue_memory.u_macro (147.334, 75.264)
    ir drop/VSS 0.92771 % (at most 3), 6.49 mV at u_shot_queue.u_queue_memory.u_macro (147.334, 74.88)
    coverage lines 100 % (at least 90), 1044 of 1044 covered
    coverage branches 100 % (at least 90), 452 of 452 covered
    mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control 100 % (at least 70), 20 of 20 caught (5 others proved equivalent, 1 set aside)
      note all: 93.3% by the design's own bench alone, which is what binds at a release
      note control: 95.0% by the design's own bench alone, which is what binds at a release
    drc deck ran 258 rules
      note the deck ran on 89 of the die's 442 windows; --seed draws others
      note 70831 markers lie in 13 rules that stock blocks break too, and are not judged

The project's own checks then passed on the same final netlist:

.. code-block:: text

    SCAN PASS
    XPROP PASS
    SLVT share 9.0% (at most 35%), gated share 99.8% (at least 90%)
    partial: 35.9% of full load, target at most 40%, met
    idle: 2.3% of full load, target at most 15%, met
    pass  utilization            55.3 % of 34441 um2 (band 52 to 56 %)
    pass  scan_enable_tree       17787 test inputs through 1170 buffers in 4 levels, fan-out at most 18 (limit 24)
    check_floorplan: all checks passed
    hold buffers 746, on scan inputs 134, on SRAM inputs 310, other 302, unloaded 0; cells without fill, decap and tap 55894
    registers 15473, mean 317.4, min 299.4, median 317.7, max 328.4

The view read-back check passed with 0 faults. Its port timing gave 225
ports timed in ``func`` (worst setup 122.5 ps, hold 28.1 ps) and 226 in
``shift`` (5,421.4 ps and 35.1 ps), and the OVERLAP rectangles cover the die
polygon exactly.

Power of the three workloads at TT, from the own power check with this
run's TT parasitics (standard cells; the SRAM column is the rest of the
total, from the macros' typical views, and is an estimate):

=============  ==============  =======  ==========  =========  =================
Workload       Standard cells  Of full  Clock tree  Leakage    SRAMs (estimate)
=============  ==============  =======  ==========  =========  =================
Full load      31.42 mW        100%     11.87 mW    0.164 mW   25.89 mW
Partial load   11.28 mW        35.9%    5.20 mW     0.180 mW   13.83 mW
Idle           0.716 mW        2.3%     0.595 mW    0.201 mW   1.03 mW
=============  ==============  =======  ==========  =========  =================

The sign-off command's power check reads 65.3 mW for the workload run with
the SRAMs, against 57.3 mW in the own check, because it counts the macros
from their Liberty and the configured macro power in its own way.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same
commit in 9 minutes 19 seconds.

After the documents were brought to the release, the sign-off command ran
once more under ``--release`` on the same build, at commit 8613dbb, whose
later commits touch only documents and run records. It took 22 minutes and
also ended in SIGNOFF PASS, now with the record check comparing every
figure against ``runs/signoff.csv`` (18 of 18). Under the release bars only
the main bench counts, which leaves three mutants alive:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    mutants all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    mutants control 95 % (at least 70), 19 of 20 caught (5 others proved equivalent, 1 set aside)
      note survivor 24 (all): rtl/fec_conv_sequencer.sv:224: u_conv.u_sequencer.release_stage_q stuck at 1 ...
      note survivor 28 (all): rtl/fec_conv_sequencer.sv:539: 'assign busy = run_q' stuck at 1 ...
      note survivor 110 (control): rtl/fec_ingress.sv:213: bit 0 of a constant inverted in 'if (reset) begin' ...

The clock gate checks of the second bench catch all three (run 8), but the
sign-off command does not let a bench reach inside the design, so they
cannot move into the main bench. The DRC deck ran on 89 of the die's 442
windows in both runs, as the command draws them.
