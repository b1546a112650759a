# Convolver mutant proofs

Two control mutants of the convolver survive the sign-off benches. Mutant 102
raises the centre tap flags of the sequencer in reset, and mutant 109 restores
cell 31 of slot 0's left ring from cell 0 instead of cell 15. The checks in this
folder prove that neither change can reach the block's ports from reset, at the
levels where the mutant survives. Each proof compares the unmutated RTL in
`rtl/` with a patched copy of it, so the mutant is given as a patch here.

| Mutant | Patch | Levels proved | Proof |
|--------|-------|---------------|-------|
| 102 | `mutant102.patch` (all groups), `mutant102_bit0.patch` (group 0) | fec, fec16 | sequencer pair, then each lane group pair |
| 109 | `mutant109.patch` | fec16 | sequencer with a restore monitor, then the window pair |

At fec (12 lanes) mutant 109 is visible. A batch there spans two segments, and
the next batch reads the second segment again after the restore, so the locked
testbench catches it.

## Mutant 102

The centre tap flags feed only the lane groups, so the proof is split at the
sequencer's outputs. The sequencer pair is the unmutated sequencer against the
mutant on the same inputs, from the same start state with reset asserted in the
first cycle. It shows that every other output matches, and that a group's centre
tap differs only in cycles in which no lane is valid. The lane group pair then
takes that guarantee as its assumption. Two copies of the group start from the
same state and see the same inputs, except that the second copy's centre tap is
free while none of the group's lanes is valid, and their results and busy flags
must match. The group's last flags can then differ only in pipeline stages that
carry no valid operand, so no result register loads differently.

## Mutant 109

The mutant differs from the block only when slot 0 is restored, and then only in
cell 31 of its left ring, which no view shows before sixteen turns. The restore
monitor (`restore_monitor.sv`) is set by a restore of slot 0 and cleared when
cell 31 of slot 0 is next loaded. The sequencer check proves, from reset, that
slot 0 is neither turned nor restored while the monitor is set. This holds at 16
lanes because every batch reads one segment and the loader refills that slot
before a batch reads it again. The window pair takes the same rule as its
assumption and shows that the views of both windows match in every cycle.

## Proof set-up

Both units of a pair are elaborated from the RTL with the level's parameters and
combined in a small miter. `share_init.py` pairs the registers of the two copies
by name and makes them start equal, and for the sequencer and lane group pairs
it adds the induction helpers that keep all other registers equal. The sequencer
check and the window pair state their own helpers. Every helper is an assertion,
so it is proved with the rest.

Every unit input is free, which covers any behaviour of the rest of the block.
The gated unit and lane clocks are modelled as one clock, because a unit only
changes state on its own edges and its inputs are free on each of them.

## Solvers

The installed Yices is not trusted on multipliers and wide sums, so every check
whose netlist holds one of them runs on z3. That is smtbmc with z3 for
k-induction, or abc pdr with aigsmt z3 where induction does not finish in about
20 minutes. The rule is read off the units and the miter of each check, after
elaboration with the level's parameters:

- A multiplier is any multiplier, divider or remainder, of any width, whether
  it is inferred or built from partial products.
- A wide sum is an adder, subtractor or accumulator wider than 16 bits.

Note that a cast to `int` makes the arithmetic around it 32 bits wide, and a
remainder keeps that width through the proof's preparation. The sequencer's slot
counter (`(int'(next_slot_q) + int'(advance)) % 3`) is therefore a 32-bit
remainder in every check that reads the sequencer. A check that holds neither
may run on Yices, but none does at present.

| Check | Multipliers and wide sums it holds | Solver | Induction depth |
|-------|------------------------------------|--------|-----------------|
| sequencer pair, fec (102) | 32-bit remainders of the slot and offset counters, the offset multiplier (2 by 3 bits) | smtbmc z3 | 2 |
| sequencer pair, fec16 (102) | 32-bit remainder of the slot counter | smtbmc z3 | 2 |
| lane group pair (102) | per lane, the 17 by 16 Booth multiplier, 17-bit pre-adder, 33-bit product adder and 36-bit accumulator | smtbmc z3 | 1 |
| sequencer and monitor (109) | 32-bit remainders of the slot counter and of three helper terms | smtbmc z3 | 20 |
| window pair (109) | none | smtbmc z3 | 1 |

The window pair holds only rings and multiplexers and could run on Yices. It
stays on z3, so that every check runs on one solver. The bad inputs use the same
files and therefore the same solver as the proofs.

