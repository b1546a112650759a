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
the short-range correction block. Its derivative `fec16` is the same block
at 16 lanes in an outline of its own, which meets one map every 3,600
cycles as measured. Since release 1.3 the derivative carries spare cells
in its base layers for changes in metal alone, and `fec16_eco2` is the
derivative after the first of them, ECO 2, which puts the layout revision
into the status packets.

![Routed block](doc/layout.png)

The picture shows the routed block of release 1.1 (made by `make doc/layout.png`): the four
tile-store SRAMs against the top edge, the map SRAMs and the shot-queue
register file at the inner corner, the row-pass SRAM against the right edge,
and the notch at the upper right.

![Routed derivative](doc/fec16_layout.png)

The derivative `fec16` (made by `make doc/fec16_layout.png`) has the same
floorplan in a bounding box of 259.20 x 172.80 um.

![Spare clusters of the derivative](doc/fec16_spares.png)

Its 65 spare clusters (made by `make doc/fec16_spares.png`) lie on a grid
over the L, and those whose grid point fell on an SRAM moved into the
tile store's channels and beside the SRAMs.

## Release 1.3

Release 1.3 is release 1.2 with spare cells in the derivative and the
derivative's first metal-only change. Releases 1.0.1 and 1.1 of the block
are unchanged, with the checksums of release 1.2, and hold no spares.

- `fec16` now carries 65 clusters of 11 spare gates (inverters, a buffer,
  NAND2, NOR2, AOI22, OAI22, AO22 as a mux, XOR2) and a TIELO and TIEHI
  each, 715 gates and 130 ties, 1.17% of its standard cells, placed by a
  stage of their own between the power grid and global placement
  (`flow/spares.tcl`, settings in `flow/levels/fec16.tcl`). Every row
  point lies within 23.9 um of each function. Since every stage after the
  spares ran anew, release 1.2's layout of `fec16` (no spares) is
  superseded and can be rebuilt only from its commit 074aabf
  (`runs/016-fec16-spares.rst`).
- ECO 2 puts the layout revision 1 into status bits 63:56 (0 in every
  other layout). It is an RTL and bench patch in `eco/eco2/` and a stage on
  the derivative's routed database (`flow/eco2.tcl`) that takes bit 56 of
  the four status FIFO entries off their own tie-low cells and onto the
  spare `spare_07_tiehi`, with no cell added, moved, removed or resized,
  fill included. Its sign-off (`signoff/fec16_eco2.toml`) keeps the base
  layers, ports, pins, pin order, outline, clock tree and M1 frozen but for
  the V1 vias at the five touched nets' pins (`runs/017-eco2-revision.rst`).
- The plan (specification, Spare cells and metal-only changes) was reviewed
  with only the requirements, the plan and the interface (design review R27
  to R35).
