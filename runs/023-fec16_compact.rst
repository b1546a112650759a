The compact derivative
======================

The compact derivative ``fec16_compact`` is the derivative's netlist,
constraints and RTL laid out with the block's stage scripts in an L of
238.95 x 159.30 um, the tallest 3:2 bounding box on the placement grid
within the specification's 38,070 um2 (FEC block specification, The
compact derivative). Its pins keep the derivative's sides and order, and
its macros follow the block's rules, which put the four tile store SRAMs
14 um down into the lower band because the upper arm is only 71.82 um
tall.

Trial
-----

The first layout ran on commit 8ad1f79 with ``make cmp-final``, and the
whole sign-off on it (run 41) failed only the record check, since the
level had no rows yet. Its placed picture is the one below, which the
later round did not change (``make doc/fec16_compact_place.png``): the
round acts behind the clock tree.

.. image:: ../doc/fec16_compact_place.png
   :width: 600

Global routing after placement left no overflow. The tightest spot was
104% of what detailed routing can fill, over the fourth tile store SRAM
near the top edge, with 0.2% of the die above 100%, the same share as in
``fec16``. The usage by layer at the global-route stage, from the
router's congestion report, is higher on every layer, because the
compact level has 18% fewer tracks for almost the same wire:

=====  =================  ==================
Layer  ``fec16``          ``fec16_compact``
=====  =================  ==================
M2     11.8%              15.1%
M3     22.1%              27.5%
M4     27.8%              32.2%
M5     12.3%              15.5%
M6     25.7%              28.8%
M7     10.6%              13.4%
Total  18.6%, 600,085 um  22.5%, 594,036 um
=====  =================  ==================

The compact column is that of commit f070a77, within 0.5 points of the
trial's on each layer.

Placed timing with ideal clocks, scan flops, clock gates, 5% OCV and the
uncertainty in was +23.7 ps at SS, against +45.0 ps in ``fec16``. Before
repair both levels' worst path was the lanes' accumulate loop (+20.1
against +27.0 ps). From the clock tree on the two levels were within
3 ps of each other, and the routed trial closed in the flow at +24.2 ps
of setup at SS and +6.1 ps of hold at FF after the routed repair, with no
routing faults and no antenna faults.

Sign-off of the trial read +30.3 ps of setup at SS, +3.6 ps of hold at
FF, 1.37% of IR drop on VDD and 0 DRC. The floor plan needed no change, so
there was no floorplan round: macro places, pins and the grid stand as
the trial placed them.

Round 1: SRAM clock pins
------------------------

The trial took 1,162 hold buffers, 288 of them at SRAM inputs. The run
record "Hold at the SRAM inputs" traces them to the tree builder hanging
each SRAM's clock buffer just below the point where its write flops
branch off, so that the macro takes its clock a few ps after its flops and
its 50 ps hold time, which no derate touches, needs buffers on most
inputs. The level now hangs each SRAM's clock buffer two tree buffers
higher (``sram_clock_lift 2``, commit f070a77), and the layout was run
again from the clock tree on.

============================================  =================  ==================
Figure                                        Trial (run 41)     Round 1 (run 42)
============================================  =================  ==================
Behind the tree, after setup repair, SS       +19.0 ps           +22.4 ps
Hold buffers after the tree's repair          413                99
Global route, flow's timing, SS               +19.5 ps           +21.7 ps
Routed and repaired, flow's timing, SS / FF   +24.2 / +6.1 ps    +27.2 / +6.1 ps
Hold buffers (scan, SRAM, other)              1,162 (209, 288,   524 (196, 12,
                                              665)               316)
Sign-off, setup at SS                         +30.3 ps           +31.0 ps
Sign-off, hold at FF / SS                     +3.6 / +18.9 ps    +3.8 / +15.2 ps
Cells without fill, decap and tap             62,095             61,442
Cell area                                     11,266 um2         11,232 um2
============================================  =================  ==================

Most of the drop in the "other" buffers is on the ingress port paths,
whose hold counts from the mean clock arrival, so any change of the tree
moves them. We do not count it as part of the fix.

Sign-off
--------

The whole sign-off with ``--record`` ran on commit f070a77 (run 42) in
20.5 minutes, and commit 6ec9188 holds its rows:

.. code-block:: text

    SIGNOFF PASS fec16_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_map_cycles=3264 bench_lanes=16 bench_shot_rate_pct=100 synth_cells=55011
      die_area_um2=38065 core_area_um2=33789 cell_area_um2=11232 wire_length_um=4.6178e+05
      power_mw=67.577 period_ns=0.941 setup_slack_ns=0.030988 hold_slack_ns=0.003805

Every own check passed on the same build (``make cmp-own-checks``): scan
shift through the 12 chains (1,666 shift cycles, 0 of 12 chains failed),
the four-state run, SLVT 9.0% and gated flops 99.8%, power of the three
workloads, the floorplan check with the level's outline and band and the
derivative's pin order, the hold-buffer and latency reports, and the
equivalence of the final netlist with the patched RTL. The views were
written and read back (``make cmp-views``, 0 faults), and CI's targets of
the level (function checks, placement, its equivalence, early sign-off
and the floorplan check) passed in the same build.

Against the derivative
----------------------

The ``fec16`` column is release 1.4's run 37 and its own checks, the
compact column run 42 and its own checks. Sign-off counts utilization over
its own core area, so the table gives the floorplan check's figure over
the L and the cell and macro area over the bounding box's core.

=================================================  ===================  ===================
Figure                                             ``fec16``            ``fec16_compact``
=================================================  ===================  ===================
Bounding box                                       259.20 x 172.80 um,  238.95 x 159.30 um,
                                                   44,790 um2           38,065 um2
Area of the L / its core                           36,728 / 35,799 um2  31,200 / 30,345 um2
Standard cells without fill (sign-off)             62,043               61,442
Utilization over the L, placed (floorplan check)   55.4%                65.3%
Cells and macros over the box's core               45.6%                53.6%
Wire length (sign-off)                             468,954 um           461,778 um
Global-route usage                                 18.6%                22.5%
Setup at SS, func                                  +33.8 ps             +31.0 ps
Hold at FF / SS                                    +4.0 / +12.6 ps      +3.8 / +15.2 ps
Clock latency at SS, mean of the registers (own)   324.4 ps             313.2 ps
Clock skew / port registers from the mean          33.6 / 11.0 ps       39.7 / 10.0 ps
Full / partial / idle, TT std cells (own)          35.349 / 9.555 /     35.567 / 9.568 /
                                                   0.749 mW             0.737 mW
Partial and idle, share of full                    27.0%, 2.1%          26.9%, 2.1%
IR drop VDD / VSS                                  1.11% / 0.92%        1.37% / 0.92%
Hold buffers (scan, SRAM, other)                   1,181 (176, 244,     524 (196, 12, 316)
                                                   761)
SLVT share                                         8.8%                 9.0%
DRC                                                0                    0
=================================================  ===================  ===================

The chip's M8 straps feed the M7 straps at the same pitch, but over the
smaller outline VDD gets 140 feed points against 200 in ``fec16`` (one of
its M8 straps now lies above the notch line and one above the block), and
VSS 140 against 154, for the same current. The drop on VDD rose by a
quarter and stays far below the 3% limit.

Not run
-------

The SRAMs have typical views only, so setup and hold through them and the
power and IR drop are estimates. The level's own checks ran on the same
build as its sign-off, not yet in a release run from an empty build
folder. The SRAM clock lift was measured on a scratch copy of ``fec16``
(run record "Hold at the SRAM inputs") but is not applied to the earlier
levels, whose layouts stay as released.
