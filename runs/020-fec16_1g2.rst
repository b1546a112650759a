The 1.2 GHz grade
=================

The grade ``fec16_1g2`` is the derivative's RTL unchanged, laid out with
the block's stage scripts at 833 ps in the derivative's outline, with the
derivative's pins copied from its pin stage (FEC block specification, The
1.2 GHz speed grade). The layout and the whole sign-off with ``--record``
(run 34) ran on commit 0d93505, and the project's own checks on the same
build at commit 6ec537e. Commit 3dc4fea holds the recorded rows.

Rounds
------

The trial (run record "Trial of the derivative at 833 ps") needed no RTL
fix, so there was one round of layout changes, on the pins. With the pins
copied the placer lands differently, and the grade's layout is a little
tighter than the trial's.

=====================================  ================  ==================
Figure                                 Trial (run 33)    Grade (run 34)
=====================================  ================  ==================
Pins                                   From the placer   Copied from fec16
Placed, ideal clocks, SS               +21.9 ps          +29.2 ps
Behind the tree, before repair         -13.7 ps          -30.2 ps
After setup repair behind the tree     +26.4 ps          +15.4 ps
Global route, flow's timing            +27.1 ps          +16.3 ps
Sign-off, setup at SS                  +31.1 ps          +20.0 ps
Sign-off, hold at FF                   +4.0 ps           +2.4 ps
=====================================  ================  ==================

The flow's routed repair keeps 6 ps of hold in hand at FF, and sign-off's
own extraction read 2.4 ps, as it reads the derivative 2 to 4 ps worse
than the flow. On the routed grade, sorted by ``scripts/timing_classes.py``
with the sign-off run's SS parasitics, 21 endpoints lie within 40 ps, in
the lanes' accumulate loops (worst +20.0 ps), the configuration unit's
pair sums (+22.6 ps) and the lane groups' controls (+38.4 ps).

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS fec16_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_map_cycles=3264 bench_lanes=16 bench_shot_rate_pct=100 synth_cells=55012
      die_area_um2=44790 cell_area_um2=11314 power_mw=74.405 period_ns=0.833
      setup_slack_ns=0.020018 hold_slack_ns=0.002409
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

Control mutants 102 and 109 survive as in ``fec16`` (90% of control
mutants, 100% of all with the second bench). The grade runs the
derivative's RTL, so the proofs in ``tests/mutants`` at 16 lanes cover it.

Own checks
----------

Every own check passed: scan shift through the 12 chains (1,666 shift
cycles, 0 of 12 chains failed), the four-state run, the cell shares, power
of the three workloads at 833 ps, the floorplan check with the derivative's
outline, pins, macros and spares, the hold-buffer and latency reports, and
the equivalence of the final netlist with the patched RTL. The views were
read back with no fault, and their LEF matched the derivative's size,
outline and pins.

Against the derivative
----------------------

=============================================  ======================  ======================
Figure                                         ``fec16`` (run 31)      ``fec16_1g2`` (run 34)
=============================================  ======================  ======================
Clock period, ``func``                         941 ps                  833 ps
Cells after synthesis                          55,011                  55,012
Standard cells without fill, decap and taps    62,051                  61,997
Standard-cell area (sign-off)                  11,276 um2              11,314 um2
Utilization over the L after placement         55.4%                   55.5%
SLVT share of cells                            8.8%                    9.4%
Setup, ``func``, SS                            +33.8 ps                +20.0 ps
Hold, FF and SS                                +4.0 and +12.6 ps       +2.4 and +19.0 ps
Setup, ``shift``, SS                           +5,566 ps               +5,529 ps
Mean clock arrival at port registers, SS, FF   298.6 and 189.9 ps      298.1 and 191.5 ps
Mean arrival at all registers, SS (spread)     324.4 ps (38.2 ps)      323.2 ps (30.9 ps)
Clock skew, port registers from the mean       34 ps, 11 ps            27 ps, 12 ps (limit
                                                                       41.6 ps)
Latency, cycles                                Unchanged               Unchanged
Map cycles, maps a second                      3,264, 325,600          3,264, 367,800
Full load, TT, standard cells                  35.349 mW               40.093 mW
Partial load                                   9.555 mW, 27.0%         10.850 mW, 27.1%
Idle                                           0.749 mW, 2.1%          0.859 mW, 2.1%
Static IR drop, VDD and VSS                    1.11% and 0.92%         1.22% and 1.02%
Hold buffers (scan, SRAM, other)               1,181 (176, 244, 761)   1,492 (189, 437, 866)
DRC and router markers                         0 and 0                 0 and 0
=============================================  ======================  ======================

Full load rose by 13.4%, as the plan expected from the clock alone, and
partial load and idle kept their shares. Hold buffers rose by 311, 193 of
them at SRAM inputs. We have not traced why the SRAM inputs take most of
them.

Not run
-------

Gate-level simulation with delays and ATPG were not run, as for every
level. The SRAM figures rest on typical-only views.
