# FEC block

The FEC block is the fogging and long-range dose correction engine of a VSB
mask writer's data path. It takes density tiles and shots from the
short-range correction block, convolves each 64 x 64 density tile with a
symmetric 33-tap kernel in a row pass and a column pass, and rescales every
shot's dose to d(1 + theta) / (1 + theta E), where E is the exposure of the
shot's coarse cell. Corrected shots and status packets leave on a 64-bit
stream to the shot shaper. The block is hardened as one flat ASAP7 block at
1.0625 GHz (941 ps), with 12 multiply-accumulate lanes, about 50,000 cells
and eight SRAM macros, in an L-shaped outline whose upper-right notch holds
the short-range correction block.

![Routed block](doc/layout.png)

The picture shows the routed block of release 1.0 (made by `make doc/layout.png`): the four
tile-store SRAMs against the top edge, the map SRAMs and the shot-queue
register file at the inner corner, the row-pass SRAM against the right edge,
and the notch at the upper right.

## Release 1.0

This is release 1.0 of the block. Every figure below comes from the release
run: commit eac4ac1, rebuilt from an empty build folder with `make signoff
SIGNOFF_FLAGS=--record`, whose whole sign-off ended in SIGNOFF PASS (run
record `runs/010-release-1.0.rst`, figures in `runs/signoff.csv`), and from
the project's own checks on its final netlist, which all passed. The release
notes (`doc/release_notes.rst`) list the hand-off set, and the integration
notes (`doc/integration.rst`) tell the chip team how to use it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func, SS (0.63 V, 100 C), 5% OCV | slack >= 0 | +29.3 ps | sign-off |
| Hold, func and shift, FF | slack >= 0 | +3.7 ps | sign-off |
| Setup, shift (10 ns), SS | slack >= 0 | +5,570 ps | sign-off |
| Port registers from the mean clock arrival | 5% of the period | 16 ps | sign-off |
| Clock-pin slew at TT | 60 ps | 42 ps | sign-off |
| Map rate, scaled to 16 lanes | 3,600 cycles | 3,277 (4,369 at 12 lanes) | bench, workload run |
| Shot rate in a burst | 99 per 100 cycles | 100 | bench, burst run |
| Outline, bounding box | 43,126 um2 | 43,126 um2 | sign-off |
| SLVT share of cells | 35% | 9.0% | own check |
| Flops behind clock gates | 90% | 99.8% | own check |
| Idle power, share of full load (TT) | 15% | 2.3% | own check |
| Partial-load power, share of full load (TT) | 40% | 35.9% | own check |
| Static IR drop per rail | 3% | 1.09% VDD, 0.93% VSS | sign-off |
| DRC and router markers | 0 | 0 and 0 | sign-off |
| Coverage, lines and branches | 90% | 100% and 100% | sign-off |
| Mutants caught, all and control logic | 85% and 70% | 100% and 100% (93.3% and 95% by the main bench alone) | sign-off |

Power at TT for the three workloads, from the own power check with the
release run's extracted TT parasitics (standard cells; the clock tree and
leakage are part of it; the SRAMs from their typical views, an estimate):

| Workload | Standard cells | Of full load | Clock tree | Leakage | SRAMs (estimate) |
|---|---|---|---|---|---|
| Full load (workload run) | 31.42 mW | 100% | 11.87 mW | 0.164 mW | 25.89 mW |
| Partial load | 11.28 mW | 35.9% | 5.20 mW | 0.180 mW | 13.83 mW |
| Idle | 0.716 mW | 2.3% | 0.595 mW | 0.201 mW | 1.03 mW |

The clock tree reaches the port registers after a mean of 293 ps at SS and
187 ps at FF, with 28 ps of skew (sign-off). The routed block has 746 hold
buffers, 134 of them on scan inputs and 310 at SRAM inputs, and 55,886
standard cells without fill, decap and taps (own reports).

## What is closed and what is open

The RTL is frozen, and so is the outline: a bounding box of 254.34 x
169.56 um (43,125.9 um2) with a notch of 101.74 x 76.41 um, an L-shaped core
of 34,441.3 um2 (commit ae08f93). After the freeze the outline never grows,
and an RTL change needs a reason from a report, a review or a failing test.

