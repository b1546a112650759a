Sign-off of the frozen design
=============================

After the RTL and outline freeze (commit ae08f93) the build folder was
emptied, the design rebuilt from synthesis to GDS with commit 2c45bf5, and
the sign-off command ran whole with ``--record``, which wrote
``runs/signoff.csv``. The rebuilt layout was the same as that of run 4,
since the frozen outline equals the one sized from the netlist and every
stage runs at a fixed thread count. The run took 24 minutes on 8 cores.

The verdict lines of the report:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 202 s
    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 216 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  corners      11 of 11 items passed, 218 s
    PASS  bench        14 of 14 items passed, 360 s
    PASS  crossings    2 of 2 items passed, 400 s
    PASS  coverage     3 of 3 items passed, 492 s
    PASS  exceptions   3 of 3 items passed, 625 s
    PASS  constrained  19 of 19 items passed, 626 s
    PASS  clocks       10 of 10 items passed, 626 s
    PASS  sdc          20 of 20 items passed, 626 s
    PASS  rtl          6 of 6 items passed, 681 s
    PASS  macros       15 of 15 items passed, 705 s
    PASS  power        3 of 3 items passed, 1007 s
    PASS  routing      6 of 6 items passed, 1029 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  gatesim      22 of 22 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 1257 s
    PASS  mutants      2 of 2 items passed, 1416 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutant survivors 24, 28 and 110 are noted by the run; they keep a clock gate
open or change a reset value that no port shows, as run 3 found.

==========================  ================
Figure                      Value
==========================  ================
Setup, func, SS             +29.0 ps
Hold, func and shift, FF    +3.8 ps
Setup, shift, SS            +5,552 ps
Clock latency / skew, SS    353 ps / 38 ps
Port skew                   16 ps
Clock-pin slew, TT          42 ps
IR drop VDD                 1.09%
Power, workload             65.2 mW
Placed cells                59,257
Cell area                   10,768 um2
Wire length                 458,110 um
==========================  ================

The project's own checks on the same final netlist (``make own-checks``)
passed: scan shift through all 12 chains, the four-state run (no unknown
``in_ready``, ``out_valid`` or ``out_kind`` after reset), SLVT 3.2% and
gated flops 99.8%, power at TT with the run's TT parasitics (idle 2.1% and
partial 35.6% of the 31.32 mW of standard cells at full load), and the
floorplan check (utilization over the L 55.3% after placement).
