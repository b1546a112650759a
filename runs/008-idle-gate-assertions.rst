Idle-gate assertions
====================

Mutants 24, 28 and 110 survived every mutant run of the sign-off command so
far. The first two keep the convolver's or the tile store's clock gate open
for good, and the third opens the tile store's gate for one more edge after
reset. No port shows any of them. The top-level testbench now checks every unit
gate's enable against the two bounds in the specification (section "Clock
gating and power"): low from the N-th edge after the unit goes idle, and low
from the R-th edge after ``reset_active`` falls while no record has been
taken. The checks are modules bound into the design. The sign-off bench may
not do that, and its design check failed on a first try with "9 places where
the bench reaches inside the design". So the checks sit in a file of their
own, which the testbench script compiles into every run and which the
sign-off configuration runs as a second bench of the same top, for coverage
and mutants. The same commits add the fatal run of design review row R13.

All twelve runs passed with the checks in Verilator (1.9 s of runs, 11 s
with the build) and in the four-state simulator (3.7 s), on commit a3b86e1.
The longest idle latency seen in any run, against its bound, was 1/1 for
ingress, 3/4 for the configuration unit, 2/3 for the tile store, 2/2 for the
convolver, 5/5 for each lane group, 1/2 for the map store, 1/1 for the shot
queue and 1/2 for the dose unit. The reset checks also passed on the
synthesized netlist of an earlier build (idle, reset and workload runs, all
ten gates found). The checks failed, as they should, on copies of the RTL
with the map store's enable tied high and with mutants 24, 28 and 110 made
by hand.

In the fatal run the first segment's framing beat waited 267 cycles at the
ingress head with the status FIFO full (seven statuses raised, three sent)
and was taken once ``out_ready`` rose. In the second it was taken at once,
with three entries in the FIFO, and filled the fourth. Every status came
out in order, 8 and 7 of them, and ``in_ready`` stayed low until reset.
These counts come from a probe in a scratch copy of the bench.

The function checks then ran on commit a3b86e1 with
``signoff run signoff/fec.toml --only lock,design,bench,coverage,mutants -j 1
--out build/so-mutants``, in 15 min 50 s:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 948 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: set aside by rule, without proof, and redrawn: 102. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

For the figures before, the design, bench, coverage and mutant checks ran
on commit 8b4b550, exported to a scratch folder, in 18 min 1 s. They agree
with run 7.

==================================  ======================  ======================
Mutants                             Before (8b4b550)        After (a3b86e1)
==================================  ======================  ======================
All, caught                         28 of 30 (93.3%)        30 of 30 (100%)
Control logic, caught               18 of 20 (90%)          20 of 20 (100%)
Survivors                           24, 28, 102, 110        none
Proved equivalent                   90, 92, 104, 106        90, 92, 104, 106, 114
Set aside by rule                   none                    102
Main bench alone, all and control   93.3% and 90%           93.3% and 95%
==================================  ======================  ======================

The idle run of the second bench caught 24, 28 and 110. No mutant survived.
Mutant 102 inverts the reset value of bit 0 of the sequencer's
``centre_tap_q``. We read it as harmless, because the first batch start
overwrites the flag before lane group 0 takes a valid operand. In the run before,
the rule's analysis did not set it aside and it stayed a survivor. The five
equivalent mutants each hold a load enable of a data register high, which
the sign-off command proved changes no output.

Not covered: a release run counts the main bench alone, which still misses
24, 28 and 110. The idle bounds run on the RTL only, because the netlists
and the flattened mutants have no unit modules. The bounds of the
configuration unit, tile store, map store and dose unit were not reached in
any run, since a neighbour's active flag covers one stage of each. Gate-level
simulation through the sign-off command and the rest of ``make ci`` were not
run. After this run the idle check was made to fail anywhere in an idle
stretch and not only at its limit-th cycle (commit 1e642d9). The bench runs
and the coverage check passed again on it, and the mutant run was not
repeated.
