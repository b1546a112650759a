Sign-off with the hand-off views
================================

After the scan restitch was taken out, the build folder was emptied again
and the design rebuilt from synthesis to GDS, with the hand-off views, from
commit 178569e. The final netlist was the same as that of run 5 (same
checksum), and the sign-off command ran whole with ``--record``. Its figures
equal those of run 5, so ``runs/signoff.csv`` did not change.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   13 of 13 items passed, 232 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  corners      11 of 11 items passed, 237 s
    PASS  crossings    2 of 2 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  macros       15 of 15 items passed, 471 s
    PASS  exceptions   3 of 3 items passed, 570 s
    PASS  clocks       10 of 10 items passed, 570 s
    PASS  constrained  19 of 19 items passed, 571 s
    PASS  sdc          20 of 20 items passed, 571 s
    PASS  routing      6 of 6 items passed, 577 s
    PASS  coverage     3 of 3 items passed, 659 s
    PASS  bench        14 of 14 items passed, 718 s
    PASS  rtl          6 of 6 items passed, 872 s
    PASS  power        3 of 3 items passed, 915 s
    PASS  drc          3 of 3 items passed, 1238 s
    PASS  gatesim      22 of 22 items passed, 1252 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  mutants      2 of 2 items passed, 1379 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make views`` wrote the netlist, LEF, Liberty at SS and FF, SPEF and a
stand-alone SDC per mode, and its read-back check passed. The project's own
checks then passed on the same final netlist (``make own-checks``): scan
shift through all 12 chains, the four-state run, SLVT 3.2% and gated flops
99.8%, power at TT with the run's TT parasitics (workload 31.32 mW of
standard cells, partial 11.14 mW or 35.6%, idle 0.653 mW or 2.1%), and the
floorplan check.
