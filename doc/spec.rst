FEC block specification
=======================

Overview
--------

The FEC block corrects electron-beam shot doses for fogging and long-range
backscatter in the data path of a VSB mask writer. It takes density tiles and
shots from the short-range correction block, convolves each density tile with
a symmetric 33-tap kernel in two separable passes, and rescales every shot's
dose by the exposure of its coarse cell. The corrected shots go to the shot
shaper. The data path chip carries four of these blocks, one for each quarter
of the writing stripe.

The block is hardened as one flat ASAP7 block, with the design level, the
sign-off configuration and the top module all called ``fec``. It runs on one
clock, ``core_clk``, at 1.0625 GHz (941 ps), and holds about 50,000 standard
cells and eight macros. The top module has one parameter, ``LANES``, the
number of multiply-accumulate lanes in the convolver, which may be set from
12 to 18. It is 12 by default, because 12 lanes came nearest the planned
50,000 cells in trial synthesis (see `Lane count`_).

The block must sustain two rates:

* one corrected shot a cycle between density beats, and
* one 32 x 32 exposure map every 3,600 cycles at 16 lanes. Map time scales
  with 16 / ``LANES``, so the target is 4,800 cycles at 12 lanes and 3,200
  cycles at 18 lanes.

The ports, record and packet formats, stream rules and the outcome wherever
two requests meet are given in the FEC block interface. This specification
describes how the block meets that contract. A bit-exact reference model of
the arithmetic comes with the design, and the testbench checks every output
against it.

The RTL and the outline are frozen. Release 1.0 was rebuilt from an empty
build folder on commit eac4ac1, and its whole sign-off run ended in
SIGNOFF PASS (run record "Release 1.0 sign-off"). Release 1.0.1 moved the
router's own commands out of the layout scripts and left the layout as it
was. Release 1.1 is release 1.0.1 with ECO 1, which adds stage gates to the
dose unit (`Stage gates in the dose unit (ECO 1)`_). Its RTL change is a
patch to the frozen RTL, and its layout change a script on the routed
database of release 1.0.1. Release 1.2 adds the derivative ``fec16``, the
block with ECO 1 at 16 lanes in an outline of its own, which meets the map
rate as measured (`The 16-lane derivative (fec16)`_). The measured figures
are collected in `Sizes and margins`_.

Data flow and units
-------------------

A density tile is 64 x 64 cells of 16 bits. Only its central 32 x 32 cells
produce exposure values, and the 16-cell border is halo that upstream sends
again with each neighbouring tile. Tile k yields exposure map k, and every
shot of shot group k looks up one value of map k.

Records enter through the ingress unit. Density beats are written into one of
two tile buffers, shots and group ends go into the shot queue, and
configuration beats go to the configuration unit. Once a tile is complete the
convolver runs its row pass from the tile store into the row-pass buffer,
then its column pass from the row-pass buffer into one of two map buffers.
The dose unit takes shots from the head of the queue, looks up the exposure
of each shot's coarse cell in its group's map, and divides. The egress unit
merges corrected shots and status packets onto the output port.

=================  ==================  =====================================================
Instance           Module              Job
=================  ==================  =====================================================
``u_reset``        ``fec_reset``       Registers ``core_rst_n`` twice and fans it out to
                                       the control registers of every unit.
``u_ingress``      ``fec_ingress``     Skid buffer on the ``in_*`` port, record decode,
                                       density beat count, framing check, and routing of
                                       shots and group ends into the shot queue.
``u_config``       ``fec_config``      Staged kernel and theta, kernel sum check, one bound
                                       copy per tile buffer, status requests.
``u_tile_store``   ``fec_tile_store``  Four 256x128 SRAMs as two tile buffers, with their
                                       full flags.
``u_conv``         ``fec_conv``        Tile sequencer, working kernel and theta, operand
                                       window, lanes, result registers, rounders,
                                       transpose buffer and the row-pass SRAM.
``u_map_store``    ``fec_map_store``   Two 256x64 SRAMs as two map buffers, with their full
                                       flags and the theta saved with each map.
``u_shot_queue``   ``fec_shot_queue``  128-entry FIFO on the two-port 128x64 register file.
``u_dose``         ``fec_dose``        Exposure lookup, the two products, pipelined
                                       divider, rounding and saturation.
``u_egress``       ``fec_egress``      Status FIFO, merge of shots and status packets,
                                       skid buffer on the ``out_*`` port.
=================  ==================  =====================================================

SRAMs and clock gates sit behind wrappers (``fec_sram_sp256x128``,
``fec_sram_sp256x64``, ``fec_rf_2p128x64`` and ``fec_clock_gate``), each of
which holds one kit macro or cell as ``u_macro`` or ``u_cell``. The block has
one clock domain and no synchronizer other than the reset pipeline. We write
our own behavioural models of the three macros, because the kit's model of
the register file has the wrong ports.

Number formats and arithmetic
-----------------------------

Every value is unsigned fixed point.

======================  ========  ====================================
Quantity                Format    Notes
======================  ========  ====================================
Density cell            U0.16     Tile input
Row-pass value          U0.16     Rounded after the row pass
Exposure E              U0.16     Rounded after the column pass
Coefficients k0 to k16  U0.16     Symmetric kernel, k(-i) = k(i)
Theta                   U2.14     Long-range ratio
Dose d                  16 bits   Code in the writer's units
======================  ========  ====================================

Each output of a pass, centred on input x(c), is the exact sum

.. math::

   \mathrm{acc} = k_0 \, x(c) + \sum_{i=1}^{16} k_i \big(x(c - i) + x(c + i)\big)

so a lane adds the two mirrored operands first and multiplies a 17-bit sum by
a 16-bit coefficient. The sum is exact. Its bound is the kernel code sum S =
k0 + 2 (k1 + ... + k16) times 0xFFFF, and because the configuration unit
accepts only kernels with S below 2^20, acc stays below 2^36 and fits the
36-bit accumulator. The result is q = acc >> 16, rounded up when the low 16
bits exceed 0x8000, or equal 0x8000 with q odd, and saturated at 0xFFFF.

The dose unit computes d' = d (1 + theta) / (1 + theta E) in integers as

.. math::

   N = d \, (2^{14} + \theta) \, 2^{16}, \qquad D = 2^{30} + \theta E

with d' = N / D rounded half to even and saturated at 0xFFFF. N is below
2^49 (16 bits times 17 bits, shifted by 16) and D below 2^33. The quotient is
largest for d = theta = 0xFFFF and E = 0, where it is 327,671. Every quotient
of 2^16 or more saturates, and that happens exactly when d (2^14 + theta) is
at or above D. The divider's first stage checks this and flags the shot for
saturation, so the divider only has to resolve 16 quotient bits. It is a
pipelined radix-2 restoring divider of 17 stages without a reciprocal table,
one quotient bit a stage, and the seventeenth stage gives the guard bit for
rounding. The rounding uses that guard bit and a sticky bit that is set when
the final remainder is not zero.

The exact formulas, in terms of raw codes, are in the FEC block interface,
sections Convolution and Corrected shot.

Memories
--------

========================  =====  ==========================================  ======================
Macro                     Count  Instances                                   Use
========================  =====  ==========================================  ======================
``fakeram_256x128``       4      ``u_buffer0_even``, ``u_buffer0_odd``,      Tile buffers 0 and 1
                                 ``u_buffer1_even``, ``u_buffer1_odd``
``fakeram_256x128``       1      ``u_row_pass_buffer``                       Row-pass results
``fakeram_256x64``        2      ``u_map0``, ``u_map1``                      Exposure maps 0 and 1
``fakeregfile_128x64``    1      ``u_queue_memory``                          Shot queue
========================  =====  ==========================================  ======================

Every SRAM output is registered by a flop in the unit that owns the macro,
placed in the channel beside it. Every SRAM input comes from a flop, with at
most a hold buffer added in layout, so a read takes two cycles from the
address flop to data in a flop. The map SRAMs are the one exception. The
dose unit's lookup registers drive their chip enable and address through a
2:1 select, and writes come from map-store flops. This keeps a lookup at two
cycles from the dose unit. Tile store reads take three cycles from the
convolver's request, because every tile SRAM input comes from a flop of the
tile store.

SRAM contents are not cleared by reset, and no word is read before it has
been written since the reset.

Tile store
~~~~~~~~~~

A tile is 4,096 cells, or 512 words of eight cells, which is one 256-word
pair of SRAMs. Beat b of a tile is word b mod 8 of row b / 8. Even beats go
to the buffer's even SRAM and odd beats to its odd SRAM, both at address
b / 2, so address a holds beats 2a and 2a + 1, which is word pair a mod 4 of
row a / 4. The convolver reads both SRAMs of a buffer in one cycle and gets
16 cells a cycle. Tile k uses buffer k mod 2.

Row-pass buffer
~~~~~~~~~~~~~~~

The row pass produces R(y, c) for the 64 rows y and the 32 central columns c,
which is 2,048 values, or 256 words of eight values. The words are column
major, so R(y, c) is at address 8c + y / 8, in bits 16 (y mod 8) + 15 to
16 (y mod 8). The column pass can then read the row-pass buffer in the same
way that the row pass reads the tile store. One row-pass buffer is enough.
A batch never mixes two tiles, because they may use different kernels, so the
next tile's first row-pass write comes several batches after the previous
tile's last column-pass read.

Map store
~~~~~~~~~

A map is 1,024 exposure values, or 256 words of four values. E(r, c) is at
address 8c + r / 4, in bits 16 (r mod 4) + 15 to 16 (r mod 4). The dose unit
reads the word of a shot's coarse cell and selects its field. Map k uses map
buffer k mod 2, and the theta of tile k is saved beside the map when the map
is complete.

Shot queue
~~~~~~~~~~

The queue holds 128 entries of 64 bits, each a shot or a group end.

=======  ===============  ===================================================
Bits     Field            Meaning
=======  ===============  ===================================================
63:32    id               Shot identifier
31       group_end        The entry is a group end and carries no shot
30       map_tag          Group number mod 2, which is the map buffer
29:26                     Zero
25:16    cell             Coarse cell, row in 25:21 and column in 20:16
15:0     dose             Short-range corrected dose
=======  ===============  ===================================================

An entry can be read at the earliest in the cycle after its write, so the
register file never sees a read and a write of one address in one cycle.
Reads run ahead of the dose unit into a three-entry head buffer, which
covers the two cycles from read address to registered data, so the dose
unit can take the head every cycle.

Register storage
~~~~~~~~~~~~~~~~

The configuration is held in flops. There is one staged set, one bound copy
for each tile buffer, the convolver's working copy and the theta saved with
each map. A set is 17 coefficients and theta, 288 bits, so these copies hold
4 x 288 + 2 x 16 = 1,184 flops.

Convolver schedule
------------------

The row pass computes the central 32 columns of all 64 rows, 2,048 outputs.
The column pass computes the central 32 rows of those 32 columns, 1,024
outputs. Each output takes 17 multiply-accumulates, one for each coefficient.

A batch gives each lane one output and lasts 17 cycles, one tap a cycle. The
tap's coefficient is broadcast to every lane. The row pass runs in two column
groups of 16 outputs each, and within a group row by row. A segment is one
row of one group, which needs 48 input cells, that is six tile words or three
word pairs. The column pass runs column by column, in two row groups of 16,
and a segment needs six row-pass words. Outputs are handed to lanes in one
continuous order across segment ends, so every lane is busy whatever
``LANES`` is, and a batch can draw on two segments. At 16 lanes a batch is
exactly one segment.

The operand window keeps three segment slots. A batch reads at most two of
them, while the third and any slot that the batch no longer needs are loaded
for the next batch. Each lane chooses its operands from one of two segments.
The sequencer starts a batch only when its window is loaded and the
destination can take the results, so a batch never stalls and the lanes have
no stall input. Lane controls and the coefficient travel in a register
pipeline beside the data, with one copy for each group of four lanes.