Closed in release 1.0:

- The whole sign-off (SIGNOFF PASS), with function, coverage and mutants,
  equivalence, setup and hold in both modes at SS and FF, clock, port, slew
  and capacitance checks, placement, routing, DRC, LVS, grid and IR drop,
  and every project target above.
- The scan chains are stitched again in clock tree order after the tree,
  each `scan_out` with its port buffer. Hold buffers fell from 3,743 to 746,
  and from 2,603 to 134 on scan inputs, and the scan shift simulation passes
  through all 12 chains (`runs/009-scan-order-and-clock-tree.rst`).
- The scan_en buffer tree is kept out of repair by every stage after the
  stitch, and the floorplan and scan check holds the placed design to it.
- The clock tree is SLVT without the trunk buffer: the mean arrival at the
  port registers fell from 353 to 293 ps at SS, and `make layout-reports`
  shows where the insertion delay goes.
- The testbench checks every unit clock gate's enable after idle and after
  reset, which catches the three mutants that survived before
  (`runs/008-idle-gate-assertions.rst`), and a twelfth run shows that one
  record never raises two statuses (design review R13).
- The abstract describes the L as OVERLAP rectangles, with the layer in a
  technology supplement, and both stand-alone SDCs are timed in OpenSTA
  through every port. The read-back check holds both.

Open:

- The SRAMs have a typical timing view only, so paths through them and their
  power are estimates.
- At 12 lanes a map takes 4,369 cycles, which meets the goal scaled to 16
  lanes but not 3,600 cycles in absolute terms. The specification accepts 12
  to 18 lanes.
- No chip placer has been tried with the OVERLAP outline, and OpenROAD's
  placement check did not report a block placed inside the L. Until the
  chip's placer is known to honour it, the neighbour goes into the notch as
  a fixed instance (`doc/integration.rst`, Known limits).
- `fec_shift.sdc` holds `scan_en` at the scan flops, not at its port, since
  OpenSTA passes no clock edge through a clock gate held open by its test
  enable. A chip that holds `scan_en` at its own port leaves the block's
  gated registers untimed in its flat shift timing.
- The clock gate checks run in a second bench, which the sign-off command
  counts in a normal run but not under `--release`. Under `--release` the
  main bench alone catches 28 of 30 mutants and 19 of 20 in control logic,
  which still passes the bars (SIGNOFF PASS on commit 8613dbb, run 10),
  and mutants 24, 28 and 110 survive there.
- Partial-load power has 4.1 points of margin, because the dose unit's clock
  gate stays open through the whole partial run.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the command inventory of the layout scripts, the reference model's
tests, the convolver bench at 12, 16 and 18 lanes, the dose unit bench, the
sign-off function checks (bench, coverage, mutants), synthesis and the
layout flow through detailed placement, the equivalence of the placed
netlist with the RTL, early sign-off on the placed DEF, the floorplan and
scan check, and the scan shift and four-state simulations of the placed
netlist. It takes about 12 minutes on 15 cores.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and then the project's own checks
(scan shift and four-state runs on the final netlist, cell shares, power on
three workloads, the floorplan and scan check, and the hold-buffer and clock
latency reports). Synthesis and each layout stage depend on the content of
their sources, not on their dates, so a new checkout over a kept build
folder redoes only the stages whose inputs changed. `make help` lists the
other targets.

The project needs the installed sign-off command `signoff`, which judges
the design against the limits in `signoff/fec.limits.toml`, and the tools
named in `tools/README.rst`, which also says which tool runs each step.
OpenROAD, OpenSTA, KLayout and Verilator are used as installed, and the ASAP7
kit is read where it lies under `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, top `fec` |
| `macros/` | Behavioural models of the three SRAM macros |
| `tb/` | Self-checking testbench, twelve runs, and its clock gate checks |
| `model/` | Bit-exact reference model and the case generator |
| `tests/` | Generated cases, unit benches, scan and four-state benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout stages, one script each, from floorplan to GDS |
| `scripts/` | Floorplan check, power and cell-share checks, feed points |
| `signoff/` | Sign-off configuration, the specification's limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records of the runs that decided something |
| `tools/` | Tool-specific scripts and make rules |