- Control mutants 102 (the reset value of the sequencer's centre tap
  flags) and 109 (the restore of cell 31 of slot 0's left ring), which
  survived in more than one release, are proved unobservable at the
  boundaries of the units that they change, 102 at 12 and 16 lanes
  (release 1.0.1, ECO 1, `fec16`, `fec16_eco2`) and 109 at 16 lanes, with
  sby (smtbmc, k-induction) in `tests/mutants/` (`make mutant-proofs`,
  13 checks in 14.5 minutes). At 12 lanes 109 is visible, and the locked
  testbench catches it. Each check refuses an input it must refuse
  (`make mutant-proofs-bad`, 5 of 5).

Every figure below comes from the release run of commit 21df15e,
rebuilt from an empty build folder with `make signoff` in 104.8
minutes, in which the four whole sign-off runs, of release 1.0.1, ECO 1,
`fec16` and `fec16_eco2`, ended in SIGNOFF PASS, and every one of the
project's own checks passed, with ECO 1's partial-load goal listed as open
in `tb/pending` (`runs/018-release-1.3.rst`). The layouts of releases
1.0.1 and 1.1 kept their checksums. A first release run of commit 7ef0301
failed only ECO 2's sign-off, which found no patched RTL or synthesized
netlist, since make did not build them with ECO 2's layout; commit 21df15e
fixed that. The release notes
(`doc/release_notes_1.3.rst`) list the hand-off set, and the integration
notes (`doc/integration.rst`) say where the spares are and how to use them.

| Target | Limit | Release 1.0.1 | Release 1.1 | fec16 | fec16_eco2 | Source |
|---|---|---|---|---|---|---|
| Setup, func, SS (0.63 V, 100 C), 5% OCV | slack >= 0 | +29.3 ps | +29.4 ps | +33.8 ps | +33.8 ps | sign-off |
| Hold, func and shift, FF | slack >= 0 | +3.7 ps | +3.7 ps | +4.0 ps | +4.0 ps | sign-off |
| Setup, shift (10 ns), SS | slack >= 0 | +5,570 ps | +5,566 ps | +5,566 ps | +5,566 ps | sign-off |
| Port registers from the mean clock arrival | 5% of the period | 16 ps | 20 ps | 11 ps | 11 ps | sign-off |
| Clock-pin slew at TT | 60 ps | 42 ps | 42 ps | 42 ps | 42 ps | sign-off |
| Map rate | 3,600 cycles at 16 lanes | 3,277 scaled (4,369 at 12 lanes) | 3,277 scaled | 3,264 at 16 lanes | 3,264 at 16 lanes | bench, workload run |
| Shot rate in a burst | 99 per 100 cycles | 100 | 100 | 100 | 100 | bench, burst run |
| Outline, bounding box | fixed per level | 43,126 um2 | 43,126 um2 | 44,790 um2 | 44,790 um2 | sign-off |
| Cells after synthesis | | 50,449 | 50,460 | 55,011 | 55,011 | synthesis |
| Spare gates and ties | 1% of cells (fec16) | none | none | 715 and 130 | 715 and 130, one TIEHI used | floorplan check |
| Status bits 63:56 (layout revision) | | 0 | 0 | 0 | 1 | bench |
| Base layers, pins, outline, clock tree against fec16 | unchanged | | | | 0 changes | sign-off, frozen |
| SLVT share of cells | 35% | 9.0% | 9.0% | 8.8% | 8.8% | own check |
| Flops behind clock gates | 90% | 99.8% | 99.8% | 99.8% | 99.8% | own check |
| Idle power, share of full load (TT) | 15% | 2.3% | 2.3% | 2.1% | 2.1% | own check |
| Partial-load power, share of full load (TT) | 40% | 35.9% | 33.8% | 27.0% | 27.0% | own check |
| Partial-load goal of ECO 1 | 33% | | 33.8%, missed | | | own check |
| Power of ECO 2 | no more than fec16 | | | | equal on all three runs | own check |
| Static IR drop per rail | 3% | 1.09% VDD, 0.93% VSS | 1.09% VDD, 0.93% VSS | 1.11% VDD, 0.92% VSS | 1.11% VDD, 0.92% VSS | sign-off |
| DRC and router markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off |
| Coverage, lines and branches | 90% | 100% and 100% | 100% and 98.2% | 99.8% and 98.0% | 99.8% and 98.0% | sign-off |
| Mutants caught, all and control logic | 85% and 70% | 100% and 100% | 100% and 95% | 100% and 90% | 100% and 90% | sign-off |
| Hold buffers | | 746 | 814 | 1,181 | 1,181 | own report |

Power at TT for the three workloads, from the own power check with each
sign-off run's extracted TT parasitics (standard cells, with the clock tree
and leakage):

| Workload | Release 1.0.1 | Release 1.1 | fec16 | fec16_eco2 |
|---|---|---|---|---|
| Full load (workload run) | 31.42 mW | 31.42 mW | 35.35 mW | 35.35 mW |
| Partial load | 11.28 mW, 35.9% | 10.62 mW, 33.8% | 9.56 mW, 27.0% | 9.56 mW, 27.0% |
| Idle | 0.716 mW, 2.3% | 0.716 mW, 2.3% | 0.749 mW, 2.1% | 0.749 mW, 2.1% |

