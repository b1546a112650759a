FEC block design review
=======================

The table keeps the result of the design review of the FEC block. Each row
is a fault that was shown in the plan with a concrete failing case, together
with its severity, the fix that the FEC block specification and interface
now carry, and the test or run that covers it. R1 to R10 were found before
design work started, and R11 and R12 were found later by reading the plan
again. R13 was raised by a second review of the plan after sign-off. Its
case does not fail on the design, so the row gives the reason and the run
that shows it. R14 to R18 come from the review of the plan for ECO 1, the
stage gates in the dose unit (FEC block specification, Stage gates in the
dose unit), which the reviewer worked through with only the requirements
and that plan. R19 to R26 come from the review of the plan for the
16-lane derivative ``fec16`` (FEC block specification, The 16-lane
derivative), worked through in the same way with only the requirements and
that plan. R27 to R35 come from the review of the plan for the derivative's
spare cells and ECO 2 (FEC block specification, Spare cells and metal-only
changes), worked through with only the requirements, the plan and the
interface. R36 to R42 come from the review of the plan for the 1.2 GHz
speed grade (FEC block specification, The 1.2 GHz speed grade), worked
through with only the requirements, the plan, the interface and the
grade's limits. R43 onwards come from the review of the plan for the
compact derivative (FEC block specification, The compact derivative),
worked through with only the requirements, the plan, the interface and
the level's limits.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile 0 is followed by a packet with kernel B and then tile 1. If B
       becomes active at the first beat of tile 1, map 0 still has about
       3,260 cycles of batches to run and is computed mostly with B. At full
       load the theta of group k is also overwritten while its shots are
       still in the dose pipeline.
     - Serious
     - At beat 0 of each tile the staged set is copied into that tile
       buffer's own copy. The convolver takes a working copy when the tile's
       row pass starts, theta is saved with the map, and each shot reads
       theta together with its exposure.
     - Config run, and the kernel changes of the workload run
   * - R2
     - An empty group 0 puts its group end at the queue head about 515
       cycles after tile 0 starts, while map 0 completes near cycle 3,800. If
       the group end frees map buffer 0 as it leaves the queue, map 0 marks
       the buffer full afterwards and nothing frees it again. Map 2 then
       waits forever, and ingress hangs once group 2 fills the queue.
     - Serious
     - A group end waits at the queue head until its map is complete, as a
       shot does, and frees the map buffer when it passes the exposure
       lookup.
     - Groups run
   * - R3
     - With batches back to back a lane's sum is final for one cycle only,
       because the next batch clears the accumulator. A single rounder that
       reads one lane a cycle finds the next batch's first product in lane 1.
       Stalling the lanes instead costs about 15 cycles a batch, or about
       6,100 cycles a map.
     - Serious
     - Each lane has a 36-bit result register, loaded at the end of a batch,
       and two rounders read two results a cycle during the next batch.
     - Workload run (bit-exact maps and ``map_cycles``), convolver test
   * - R4
     - At 18 lanes every batch spans two segments and the next batch needs a
       third, so a window of two segment slots waits 5 to 8 cycles at each
       load and a map takes about 3,900 cycles. At 12 lanes every fourth
       batch waits. A single rounder cannot take 18 results in 17 cycles.
     - Moderate
     - The window keeps three segment slots, and there are two rounders.
       Three slots were taken to remove every wait, which holds at 12 and
       16 lanes only. Above 16 lanes the window still waits when
       a batch ends exactly at a segment end and the next batch needs two
       new segments, 2 cycles in the row pass and 5 in the column pass.
       At 18 lanes that is 58 cycles a map (2,965 against 2,907 cycles of
       batches).
     - Convolver test at 12, 16 and 18 lanes, which prints the cycles per map
   * - R5
     - While ``out_ready`` is low, five packets with rejected kernels
       arrive. They take no queue entry, so ingress keeps taking them, and
       the fifth status finds the four-entry status FIFO full. The block
       cannot both drop no status and report a count of dropped ones.
     - Moderate
     - While the status FIFO is full, ingress holds any record that would
       raise a status. There is no overflow count.
     - Status run
   * - R6
     - ``core_rst_n`` is low for one cycle. The free-clock flops are reset,
       but a unit whose gate was closed gets its next edge only after the
       reset has ended, so a staged packet or queued shots survive and come
       out after the reset. If the enable flops reset to off, no reset length
       reaches those units.
     - Serious
     - Reset forces every unit gate enable on and enters every
       register-level enable. The minimum reset is 8 cycles, and both ports
       stay closed while any reset stage is active.
     - Reset run
   * - R7
     - Upstream drops one beat of tile k. A pure beat count closes tile k on
       beat 0 of tile k + 1, and every later tile is one beat off. Group k
       then waits for a map whose last beat is still behind it in the
       stream, so ingress hangs once 128 shots fill the queue. A reset of
       this block alone in mid-tile does the same.
     - Serious
     - A tile closes at ``in_last`` or at beat 511, whichever comes first,
       and a mismatch is a framing error, which is fatal (R12). After any
       reset upstream restarts at tile 0 and group 0.
     - Framing run
   * - R8
     - At H = 157 um the upper arm is 70.7 um tall, so an 84 um tile-store
       SRAM against the top edge reaches 13.4 um into the lane block. In the
       lower arm the row-pass SRAM fills 84 of 86.4 um, and the two 42 um
       map SRAMs stacked with a halo need 89 um.
     - Serious
     - The tile-store SRAMs stand against the top edge and reach 11 um below
       the notch line. The map SRAMs sit side by side, the row-pass SRAM
       stands upright in the lower-right corner, and the regions are derived
       again from these places.
     - Floorplan check (macro places, orientation, halos, pin edges) and the
       layout picture of the first placement
   * - R9
     - The outline was sized from synthesis before scan insertion. About
       12,500 flops swapped for scan flops add about 910 um2, so the first
       placement after scan starts at 57% instead of 54%, and the outline
       cannot grow.
     - Moderate
     - The outline is sized with every flop at scan-flop area and one hold
       buffer per SRAM input, which gives a core of about 32,000 um2 and H of
       about 162 um.
     - Floorplan check of utilization at the first placement after scan
       insertion
   * - R10
     - The SRAM views ask for 50 ps of hold on every input at every corner.
       With the 10% derate and 8 ps of uncertainty an input needs 58 to
       63 ps, while an LVT flop at FF gives about 44 ps, so all 982 SRAM
       inputs miss by 15 to 20 ps in both modes.
     - Moderate
     - One hold buffer per SRAM input is budgeted in the pin channels and
       counted in the outline.
     - Hold at FF in both modes in the sign-off timing
   * - R11
     - Under a rule that tile k + 2 waits for group k to end, tile k + 1's
       beats are spread among the shots of group k. A group of 3,000 shots
       drains only after map k is complete at cycle T, so the convolver has
       no complete tile for about 3,360 cycles, and map k + 1 completes after
       T + 6,600 against a target of 3,600 cycles. The map rate nearly
       halves.
     - Serious
     - Tile k + 2 may start once group k - 1 has ended, so it interleaves
       with group k and tile k + 1 is complete before map k. The existing
       tile and map buffers and the per-buffer configuration copies suffice,
       and every wait still depends only on earlier records.
     - Workload run, which interleaves tile k + 2 with group k and prints
       ``map_cycles``
   * - R12
     - Tile k arrives with one extra beat. If framing recovers by beat
       count, tile k closes at beat 511 with an error, and the stray beat
       closes a one-beat tile of its own at its ``in_last``. The block then
       counts one tile more than upstream, and every later shot group is
       corrected with the map of the tile before its own.
     - Serious
     - A framing error is fatal. The block sends its status and holds
       ``in_ready`` low until reset, while earlier groups still drain.
       Upstream then resets both blocks and restarts at tile 0.
     - Framing and status runs
   * - R13
     - ``out_ready`` is low, the status FIFO holds three of its four entries
       and a valid packet is staged. Beat 0 of the next tile arrives with
       ``in_last`` set. If that beat both applied the packet and closed the
       tile, it would raise an accepted status and a framing error status,
       and one of them would find the FIFO full and be lost.
     - None
     - No fix is needed. The packet's last beat raises the accepted status
       when the packet is checked, before any tile binds it, and a density
       beat with a framing error is taken as the error alone and not as a
       tile start. A record thus raises at most one status, and ingress
       holds it while the FIFO is full.
     - Fatal run, once with the FIFO full before the beat and once with one
       entry left for it, and the model's test of one status per record
   * - R14
     - The plan's estimate of partial load, 32.9% of full load, does not
       follow from its own figures. It divides by the release's full load,
       although the plan says that full load falls, and it charges the
       rebuilt tree only by its sink count, although the trunk from the unit
       gate out to the dose unit stays. Worked at full load with the same
       method, partial load comes to 33.1 to 33.4%.
     - Moderate
     - The ECO's own power check measures all three workloads on the ECO's
       layout and judges the share against the ECO's own full load. It
       measured 33.8%, so the goal of 33% is missed and listed, and the
       specification gives the cause with figures. The limit of 40% holds.
     - ECO power check (``make eco-own-checks``)
   * - R15
     - The 24 new gates have no idle or reset bounds. A stage gate left on
       ``advance`` alone opens in every cycle without a stall. No function
       or equivalence check sees that, since a wider enable loses no load.
     - Minor
     - Every new gate has N = 0 and R = 0, and the patched clock gate checks
       hold each gate to them and count its openings against the shots that
       pass it.
     - Second bench of the ECO's sign-off configuration
   * - R16
     - If the rebuilt tree clocks the flops left on the unit clock earlier
       than the register-level gates behind the new gates, the enable of such
       a gate changes inside its hold window. At about 20 ps a level the
       slack is -8 ps, and a gate that latches 0 drops a stage's load, which
       corrupts an isolated shot silently.
     - Minor
     - The tree builder builds the unit tree again and balances through the
       new gates. At SS the flops left on the unit clock arrive at a mean of
       325 ps and those behind the new gates at 335 ps. Sign-off times the
       clock gating checks in both modes at SS and FF.
     - Sign-off slack of the ECO, and the scan shift simulation on the ECO's
       netlist
   * - R17
     - The slot gate's enable comes from the queue pop decision, and the
       output and spare gates' enables from ``shot_ready`` of egress. Those
       launches do not move with the dose unit's tree, so the plan's claim
       of one or two gates after a unit-clock flop is wrong for them, and
       their slack is not stated.
     - Minor
     - The plan names the three paths, and the ECO stage reports their setup
       and hold slack.
     - ECO stage timing report (``eco1_timing.txt``) and sign-off slack
   * - R18
     - The script works on release 1.0.1, but the cause and the estimate use
       release 1.0's counts (85 buffers, 420 gates, 38 flops). If 1.0.1 had
       changed the dose unit's tree, both would be wrong.
     - Minor
     - Release 1.0.1's layout is byte for byte that of release 1.0. The ECO
       stage finds the tree by query from the unit gate, and the patch data
       script stops when a sink clocks registers of two gates or a register
       is missing from the layout.
     - Release 1.0.1 rebuild (checksums of ``final.def`` and ``final.v``)
       and the ECO stage's log
   * - R19
     - The derivative's notch is 103.68 x 77.76 um, the block's 101.74 x
       76.41 um. A neighbour drawn for the block leaves gaps of 1.94 um and
       1.35 um, the notch's vertical edge moves 2.92 um, and the 133 ingress
       pins no longer line up with the neighbour's. The 376 ps input delay
       assumes that the two blocks abut.
     - Moderate
     - None in the outline, which keeps the block's L proportions (notch
       0.4 W by 0.45 H) and pin edges by design. The neighbour beside a
       derivative takes the derivative's notch, and the integration notes
       give its notch, inner corner and pin places from its LEF.
     - Floorplan check of the derivative (outline and pin edges), and its
       LEF, read back and held to its DEF by the view check
   * - R20
     - The row-pass SRAM's height rule leaves out the core margin. In core
       coordinates the lower arm spans 1.08 to 93.96 um, and the plan's
       6 um of room shrinks to 3.88 um, or to less with the SRAM on the
       macro grid.
     - Minor
     - The plan states the rule in core coordinates, with the SRAM's bottom
       on the 2.16 um macro grid: 2.16 + 84 + 5 = 91.16 um against the core
       edge at 93.96 um, 2.80 um of room, and H of at least 167.7 um.
     - Macro stage and floorplan check (no cell in a halo, every macro
       inside the L)
   * - R21
     - The tile-store SRAMs flush with the core's top edge would reach
       7.32 um below the notch line, not 8.64 um, and the plan gives no
       reason for the other 1.32 um.
     - Minor
     - The plan says that every macro's y snaps to the 2.16 um grid where
       the M4 tracks meet its pins, which puts the pairs 1.32 um below the
       core's top edge.
     - Macro stage log and floorplan check (tile store on the top edge)
   * - R22
     - The 37.5 um beside the notch's vertical edge includes the last
       tile-store SRAM's 5 um halo, so only 32.5 um can hold ingress and
       configuration cells.
     - Minor
     - The plan gives 32.5 um (29.6 um in the block).
     - Placement of the derivative (no cell in a halo)
   * - R23
     - The plan's power reasoning takes the dose unit a third faster and the
       partial run's tiles 14,400 cycles apart without showing either. At
       16 lanes four map periods are 13,056 cycles, and a reading of the
       workload as groups that fill their map period gives 4.5% fewer shots
       a cycle, not a third more.
     - Minor
     - The plan derives both. The workload's groups of about 2,600 shots
       follow the map rate (2,600 + 516 < 3,264), so the dose unit takes a
       group every 3,264 cycles, and the partial run's stimulus is fixed at
       one tile every 14,400 cycles.
     - Workload run (map cycles) and the derivative's power check on the
       three workloads
   * - R24
     - Only the top is renamed. A chip that holds both blocks and
       simulates them from RTL sees every submodule twice, and with
       release 1.0.1's RTL two different ``fec_dose`` modules.
     - Moderate
     - None in the design. The hand-off netlists are flat, with one module
       each (``fec`` and ``fec16``). The derivative's submodules are those
       of release 1.1's patched RTL, so a chip that simulates release 1.1
       beside the derivative compiles each of them once. The integration
       notes say that release 1.0.1's RTL must not stand beside the
       derivative's.
     - Both hand-off netlists read into one session and linked (run record
       of the derivative)
   * - R25
     - The accumulate-loop argument names the wrong path. No broadcast is
       inside the loop. The paths that gain load reach from the window's
       registers into each lane's pre-adder, and the plan gives them no
       slack.
     - Minor
     - The plan names those paths, and their slack is reported from the
       routed derivative.
     - Window-to-lane path report of the routed derivative (run record of
       the derivative)
   * - R26
     - The plan ends with a heading and no text.
     - None
     - Not a fault of the plan. The excerpt given to the review ended at
       the heading of the specification's next section.
     - None needed
   * - R27
     - The configuration unit has a status register stage. If synthesis
       keeps its constant bit 56, moving only the four FIFO flops leaves
       that flop at 0 and equivalence fails. If synthesis removes constant
       flops, bit 56 exists only as a gate term in the egress merge and no
       tie swap can change it.
     - High
     - Not a fault of the design. The configuration unit's status register
       holds bits 45:0 only, so the constant bits first meet a register in
       the FIFO, whose constant flops synthesis keeps, each with its own
       tie cell. The netlists of the derivative's and ECO 2's RTL differ in
       exactly the four D inputs of bit 56, which the plan now says.
     - Synthesis of both RTLs, ECO 2's equivalence check and sign-off's
       equiv and rtl checks (run record "ECO 2")
   * - R28
     - The 30 um spacing bound is asserted, not derived. At least 20 of
       the 65 grid centres fall on a tile-store or row-pass SRAM or its
       halo, and the clusters that move may leave a fix at the tile
       store's top pins 42 um from the nearest cluster.
     - Moderate
     - The stage moves each such cluster to the nearest free place in a
       row (31 moved by more than 3 um, at most 27 um). The floorplan check
       measures every row point, every 5 um, to the nearest cluster of each
       function. The worst is 23.9 um, and the bound is now 26 um.
     - Floorplan check, spare_reach, on the placed derivative and on ECO
       2's layout (run record "Spare cells in the derivative")
   * - R29
     - The router may move neighbouring wires, clock nets included, with
       FF hold slack at +4.0 ps, and the mix has no delay cell to mend a
       hold miss.
     - Moderate
     - ECO 2 routes its one new net. The plan gives the only hold mend
       with spares, a spare buffer or inverter pair in the early path
       (about 15 to 25 ps at FF), and says that more needs new base
       layers. Sign-off times the result at SS and FF.
     - Sign-off of ECO 2, slack at both corners, and the stage's own
       timing before and after the change (run record "ECO 2")
   * - R30
     - Mapping whole changed cones fails. Synthesis re-maps far from the
       change and uses cells that no spare has, such as ``AND3`` or
       ``OA21``, and a fix path may need more slack than a path has.
     - Moderate
     - The plan maps only the difference onto the spare mix and gives an
       example (a three-input AND takes both NAND2 and both inverters). A
       fix of two gates in a row needs about 40 ps of setup slack at SS.
     - Plan only. ECO 2 needs no gate, so no run covers a gate mapping.
   * - R31
     - The interface still says bits 63:46 are zero, a block sends no
       status until a packet arrives, and the views of ``fec16`` and ECO 2
       look alike.
     - Moderate
     - The interface defines bits 63:56 as the revision and 55:46 as zero,
       and gives a way to read it without changing the kernel: a
       configuration packet whose kernel sum is over the limit. The
       integration notes give the revision of each hand-off set.
     - ECO 2's testbench checks bits 63:56 of every status packet. The
       kernel-rejected path is covered by the status run.
   * - R32
     - The plan never says which layers are base, and the figures compare
       the database only, so new M1 shapes would pass.
     - Moderate
     - The plan names the device layers and M1 as base. ECO 2's sign-off
       keeps M1 frozen as well, except for the V1 vias at the pins of the
       five touched nets. Sign-off's drc check shows that the GDS is the
       database's.
     - Sign-off of ECO 2, frozen (base_layers and layer/M1) and drc
   * - R33
     - The ``fec16`` with spares is a new base layout with the same
       revision code as release 1.2's ``fec16``, which has no spares.
     - Minor
     - Release 1.3's ``fec16`` is a new layout, signed off on its own. The
       release notes say that release 1.2's layout of ``fec16`` is rebuilt
       only from its commit and that ECO 2 applies to release 1.3's alone.
     - Release 1.3 run
   * - R34
     - Each cluster's ``TIELOx1`` drives 25 inputs, and dont-touch bars
       repair if that breaks a fan-out limit.
     - Minor
     - None needed. The kit's Liberty sets no fan-out or capacitance limit
       on the tie outputs, and the SDC sets no fan-out limit. Repair warns
       of the 65 large tie nets and leaves them, as intended.
     - Sign-off's electrical check of the derivative
   * - R35
     - The plan says the missing spare flops are a known limit, but the
       list of known limits does not have them.
     - Minor
     - Added to the known limits.
     - None needed
   * - R36
     - The grade's limits hold no SLVT share, gated share, idle or partial
       load, so a grade at 36% SLVT or 41% partial load passes every entry,
       and the 5% port-register rule is not given at 833 ps.
     - High
     - None needed in the limits, which are the specification's. The plan
       now says where each is held: the project's cell share check (35% and
       90%) and power table (15% and 40%) at the grade's period, and the
       sign-off command's port skew at 5% of the period, 41.6 ps. Both
       scripts run on the grade's final netlist, and both were seen to fail
       on the grade's data made bad: the cell shares with every cell made
       SLVT (100%), and the power table with the partial run's power
       doubled (54.1%) and with the block's period of 941 ps.
     - Own checks of the grade in the release run, sign-off of the grade
   * - R37
     - With the block's external delays of 376 and 470 ps kept at 833 ps,
       the trial's output path to ``scan_out[11]`` misses by 29.9 ps.
     - Moderate
     - No change. The specification's limits for the grade set the
       external delays at 40% and 50% of the period, because the
       neighbours run at the same grade, and the plan now says so. The
       routed trial gives that output path +138.6 ps against 416 ps.
     - Sign-off of the grade (ports and slack)
   * - R38
     - Nothing checks that the grade keeps the derivative's pins, outline
       and macro places, and the pin placer moved the egress pins by
       1.44 um on the grade's netlist.
     - Moderate
     - The grade copies its pins from the derivative's pin stage. The
       floorplan check holds the grade's outline, every pin's layer, shape
       and place, the macro places and orientations and the spare places
       to the derivative's, and the views check holds the grade's LEF size,
       outline and pins to the derivative's LEF. Each was seen to fail on a
       bad input.
     - ``make g12-check-floorplan`` in CI, views check of the grade
   * - R39
     - The grade and ``fec16`` are both named ``fec16`` in every view and
       both send revision 0, so a chip can take the derivative's GDS by
       mistake, and the grade's first metal-only change would send the
       same 1 as ECO 2.
     - Moderate
     - The grade's views name the cell ``fec16_1g2`` (netlist, LEF,
       Liberty, SPEF, SDC and the views' GDS), with the level in their
       headers. A metal-only change of the grade sends codes from 0x81 up.
       The run-time limit stays, because the grade must pass the
       derivative's testbench unchanged, and it is listed.
     - Views check of the grade, interface (status packet)
   * - R40
     - The decision for no RTL change rested on timing before routing, and
       the table's scan output row held 78 endpoints for 12 ports.
     - Minor
     - The routed trial was extracted and sorted again, and the plan now
       gives both columns. Every kind met at routing (+31.1 ps at SS). The
       row is now named for all egress and control outputs.
     - Run record "Trial of the derivative at 833 ps"
   * - R41
     - Paths within 40 ps of the period leave little for a metal-only fix
       through spare gates.
     - Minor
     - Listed as a known limit, with the 21 endpoints within 40 ps of the
       routed grade (6 in the routed trial).
     - None needed
   * - R42
     - The interface still gives 941 ps for ``core_clk`` and no revision
       rule for the grade, leakage does not scale with the clock, and the
       SRAM power does not scale either.
     - Minor
     - The interface gives 833 ps for the grade and its revision codes. The
       plan says that leakage stays and that the SRAM power is the
       specification's fixed estimate. The derivative's idle ratio of 2.1%
       is release 1.3's (0.749 of 35.349 mW).
     - Power check of the grade
   * - R43
     - The compact derivative sends revision 0 like ``fec16`` and the
       grade, and the plan gave its metal-only changes no codes. By the
       interface's rule its first change would send 1, which ``fec16``
       sends after ECO 2.
     - Minor
     - The plan gives the compact's codes, from 0x41 up with bit 62 set,
       and says that the chip knows it by its cell name ``fec16_compact``
       in the views. The interface's revision field lists the compact's
       codes, and the integration notes list among the known limits that
       software cannot tell it from ``fec16`` at run time.
     - Sign-off bench of the level (revision 0 in every status packet)
   * - R44
     - The result table held no SLVT share, gated share, full, partial or
       idle load, although a new layout moves them on the same netlist
       (``fec16`` went from 8.9% to 8.8% SLVT and from 981 to 1,181 hold
       buffers with its spares). A compact layout over 40% partial load
       would still show a complete table.
     - Moderate
     - The table has the five rows with their limits, pending sign-off,
       and the plan says that the cell share check and the power table
       hold them on the level's final layout at 941 ps. Both run in the
       level's own checks, which ``make signoff`` calls.
     - Own checks of the level (``make cmp-own-checks``, run record "The
       compact derivative")
   * - R45
     - The level's settings say that they change the placement density,
       but they set none. The derivative's 0.62 stays, and the global
       placer raises it to 0.65 by itself with a warning, so the run does
       not follow its settings. The even fill then puts 649 cells of lane
       group 2 and 612 of the configuration unit into the tile store's
       channels, on both sides of the tightest routing spot (104% over
       ``u_buffer1_odd``).
     - Minor
     - The level's settings now say that the placer raises the density to
       0.65 itself and that the level keeps it. The first layout routed
       with no violations and met setup at +24.2 ps, so the case costs
       margin only, and no region for the configuration unit was added.
     - Global placement and detailed routing logs of ``make cmp-final``
       (commit 8ad1f79)
   * - R46
     - The plan said that the level changes the egress pin order, and also
       that every edge keeps the derivative's order, so the shot shaper's
       side could be drawn for a new order.
     - Minor
     - The plan says that the level takes the egress order from the
       derivative's pin stage and places the pins as one group in that
       order, as the pin stage of commit 8ad1f79 does.
     - Floorplan check of the level (pin order against the derivative's
       placed DEF)
   * - R47
     - From the plan's own macro places the map channel is 182.358 -
       147.258 - 16.72 - 10 = 8.38 um, not 8.35 um, and the tile store's
       top at 157.44 um is not on the 2.16 um grid.
     - Minor
     - The plan gives 8.38 um between the placed halos and says that the
       macro stage's 8.35 um is measured before ``u_map0`` snaps to the
       site grid, which keeps its floor test on the safe side. It says
       that the tile SRAMs' origin snaps, to y = 73.44 um.
     - Macro stage of ``make cmp-final`` (commit 8ad1f79), which stops
       under the least map channel
   * - R48
     - The level runs at 63.6% utilization (65.3% placed) against the
       specification's start at 54%, and the plan gave no bound in its
       place, so 65.3% could be neither passed nor failed.
     - Minor
     - The plan states the floorplan check's figures for this level, the
       bounding box within 38,070 um2 and utilization over the L from 62%
       to 68%, which the level's settings give.
     - Floorplan check of the level (outline area and utilization)
