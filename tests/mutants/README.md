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

| Check | Engine | Induction depth |
|-------|--------|-----------------|
| sequencer pair (102) | smtbmc, yices | 2 |
| lane group pair (102) | smtbmc, yices | 1 |
| sequencer and monitor (109) | smtbmc, yices | 20 |
| window pair (109) | smtbmc, z3 | 1 |

## Running

```sh
tests/mutants/run.sh         # the proofs, about 15 minutes
tests/mutants/run.sh bad     # each check on an input it must refuse, about 8 minutes
```

Results go to `build/mutant_proofs`, one folder per check, with `proofs.log` and
`bad.log` as summaries. A check passes only on the outcome it expects. A time-out
or an undecided induction fails the run. The bad inputs are a centre tap one tap
early, a free centre tap in the lane group pair, the sequencer check at 12 lanes
and a window mutant that restores cell 15 from cell 0. Each of them ends in a
counterexample trace. The lane group's trace stops on its helper, one cycle
after the free centre tap has cleared a valid lane's right operand, because the
solver meets that assertion before the result changes.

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
