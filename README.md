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

![Routed block](doc/layout.png)

The picture is the routed block of release 1.1 (`make doc/layout.png`). The
release notes of [1.0](doc/release_notes.rst), [1.1](doc/release_notes_1.1.rst),
[1.2](doc/release_notes_1.2.rst), [1.3](doc/release_notes_1.3.rst) and
[1.4](doc/release_notes_1.4.rst) hold the history and pictures, and the
[integration notes](doc/integration.rst) tell how a chip uses each level.

## Results

Every figure comes from the release 1.4 run of commit 3dc4fea, in which
`make signoff` rebuilt all five levels from an empty build folder
([Release 1.4 sign-off](runs/021-release-1.4.rst)). Each column is one
sign-off run of the [run table](runs/runs.rst), and rows marked "own" come
from the project's own checks on the same build.

| Target | Limit | `fec`, run 35 | `fec_eco1`, run 36 | `fec16`, run 37 | `fec16_eco2`, run 38 | `fec16_1g2`, run 39 |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| Clock period, func | per level | 941 ps | 941 ps | 941 ps | 941 ps | 833 ps |
| Setup, func, SS, 5% OCV | >= 0 | +29.3 ps | +29.4 ps | +33.8 ps | +33.8 ps | +20.0 ps |
| Hold, func and shift, FF | >= 0 | +3.7 ps | +3.7 ps | +4.0 ps | +4.0 ps | +2.4 ps |
| Port registers from the mean clock arrival | 5% of the period | 16 ps | 20 ps | 11 ps | 11 ps | 12 ps |
| Cycles a map | 3,600 at 16 lanes | 4,369 at 12 lanes | 4,369 at 12 lanes | 3,264 | 3,264 | 3,264 |
| Shot rate in a burst | 99 per 100 cycles | 100 | 100 | 100 | 100 | 100 |
| Bounding box | per level | 43,126 um2 | 43,126 um2 | 44,790 um2 | 44,790 um2 | 44,790 um2 |
| SLVT share of cells (own) | 35% | 9.0% | 9.0% | 8.8% | 8.8% | 9.4% |
| Flops behind clock gates (own) | 90% | 99.8% | 99.8% | 99.8% | 99.8% | 99.8% |
| Full load, TT, standard cells (own) | | 31.42 mW | 31.42 mW | 35.35 mW | 35.35 mW | 40.09 mW |
| Partial load, share of full (own) | 40% | 35.9% | 33.8% | 27.0% | 27.0% | 27.1% |
| Idle, share of full (own) | 15% | 2.3% | 2.3% | 2.1% | 2.1% | 2.1% |
| Static IR drop, VDD | 3% | 1.09% | 1.09% | 1.11% | 1.11% | 1.22% |
| DRC and router markers | 0 | 0 | 0 | 0 | 0 | 0 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 98.2% | 99.8%, 98.0% | 99.8%, 98.0% | 99.8%, 98.0% |
| Control mutants caught | 70% | 100%, 102 set aside | 95% | 90% | 90% | 90% |

Control mutants 102 (a reset value of the sequencer's centre tap flags)
and 109 (a restore in the window's slot rings) survive the benches. At
`fec` the sign-off command sets 102 aside in some runs and samples it in
others, so `fec` reads 100% (20 of 20) or 95% (19 of 20, as in run 22).
Both are proved unobservable at the boundaries of the units that they
change ([mutant proofs](tests/mutants/README.md)), but sign-off counts
them as survivors.

## What is closed and what is open

Closed in release 1.4 (earlier releases' lists stand in their notes):

- All five levels signed off from an empty build folder with their own
  checks and views in 134.6 minutes, and the four earlier layouts kept their
  checksums.
- The grade `fec16_1g2` met 833 ps with the derivative's RTL unchanged, in
  the derivative's outline, pins, macro places and spares, with views that
  name the cell `fec16_1g2`.
- The mutant proofs run on z3 and in `make signoff`, and CI runs early
  sign-off on every level.

Open:

- ECO 1 misses its own partial-load goal of 33% by 0.8 points
  (`eco1_partial_share` in `tb/pending`). The limit of 40% holds.
- The SRAMs have typical timing views only, so figures through them are
  estimates.
- Mutants 102 and 109 still count as survivors in sign-off.
- The spares hold no flops or clock gates, and the grade has 21 endpoints
  within 40 ps at SS, so a metal-only fix there may need base layers.
- The grade sends the same status packets as `fec16`, so software cannot
  tell the two apart.
- Gate-level simulation with delays and ATPG have not been run, no chip
  placer has been tried with the OVERLAP outline, and `fec_shift.sdc`
  holds `scan_en` at the scan flops rather than at its port.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make ci

It runs the reference model's tests, the unit benches, the function checks
of every level, the flow of `fec`, `fec16` and `fec16_1g2` through detailed
placement with equivalence and the floorplan and scan checks, ECO 2's stage
on the placed derivative, the scan shift and four-state runs of `fec`, and
early sign-off on every level, three jobs at a time. It took 9 minutes
15 seconds on 15 cores on a clean clone of commit f0b4b3b with nothing else
running.

`make signoff` builds all five levels from a clean checkout to GDS and
views, runs the whole sign-off of each with its own checks, and runs the
mutant proofs. `make help` lists the other targets. Stages depend on the
content of their sources, so a kept build folder redoes only what changed.

The project needs the installed sign-off command `signoff`, which judges
each level against the specification's limits in
`signoff/<level>.limits.toml`. Only SIGNOFF PASS counts as signed off.
[Tools](tools/README.rst) names the other tools and the one that runs each
step. The ASAP7 kit is read under `$FLOW_HOME/platforms/asap7`.
