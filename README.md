# FEC block

The FEC block is the fogging and long-range dose correction engine of a VSB
mask writer's data path. It takes density tiles and shots from the
short-range correction block, convolves each 64 x 64 density tile with a
symmetric 33-tap kernel, and rescales every shot's dose to
d(1 + theta) / (1 + theta E), where E is the exposure of the shot's coarse
cell. Corrected shots and status packets leave on a 64-bit stream to the
shot shaper. It is one flat ASAP7 block with eight SRAM macros, in an
L-shaped outline whose notch holds the short-range correction block.

| Level | Release | Contents |
|---|---|---|
| `fec` | 1.0.1 | The frozen RTL at 12 lanes and 1.0625 GHz (941 ps), about 50,000 cells |
| `fec_eco1` | 1.1 | `fec` with ECO 1, 24 clock gates below the dose unit's gate |
| `fec16` | 1.2, spares in 1.3 | The 16-lane derivative in its own outline, with 65 spare clusters |
| `fec16_eco2` | 1.3 | `fec16` after ECO 2 in metal only, layout revision 1 in status bits 63:56 |
| `fec16_1g2` | 1.4 | `fec16` at 1.2 GHz (833 ps) in the derivative's outline, pins and spares |
| `fec16_compact` | 1.5 | `fec16` at 941 ps in an L 15% smaller (38,065 um2), pins in the derivative's order |

![Routed compact derivative](doc/fec16_compact_layout.png)

The picture is the routed compact derivative of release 1.5
(`make doc/fec16_compact_layout.png`). The release notes of
[1.0](doc/release_notes.rst), [1.1](doc/release_notes_1.1.rst),
[1.2](doc/release_notes_1.2.rst), [1.3](doc/release_notes_1.3.rst),
[1.4](doc/release_notes_1.4.rst) and [1.5](doc/release_notes_1.5.rst) hold
the history and the pictures of the other levels, and the
[integration notes](doc/integration.rst) tell how a chip uses each level.

## Results

Every figure comes from the release 1.5 run of commit fd2fb4e, in which
`make signoff` rebuilt all six levels from an empty build folder
([Release 1.5 sign-off](runs/024-release-1.5.rst)). Each column is one
sign-off run of the [run table](runs/runs.rst), and rows marked "own" come
from the project's own checks on the same build.

| Target | Limit | `fec`, run 43 | `fec_eco1`, run 44 | `fec16`, run 45 | `fec16_eco2`, run 46 | `fec16_1g2`, run 47 | `fec16_compact`, run 48 |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| Clock period, func | per level | 941 ps | 941 ps | 941 ps | 941 ps | 833 ps | 941 ps |
| Setup, func, SS, 5% OCV | >= 0 | +29.3 ps | +29.4 ps | +33.8 ps | +33.8 ps | +20.0 ps | +31.0 ps |
| Hold, func and shift, FF | >= 0 | +3.7 ps | +3.7 ps | +4.0 ps | +4.0 ps | +2.4 ps | +3.8 ps |
| Port registers from the mean clock arrival | 5% of the period | 16 ps | 20 ps | 11 ps | 11 ps | 12 ps | 10 ps |
| Cycles a map | 3,600 at 16 lanes | 4,369 at 12 lanes | 4,369 at 12 lanes | 3,264 | 3,264 | 3,264 | 3,264 |
| Shot rate in a burst | 99 per 100 cycles | 100 | 100 | 100 | 100 | 100 | 100 |
| Bounding box | per level, 38,070 um2 for `fec16_compact` | 43,126 um2 | 43,126 um2 | 44,790 um2 | 44,790 um2 | 44,790 um2 | 38,065 um2 |
| Utilization over the L, placed (own) | 52% to 56%, 62% to 68% for `fec16_compact` | 55.3% | not checked | 55.4% | not judged | 55.5% | 65.3% |
| SLVT share of cells (own) | 35% | 9.0% | 9.0% | 8.8% | 8.8% | 9.4% | 9.0% |
| Flops behind clock gates (own) | 90% | 99.8% | 99.8% | 99.8% | 99.8% | 99.8% | 99.8% |
| Full load, TT, standard cells (own) | | 31.42 mW | 31.42 mW | 35.35 mW | 35.35 mW | 40.09 mW | 35.57 mW |
| Partial load, share of full (own) | 40% | 35.9% | 33.8% | 27.0% | 27.0% | 27.1% | 26.9% |
| Idle, share of full (own) | 15% | 2.3% | 2.3% | 2.1% | 2.1% | 2.1% | 2.1% |
| Static IR drop, VDD | 3% | 1.09% | 1.09% | 1.11% | 1.11% | 1.22% | 1.37% |
| Hold buffers, of them at SRAM inputs (own) | | 746, 310 | 814, 310 | 1,181, 244 | 1,181, 244 | 1,492, 437 | 524, 12 |
| DRC and router markers | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 98.2% | 99.8%, 98.0% | 99.8%, 98.0% | 99.8%, 98.0% | 99.8%, 98.0% |
| Control mutants caught, main bench and gate check bench | 70% | 95% | 95% | 90% | 90% | 90% | 90% |
| Control mutants caught, main bench alone (binds at a release) | 70% | 90% | 90% | 85% | 85% | 85% | 85% |