Three slots do not remove every wait. Above 16 lanes the window waits when
a batch ends exactly at a segment end and the next batch needs two new
segments. The wait is 2 cycles in the row pass and 5 in the column pass,
which adds 58 cycles a map at 18 lanes (convolver test). At 12 and 16 lanes
the window never waits.

Each lane is a pre-adder, a 17 x 16 multiplier over two stages and a 36-bit
accumulator. The accumulate is a single-cycle loop. Clear masks the feedback
with an AND, hold is the accumulator's clock-gate enable, and operand
isolation sits on the product register one stage earlier, so the loop holds
one AND gate and a 36-bit adder. At the end of a batch each lane's sum moves
into its own 36-bit result register, because the next batch clears the
accumulator one cycle later. Two rounders read the result registers during
the next batch and round and saturate two results a cycle, which keeps up
with up to 34 lanes.

Row-pass results collect in a transpose buffer of 8 rows x 16 columns and
leave as 16 column-major words into the row-pass buffer. Column-pass results
are packed four rows to a word and written into the map buffer of the tile.
After the last write of a map the convolver sends a done pulse with the map
buffer and the tile's theta, which marks the map complete.

When a tile's row pass starts, the convolver copies the kernel and theta
bound to that tile's buffer into its working registers and uses them for
both passes. When the row pass ends, the tile buffer is released. The
convolver processes tiles in order, 0, 1, 2 and so on.

The resulting cycles per map are derived in `Map time`_.

Dose unit
---------

The dose unit takes one entry a cycle from the head of the shot queue. An
entry, shot or group end, leaves the head only when the map buffer named by
its map tag holds a complete map and the pipeline can take it. The dose unit
then reads the exposure word of the shot's coarse cell and the theta saved
with that map in the same cycle, so each shot is corrected with the theta
bound to its own tile. The map store answers two cycles after the lookup,
and a shot leaves the queue only against a free entry of a five-entry
exposure buffer, so the lookup itself never stalls. The two products
theta E (16 x 16 bits) and d (2^14 + theta) (16 x 17 bits) form D and N over
two stages, and the divider (see `Number formats and arithmetic`_) takes one
quotient a cycle. The last stage rounds, saturates and builds the corrected
shot with the identifier and coarse cell of the entry. From the queue head to
``shot_valid`` the unit has 24 register stages.

A group end makes no output. When it passes the exposure lookup it releases
its map buffer, because every shot of its group has read its exposure by
then. Shots leave in the order they arrived. The dose unit hands shots to
the egress unit under a valid and ready handshake, where ready is a
registered egress signal, and sustains one shot a cycle. Shots wait for
egress in an output buffer of two entries. Its full flag is registered, and
the product, divider and rounding stages stall together on that flag through
their register enables, so ``shot_ready`` never reaches them.

Stream rules and buffer handshakes
----------------------------------

Ingress takes at most one record a cycle, in stream order. In normal
operation the stream keeps these rules, which the FEC block interface states
in full (section Stream rules):

* shot group k starts after the last beat of density tile k,
* tile k + 2 starts after group k - 1 has ended, and
* configuration packets are not interleaved with each other.

Within the rules density beats, shots and configuration beats interleave
freely. At full load tile k + 2 is sent among the shots of group k, so the
next tile is complete before the convolver needs it.

The handshakes between units are full flags on the buffers:

=====================  ======================================  ================================================
Buffer                 Set when                                Cleared when
=====================  ======================================  ================================================
Tile buffer k mod 2    Tile k closes without error             The row pass of tile k ends
Map buffer k mod 2     The last write of map k is done         Group k's end passes the exposure lookup
Shot queue entry       Ingress pushes a shot or group end      The dose unit pops it
Status FIFO entry      A record raises a status                The status packet enters egress's output buffer
=====================  ======================================  ================================================

Ingress writes a tile buffer only while it is not full and the convolver
reads only a full one, so the two never address one buffer. The convolver
writes a map buffer only while it is not full and the dose unit reads only a
full one. The configuration staged before beat 0 of tile k is copied into
the bound copy of tile buffer k mod 2 when that beat is taken, and a packet
that arrives inside a tile applies from the next tile on. Several tiles are
in flight at once, for example one loading, one in the convolver and one
whose map is in use. Each keeps its own configuration through the bound
copies, the working copy and the theta saved with its map. Every wait
depends only on records earlier in the stream, so the block cannot deadlock
on a stream that keeps the rules.

Two further rules protect the status path and the framing:

* While the four-entry status FIFO is full, ingress holds any record that
  would raise a status, so no status is dropped.
* A framing error is fatal. The record that shows it is taken, a framing
  error status is sent, and ``in_ready`` stays low until the next reset.
  Shots of earlier groups still drain. Upstream must then reset both blocks
  and restart the stream at tile 0 and group 0.

Clocks, reset and modes
-----------------------

``core_clk`` is the only functional clock, at 941 ps. Every register is on
its rising edge, or on the rising edge of a gated copy of it. The clock root
buffer stands near the centre of the L, and the tree is built from it. Port
delays count from the mean clock arrival at the registers, so the port
registers must be clocked within 47 ps (5% of the period) of that mean. Each
register stage is planned for about 700 ps of logic and wire at SS.

Reset
~~~~~

Reset is synchronous and active low. ``core_rst_n`` passes two synchronizer
flops and a fan-out register in ``u_reset``, all on the free clock. The
fan-out register drives ``reset``, with which every unit clears its control
registers, counters, buffer flags, configuration copies and valid bits.
Datapath registers have no reset, except the egress register of
``out_kind``, which is a control output and must be known while
``out_valid`` is low. While ``core_rst_n`` is low in any of the three
stages, ``reset_active`` is high. It forces every unit's clock-gate enable
on and closes both ports. Both port signals come from registers, so
``in_ready`` and ``out_valid`` are low from the second edge that samples
``core_rst_n`` low until the reset pipeline has cleared. At that second edge
one transfer can still complete on each port, and a record taken then
belongs to the stream that the reset ends. After power-up both ports are
unknown until that edge.

``core_rst_n`` must be held low for at least 8 cycles. The low level passes
four stages before it reaches every register. Counting the edge at which the
first synchronizer takes it as edge 1, the second synchronizer goes low at
edge 2, and at the same edge the enable flops, which see ``reset_active``,
open every unit gate. The fan-out register raises ``reset`` at edge 3, and
edge 4 is the first gated edge at which every register sees it. A reset as
long as these four stages holds all of them at once, and we double that for
margin. A reset of 8 cycles then keeps ``reset`` high at eight consecutive
edges (edges 4 to 11) with every gate open. Register-level gates are opened
by the reset too, because it enters their enables.

The block has one clock domain and one reset, so no part of it can be reset
alone. A reset of this block without the short-range correction block,
however, leaves upstream in mid-stream, so upstream must be reset with it.
The FEC block interface, section Reset, gives what a reset clears and when
``in_ready`` rises.

Modes and corners
~~~~~~~~~~~~~~~~~

=========  =======  =========  ===========================  =================================
Mode       Period   scan_en    Uncertainty (setup, hold)    Port delays
=========  =======  =========  ===========================  =================================
func       941 ps   0          30 ps, 8 ps                  376 ps on ``in_*``, 470 ps on
                                                            ``out_*`` and every other port
shift      10 ns    1          30 ps, 8 ps                  4 ns on every port
=========  =======  =========  ===========================  =================================

=======  ===============  =====================================================
Corner   Voltage, temp.   Used for
=======  ===============  =====================================================
SS       0.63 V, 100 C    Setup and hold in both modes
FF       0.77 V, 0 C      Hold in both modes
TT       0.7 V, 25 C      Power, from testbench activity
=======  ===============  =====================================================

Timing uses 5% on-chip variation on cells and nets. The SRAMs have one
timing view only, at 0.7 V and 25 C, which sign-off derates by 10%. Every
figure that rests on that view is an estimate. Setup and hold must be met in
both modes, with extracted parasitics. The budgets that follow from these
figures are derived in `Port budgets`_ and `SRAM timing`_.

Clock gating and power
----------------------

The clock tree above the gates keeps toggling when the block is idle, so the
gates sit high in the tree. Each gated unit has its own instantiated gate,
placed near the clock root, and synthesis infers register-level gates below
it. The gated units are the ingress back end, the configuration unit, the
tile store, the convolver, the map store, the shot queue and the dose unit.
Inside the convolver the lanes are gated again in groups of four, with one
gate per group under the convolver's clock and enables from sequencer flops.
Twelve lanes take three groups, and eighteen would take five, the last of
two lanes.

The ingress front (its skid buffer, beat counters and framing check), the
egress unit with its status FIFO, the reset pipeline and the unit enable
flops stay on the free clock. The beat counters sit in the front so that
``in_ready`` falls in the cycle after the record that shows a framing error.
The share of flops behind gates is given in `Flops behind gates`_.

A unit gate's enable comes straight from a flop on the free clock, placed
next to the gate, because the gate sits early in the tree and its enable path
loses the clock's insertion delay. The flop takes the unit's clock request,
ORed with ``reset_active``, so a unit must request its clock one cycle before
every edge it needs. A strobe from one unit to another is a registered
signal, and the sending unit also exports a registered active flag. The flag
rises at least one edge before the first strobe and falls no earlier than
the edge at which the last strobe appears, and the receiving unit includes it
in its clock request. With no records and ``out_ready`` high, every gate is
closed except during reset.

Each enable must fall within a fixed number of edges, which the testbench
checks. A unit is idle in a cycle when ``reset_active`` and the inputs listed
below are low and everything it has taken in has left it, as counted at its
ports. From the N-th edge after the unit goes idle its enable must be low,
and it stays low while the unit stays idle. N is the number of the unit's
register stages that can still hold work once its inputs are quiet, plus the
enable flop. After a reset in which no record is taken, every enable must be
low from the R-th edge after ``reset_active`` falls. R is 1, because reset
clears every source of a clock request. The convolver is the exception with
R = 2, since its request holds the lane enables, which reset sets and which
clear one edge after it.

===================  ===========================================================  ====================================  ===  ===
Gate                 Idle when                                                    Stages counted in N                   N    R
===================  ===========================================================  ====================================  ===  ===
``u_ingress``        No strobe to the tile store, shot queue or configuration     Enable flop                           1    1
                     unit, and every accepted record gone out as a strobe
``u_config``         ``ingress_config_active``, ``config_beat_valid``,            Pair, beat and status stages, enable  4    1
                     ``framing_error_valid`` and ``bind_valid`` low
``u_tile_store``     ``ingress_density_active``, ``conv_tile_active`` and the     Read issue and return, enable         3    1
                     write, load, read and release strobes low
``u_conv``           No tile buffer full, no read, release, map write or map      Lane enables, enable                  2    2
                     done strobe, and a map done for every released tile
Lane group g         ``group_issue[g]`` and the group's ``lane_valid`` low        Operand, sum, partial and product     5    1
                                                                                  stages, enable
``u_map_store``      ``conv_map_active``, ``dose_lookup_active`` and the map      Write enable or lookup return,        2    1
                     write, map done, lookup and release strobes low              enable
``u_shot_queue``     ``ingress_shot_active`` and ``push_valid`` low, and every    Enable flop                           1    1
                     pushed entry popped
``u_dose``           ``head_valid`` and the lookup, release and shot strobes      Release pending, enable               2    1
                     low, and every popped shot taken by egress
===================  ===========================================================  ====================================  ===  ===

The unit gates are ``u_clock_gate`` in each unit and the lane group gates
``u_conv.u_lane_gate[g]``. For example, the tile store's last read strobe
passes the read issue and read return flops, so its request falls two edges
after its inputs, and the enable one edge later.