## Release 1.2

Release 1.2 is release 1.1, unchanged, together with the derivative
`fec16` without spares: the frozen RTL with ECO 1's patch and a patch that
sets `LANES` to 16 and names the top `fec16` (`fec16/`), laid out with the
block's stage scripts and its own level settings, in an outline fixed at
259.20 x 172.80 um (44,789.8 um2) in commit e1d07dd. It was rebuilt on
commit 074aabf from an empty build folder in 104.7 minutes, with SIGNOFF
PASS for release 1.0.1, ECO 1 and `fec16` (`runs/015-release-1.2.rst`,
`doc/release_notes_1.2.rst`). Its `fec16` took 26.9 ps of setup slack,
60,828 cells and 35.40, 9.56 and 0.776 mW on the three workloads.

## Release 1.1

Release 1.1 is release 1.0.1 with ECO 1. Release 1.0.1 is release 1.0 with
the router's own commands moved out of the layout scripts into hook procs
in `tools/`; its layout is byte for byte that of release 1.0
(`runs/011-release-1.0.1.rst`). ECO 1 adds 24 clock gates below the dose
unit's gate, which open only when their stage takes a shot. It is a patch
to the frozen RTL (`eco/`) and a script on the routed database of release
1.0.1 (`flow/eco1.tcl`), with its own sign-off configuration
(`signoff/fec_eco1.toml`), so that `make` still rebuilds release 1.0.1 as
it was (`runs/012-eco1-stage-gates.rst`).

Release 1.1 was rebuilt on commit dd13847 from an empty build folder with
`make signoff`, in which both whole
sign-off runs, of release 1.0.1 and of ECO 1, ended in SIGNOFF PASS with
every figure matching `runs/signoff.csv`, and every one of the project's
own checks passed, with ECO 1's partial-load goal listed as open in
`tb/pending` (`runs/013-release-1.1.rst`). The release notes
(`doc/release_notes_1.1.rst`) list the hand-off set, and the integration
notes (`doc/integration.rst`) say what changed for the chip.

## What is closed and what is open

The RTL is frozen, and so is the outline: a bounding box of 254.34 x
169.56 um (43,125.9 um2) with a notch of 101.74 x 76.41 um, an L-shaped core
of 34,441.3 um2 (commit ae08f93). An RTL change now comes as a patch in
`eco/`, which make applies to a copy. The derivative's outline is fixed at
259.20 x 172.80 um (44,789.8 um2) with a notch of 103.68 x 77.76 um and an
L-shaped core of 35,799.1 um2 (commit e1d07dd).

Closed in release 1.3:

- The derivative with spares: 65 clusters, 715 spare gates and 130 ties
  (1.17% of its standard cells), every row point within 23.9 um of each
  function, tied low, fixed, dont-touch and off the scan nets, as its
  floorplan check shows, and its whole sign-off (SIGNOFF PASS) and own
  checks on the new layout, with its rows in `runs/signoff.csv` renewed.
- ECO 2 in metal alone: SIGNOFF PASS with the frozen check against the
  derivative's final layout (base layers, ports, pins, pin order, outline,
  clock tree, and M1 but for the pin vias of the five touched nets), its
  own checks (scan shift, four-state run, cell shares, power of the three
  workloads equal to the derivative's, the spares after the change, hold
  buffers and clock latency, equivalence of its final netlist with its
  patched RTL), and a LEF equal to the derivative's.
- The plan of the spares and of ECO 2 was reviewed with only the
  requirements and the plan, and each fault has a fix or a reason and a
  covering check or run (design review R27 to R35).

Closed in release 1.2:

- The derivative `fec16`: its whole sign-off (SIGNOFF PASS) with 3,264
  cycles a map at 16 lanes, setup and hold in both modes at SS and FF,
  and every other check of the block's configuration, and its own checks
  (scan shift through all 12 chains, four-state run, cell shares, power of
  the three workloads, floorplan and scan check, hold buffers and clock
  latency, equivalence of its final netlist with the patched RTL).