The two mutant rows count different benches. Sign-off's figure counts a
mutant as caught when either the main testbench or the second bench with
the clock gate checks catches it. Under the release bars only the main
testbench counts, and sign-off prints that figure as a note. Control
mutant 102 (a reset value of the sequencer's centre tap flags) survives
both benches at every level, and 109 (a restore in the window's slot
rings) at the 16-lane levels. The gate check bench alone catches one more
(110 at `fec`, 111 at the others). At `fec` the sign-off command sets 102
aside in some runs and samples it in others, so `fec` reads 100% or 95%
with both benches (95% in this run). Both survivors are proved
unobservable at the boundaries of the units that they change
([mutant proofs](tests/mutants/README.md)), but sign-off counts them as
survivors. Utilization over the L is the floorplan check's figure on the
placed layout. ECO 1's own checks have no floorplan check, and ECO 2's
judges only its spares, since both change a routed layout.

## What is closed and what is open

Closed in release 1.5 (earlier releases' lists stand in their notes):

- All six levels signed off from an empty build folder with their own
  checks and views, and the five earlier layouts kept their checksums.
- The compact derivative `fec16_compact` meets 941 ps in a bounding box of
  38,065 um2, 15% under `fec16`'s, with the derivative's pin sides and
  order, macro arrangement, grid and spares. Its floorplan check holds the
  area limit, the proportions, its utilization band and the derivative's
  pin order, and was seen to fail on bad inputs.
- The SRAM hold buffers were traced to the SRAMs taking their clock a few
  ps after their write flops. The compact level hangs each SRAM's clock
  buffer two tree buffers higher, which took its SRAM hold buffers from
  288 to 12 ([Hold at the SRAM inputs](runs/022-sram-hold.rst)).

Open:

- ECO 1 misses its own partial-load goal of 33% by 0.8 points
  (`eco1_partial_share` in `tb/pending`). The limit of 40% holds.
- The SRAMs have typical timing views only, so figures through them are
  estimates.
- Mutants 102 and 109 still count as survivors in sign-off.
- The earlier levels keep the tree builder's SRAM clocking, though a
  scratch copy of `fec16` with the lift had 242 fewer SRAM hold buffers,
  because their layouts are signed off.
- The spares hold no flops or clock gates, and the grade has 21 endpoints
  within 40 ps at SS, so a metal-only fix there may need base layers.
- The grade and the compact derivative send the same status packets as
  `fec16`, so software cannot tell them apart until their first
  metal-only change.
- Gate-level simulation with delays and ATPG have not been run, no chip
  placer has been tried with the OVERLAP outline, `fec_shift.sdc` holds
  `scan_en` at the scan flops rather than at its port, and the mutant
  proofs' bad inputs are not part of the release run.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs the reference model's tests, the unit benches, the function checks
of every level, the flow of `fec`, `fec16`, `fec16_1g2` and `fec16_compact`
through detailed placement with equivalence and the floorplan and scan
checks, ECO 2's stage on the placed derivative, the scan shift and
four-state runs of `fec`, and early sign-off on every level, three jobs at
a time. It took 10 minutes 52 seconds on 15 cores on a clean clone of
commit b544713 with nothing else running (11 minutes 5 seconds on commit
5805823, with the same code and CI targets).

`make signoff` builds all six levels from a clean checkout to GDS and
views, runs the whole sign-off of each with its own checks, and runs the
mutant proofs. `make help` lists the other targets. Stages depend on the
content of their sources, so a kept build folder redoes only what changed.

The project needs the installed sign-off command `signoff`, which judges
each level against the specification's limits in
`signoff/<level>.limits.toml`. Only SIGNOFF PASS counts as signed off.
[Tools](tools/README.rst) names the other tools and the one that runs each
step. The ASAP7 kit is read under `$FLOW_HOME/platforms/asap7`.
