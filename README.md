# FEC block

The FEC block is the fogging and long-range dose correction engine of a VSB
mask writer's data path. It takes density tiles and shots from the
short-range correction block, convolves each 64 x 64 density tile with a
symmetric 33-tap kernel in a row pass and a column pass, and rescales every
shot's dose to d(1 + theta) / (1 + theta E), where E is the exposure of the
shot's coarse cell. Corrected shots and status packets leave on a 64-bit
stream to the shot shaper. It is hardened as one flat ASAP7 block at
1.0625 GHz (941 ps), with eight SRAM macros, in an L-shaped outline whose
upper-right notch holds the short-range correction block. It is released
at these levels:

| Level | Release | Contents |
|---|---|---|
| `fec` | 1.0.1 | The frozen RTL at 12 lanes, about 50,000 cells |
| `fec_eco1` | 1.1 | `fec` with ECO 1, which adds 24 clock gates below the dose unit's gate |
| `fec16` | 1.2, with spares in 1.3 | The 16-lane derivative in an outline of its own, with 65 spare clusters |
| `fec16_eco2` | 1.3 | `fec16` after ECO 2 in metal only, which puts the layout revision into status bits 63:56 |
| `fec16_1g2` | in progress | A 1.2 GHz speed grade of the derivative |

![Routed block](doc/layout.png)

The picture shows the routed block of release 1.1 (`make doc/layout.png`).
The history, hand-off sets and pictures of the derivative are in the
release notes of [1.0](doc/release_notes.rst),
[1.1 and 1.0.1](doc/release_notes_1.1.rst), [1.2](doc/release_notes_1.2.rst)
and [1.3](doc/release_notes_1.3.rst), and the
[integration notes](doc/integration.rst) tell how a chip uses each level.

## Results

Every figure below comes from the release 1.3 run of commit 21df15e, in
which `make signoff` rebuilt all four levels from an empty build folder
([Release 1.3 sign-off](runs/018-release-1.3.rst)). Each column is one of its
sign-off runs in the [run table](runs/runs.rst), all four SIGNOFF PASS, and
rows marked "own" come from the project's own checks on the same build.

| Target | Limit | `fec`, run 29 | `fec_eco1`, run 30 | `fec16`, run 31 | `fec16_eco2`, run 32 |
|---|---|---|---|---|---|
| Setup, func, SS (0.63 V, 100 C), 5% OCV | slack >= 0 | +29.3 ps | +29.4 ps | +33.8 ps | +33.8 ps |
| Hold, func and shift, FF | slack >= 0 | +3.7 ps | +3.7 ps | +4.0 ps | +4.0 ps |
| Setup, shift (10 ns), SS | slack >= 0 | +5,570 ps | +5,566 ps | +5,566 ps | +5,566 ps |
| Port registers from the mean clock arrival | 5% of the period | 16 ps | 20 ps | 11 ps | 11 ps |
| Clock-pin slew, TT | 60 ps | 42 ps | 42 ps | 42 ps | 42 ps |
| Map rate, cycles a map | 3,600 at 16 lanes | 3,277 scaled (4,369 at 12 lanes) | 3,277 scaled | 3,264 | 3,264 |
| Shot rate in a burst | 99 per 100 cycles | 100 | 100 | 100 | 100 |
| Outline, bounding box | fixed per level | 43,126 um2 | 43,126 um2 | 44,790 um2 | 44,790 um2 |
| Spare gates and ties | 1% of cells in `fec16` | none | none | 715 and 130 | 715 and 130, one TIEHI used |
| SLVT share of cells (own) | 35% | 9.0% | 9.0% | 8.8% | 8.8% |
| Flops behind clock gates (own) | 90% | 99.8% | 99.8% | 99.8% | 99.8% |
| Idle power at TT, share of full load (own) | 15% | 2.3% | 2.3% | 2.1% | 2.1% |
| Partial-load power at TT, share of full load (own) | 40% | 35.9% | 33.8% | 27.0% | 27.0% |
| ECO 1's partial-load goal (own) | 33% | | 33.8%, missed | | |
| Static IR drop, VDD and VSS | 3% | 1.09%, 0.93% | 1.09%, 0.93% | 1.11%, 0.92% | 1.11%, 0.92% |
| DRC and router markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 98.2% | 99.8% and 98.0% | 99.8% and 98.0% |
| Mutants caught, all and control logic | 85% and 70% | 100% and 100%, 102 set aside | 100% and 95% | 100% and 90% | 100% and 90% |

Control mutant 102 (a reset value of the sequencer's centre tap flags)
survived at `fec_eco1`, `fec16` and `fec16_eco2` in every release run, and
109 at `fec16` and `fec16_eco2`. At `fec` the sign-off command sets 102
aside in some runs and samples it in others, where it survives, so `fec`
reads 100% of control mutants (20 of 20, runs 18 and 29) or 95% (19 of 20,
run 22). Both are proved unobservable at the boundaries of the units that
they change ([Convolver mutant proofs](tests/mutants/README.md)), but
sign-off still counts them as survivors.

## What is closed and what is open

Closed in release 1.3 (the earlier releases' lists stand in their notes):

- All four levels signed off from an empty build folder, with their own
  checks and hand-off views, and releases 1.0.1 and 1.1 laid out unchanged.
- The RTL is frozen, and so are the outlines of the block (commit ae08f93)
  and of the derivative (commit e1d07dd). RTL changes are patches in `eco/`
  and `fec16/`, which make applies to a copy.
- The derivative's spares, within 23.9 um of every row point for each
  function, and ECO 2 made in metal alone on them.

Open:

- ECO 1 misses its own partial-load goal of 33% by 0.8 points, listed as
  `eco1_partial_share` in `tb/pending`. The limit of 40% holds.
- The SRAMs have typical timing views only, so figures through them are
  estimates.
- Mutants 102 and 109 count as survivors, and their proofs are not part of
  `make signoff` or CI.
- The spares hold no flops or clock gates.
- Gate-level simulation with delays and ATPG have not been run.
- No chip placer has been tried with the OVERLAP outline, and
  `fec_shift.sdc` holds `scan_en` at the scan flops rather than at its port.
- `fec16_1g2` has not been signed off.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs the reference model's tests, the unit benches, the function checks
of every level, the flow of `fec` and `fec16` through detailed placement
with equivalence, early sign-off and the floorplan and scan checks, the scan
shift and four-state runs of `fec`, and ECO 2's stage on the placed
derivative with its equivalence. It took 15 minutes 13 seconds on 15 cores
on a clean clone of commit 1b1ebfb with nothing else running (13 minutes 32
seconds on commit 21df15e beside the release run).

`make signoff` builds `fec`, `fec_eco1`, `fec16` and `fec16_eco2` in turn
from a clean checkout to GDS and hand-off views, and runs the whole sign-off
of each, with its own checks beside the next level's sign-off. Stages
depend on the content of their sources, so a kept build folder redoes only
what changed. `make mutant-proofs` runs the proofs of mutants 102 and 109,
and `make help` lists the other targets.

The project needs the installed sign-off command `signoff`, which judges
each level against the specification's limits in
`signoff/<level>.limits.toml`. Only SIGNOFF PASS counts as signed off.
[Tools](tools/README.rst) names the other tools and the one that runs each
step. OpenROAD, OpenSTA, KLayout and Verilator are used as installed, and
the ASAP7 kit is read under `$FLOW_HOME/platforms/asap7`.