- The derivative's plan was reviewed with only the requirements and the
  plan, and each of its faults has a fix or a reason and a covering check
  (design review R19 to R26).
- The derivative's hand-off views come from its database, with its own L
  outline in its LEF, and read back with no fault.
- `tools/` holds only the make includes, the synthesis script, the hooks,
  the log excerpts and its README.

Closed in release 1.1:

- Both whole sign-off runs (SIGNOFF PASS), release 1.0.1 and ECO 1, with
  function, coverage and mutants, equivalence, setup and hold in both modes
  at SS and FF, clock, port, slew and capacitance checks, placement,
  routing, DRC, LVS, grid and IR drop, and for ECO 1 the frozen check of
  ports, pins, pin order, outline, placement and clock tree.
- The layout scripts keep to OpenROAD's commands. The router's own steps are
  hook procs in `tools/router_steps.tcl`; an inventory of the layout scripts
  on commit 24ff0e7 found them nowhere else (kept as a record in
  `tools/README.rst`; tests of the build scripts are out of scope).
- ECO 1 cuts partial load from 35.9% to 33.8% of full load, with full load
  and idle not higher. The ECO's netlist is proved equal to the patched RTL,
  the locked testbench passes on it unchanged, and the patched clock gate
  checks hold every new gate to its bounds (design review R14 to R18).
- ECO 1's hand-off views come from its database, and its LEF equals release
  1.0.1's.
- Everything closed in release 1.0 holds (`doc/release_notes.rst`).

Open:

- ECO 1 misses its own partial-load goal of 33% by 0.8 points. The unit
  tree rebuilt below the dose unit's gate still spans the unit for the 45
  flops that must see every cycle, and that costs more than the estimate
  allowed (specification, Estimate and result). The miss stands in
  `tb/pending` as `eco1_partial_share`, and the limit of 40% holds.
- The SRAMs have a typical timing view only, so paths through them and their
  power are estimates.
- At 12 lanes the block takes 4,369 cycles a map, which meets the goal
  scaled to 16 lanes but not 3,600 cycles in absolute terms. The
  derivative `fec16` meets 3,600 cycles as measured (3,264).
- The mutant proofs work at unit boundaries: the step from the units to
  the ports rests on the convolver's wiring, the units' gated clocks are
  taken as one clock, both copies start equal at the first edge that
  samples reset (for 109 the at most two edges before it are not
  covered), and the mutant patches follow the sign-off's mutated netlist
  but were not checked against it by a tool (`tests/mutants/README.md`). Sign-off still counts both
  as survivors (90% of control mutants caught in `fec16` and `fec16_eco2`,
  above the 70% bar), and the proofs do not run in `make signoff` or CI.
- The derivative's spares hold no flops or clock gates, so a metal-only
  change cannot add a register (specification, Known limits).
- ECO 2's sign-off counts one cell added and four removed: sign-off counts
  cells by their use, so the spare TIEHI that came into use and the four
  tie cells left without loads count, although none moved, was resized or
  left the layout (base layers unchanged).
- Not run on the derivative, as on the block: gate-level simulation with
  delays, and ATPG.
- No chip placer has been tried with the OVERLAP outline (`doc/integration.rst`,
  Known limits).
- `fec_shift.sdc` holds `scan_en` at the scan flops, not at its port, since
  OpenSTA passes no clock edge through a clock gate held open by its test
  enable. A chip that holds `scan_en` at its own port leaves the block's
  gated registers untimed in its flat shift timing.
- The clock gate checks run in a second bench, which the sign-off command
  counts in a normal run but not under `--release`. There the main bench
  alone catches 93.3% of all mutants and 95% of those in control logic in
  release 1.0.1, and 90% and 90% in ECO 1's own draw, still above the bars.
  With both benches, control mutant 102 (a reset value of
  `u_conv.u_sequencer.centre_tap_q`) survives in ECO 1, `fec16` and
  `fec16_eco2` in the release 1.3 run, and the command set it aside for
  release 1.0.1, as it does for a change that shows only in scan mode or
  at a RAM's idle pins. The proof above shows that no port can see it.