## Running

```sh
tests/mutants/run.sh         # the 13 proofs, make mutant-proofs
tests/mutants/run.sh bad     # each check on an input it must refuse, make mutant-proofs-bad
```

Results go to `build/mutant_proofs` (or to `$BUILD`), one folder per check, with
`proofs.log` and `bad.log` as summaries. The checks run one after the other. A
k-induction runs its base case and its induction step side by side, so a run
takes two cores at most.

Every check writes one verdict line with its name, solver and time in seconds,
which covers the miter, the pairing and the solver. The outcome the solver gave
and the one the check expects follow it.

```
PASS mutant102_fec_lane_group0        smtbmc/z3      4 s  PASS, expected PASS
```

A check passes only on the outcome it expects. A time-out, an undecided
induction, a crash or a miter that does not build fails it, and the script then
exits non-zero. The last line counts the checks and failures and gives the run
time. The bad inputs are a centre tap one tap early, a free centre tap in the
lane group pair, the sequencer check at 12 lanes and a window mutant that
restores cell 15 from cell 0. Each of them ends in a counterexample trace, and
`run.sh bad` also shows that `conv_untouched` refuses a patch of the window.
The lane group's trace stops on its helper one cycle after the two centre taps
differ while a lane is valid, because the right operand of that lane is then
cleared in one copy only and the solver meets that assertion before the result
changes.

## Results

Run with `BUILD=build/mutant_proofs_z3` on commit 2975694, one run of each mode,
on a shared machine with a load average between 5 and 9 on 15 cores. Every check
gave the outcome it expects.

| Check | Solver | Outcome | Time (s) |
|-------|--------|---------|----------|
| mutant102_fec_sequencer | smtbmc z3 | PASS | 1 |
| mutant102_bit0_fec_sequencer | smtbmc z3 | PASS | 2 |
| mutant102_fec_lane_group0 | smtbmc z3 | PASS | 4 |
| mutant102_fec_lane_group1 | smtbmc z3 | PASS | 3 |
| mutant102_fec_lane_group2 | smtbmc z3 | PASS | 4 |
| mutant102_fec16_sequencer | smtbmc z3 | PASS | 2 |
| mutant102_bit0_fec16_sequencer | smtbmc z3 | PASS | 1 |
| mutant102_fec16_lane_group0 | smtbmc z3 | PASS | 2 |
| mutant102_fec16_lane_group1 | smtbmc z3 | PASS | 2 |
| mutant102_fec16_lane_group2 | smtbmc z3 | PASS | 2 |
| mutant102_fec16_lane_group3 | smtbmc z3 | PASS | 3 |
| mutant109_fec16_sequencer | smtbmc z3 | PASS | 4 |
| mutant109_fec16_window | smtbmc z3 | PASS | 476 |
| bad_centre_tap_fec16_sequencer | smtbmc z3 | FAIL, as expected | 9 |
| free_centre_tap_fec16_lane_group | smtbmc z3 | FAIL, as expected | 2 |
| mutant109_fec_sequencer | smtbmc z3 | FAIL, as expected | 8 |
| bad_restore_window | smtbmc z3 | FAIL, as expected | 341 |

The proofs took 602 s and the bad inputs 465 s, elaboration of the units
included. The window pair sets both totals. Of its 476 s, 172 s went into
building the miter and 297 s into the proof itself, against the proof's own
time-out of 900 s. About two minutes of those 297 s prepared the solver's model.

## Limits

- The proofs run at unit boundaries. The step to the ports rests on the
  convolver's wiring: the centre tap flags reach only the lane groups, and the
  window's views reach only the lane operands.
- Both copies start from the same state at the first clock edge that samples
  reset. For mutant 109 the edges between power-up and that first reset, at most
  two through the reset synchronizer, are not covered.
- The patches are read off the sign-off's mutated netlist, where the four centre
  tap flags are a single register and the inverted constant is the rotate
  enable of cell 31 while slot 0 restores. They are not checked against that
  netlist.
- The checks read the convolver from `rtl/`. The ECO 1 and fec16 copies take it
  unchanged, and `run.sh` fails if one of their patches reaches it. The fec
  proof of mutant 102 therefore also covers ECO 1, which keeps 12 lanes.
- The solver rule is applied by reading each check's netlist. `run.sh` does not
  enforce it, so a new check must be classified when it is added.