Power is measured at TT on three testbench runs and counts standard cells
only. It is taken after the first map, so reset and start-up are left out.
The figures below come from the final netlists with the TT parasitics that
their sign-off runs extracted (run records "Release 1.0 sign-off" and
"Release 1.1 sign-off").

=============  ==========================================  ====================  =================  =================
Workload       Stimulus                                    Target                Release 1.0        Release 1.1
=============  ==========================================  ====================  =================  =================
Full load      Workload run                                Reference             31.42 mW           31.42 mW
Partial load   Partial run, one shot every four cycles     At most 40% of full   11.28 mW, 35.9%    10.62 mW, 33.8%
               and one tile every four map periods
Idle           Idle run, no records and ``out_ready``      At most 15% of full   0.716 mW, 2.3%     0.716 mW, 2.3%
               high
=============  ==========================================  ====================  =================  =================

Idle power is mostly the clock tree above the unit gates, which runs freely.
The dose unit's gate stays open through the whole partial run, because at
one shot in four cycles its 24-stage pipeline is never empty. In release
1.0 that left partial load 4.1 points of margin. Release 1.1 adds gates
below the dose unit's gate, which open only when their stage takes a shot,
and partial load has 6.2 points of margin. With the SRAMs the workload run takes
65.3 mW at TT in the sign-off command's power check and 57.3 mW in the own
check. The SRAMs' share of that comes from their typical views and is an
estimate.

LVT is the base flavour, for the flops. The clock tree's buffers and the
clock gates are SLVT, which cuts the insertion delay by a sixth for about
0.1 mW of leakage. Elsewhere SLVT is kept to the paths that need it, and it
must stay at or below 35% of cells. RVT may replace LVT off the critical
paths to cut leakage. SLVT is 4.9% of the cells after synthesis (commit
472fe64) and 9.0% of the 55,886 standard cells of the final netlist (run
record "Release 1.0 sign-off").

Stage gates in the dose unit (ECO 1)
------------------------------------

ECO 1 cuts the dose unit's clock power under partial load. It was made as
a change to the routed database of release 1.0.1, by a script, and the
released RTL and testbench stay as they are. The RTL change is the patch
``eco/dose_stage_gates.patch``, which ``make`` applies to a copy.

Cause
~~~~~

In the partial run of release 1.0 the dose unit draws 3.51 mW of the
11.28 mW standard-cell total. That is 64% of its 5.47 mW at full load,
although it sees a quarter of the shots. Its unit gate stays open in every
cycle, since at one shot in four cycles some shot is always inside its 24
stages. Below the gate, 85 tree buffers in four levels clock 420
register-level gates and 38 flops, and those buffers and the gates' clock
pins toggle in every cycle whether a stage takes a shot or not. The
per-instance power of the release's runs gives the split.

=================================================  =========  ========
Cells below the dose unit's gate (release 1.0)     Full load  Partial
=================================================  =========  ========
85 tree buffers above the register-level gates     0.68 mW    0.99 mW
420 register-level gates                           0.82 mW    0.64 mW
27 buffers below the register-level gates          0.15 mW    0.06 mW
=================================================  =========  ========

The buffers draw more under partial load than under full load, because in
the workload run the unit gate closes while the dose unit waits for maps.

Change
~~~~~~

We add 24 gates between the unit gate and the register-level gates. Each
gate's enable is the condition on which its registers already load, so a
gate opens only in the cycles in which its registers can change, and the
register-level gates below it see no clock in the other cycles.

================================  ====================================  ==========================
Gate                              Enable                                Registers
================================  ====================================  ==========================
``u_divider.gen_step[s]``         ``advance`` and the stage's input     Quotient, remainder,
``.u_stage_gate`` (16)            valid                                 divisor and saturate of
                                                                        stage s
``u_divider.u_final_gate``        ``advance`` and ``valid_q[15]``       Last quotient, guard,
                                                                        sticky and saturate
``u_products.u_tree_gate``        ``advance`` and ``in_valid``          Carry-save sums
``u_products.u_product_gate``     ``advance`` and ``tree_valid_q``      N and D
``u_slot_gate``                   ``drain`` or ``allocate``             Slot dose, cell and
                                                                        identifier
``u_fill_gate``                   ``drain`` or ``lookup3_valid_q``      Slot exposure and theta
``u_ring_gate``                   ``drain``                             Ring cells and identifiers
``u_output_gate``                 Output entry load                     Output entry
``u_spare_gate``                  Spare entry load                      Spare entry
================================  ====================================  ==========================

Every valid bit, the ring select, the slot flags, the lookup stages and the
output buffer's flags stay on the unit clock, so every register that reset
clears still sees every edge while ``reset_active`` holds the unit gate
open. The registers behind the new gates hold data only and have no reset.
Each gate's test enable is ``scan_en``, so scan shift reaches every flop as
before, and the scan chains are not touched.

The divider's stage registers move into their generate blocks, because an
array written on 16 gated clocks is a memory to some readers and no longer
a set of registers. In the layout they keep their released names
(``remainder_q[s][b]`` stands for ``gen_step[s].remainder_q[b]``).
``eco/register_names.txt`` gives the rule, which the ECO stage and the
ECO's equivalence job both read.

A new gate's enable is low whenever the unit is idle, and it is low from the
first edge after reset clears the valid bits and flags, so each has N = 0
and R = 0 in the terms of `Clock gating and power`_. The unit gate's own
bounds do not change. The patched clock gate checks require every new
enable to be low in every idle cycle of the unit, which after a reset
without records also covers R, and count each gate's openings against the
shots that pass it.

Estimate and result
~~~~~~~~~~~~~~~~~~~

The estimate came from the release's partial run, per instance. It charged
the rebuilt unit tree 2.16 uW for each of its 69 sinks, the moved gates'
clock pins 0.87 uW at the rate of their new gate, and the new gates their
own clock pins and outputs. It gave 10.34 mW for partial load, 32.9% of full
load. The ECO's own power check measured 10.62 mW, 33.8%.

===========================================  ==========  ==========
Below the dose unit's gate, partial run      Release     ECO 1
===========================================  ==========  ==========
Unit tree buffers                            0.990 mW    0.262 mW
Register-level gates                         0.638 mW    0.461 mW
New gates                                    \-          0.114 mW
Buffers below the new gates                  \-          0.104 mW
Buffers below the register-level gates       0.063 mW    0.063 mW
Total                                        1.692 mW    1.004 mW
===========================================  ==========  ==========

The estimate missed by 0.28 mW because the rebuilt unit tree costs more than
its sink count says. Its 45 buffers still span the dose unit, since the 45
sinks left on the unit clock (the valid bits of every stage, the slot and
output flags and the ring select) lie all over it, and 34 of those buffers
serve only these sinks, to hold them level with the flops behind the new
gates. They draw 0.135 mW of the tree's 0.262 mW. The goal of 33% or less
is therefore missed by 0.8 points. Within this fix, smaller gates or a tree
without the balancing buffers would save under 0.15 mW and would give up
the skew that keeps the hold repair small, so we left it at that. The
requirement of 40% holds with 6.2 points to spare. Full load and idle power
do not rise.

Timing
~~~~~~

A new gate's enable comes from flops on the unit clock through one or two
gates, except that the slot gate takes the queue pop decision and the
output and spare gates take ``shot_ready`` from egress. The new gates are
placed at the centre of the register-level gates that they drive. The tree
builder builds the unit gate's tree again for the new gates and the 45 other
sinks, and balances through the gates, so the flops behind the new gates and
those left on the unit clock arrive within 45 ps of each other, close to the
rest of the block.

Layout
~~~~~~

The ECO stage works on the routed database of release 1.0.1. It takes out
the fill and the 85 buffers of the unit gate's tree, adds the gates and the
49 cells of their enable logic, copied from the netlist that synthesis makes
of the patched RTL, and hangs each register-level gate on its new gate. A
gate drives up to 12 register-level gates itself, and the ring, slot, fill
and product tree gates drive theirs through 22 buffers in clusters of ten.
The gates are ``ICGx4`` in SLVT, so that they add little insertion delay.
New cells are placed with every other cell locked, the touched nets are
routed again, and the release's routed repair, fill and GDS follow. Ports,
pins, outline, placement and the rest of the clock tree are unchanged, as
the sign-off configuration of the ECO checks.

The 16-lane derivative (fec16)
------------------------------

At 12 lanes a map takes 4,369 cycles, so the block meets the map rate only
scaled to 16 lanes, and the chip sees one map every 4.1 us from each block.
The derivative ``fec16`` is the block with ``LANES`` at 16 in an outline of
its own, and it meets one map every 3,600 cycles as measured. It carries
ECO 1's stage gates, so its function is that of release 1.1 with 16 lanes.
The released block stays as it is and still builds.

Sources
~~~~~~~

The derivative's RTL is the frozen RTL with ECO 1's patch and
``fec16/lanes16.patch``, which renames the top to ``fec16`` and sets the
default of ``LANES`` to 16. A chip that holds both blocks then sees two
macros with their own names. The testbench is the locked testbench with
its ``LANES`` copy at 16 and the top's new name
(``fec16/bench_lanes16.patch``). ``make`` applies the patches to a copy in
``build/fec16/src``, and ``rtl/`` and ``tb/`` stay as they are. Clock,
modes, ports, the eight SRAM macros, the 12 scan chains, the clock gating
and the constraints are those of the block, and so are the layout's stage
scripts. The figures that differ are the level's settings in
``flow/levels/fec16.tcl``.

The convolver test already measures 3,264 cycles a map at 16 lanes, that
is 192 batches of 17 cycles with window loading, the pass switch and the
drain hidden behind batches (see `Map time`_). The testbench's workload run
on the derivative's RTL gives the same 3,264 cycles, 100 shots per 100
cycles in the burst run, and 16 lanes.

Outline
~~~~~~~

The outline is sized from the derivative's own synthesized netlist by the
rule of `Outline and utilization`_, with the same L (3:2 bounding box, notch
0.4 W by 0.45 H at the upper right). Synthesis of the patched RTL gives
55,011 cells and 16,384 registers. With every flop at scan-flop area the
cells take 10,531.9 um2, the 982 SRAM inputs take one hold buffer each
(71.6 um2), and the macros 8,707.8 um2, so the core must be
19,311.3 / 0.54 = 35,762 um2. That gives H = 172.71 um, rounded up to two
rows.

==================  ==============================  ==============================
Figure              Block (release 1.1)             Derivative
==================  ==============================  ==============================
Bounding box        254.34 x 169.56 um, 43,125.9    259.20 x 172.80 um, 44,789.8
                    um2                             um2
Notch               101.74 x 76.41 um               103.68 x 77.76 um
Inner corner        (152.60, 93.15)                 (155.52, 95.04)
L-shaped core       34,441.3 um2                    35,799.1 um2
Utilization         54.0%                           53.9%
==================  ==============================  ==============================

The bounding box grows by 1.9% in each direction. Once the derivative's
floorplan is settled its outline is fixed, and it never grows after that.

Macros and regions
~~~~~~~~~~~~~~~~~~

The floorplan follows the data flow as in the block, and the macro rules of
the macro stage place every SRAM again from the new core edges.

* Every macro's y snaps to a 2.16 um grid, where the M4 tracks meet its
  pins. The tile store's two facing pairs therefore stand 1.32 um below the
  core's top edge, at y = 86.40 um, from x = 1.08 to 116.94 um with their
  12 um channels. The 84 um SRAMs reach 8.64 um below the notch line.
  Between the last pair's halo and the core edge under the notch, ingress
  and configuration get 32.5 um (29.6 um in the block).