- In ECO 1, eight branches behind the new gates cannot be reached (the
  registers' own enables are always high when their gate lets a clock
  through), so branch coverage is 98.2%.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's
tests, the convolver bench at 12, 16 and 18 lanes, the dose unit bench, the
sign-off function checks (bench, coverage, mutants), the function checks of
ECO 1's configuration on the patched RTL (lock, design, bench), synthesis and the
layout flow through detailed placement, the equivalence of the placed
netlist with the RTL, early sign-off on the placed DEF, the floorplan and
scan check, and the scan shift and four-state simulations of the placed
netlist. For the derivative `fec16` it runs the function checks of its
configuration on its patched RTL (lock, design, bench), its synthesis and
flow through detailed placement, the equivalence of its placed netlist with
its patched RTL, early sign-off on its placed DEF and its floorplan and scan
check. For ECO 2 it runs the function checks of its configuration (lock,
design, bench), its stage on the placed derivative without routing, and
the equivalence of that netlist with ECO 2's patched RTL. It took 13 minutes
32 seconds on 15 cores, run by `.ci/run` with an empty HOME on a clean
clone of commit 21df15e, while the release run built its layouts on the
same machine, and 15 minutes 13 seconds on a clean clone of commit
1b1ebfb with nothing else running (12 minutes 0 seconds on commit 705a078
for release 1.2).

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, release 1.0.1, then ECO 1 on its routed database, then the
derivative `fec16` with its spares, then ECO 2 on the derivative's routed
database, and for each runs the whole sign-off and then the project's own
checks (scan shift and four-state runs on the final netlist, cell shares,
power on three workloads, the hold-buffer and clock latency reports, for
release 1.0.1 and `fec16` the floorplan and scan check, for ECO 1 its power
targets against release 1.0.1, for ECO 2 its power against `fec16` and the
spares after the change, and for ECO 1, `fec16` and ECO 2 the equivalence
of the final netlist with the patched RTL). Each level's own checks run
beside the next level's sign-off. Synthesis and each layout stage depend on the content of
their sources, not on their dates, so a new checkout over a kept build
folder redoes only the stages whose inputs changed. `make help` lists the
other targets.

The project needs the installed sign-off command `signoff`, which judges
the design against the limits in `signoff/fec.limits.toml`,
`signoff/fec_eco1.limits.toml`, `signoff/fec16.limits.toml` and
`signoff/fec16_eco2.limits.toml`, and the tools
named in `tools/README.rst`, which also says which tool runs each step.
OpenROAD, OpenSTA, KLayout and Verilator are used as installed, and the ASAP7
kit is read where it lies under `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, top `fec` (frozen) |
| `eco/` | ECO 1's patches to the RTL and the clock gate checks, and its register name map; ECO 2's revision patches and design description in `eco/eco2/` |
| `fec16/` | The derivative's patches (16 lanes, top `fec16`, its testbench copy) and its design description |
| `macros/` | Behavioural models of the three SRAM macros |
| `tb/` | Self-checking testbench, twelve runs, and its clock gate checks |
| `model/` | Bit-exact reference model and the case generator |
| `tests/` | Generated cases, unit benches, scan and four-state benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Layout stages, one script each, from floorplan to GDS, the spare stage, the ECO 1 and ECO 2 stages, and each derivative's settings in `flow/levels/` |
| `scripts/` | Floorplan check, power and cell-share checks, feed points, cell counts, the kit's cell models, the constraint check and the equivalence job's netlist helpers |
| `signoff/` | Sign-off configuration, the specification's limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and records of the runs that decided something |
| `tools/` | Make includes, synthesis script, the router's hook procs, log excerpts and the tools README |
