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

The picture shows the routed block (made by `make doc/layout.png`): the four
tile-store SRAMs against the top edge, the map SRAMs and the shot-queue
register file at the inner corner, the row-pass SRAM against the right edge,
and the notch at the upper right.

## Targets and results

The block is signed off: the whole sign-off run on commit 178569e, rebuilt
from an empty build folder with the hand-off views, ended in SIGNOFF PASS
(run record `runs/007-signoff-with-views.rst`, figures in
`runs/signoff.csv`), as did run 5 on commit 2c45bf5 with the same netlist. All figures
below come from that run and from the project's own checks on its final
netlist, unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS (0.63 V, 100 C), 5% OCV | slack >= 0 | +29.0 ps | sign-off |
| Hold, func and shift, FF | slack >= 0 | +3.8 ps | sign-off |
| Setup, shift (10 ns), SS | slack >= 0 | +5,552 ps | sign-off |
| Port registers from the mean clock arrival | 5% of the period | 16 ps | sign-off |
| Clock-pin slew at TT | 60 ps | 42 ps | sign-off |
| Map rate, scaled to 16 lanes | 3,600 cycles | 3,277 (4,369 at 12 lanes) | bench, workload run |
| Shot rate in a burst | 99 per 100 cycles | 100 | bench, burst run |
| SLVT share of cells | 35% | 3.2% | own check, final netlist |
| Flops behind clock gates | 90% | 99.8% | own check, final netlist |
| Idle power, share of full load (TT) | 15% | 2.1% | own check, extracted parasitics |
| Partial-load power, share of full load (TT) | 40% | 35.6% | own check, extracted parasitics |
| Static IR drop per rail | 3% | 1.09% VDD, 0.93% VSS | sign-off |
| Synthesized cells | about 50,000 | 50,449 | synthesis, commit 472fe64 |
| Utilization over the L at first placement | 54% | 54.0% sizing, 55.3% placed | floorplan check |
| DRC and router markers | 0 | 0 and 0 | sign-off |
| Coverage, lines and branches | 90% | 100% and 100% | sign-off |
| Mutants caught | 85% and 70% | 93.3% and 90% | sign-off |

Power of the workload run at TT is 65.2 mW with the SRAMs (sign-off), of
which 31.3 mW are standard cells (own check). The SRAMs have only a typical
timing view, so every figure on a path through them, and their power, is an
estimate.

## What is closed and what is open

The RTL is frozen, and so is the outline: a bounding box of 254.34 x
169.56 um (43,125.9 um2) with a notch of 101.74 x 76.41 um, an L-shaped core
of 34,441.3 um2 (commit ae08f93). After the freeze the outline never grows,
and an RTL change needs a reason from a report, a review or a failing test.

Closed: the whole sign-off (SIGNOFF PASS), with function, coverage and
mutants, equivalence of the synthesized, placed and final netlists with the
RTL, setup and hold in both modes at SS and FF, clock, port, slew and
capacitance checks, placement, routing, DRC, LVS, grid and IR drop, and
every project target above.

Open:

- The hand-off views (`make views`: netlist, LEF, Liberty at SS and FF,
  SPEF, stand-alone SDC per mode) are built and read back, but the LEF's
  SIZE is the bounding box, since the kit's technology LEF has no OVERLAP
  layer, and the shift SDC's reference register sits behind a clock gate,
  which OpenSTA cannot time through with the test enable held at 1
  (`doc/integration.rst`).
- The scan chains are stitched by location before the clock tree, so 2,548 of
  the 3,743 hold buffers sit on scan inputs. A restitch after the tree saved
  2,269 of them but failed sign-off's structure, electrical and equivalence
  checks, and was taken out (`runs/006-scan-restitch.rst`).
- Partial-load power has 4.4 points of margin, because the dose unit's
  clock gate stays open through the whole partial run.
- Three mutants survive (24, 28 and 110) that only keep a clock gate open or
  change a reset value that no port can show, and a fourth (102) is set
  aside by the sign-off command's rule (`runs/003-mutants-and-gate-level.rst`).
- The SRAMs have a typical timing view only, so paths through them and their
  power are estimates.
- At 12 lanes a map takes 4,369 cycles, which meets the goal scaled to 16
  lanes but not 3,600 cycles in absolute terms. The specification accepts 12
  to 18 lanes.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's tests, the convolver bench at 12, 16 and 18
lanes, the dose unit bench, the sign-off function checks (bench, coverage,
mutants), synthesis and the layout flow through detailed placement, the
equivalence of the placed netlist with the RTL, early sign-off on the placed
DEF, the floorplan and scan check, and the scan shift and four-state
simulations of the placed netlist. It takes about 12 minutes on 15 cores.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks (scan shift and four-state
runs on the final netlist, cell shares, power on three workloads, floorplan
check). `make help` lists the other targets.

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
| `tb/` | Self-checking testbench, eleven runs |
| `model/` | Bit-exact reference model and the case generator |
| `tests/` | Generated cases, unit benches, scan and four-state benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout stages, one script each, from floorplan to GDS |
| `scripts/` | Floorplan check, power and cell-share checks, feed points |
| `signoff/` | Sign-off configuration, the specification's limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records of the runs that decided something |
| `tools/` | Tool-specific scripts and make rules |