* The row-pass SRAM stands in the lower-right corner with its pins facing
  left. Its bottom snaps up from the core edge to y = 2.16 um, and its top
  and halo reach 2.16 + 84 + 5 = 91.16 um. The core edge under the notch
  lies at 0.55 H - 1.08 um, so H must be at least 167.7 um. At H =
  172.80 um that edge is at 93.96 um, which leaves 2.80 um. The halo below
  the SRAM lies outside the core, where no cell can go anyway.
* The map SRAMs hang from the notch's lower edge as a facing pair, and the
  wider arm gives them a 16.45 um channel (14.50 um in the block). The
  queue's register file stays just left of the inner corner, back to back
  with the first map SRAM.
* The 128-bit density words still turn the corner from the tile store to
  the window, and the partial-sum words travel the lower arm from the
  row-pass SRAM to the lanes, each with a register stage at both ends. Both
  runs grow with the outline, by about 2%.
* The 16 lanes form four groups of four under their own lane gates
  (``u_conv.u_lane_gate[0]`` to ``[3]``). The placer keeps each group
  together below the upper arm's pairs and nearest the inner corner, as it
  did with three groups.

Broadcasts and the accumulate loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane controls and the coefficient travel in a register pipeline beside the
data, with one copy for each group of four lanes, so a fourth group adds a
fourth copy and the fan-out of each copy stays at four lanes. The window's
operand buses are the only broadcast that grows, from 12 to 16 lanes'
loads. The lane gates' enables come from flops beside the gates near the
clock root, as in the block, and there are four of them instead of three.
The accumulate loop is that of the block (clear select, 36-bit add, hold on
the gate's enable), and it is the block's worst placed path, with +59.9 ps
at 12 lanes. A lane does not change with ``LANES``, and no broadcast is
inside the loop, so the loop is expected to close at 941 ps as in the
block. The paths that gain load are those from the window's registers into
each lane's pre-adder, which now reach 16 lanes. Their slack is reported
from the routed derivative.

Clock tree, grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built as in the block, with its root at the centre of the
L and the unit and lane gates around it, one more lane gate than the block.
About 900 more flops (16,384 against 15,473) add about 6% of leaf buffers.
The grid is the block's (M1 and M2 rails, straps on M5, M6 and M7) over
the new core, and it is fed where the chip's M8 straps cross the M7 straps
every 40 um. The macros count the same 13.4 mW, and the standard cells
draw about a third more in the convolver at full load. The block's drop
was 1.09% on VDD, so the derivative is expected at about 1.2%, well under
3%.

Power and scan
~~~~~~~~~~~~~~

At full load the convolver does a third more work a cycle. The workload
run's groups of about 2,600 shots still follow the map rate, because
2,600 + 516 is less than 3,264 cycles, so the dose unit takes a group every
3,264 cycles instead of every 4,369, a third more shots a cycle. The
partial run's stimulus is fixed at one tile every 14,400 cycles (four map
periods of the specification's 3,600), and the work a tile is the same, so
partial-load power changes little while full-load power rises.
Partial load is therefore expected below the block's 33.8% of full load,
and idle below its 2.3%, since the clock tree above the gates grows only by
one lane gate. The targets are those of the block (idle at most 15%,
partial load at most 40%).

The 16,384 flops make 12 chains of 1,365 or 1,366 flops, stitched by
location after global placement and again in clock-tree order after the
tree, as in the block. Shifting one pattern in takes 1,366 cycles, or
13.7 us at 100 MHz.

Result
~~~~~~

The derivative was laid out with the block's stage scripts and signed off
on its own configuration (run record "The 16-lane derivative"). Its
outline was fixed at 259.20 x 172.80 um in commit e1d07dd, which gave the
same final DEF as the outline sized from the netlist. The first route left
two M4 spacing markers at the register file's ``rclk`` pin, because the M5
blockage over the macros' pin edges skipped the pins that the database
takes as clock pins. The derivative's settings block those pins too, and
the second route was clean. The block keeps its own setting, and its
layout is unchanged.

=============================================  ===============  ==================  ==================
Figure                                         Limit            Release 1.1         Derivative
=============================================  ===============  ==================  ==================
Lanes and map cycles (workload run)            3,600 or less    12, 4,369           16, 3,264
Cells after synthesis                                           50,460              55,011
Registers                                                       15,473              16,384
Bounding box                                                    43,125.9 um2        44,789.8 um2
Setup, func, SS                                At least 0       +29.4 ps            +26.9 ps
Hold, func and shift, FF                       At least 0       +3.7 ps             +4.0 ps
Hold, func and shift, SS                       At least 0       +18.2 ps            +15.7 ps
Mean clock arrival at port registers, SS, FF                    296 ps and 189 ps   299 ps and 191 ps
Port registers from the mean clock arrival     47 ps            20 ps               14 ps
Static IR drop, VDD and VSS                    3%               1.09% and 0.93%     1.11% and 0.92%
Standard cells, without fill, decap and taps                    56,009              60,820
Standard-cell area                                              10,473 um2          11,156 um2
Hold buffers                                                    814                 981
SLVT share of cells                            35% or less      9.0%                8.9%
Flops behind clock gates                       90% or more      99.8%               99.8%
Full load, TT, standard cells                                   31.42 mW            35.40 mW
Partial load                                   40% of full      10.62 mW, 33.8%     9.56 mW, 27.0%
Idle                                           15% of full      0.716 mW, 2.3%      0.776 mW, 2.2%
=============================================  ===============  ==================  ==================

The worst setup path lies inside a lane, from ``partial_sum_q`` to
``product_q``, and the paths from the window's registers into the lanes'
operand registers have 505 to 635 ps of slack in the four groups at SS
(``scripts/window_paths.tcl``). Partial load fell to 27.0% of full load, as
the plan expected. Full load rose by 13%, and partial load itself fell by
10%, since the convolver finishes each tile in fewer cycles and its gates
then stay closed longer. Hold buffers rose by 167, 76 of them at SRAM inputs.

Spare cells and metal-only changes (fec16)
------------------------------------------

A fault found after the base layers of ``fec16`` are made should be
mended in metal alone. For that the derivative carries spare cells in its
base layers: small clusters of unused gates, spread over the whole L, with
their inputs tied off. A later change connects a spare in metal and leaves
every device where it is. The block's releases 1.0.1 and 1.1 hold no
spares and stay as they are. The first metal-only change, ECO 2, puts a
layout revision code into the status packets.

Spare mix
~~~~~~~~~

Most fixes that reach a late stage are a missing inversion, a wrong or
missing term in an enable or a select, a swapped mux input or a wrong
constant. Each cluster therefore holds the cells below, all in LVT like the
bulk of the logic, at drive strengths close to those that synthesis uses.
The kit has no two-input multiplexer, so a mux is an ``AO22x1`` with one of
the inverters on its select. An AND or OR is a NAND or NOR with an inverter,
and the buffer re-drives a long new net.

================  =====  ===================================================
Cell              Count  Typical use
================  =====  ===================================================
``INVx2``         2      Inversion, or the select of a mux
``BUFx4f``        1      Repeater on a long new net
``NAND2x1``       2      AND term, with an inverter for AND
``NOR2x1``        2      OR term, with an inverter for OR
``AOI22x1``       1      Two-term sum of products
``OAI22x1``       1      Two-term product of sums
``AO22x1``        1      Two-input mux, with an inverter on the select
``XOR2x1``        1      Compare or parity bit
``TIELOx1``       1      Holds every spare input of the cluster at 0
``TIEHIx1``       1      Free constant 1 for a later change
================  =====  ===================================================

A cluster has 11 spare gates and two tie cells, 4.70 um of one row.
There are no spare flops or clock gates. A spare flop needs a clock, and
connecting one would change the clock tree, which a metal-only change must
keep, and its hold could then be mended only with other spares. A fix that
needs a new register therefore still needs new base layers. This is listed
under `Known limits`_.

Count and spacing
~~~~~~~~~~~~~~~~~

The spares must be at least 1% of the derivative's standard cells, that is
about 620 gates at about 61,500 cells after layout. Cluster centres lie on
an 11 by 7 grid over the bounding box, with pitches of 259.20 / 11 =
23.56 um and 172.80 / 7 = 24.69 um. The 12 centres in the notch are
dropped, which leaves 65 clusters, or 715 spare gates and 130 tie cells
(1.2% of the standard cells). A centre that falls on a macro, its halo or
a gap between rows moves to the nearest free place in a row.

With every cluster on its grid point, any point of the core lies within
half a pitch in x and in y of a cluster, so at most 11.8 + 12.3 = 24.1 um
away in Manhattan distance. Many centres fall on the tile-store SRAMs, the
row-pass SRAM or their halos. Those clusters move to the nearest free place
in a row, up to 27 um, and so gather in the tile store's 12 um channels and
beside the SRAMs, where their pins are. The floorplan check measures the
distance from points every 5 um along every row to the nearest cluster with
each function. On the placed derivative the worst is 23.9 um, so the bound
is 26 um. Over 26 um of M2 and M3 a new net adds about 10 ps at SS.

Ties, isolation and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a cluster's spare gates is on the cluster's own low net,
driven by its ``TIELOx1``, so no input floats and the outputs sit at fixed
levels. Outputs connect to nothing, and the ``TIEHIx1`` output is free.
Spares and their low nets are placed ``FIXED`` and marked dont-touch before
global placement, so placement works around them and no later stage moves,
sizes, buffers or removes them. They have no clock or scan pins, so the
clock tree and the scan chains never see them.

The other checks see them as follows.

================  ============================================================
Check             What it sees
================  ============================================================
Equivalence       Spare outputs drive nothing, so the spares lie outside
                  every compared cone, in sign-off and in the own check.
LVS, DRC          They are ordinary cells of the database, in the GDS and in
                  the netlist.
Power, IR drop    Their leakage is counted in every workload; they never
                  switch.
Floorplan check   Counts the spares, checks each cluster's mix, the spacing
                  bound, the ties, that no spare is on a scan net, and that
                  every spare is fixed and dont-touch.
================  ============================================================

Placement stage
~~~~~~~~~~~~~~~

A stage of its own, ``spares``, places the clusters after the power grid
and before the scan swap and global placement. Its cluster is a setting of
the level in ``flow/levels/fec16.tcl``. The block's settings name no
cluster, so the block skips the stage and its scripts and layouts do not
change.

Metal-only change method
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change follows these steps.

1. The change is an RTL patch in ``eco/`` on the derivative's patched RTL,
   with its testbench patch. Synthesis of the patched copy gives the netlist
   that the change's sign-off compares against.
2. The new netlist is compared with the derivative's, register by register,
   and each changed next-state cone is the logic to build.
3. Only the difference is mapped, onto the spare mix alone: each new gate
   onto a spare of its function in the nearest cluster, and each new
   constant onto a cluster's tie cell. A three-input AND, for example,
   takes both NAND2 and both inverters of one cluster. Gates that the change
   replaces are disconnected and stay in place.
4. On the derivative's routed database, the chosen spares' inputs leave
   their low net and join the new nets, the replaced drivers lose their
   loads, the wires of every touched net are removed, and the router routes
   those nets again with incremental global routing and detailed routing.
   No cell is created, moved, removed or resized, and the fill stays.
5. Sign-off compares the result with the derivative's final layout. The
   frozen base layers (the same cells at the same places, fill included),
   ports, pins, pin order, outline and clock tree show that no cell moved.
   M1 is frozen too, except for the V1 vias at the pins of the touched
   nets, whose lower plate lies on M1. Sign-off's cell figures count cells
   by their use, so a spare that comes into use counts as added and a cell
   left without loads as removed, while none is resized or moved. The nets
   that were routed again are counted. The change's LEF equals the
   derivative's.

The base layers are the device layers and M1, which holds the cells'
pins and the rails. Signal routing starts on M2, so a change adds V1 vias
at the pins and wires on M2 to M7. The router may move the wires of
neighbouring nets, which is allowed in a metal-only change, and sign-off
times the result at SS and FF like any layout.

A fix path pays for the way to the cluster and back, up to two nets of
about 26 um (20 ps at SS), and one delay of each spare gate. A fix with two
gates in a row therefore needs about 40 ps of setup slack at SS where it is
inserted, and a fix on a tighter path must be made further up the cone. A
hold miss that a change leaves can only be mended with spares, by routing
the early path through a spare buffer or an inverter pair, which adds about
15 to 25 ps at FF. Anything larger needs new base layers.

Layout revision code (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 63:56 of every status packet carry the layout revision. It is 0 in
every layout without a metal-only change (the block's releases and
``fec16``), and 1 after ECO 2. The RTL patch sets bits 63:56 of the
configuration unit's status word to the constant ``LAYOUT_REVISION``.

The configuration unit's status register holds bits 45:0 only, so the
constant upper bits first meet a register in the status FIFO. The FIFO
holds four 64-bit entries, and synthesis keeps the flops of the constant
bits, each with its own ``TIELOx1`` at its D input. The netlists that
synthesis makes of the derivative's RTL and of ECO 2's differ in exactly
the D inputs of the four flops of bit 56. In the
layout, ECO 2 takes bit 56 of the four entries (``status_fifo_q[56]``,
``[120]``, ``[184]`` and ``[248]``) off their own tie nets and onto the
``TIEHIx1`` of the nearest spare cluster. The four old tie cells stay in
place with their outputs free. Every status packet then leaves with 0x01 in
bits 63:56, from the first one after reset.

ECO 2's testbench patch checks bits 63:56 of every status packet against
the revision, and bits 55:0 against the expected packets as before. The
derivative's testbench keeps expecting zero there.

Spares and ECO 2 in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative was laid out again with its spares and signed off (run
record "Spare cells in the derivative"). The 65 clusters hold 715 spare
gates and 130 ties, 1.17% of the standard cells, and every row point lies
within 23.9 um of each function. Setup at SS rose from +26.9 to +33.8 ps,
hold at FF stayed at +4.0 ps, and the hold buffers rose from 981 to 1,181,
since the placer lands differently around the strips. Power on the three
workloads changed by less than 0.1 mW.

ECO 2 used one spare, ``spare_07_tiehi``, 13.6 to 15.4 um from the four
flops, and routed one new net on M2 to M4 (run record "ECO 2, the layout
revision in metal"). Sign-off found no change in the base layers, ports,
pins, pin order, outline, clock tree or M1 outside the pin vias, and the
ECO's timing and power equal the derivative's.

The 1.2 GHz speed grade (fec16_1g2)
-----------------------------------

The chip asks for a faster part than ``fec16``. The grade ``fec16_1g2`` is
the derivative with ``core_clk`` at 833 ps (1.2 GHz) in functional mode, in
the derivative's outline, pin places, macro places and spares, so that the
chip can take it in place of ``fec16`` without a floorplan change. It
computes exactly what the derivative computes, and scan shift stays at
100 MHz. Its level settings (``flow/levels/fec16_1g2.tcl``) read those of
``fec16`` and change four things:

* the functional constraints, ``constraints/fec16_1g2_func.sdc``;
* the top's name, which stays ``fec16`` in the RTL and the layout because
  the derivative's testbench drives the grade unchanged;
* the pins, which are copied from the derivative's pin stage, because the
  pin placer spreads the egress pins by the netlist and put them 1.44 um to
  the right of the derivative's on the grade's netlist;
* the name of the hand-off views, ``fec16_1g2`` (see `Status and
  identification`_).

Period and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The specification's limits for the grade set the period and the port
delays. The neighbours run at the same grade, so the external delays keep
their shares of the period (40% at the ingress, 50% at the egress and the
other ports). The constraints differ from the block's functional file only
in the period and the five port delays.

===========  ===============  ===========================
Ports        External delay   Internal budget
===========  ===============  ===========================
``in_*``     333 ps           833 - 333 - 30 = 470 ps
``out_*``    416 ps           833 - 416 - 30 = 387 ps
Others       416 ps           833 - 416 - 30 = 387 ps
===========  ===============  ===========================

The other limits are those of the derivative. The sign-off command holds
the port registers to 5% of the period from the mean clock arrival, which
is 41.6 ps at 833 ps. The project's own checks hold the SLVT share to 35%
or less and the gated flops to 90% or more (``scripts/cell_shares.py``),
and idle and partial load to 15% and 40% of full load
(``scripts/power/power_table.py``), each at the grade's period.

Trial at 833 ps
~~~~~~~~~~~~~~~

Before any change we laid the derivative out as it is, with only the
grade's constraints, and sorted the setup paths by kind
(``scripts/timing_classes.py``, run record "Trial of the derivative at
833 ps"). With ideal clocks the placed design already meets 833 ps by
+21.9 ps, with 5.2% SLVT cells. The table gives each kind's worst path
twice, at SS with the derates and 30 ps of uncertainty: once the clock
tree is built and before any repair behind it, with estimated wires, and
on the routed trial layout with extracted parasitics.

==================================  =========  ==========  ==========  =====
Kind of path                        Endpoints  Behind the  Routed      Cells
                                    within     tree
                                    400 ps
==================================  =========  ==========  ==========  =====
Dose divider                        597        -10.1 ps    +62.1 ps    16
Configuration pair sums             882        +13.8 ps    +34.3 ps    27
Lane multiply and accumulate        855        +19.6 ps    +31.1 ps    27
Egress and control outputs          78         +24.1 ps    +138.6 ps   3
Lane group controls into lanes      1,115      +47.9 ps    +47.0 ps    26
Dose products                       163        +50.9 ps    +49.1 ps    27
Egress and control inputs           101        +72.8 ps    +93.7 ps    7
Ingress inputs                      195        +88.0 ps    +64.4 ps    11
Clock gate enables                  1,504      +89.1 ps    +151.0 ps   13
Corner turn (collector)             768        +106.1 ps   +187.5 ps   10
Window loads and operands           3,072      +116.0 ps   +123.0 ps   13
Coefficient broadcast to groups     478        +165.9 ps   +230.9 ps   10
SRAM writes                         18         +277.9 ps   +247.5 ps   7
SRAM reads                          128        +303.9 ps   over 400    2
==================================  =========  ==========  ==========  =====

The cells column counts the cells of the worst path behind the tree.
Nearly all of the delay of the deep paths is in cells. The outputs' worst
path (a tile store register to ``scan_out[11]``) is three cells and a long
wire to the left edge, and the class also holds the 66 egress outputs. The
one miss behind the tree is the dose divider's final correction into
``output_data_q``, 10 ps short, which the flow's setup repair mends by
sizing. The routed trial met every path, with +31.1 ps at SS (sign-off of
the trial layout), and 6 endpoints within 40 ps. Every kind keeps more
margin than the tree costs, so the grade needs no pipeline stage, no
retiming and no RTL change. The latency in cycles is that of the
derivative, and so are the map cycles (3,264 a map), the shot rate (100
shots in 100 cycles) and the handshakes at the ports. A map then takes
2.72 us instead of 3.07 us, and each block gives 367,800 maps a second
instead of 325,600.

Had a class been short by more than repair can give, the fix would have
gone at its cause as a patch in ``fec16_1g2/``. The dose divider's last
step would get an output register (one cycle more per shot, with no effect
on the shot rate). The accumulate loop cannot take a stage without
changing the lane schedule, so it would get SLVT cells, since the loop is
27 cells and the SLVT share is far from its 35% limit.

Clock tree, hold and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree keeps the derivative's targets (40 ps of skew, 60 ps of
slew, SLVT buffers from the root at the centre of the L). Its insertion
delay of about 300 ps at SS does not depend on the period, and the clock
gate enables keep 89 ps of slack behind the tree. Repair uses more SLVT
cells, whose shorter delays also shorten the hold paths, so we expect more
hold buffers at FF than the derivative's 1,181.

The same work a cycle at 13% more cycles a second raises the switching
power by 13%, while leakage stays and grows only with the extra SLVT
cells. Full load is then expected at about 40 mW at TT for the standard
cells, and partial load and idle rise by about the same share, so their
ratios to full load stay near the derivative's 27.0% and 2.1%. The SRAMs'
power is the specification's fixed estimate, which does not scale with
the clock. The static IR drop rises with the current, from 1.11% to about
1.3%, well under 3%.

A metal-only change of the grade has less setup margin to work with than
one of the derivative, since the routed trial had 6 endpoints within 40 ps
at SS. A fix on those paths (lane accumulate loop, configuration pair
sums) through spare gates may need new base layers.

Result of the grade
~~~~~~~~~~~~~~~~~~~

The grade was laid out with the derivative's pins and signed off on its
own configuration, and every own check passed (run record "The 1.2 GHz
grade"). With the pins copied, the placer landed differently from the
trial, and setup at SS came out at +20.0 ps against the trial's +31.1 ps.

=============================================  ===========  ==================  ==================
Figure                                         Limit        ``fec16``           ``fec16_1g2``
=============================================  ===========  ==================  ==================
Setup, ``func``, SS                            At least 0   +33.8 ps            +20.0 ps
Hold, FF and SS                                At least 0   +4.0 and +12.6 ps   +2.4 and +19.0 ps
Port registers from the mean clock arrival     5% of the    11 ps               12 ps
                                               period
SLVT share of cells                            35% or less  8.8%                9.4%
Full load, TT, standard cells                               35.349 mW           40.093 mW
Partial load                                   40% of full  9.555 mW, 27.0%     10.850 mW, 27.1%
Idle                                           15% of full  0.749 mW, 2.1%      0.859 mW, 2.1%
Static IR drop, VDD and VSS                    3%           1.11% and 0.92%     1.22% and 1.02%
Hold buffers                                                1,181               1,492
Map cycles, maps a second                      3,600        3,264, 325,600      3,264, 367,800
=============================================  ===========  ==================  ==================

Power and IR drop came out as the plan expected. The hold buffers rose by
311 rather than by a few tens, 193 of them at SRAM inputs. On the routed
grade 21 endpoints lie within 40 ps at SS, so the limit on metal-only
fixes above holds with more paths than the trial showed.

Status and identification
~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 63:56 of every status packet read 0 in the grade, as in ``fec16``,
since the grade is a new layout with no metal-only change. The grade
passes the derivative's testbench unchanged, and that testbench expects
exactly the derivative's status packets, so no status bit can tell the
grade from ``fec16`` at run time. This is a known limit. A metal-only
change of the grade will send revision codes from 0x81 up, with bit 63
set, so that they never equal those of ``fec16``.

In the chip the grade is a cell of its own. Its hand-off views (netlist,
LEF, Liberty, SPEF, SDC and GDS) name the cell ``fec16_1g2``, and their
headers name the level, while the RTL and the sign-off layout keep the top
``fec16``. A chip that takes the derivative's views by mistake then fails
its own netlist and LVS checks against the grade's cell.

The compact derivative (fec16_compact)
--------------------------------------

The chip's next floorplan gives the block 15% less area. The level
``fec16_compact`` lays out the netlist of ``fec16`` (its patched RTL,
synthesized netlist and constraints unchanged, revision 0, 941 ps) in an L
of the same proportions within the specification's bounding box of
38,070 um2, 85% of the derivative's, with its pin sides and order, signals
on M1 to M7 and its spares. The level settings
(``flow/levels/fec16_compact.tcl``) read those of ``fec16``, set the
outline from the area limit, take the egress pin order from the
derivative's pin stage and rename the views. The figures below come
from the level's first layout (``make cmp-final`` on commit 8ad1f79) and
the derivative's layout in the same build folder (``make f16-final``).

Outline on the placement grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The height steps by two rows (0.54 um), so that the top and bottom rails
match, and W = 1.5 H. The limit allows H up to sqrt(38,070 / 1.5) =
159.31 um, and the tallest step is 295 x 0.54 = 159.30 um. W = 238.95 um
lies on the site grid, since 1.5 x 0.54 um is 15 sites. The box takes
38,064.7 um2, 15.0% less than the derivative's, and the next step would
take 38,323 um2. The notch is 0.4 W = 95.58 um wide, and 0.45 H is rounded
to 266 rows, 71.82 um, so the inner corner lies at (143.37, 87.48).

================================  ======================  ======================
Figure                            ``fec16``               ``fec16_compact``
================================  ======================  ======================
Bounding box (um)                 259.20 x 172.80         238.95 x 159.30
Notch (um)                        103.68 x 77.76          95.58 x 71.82
Upper arm, die and core height    77.76 and 76.68 um      71.82 and 70.74 um
Lower arm, die and core height    95.04 and 92.88 um      87.48 and 85.32 um
L-shaped core                     35,799.1 um2            30,344.6 um2
Utilization over the L            53.9%, placed 55.4%     63.6%, placed 65.3%
Core of the bounding box          43,861.3 um2            37,209.2 um2
Utilization over that core        44.0%, placed 45.3%     51.9%, placed 53.3%
================================  ======================  ======================

The area to place is the derivative's: logic with its 16,384 flops at
scan-flop area (10,531.9 um2), one hold buffer for each of the 982 SRAM
inputs (71.6 um2) and the macros (8,707.8 um2), 19,311.3 um2 in all. The
placed figures count every cell but the fillers, as the floorplan check
does. The standard cells fill 67% of the rows outside the macro halos, so
the global placer raises its target density from 0.62 to 0.65 by itself
and fills every free row evenly, the tile store's channels included.

The 54% start of `Outline and utilization`_ does not apply to this level.
Its floorplan check holds the bounding box to the limit of 38,070 um2 and
the utilization over the L to a band of 62% to 68%.

Macro places and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The macro stage's rules are unchanged, with a 5 um halo on every macro.

* The 84 um tile-store SRAMs never fitted in the upper arm, whose core is
  now 70.74 um tall. They stay top-aligned in the left part of the L, from
  x = 1.08 to 116.94 um with their two 12 um channels, near the ingress,
  which writes the density beats. Their origin snaps down to the 2.16 um
  grid at y = 73.44 um, with the top at 157.44 um, so they reach 14.04 um
  below the notch line (8.64 um in ``fec16``), and their halo ends at
  y = 68.44 um. Ingress and configuration keep 20.35 um between the last
  pair's halo and the notch (32.5 um).
* The row-pass SRAM stands in R0 in the lower-right corner, from y = 2.16
  to 86.16 um, 0.24 um under the core edge at the notch. One step lower
  that edge would fall to 86.13 um, so 159.30 um is also the least height
  on the grid that holds this SRAM. Its upper halo lies in the notch. The
  collector (rounders and transpose buffer) is placed beside it.
* The map SRAMs hang from the notch's lower edge as a facing pair, above
  the dose unit and near the egress pins. The arm's 95.58 um of core less
  three 16.72 um macros, the first map's back halo (5 um), two pin gaps of
  10 um and the 12 um row-pass channel leaves 8.42 um. Between the placed
  halos it is 8.38 um, since ``u_map0`` snaps left to the site grid. The
  macro stage prints 8.35 um, because it measures from that macro's edge
  before the snap, which only makes its test against the floor stricter.
  The arm is 8.10 um narrower and only this channel gives way, so it
  halves from the derivative's 16.48 um, but it keeps above the floor of
  5 um, with room for both maps' output registers and a hold buffer on
  each of 148 inputs.
* The queue's register file stands in R0 just left of the inner corner,
  back to back with the first map SRAM, between the ingress that pushes
  entries and the dose unit that pops them.

================================  ======  ==================  ==================
Macro                             Orient  ``fec16`` (um)      ``fec16_compact``
================================  ======  ==================  ==================
``u_tile_store.u_buffer0_even``   MY      (1.080, 86.400)     (1.080, 73.440)
``u_tile_store.u_buffer0_odd``    R0      (39.798, 86.400)    (39.798, 73.440)
``u_tile_store.u_buffer1_even``   MY      (61.506, 86.400)    (61.506, 73.440)
``u_tile_store.u_buffer1_odd``    R0      (100.224, 86.400)   (100.224, 73.440)
``u_conv.u_row_pass_buffer``      R0      (241.380, 2.160)    (221.130, 2.160)
``u_shot_queue.u_queue_memory``   R0      (146.070, 58.320)   (133.920, 51.840)
``u_map_store.u_map0``            MY      (159.408, 51.840)   (147.258, 43.200)
``u_map_store.u_map1``            R0      (202.608, 51.840)   (182.358, 43.200)
================================  ======  ==================  ==================

Words round the corner
~~~~~~~~~~~~~~~~~~~~~~

The 128-bit density words run down from the tile store's channels into the
operand window, which is placed under the tile store. Lane groups 0, 1
and 3 lie in the lower-left block, and 649 of the 930 named cells of
group 2 sit in the first pair's channel. Results pass the collector into
the row-pass SRAM, and in the column pass its 128-bit partial-sum words
run back along the lower band, under the queue and map SRAMs and round the
inner corner, to the window, about 140 um (190 um in ``fec16``). Map words
go from the collector into the map channel, and the dose unit reads
them from below. The band under the map halos is 37.1 um tall (45.8 um).

The route stage's global routing finds its tightest area at (110.6, 153.9)
to (112.9, 156.2) um, at 104% of what detailed routing can fill (119% in
the estimate after placement), with 0.2% of the die above 100% (``fec16``:
105% at (41.0, 93.5) um, also 0.2%). The spot lies over the fourth tile
SRAM near the top edge, where M6 is the only horizontal layer. The likely
cause is the configuration unit, split between the second pair's channel
(612 of its 1,384 named cells) and the strip beside the notch (698).

Pin places
~~~~~~~~~~

The pins follow the derivative's rules and keep its order on every edge:
ingress in bit order with the controls in the middle, clock, reset and scan
below the tile store, and egress on the bottom edge as one group. Only the places
change, since the edges are shorter. The ingress pitch falls from 0.552 to
0.507 um and the left pitch from 2.935 to 2.455 um, while the egress group
keeps its distance from the inner corner.

==============================  ===========  =====================  =====================
Pins                            Edge, layer  ``fec16`` (um)         ``fec16_compact``
==============================  ===========  =====================  =====================
``in_*`` (133)                  Notch, M4    y 97.50 to 170.36      y 89.92 to 156.88
Clock, reset and scan (27)      Left, M4     y 3.61 to 79.93        y 3.37 to 67.21
``out_*`` (67), one group       Bottom, M5   x 157.74 to 164.08     x 145.55 to 151.88
==============================  ===========  =====================  =====================

The notch is 8.10 um narrower and 5.94 um shorter, and the 376 ps input
delay assumes abutment, so the chip must draw its neighbour for this notch.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the derivative's (M1 and M2 rails, straps on M5, M6 and M7),
with the macro grid's M5 straps over each SRAM at its new place, fed where
the chip's M8 straps cross the M7 straps every 40 um. The same current
(macros at 13.4 mW) flows into an L 15% smaller, so each feed carries about
18% more. ``fec16`` measured 1.11% on VDD and 0.92% on VSS at sign-off,
and we expected about 1.3%, well under 3%. Sign-off read 1.37% on VDD and
0.92% on VSS (see `Result of the compact derivative`_). Over the smaller
outline VDD has 140 feed points against 200 in ``fec16``, since one of its
M8 straps now lies above the notch line and one above the block, and VSS
has 140 against 154.

Spare grid
~~~~~~~~~~

The 11 by 7 grid has pitches of 238.95 / 11 = 21.72 um and 159.30 / 7 =
22.76 um. Without the 12 centres in the notch it gives 65 clusters, 715
spare gates and 130 ties as in ``fec16``, 1.15% of the first layout's
62,095 standard cells, the derivative's share. A grid point reaches
10.86 + 11.38 = 22.24 um, and clusters on an SRAM or a halo move by at
most 22.2 um, into the tile store's channels or beside the SRAMs. Counted along
the placed rows every 5 um, no point lies more than about 22 um from a
cluster, within the 26 um that the floorplan check holds.

Trial layout
~~~~~~~~~~~~

These are the flow's own figures at SS (estimated wires up to global
routing, then the flow's extraction), not sign-off's.

===================================  ===================  ===================
Stage                                ``fec16``            ``fec16_compact``
===================================  ===================  ===================
Placed, ideal clocks, setup          +45.0 ps             +23.7 ps
Behind the tree and repair, setup    +17.7 ps             +19.0 ps
Global routing and repair, setup     +19.8 ps             +19.5 ps
Routed repair, setup                 +26.7 ps             +24.2 ps
Routed repair, hold at FF and SS     +6.1 and +12.6 ps    +6.1 and +17.8 ps
===================================  ===================  ===================

Most of the 21 ps gap after placement is the repair. Before it the worst
path of both was a lane's ``partial_sum_q`` to ``product_q``, at +20.1 ps
here against +27.0 ps, and the derivative's repair rebuilt 284 cones while
here that step was taken back. From the clock tree on the two lie within
3 ps. The routed worst path here is in the configuration unit's sums.

Global-route usage rises by a fifth, since the same nets (592,393 um of
wire against 600,085 um) get 18% fewer tracks. The overflow stays at zero.

=====================  ======  ======  ======  ======  ======  ======  ======
Usage                  M2      M3      M4      M5      M6      M7      All
=====================  ======  ======  ======  ======  ======  ======  ======
``fec16``              11.76%  22.05%  27.75%  12.26%  25.66%  10.64%  18.62%
``fec16_compact``      15.29%  27.62%  32.13%  15.41%  28.33%  12.92%  22.35%
=====================  ======  ======  ======  ======  ======  ======  ======

Result of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level signed off with its SRAM clock buffers hung two tree buffers
higher (run record "Hold at the SRAM inputs"), which took its hold buffers
at SRAM inputs from 288 to 12. The compact column comes from the sign-off
run with ``--record`` on commit f070a77 and the own checks on the same
build (run record "The compact derivative"), the ``fec16`` column from
release 1.4's run.

==========================================  ===========  =================  ==================
Figure                                      Limit        ``fec16``          ``fec16_compact``
==========================================  ===========  =================  ==================
Bounding box                                38,070 um2   44,789.8 um2       38,064.7 um2
Setup, ``func``, SS                         At least 0   +33.8 ps           +31.0 ps
Hold, FF and SS                             At least 0   +4.0 and +12.6 ps  +3.8 and +15.2 ps
Port registers from the mean clock arrival  47 ps        11 ps              10 ps
Static IR drop, VDD and VSS                 3%           1.11% and 0.92%    1.37% and 0.92%
Map cycles                                  3,600        3,264              3,264
SLVT share of cells                         35% or less  8.8%               9.0%
Flops behind clock gates                    90% or more  99.8%              99.8%
Full load, TT, standard cells                            35.349 mW          35.567 mW
Partial load                                40% of full  9.555 mW, 27.0%    9.568 mW, 26.9%
Idle                                        15% of full  0.749 mW, 2.1%     0.737 mW, 2.1%
==========================================  ===========  =================  ==================

The layout moves the SLVT share and the power even on an unchanged netlist,
through its repair, hold buffers and wires. ``fec16`` itself went from
8.9% to 8.8% SLVT and from 981 to 1,181 hold buffers when it was laid out
again with its spares. The project's cell share check and power table
therefore hold these rows on the level's own final layout, at 941 ps.

Status packets carry revision 0, as in ``fec16``, because the compact
derivative is a new layout without a metal-only change and passes the
derivative's testbench unchanged. The chip knows it by its cell name
``fec16_compact`` in the hand-off views. A metal-only change of the compact
sends codes from 0x41 up, with bit 62 set and bit 63 clear, so that they
never equal those of ``fec16`` (from 1) or of the grade (from 0x81).

Floorplan
---------

The outline is an L. Its bounding box is W x H with W = 1.5 H, and the
short-range correction block takes the upper-right notch, 0.4 W wide and
0.45 H tall. The die and core are drawn as that polygon, whose area is
(1 - 0.4 x 0.45) W H = 0.82 W H, and the rows stop at the notch. The core
stands 1.08 um inside the die on every edge. Its size is derived in
`Outline and utilization`_.

The outline was sized from each synthesized netlist until the RTL was
frozen, and it was frozen with the RTL in commit ae08f93 ("Freeze the
outline at 254.34 x 169.56 um with the RTL").

==================  =================================================
Figure              Frozen value
==================  =================================================
Bounding box        254.34 x 169.56 um, 43,125.9 um2
Notch               101.74 x 76.41 um, inner corner at (152.60, 93.15)
L-shaped core       34,441.3 um2
==================  =================================================

From the freeze on, the outline never grows, and an RTL change needs a
reason from a report, a review or a failing test.

Data flows from the notch edge, through the inner corner, to the bottom edge.
The regions are as follows.

==================  ============================  ==================  ==============================================
Region              Extent                        Size                Contents
==================  ============================  ==================  ==============================================
Upper arm           x < 152.60 um, y > 93.15 um   152.60 x 76.41 um   The four tile-store SRAMs against the top
                                                                      edge, with ingress and configuration to their
                                                                      right against the notch's vertical edge.
Lower-left block    x < 152.60 um, y < 93.15 um   152.60 x 93.15 um   Convolver sequencer, window, lanes and
                                                                      transpose buffer, with the lanes nearest the
                                                                      inner corner, and the shot-queue register
                                                                      file just left of the inner corner.
Lower arm           x > 152.60 um, y < 93.15 um   101.74 x 93.15 um   The two map SRAMs under the notch's lower edge,
                                                                      the row-pass SRAM in the lower-right corner,
                                                                      and the dose unit towards the ``out_*`` pins.
==================  ============================  ==================  ==============================================

The 256x128 SRAMs are 16.72 um wide and 84 um tall, and the upper arm is only
76.41 um tall. The tile-store SRAMs therefore stand against the top edge and
reach 8.9 um below the notch line, and the lower-left block starts under
their 5 um halo. They form two facing pairs (MY, then R0), one pair per tile
buffer. Each pair shares a 12 um channel for both macros' output registers
and hold buffers. The pairs take x from 1.08 to 116.94 um.

The row-pass SRAM stands in the lower-right corner against the right and
bottom edges, in R0 so that its pins face left. It takes 84 of the lower
arm's 93.15 um, which leaves its 5 um halo below the notch line. This needs
0.55 H of at least 89 um, or H of at least 162 um, which the outline meets.
The partial-sum words travel the length of the lower arm and turn the corner
into the lanes, with a register stage at each end.

The two map SRAMs stand against the notch's lower edge as a facing pair (MY,
then R0) with a channel of 14.50 um between them, and the row-pass SRAM's
channel of 12 um lies between the second map SRAM and the row-pass SRAM. The
lower arm has no room for a third channel, so the shot queue's register file
stands in R0 just left of the inner corner, back to back with the first map
SRAM, with its pins facing the lanes and ingress.

Every macro stands upright (R0 or MY), so that its pins face the logic, and
none is rotated by 90 degrees. Each keeps a 5 um halo and sits on the
placement grid. The pin channels keep room for one hold buffer per SRAM
input.

========================================  ===================================================
Pins                                      Edge
========================================  ===================================================
``in_*``                                  Notch's vertical edge, facing the short-range block
``out_*``                                 Bottom edge, under the lower arm
``core_clk``, ``core_rst_n``, scan ports  Left edge, below the tile store
========================================  ===================================================

Signals route on M1 to M7, and M8 and M9 belong to the chip's power grid.
The block's own grid therefore ends on M7. It has M1 and M2 rails and straps
on M5, M6 and M7, with M5 straps over the macros to reach their M4 power
pins. The macros' obstructions cover M1 to M4, so M5 to M7 route over them.
For IR analysis the block is fed where the chip's M8 straps cross its M7
straps, with the chip's pitch taken as 40 um for each rail. The macros count
2.0 mW per 256x128, 1.2 mW per 256x64 and 1.0 mW for the register file,
13.4 mW in all. Static IR drop must stay at or below 3% of the supply on
each rail. Sign-off measures 1.09% on VDD and 0.93% on VSS (run record
"Release 1.0 sign-off").

Test and scan
-------------

The block has full scan in 12 chains of about equal length, shifted at
100 MHz. The scan ports stand in the RTL with ``scan_out`` tied low. The
flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement and again in clock
tree order after the clock tree, each starting and ending on the left edge. The SRAMs are not in the chains. ``scan_en`` is
also the test enable of every clock gate, so every gate is open during
shift. This covers the gates that synthesis infers as well as the
instantiated ones, because the scan swap stage connects each inferred gate's
test enable, which synthesis ties low, to ``scan_en``. Chain lengths are
derived in `Scan chains`_.

Sizes and margins
-----------------

The estimates below were made before the first synthesis. Each measured
figure names the run or commit it comes from. The figures of the routed
layout come from the release 1.0 sign-off of commit eac4ac1 (run record
"Release 1.0 sign-off"), and the project's own checks on its final netlist.

The RTL and the outline were frozen together in commit ae08f93. After the
freeze the outline never grows, and an RTL change needs a reason from a
report, a review or a failing test.

Lane count
~~~~~~~~~~

The full RTL was synthesized at the slow corner at 12, 16 and 18 lanes (run
record "Trial synthesis and the lane count", RTL of commit f83682d).

=====  ======  =========  ===========  =====
Lanes  Cells   Registers  Clock gates  SLVT
=====  ======  =========  ===========  =====
12     51,727  15,284     2,294        5.6%
16     54,937  16,384     2,454        4.6%
18     60,977  16,709     2,517        5.2%
=====  ======  =========  ===========  =====

The window, the transpose buffer and the divider do not scale with
``LANES``, so the lanes are a smaller share of the block than planned. We
set ``LANES`` to 12, which comes nearest the planned 50,000 cells. After the
reset of ``out_kind`` the 12-lane netlist has 50,449 cells, 15,473 registers
and 2,314 clock gates, with 4.9% SLVT (commit 472fe64).

Map time
~~~~~~~~

A map is 2,048 + 1,024 = 3,072 outputs. Each pass starts with a fresh batch,
so with ``LANES`` lanes it takes 17 x (ceil(2048 / LANES) + ceil(1024 /
LANES)) cycles of batches, plus window loading, the pass switch and pipeline
drain. The measured figures come from the convolver test, and the workload
run of the testbench gives the same 4,369 cycles at 12 lanes.

=====  =========  ============  ==============  ========  ========  ==========
Lanes  Batches    Batch cycles  Target (3,600   Overhead  Measured  Scaled to
                                x 16 / LANES)   allowed             16 lanes
=====  =========  ============  ==============  ========  ========  ==========
12     171 + 86   4,369         4,800           431       4,369     3,277
16     128 + 64   3,264         3,600           336       3,264     3,264
18     114 + 57   2,907         3,200           293       2,965     3,336
=====  =========  ============  ==============  ========  ========  ==========

At 12 and 16 lanes the measured figure is the batch cycles alone, so window
loading, the pass switch and the drain are hidden behind batches. At 18
lanes the window waits 58 cycles a map (see `Convolver schedule`_). At the
chosen 12 lanes a map takes 4,369 cycles, 3,277 scaled to 16 lanes, against
the goal of 3,600.

Shot rate and group size
~~~~~~~~~~~~~~~~~~~~~~~~

The stream brings at most one record a cycle. In steady state one map period
carries one tile (512 beats), at most one configuration packet (3 beats) and
one group of n shots with its group end, so the convolver sets the pace while
n + 516 is no more than the map period. At 12 lanes the period is 4,369
cycles, which allows groups of up to 3,853 shots, so the workload run's
groups of about 2,600 shots leave the pace to the convolver. Between density
beats the dose unit takes one shot a cycle, and a burst of shots must leave
at 99 shots per 100 cycles or more. The burst run measures 100.

Port budgets
~~~~~~~~~~~~

===========  ===============  ===========================  =========================================
Ports        External delay   Internal budget              Design rule
===========  ===============  ===========================  =========================================
``in_*``     376 ps           941 - 376 - 30 = 535 ps      Inputs land in flops beside the notch
                                                           edge, and ``in_ready`` comes from a flop.
``out_*``    470 ps           941 - 470 - 30 = 441 ps      Outputs come from flops at the bottom
                                                           edge, and ``out_ready`` lands in a flop.
Others       470 ps           941 - 470 - 30 = 441 ps      Each goes to or from one flop near the
                                                           left edge.
===========  ===============  ===========================  =========================================

The budgets are before derates, and they must also hold the wire from the
pin to the flop and the clock skew allowed to port registers. In shift mode
every port has 4 ns of a 10 ns period.

Placed timing
~~~~~~~~~~~~~

Placed timing at SS, with scan flops, clock gates, variation and uncertainty
in, had to show a worst setup slack no worse than -47 ps (5% of the period)
before the RTL was frozen. The first placement at 12 lanes (commit 02baec6
flow) met this with ideal clocks, estimated parasitics, 5% derates and
30 ps of uncertainty.

==========================  ==========================================
Figure                      First placement at 12 lanes, func mode, SS
==========================  ==========================================
Worst setup slack           +59.9 ps
Total negative slack        0
Worst path                  ``u_conv.g_group[0].u_lane_group.product_first_q``
                            to ``g_lane[1].u_lane.accumulator_q[35]``
==========================  ==========================================

The worst path is the accumulate loop of a lane. It starts at the clear
select, runs through its fan-out buffers and ends after the 36-bit add.

Routed timing and layout
~~~~~~~~~~~~~~~~~~~~~~~~

The routed figures below are those of the release 1.0 sign-off of commit
eac4ac1 (run record "Release 1.0 sign-off"), which release 1.0.1 repeats,
and of ECO 1 in the release 1.1 sign-off of commit dd13847 (run record
"Release 1.1 sign-off"), with extracted parasitics.

=============================================  ===============  ===================  ===================
Figure                                         Limit            Release 1.0, 1.0.1   Release 1.1
=============================================  ===============  ===================  ===================
Setup, func, SS                                At least 0       +29.3 ps             +29.4 ps
Hold, func and shift, FF                       At least 0       +3.7 ps              +3.7 ps
Hold, func and shift, SS                       At least 0       +12.8 ps             +18.2 ps
Setup, shift, SS                               At least 0       +5,570 ps            +5,566 ps
Mean clock arrival at port registers, SS, FF                    293 ps and 187 ps    296 ps and 189 ps
Clock skew, SS                                                  28 ps                48 ps
Port registers from the mean clock arrival     47 ps            16 ps                20 ps
Clock-pin slew, TT                             60 ps            42 ps                42 ps
Global-route overflow and router markers       0                0 and 0              0 and 0
DRC in the judged rules                        0                0                    0
LVS                                            Clean            Clean                Clean
Static IR drop, VDD and VSS                    3%               1.09% and 0.93%      1.09% and 0.93%
Standard cells, without fill, decap and taps                    55,886               56,009
Standard-cell area                                              10,461 um2           10,473 um2
Wire length                                                     458,625 um           459,867 um
Hold buffers                                                    746                  814
=============================================  ===============  ===================  ===================

Of the 746 hold buffers 310 sit at SRAM inputs and 134 on scan inputs
(``scripts/hold_buffers.py``, see `Scan chains`_). ECO 1 adds 68, 47 of
them on scan inputs.

SRAM timing
~~~~~~~~~~~

The SRAM clock-to-output is 218 ps, or 240 ps with the 10% derate, which
leaves about 670 ps of the cycle for the wire to the flop beside the macro
and its setup (941 - 30 - 240). The SRAM inputs need 50 ps of hold at every
corner. With the derate and 8 ps of uncertainty an input needs up to 63 ps,
while an LVT flop gives only about 30 to 45 ps of clock-to-output at FF
under light loads, so every input needs a hold buffer. The inputs are
5 x 138 on the 256x128 macros, 2 x 74 on the 256x64 macros and 144 on the
register file, 982 in all, and the outline counts one hold buffer for each.
In the routed block 310 hold buffers sit at SRAM inputs (release 1.0). Every figure here rests on the SRAMs' typical view, so it is an
estimate.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of standard cells and macros over the L-shaped core
area, and it starts at 54% at the first placement after scan insertion. To
avoid a jump at scan insertion, every flop is counted at scan-flop area
(SDFHx1, 0.36 um2, against 0.29 um2 for the plain flop), with one hold
buffer per SRAM input.

The floorplan stage sizes the outline from the synthesized netlist by this
rule. With a core margin m of 1.08 um, the core of the L is
(W - 2m)(H - 2m) less the notch of 0.4 W x 0.45 H, with W = 1.5 H. For the
first placement at 12 lanes (commit 02baec6 flow) the cells take
9,816.9 um2, the 982 hold buffers 71.6 um2 and the macros
5 x 16.72 x 84 + 2 x 16.72 x 42 + 8.36 x 33.6 = 8,707.8 um2, so the core
must be 18,596.3 / 0.54 = 34,438 um2. That gives H = 169.52 um, which is
rounded up to two rows, 169.56 um.

In the table below the sizing column gives the cell and flop counts of the
synthesized netlist (commit 472fe64) and the other figures of the first
placement at 12 lanes (commit 02baec6 flow). The last column gives the
design of release 1.0 (run record "Release 1.0 sign-off").

===============================  ===============  ==================  ==================
Figure                           Estimate         Sizing              Frozen design
===============================  ===============  ==================  ==================
Standard cells                   about 50,000     50,449              55,886
Flops                            about 12,500     15,473              15,473
Standard-cell area               8,600 um2        9,816.9 um2         10,461 um2
Hold buffers                     about 1,000      982, 71.6 um2       746
Macro area                       8,708 um2        8,707.8 um2         8,707.8 um2
Core area                        32,280 um2       34,441.3 um2        34,441.3 um2
H x W                            162 x 243 um     169.56 x 254.34 um  169.56 x 254.34 um
Notch                            97 x 73 um       101.74 x 76.41 um   101.74 x 76.41 um
Utilization over the L           54%              54.0%               55.3%
===============================  ===============  ==================  ==================

In the sizing column the standard-cell area counts every flop at scan-flop
area, and the hold buffers are counted apart. The released design's cells
are the standard cells without fill, decap and taps, with the clock tree and
the hold buffers. Its utilization is that of the placed design, from the floorplan
check.

Scan chains
~~~~~~~~~~~

Each chain holds a twelfth of the flops. At 12 lanes the 15,473 flops make
chains of 1,289 or 1,290 flops (commit 02baec6 flow, and the same in the
final netlist), so shifting one pattern in takes 1,290 cycles, or 12.9 us at
100 MHz. The scan flops (SDFH) have only an inverted output, which drives the
next flop's scan input, so a chain of odd length returns its pattern
inverted at ``scan_out``.

The chains are stitched by location after the first global placement, before
the clock tree exists. Consecutive flops of a chain then often sit on
different gate branches. With that order alone 2,603 of run 7's 3,743 hold
buffers sat on scan inputs. After the clock tree the chains are therefore
stitched again in the same 12 bands, in tree order: flops under one clock
leaf stay together, leaves under one branch follow each other, and a hop
over 20 um gets a buffer. 12,941 of the 15,461 shift hops then stay within
one leaf, and 134 of the routed block's 746 hold buffers sit on scan inputs
(run record "Scan order along the clock tree, a protected scan_en tree and
an SLVT clock tree").

Flops behind gates
~~~~~~~~~~~~~~~~~~

At least 90% of the flops must be behind clock gates. The free-clock flops
are the ingress front, the egress skid buffer and status FIFO (about 400),
the reset pipeline and the seven enable flops, about 700 in all, which
would put about 94% of an estimated 12,500 flops behind gates. Synthesis,
however, also infers gates below
the free clock for the registers that load under an enable, such as the
skid buffers and the status FIFO. The measured share is 99.8% at 12 lanes
(run record "Trial synthesis and the lane count") and 99.8% on the final
netlist (run record "Release 1.0 sign-off").

Verification plan
-----------------

The reference model is bit exact and comes before the RTL. It also generates
the stimulus and the expected shots and status packets of every testbench
run. The self-checking testbench drives the ``in_*`` port from the stimulus,
checks every output against the expected lists, and also takes bench commands
for idle gaps, resets, ``out_ready`` low and the halt after a fatal framing
error. Outputs of a stretch of stream that a reset ends may be cut short by
that reset, and the last stretch must be complete and exact. A stretch that
ends in a fatal framing error must be complete too, because the stimulus
waits for the drain before its reset. The twelve runs must take under 40 s
together in the simulator.

The clock gate bounds of `Clock gating and power`_ are checked by modules
that are bound into the design. The sign-off bench may not reach inside the
design, so these checks live in a file of their own, which the testbench
script adds to every run in Verilator and in the four-state simulator, and which
the sign-off command runs as a second bench of the same top for coverage and
mutants. The reset bound sits in the kit's clock gate cell, whose instance
names survive in the netlists and in the flattened design of the mutants. The
idle bound needs the units of the RTL, so it runs on the RTL only.

===========  ===========================================================================
Run          Content
===========  ===========================================================================
workload     Full load, at least 6 tiles, groups of about 2,600 shots, tile k + 2
             interleaved with group k, a new kernel and theta every few tiles,
             ``out_ready`` high. Prints ``map_cycles``, the mean interval between the
             first corrected shots of consecutive groups over at least four groups in
             steady state, and ``lanes``.
partial      One shot every four cycles, one tile every four map periods (about
             14,400 cycles), at least 3 tiles, ``out_ready`` high.
idle         Reset, then no records for about 5,000 cycles with ``out_ready`` high.
             Nothing may come out.
burst        One tile, then a group of at least 3,000 shots back to back. Prints
             ``shot_rate_pct``, egress shots per 100 cycles once the first shot has
             left.
config       A different kernel and theta on every tile at full-load lookahead, with
             packets arriving mid-tile and in the record just before beat 0.
groups       Several empty groups in a row, ``out_ready`` dropped for some hundred
             cycles just after a group end, group ends at the queue head before their
             map is complete.
status       ``out_ready`` held low while at least six packets with rejected kernels
             and accepted ones arrive, then a configuration framing error, a reset
             and a short normal stream.
reset        Resets of the 8-cycle minimum from a random start, resets inside a tile,
             with shots queued and with the dose pipeline full, and a record offered
             in the first cycle after each reset.
framing      A short tile, a reset, a tile with ``in_last`` missing, a reset, then
             normal tiles checked bit exact.
extremes     All-ones density, a kernel at S = 2^20 - 1 and one above it, theta
             0xFFFF, E of 0 and 0xFFFF, doses 0 and 0xFFFF, roundings up to 65,536,
             and ties to even in both passes and in the divider.
stalls       Random ``out_ready`` and ``in_valid`` gaps over a medium stream, with
             interleaving.
fatal        ``out_ready`` low while five packets leave three statuses in the status
             FIFO, then an accepted packet and beat 0 of the next tile with ``in_last``,
             once with the FIFO filled by that packet and once with one entry left for
             the beat. Every status must come out in order, ``in_ready`` stays low
             until reset, and a short normal stream follows.
===========  ===========================================================================

The throughput goals are checked from the printed figures.

================================  ==============  ==========================
Goal                              Limit           Measured at 12 lanes
================================  ==============  ==========================
``map_cycles`` x ``lanes`` / 16   3,600 or less   3,277 (4,369 x 12 / 16)
``shot_rate_pct``                 99 or more      100
================================  ==============  ==========================

Further checks cover what the testbench runs do not.

=============================  ===================================================================
Check                          Content
=============================  ===================================================================
Convolver test                 The convolver alone at 12, 16 and 18 lanes on tiles from the
                               reference model, checking the row-pass and exposure values bit
                               exact and printing the cycles per map.
Floorplan check                The placed design and the layout settings against the floorplan
                               and scan targets, that is utilization, halos, macro places and
                               orientation, pin edges, scan chains and routing layers.
Scan shift simulation          A pattern shifted through every chain of the scan-inserted
                               netlist in shift mode and compared at ``scan_out``.
Four-state simulation          A short simulation from an unknown state in which no control
                               output is unknown after reset.
Equivalence                    The last netlist of the flow proved equal to the RTL, with
                               ``scan_en`` held low.
=============================  ===================================================================

Timing, power, IR drop and the layout checks are covered by sign-off.

On the final netlist of the sign-off run the scan shift simulation passes
through all 12 chains, and the four-state simulation passes with no unknown
``in_ready``, ``out_valid`` or ``out_kind`` after reset (run record
"Release 1.0 sign-off").

Known limits
------------

* The SRAMs have a typical timing view only, so every figure on a path
  through them, and their power, is an estimate.
* At 12 lanes a map takes 4,369 cycles. That meets the goal scaled to 16
  lanes (3,277 against 3,600) but not 3,600 cycles in absolute terms.
* The derivative's spares hold no flops or clock gates, so a metal-only
  change cannot add a register. Such a fix needs new base layers.
* Control mutants 102 (the reset value of the sequencer's centre tap
  flags) and 109 (the restore of cell 31 of slot 0's left ring) survive the
  sign-off benches, 109 at 16 lanes only. Both are proved unobservable at
  the boundaries of the units that they change (``tests/mutants``): 102 at
  12 and 16 lanes, 109 at 16 lanes, where every batch reads one segment and
  slot 0 is loaded again before it is read. The step from the units to the
  ports rests on the convolver's wiring, the units' gated clocks are taken
  as one clock, and both copies start equal at the first edge that samples
  reset.
* Three mutants keep a clock gate open or change a reset value that no port
  shows. Only the clock gate checks catch them, and those run in the second
  bench, which the sign-off command does not count at a release. The main
  bench alone catches 28 of 30 mutants and 19 of 20 in control logic (run
  record "Idle-gate assertions").
* Partial-load power has 4.1 points of margin against its 40% limit. The
  dose unit's gate stays open through the whole partial run, because its
  24-stage pipeline is never empty at one shot in four cycles.
* The grade ``fec16_1g2`` sends the same status packets as ``fec16``, with
  revision 0, so software cannot tell the two apart at run time. The chip
  knows the grade by its cell name ``fec16_1g2`` in the hand-off views.
* A metal-only change of the grade has less setup margin than one of the
  derivative. The routed grade has 21 endpoints within 40 ps at SS, in the
  lanes' accumulate loops, the configuration unit's pair sums and the lane
  groups' controls, and a fix on those paths may need new base layers.
* The compact derivative also sends revision 0, because the locked
  testbench must pass unchanged, so only its cell name ``fec16_compact``
  tells it from ``fec16`` until its first metal-only change, which sends
  codes from 0x41.
* Only the compact derivative hangs its SRAM clock buffers higher in the
  tree. The earlier levels keep the tree builder's SRAM clocking, with 244
  to 437 hold buffers at SRAM inputs, because their layouts are signed off.
