The 16-lane derivative
======================

The derivative ``fec16`` is the block with ECO 1 at 16 lanes, laid out with
the block's stage scripts in an outline sized from its own netlist. We ran
it on the working build from synthesis to GDS, wrote its views, signed it
off on ``signoff/fec16.toml`` with ``--record``, and ran its own checks.
The flow and settings are those of commit e1d07dd, and the figures below
come from those runs.

Synthesis and outline
---------------------

Synthesis of the patched RTL took 6 s and gave 55,011 cells, 16,384
registers and 2,478 clock gates. The floorplan stage sized the L at 54% by
the block's rule:

.. code-block:: text

    logic, flops as scan flops     10531.9 um2
    flops                            16384
    hold buffers, SRAM inputs          982, 71.6 um2
    macros                          8707.8 um2
    outline                      259.20 x 172.80 um
    notch                        103.68 x 77.76 um from (155.52, 95.04)
    core of the L                  35799.1 um2
    utilization                       53.9 %

Placement gave +33.4 ps of setup slack with ideal clocks, the placed
netlist was proved equal to the patched RTL, and early sign-off and the
floorplan check passed (utilization 55.1% after placement, chains of 1,365
or 1,366 flops).

First route
-----------

The first run to GDS (commit e8b9231) ended with setup +22.0 ps and hold
+6.1 ps in the flow's own timing, but the detailed router left two
markers:

.. code-block:: text

    [WARNING DRT-9910] 2 violations are left after 6 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: net:VDD net:clknet_leaf_6__017226_
        bbox = (146.1180, 90.1680) - (146.1370, 90.1920) on Layer M4
    violation type: Metal Spacing
        srcs: net:clknet_leaf_6__017226_ inst:u_shot_queue.u_queue_memory.u_macro

The clock net to the register file's ``rclk`` came down through a via on
the pin itself, and the via's M4 enclosure reached the macro's VDD rail
24 nm above. The route stage puts an M5 blockage over each macro's pin
edge to keep such vias off the pins, but it took only the pins whose type
is SIGNAL, and the database takes ``rclk`` and ``wclk`` as clock pins. The
queue's blockage therefore ended 0.1 um above ``ren_in``, 0.16 um short of
``rclk``. In the block the same via stands on the M5 track 6 nm outside
the macro's edge, beside the pin, while in the derivative's outline the
track falls 6 nm inside, on the pin.

The pin types are now a setting. The derivative blocks clock pins too,
and the block keeps SIGNAL only, so that its layout does not change (its
``final.def`` and ``final.v`` were rebuilt with the new scripts and kept
their checksums).

Second route
------------

=========================  ============  ============
Figure                     First route   Second route
=========================  ============  ============
Router markers             2             0
Global-route overflow      0             0
Setup, func, SS (flow)     +22.0 ps      +22.1 ps
Hold, func, FF (flow)      +6.1 ps       +6.0 ps
=========================  ============  ============

Global routing's tightest spot is the tile store's first channel, at 105%
of what detailed routing can fill, with 0.1% of the die above 100%. Fixing
the outline at 259.20 x 172.80 um in the level settings gave the same
final DEF (md5 8367e5230980e4097efce20d990c067e).

Sign-off
--------

.. code-block:: text

    PASS  slack        36 of 36 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 301 s
    PASS  gatesim      24 of 24 items passed, 1064 s
    PASS  ir           2 of 2 items passed, 1225 s
    PASS  drc          3 of 3 items passed, 1275 s
    PASS  mutants      2 of 2 items passed, 1382 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_map_cycles=3264 bench_lanes=16 bench_shot_rate_pct=100 synth_cells=55011 die_area_um2=44790
    SIGNOFF PASS fec16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 23.4 minutes with 8 jobs and wrote the derivative's rows of
``runs/signoff.csv``. Setup is +26.9 ps at SS inside a lane
(``partial_sum_q`` to ``product_q``), and hold +4.0 ps at FF from the tile
store's write data into an SRAM. The clock arrives at the port registers at
a mean of 299 ps at SS and 191 ps at FF, with 14 ps of port skew. IR drop
is 1.11% on VDD and 0.92% on VSS, worst at the queue's register file.
Coverage is 99.8% of lines and 98.0% of branches.

Control mutants 102 and 109 survive. 102 is the block's known survivor (a
reset value of ``centre_tap_q`` that no port shows). 109 changes the
restore step of the window's slot rings. At 16 lanes each batch takes
exactly one segment slot, which is loaded again in full before its next
batch, so we expect the restored value never to be read. No proof or
test shows that, and the survivor stays listed.

Own checks
----------

.. code-block:: text

    scan_tb: 1666 shift cycles, 0 of 12 chains failed
    SCAN PASS
    XPROP PASS
    SLVT share 8.9% (at most 35%), gated share 99.8% (at least 90%)
    partial: 27.0% of full load, target at most 40%, met
    idle: 2.2% of full load, target at most 15%, met
    check_floorplan: all checks passed
    hold buffers 981, on scan inputs 188, on SRAM inputs 386, other 407, unloaded 0
    registers 16384, mean 324.6, min 305.3, median 324.2, max 342.3

Full load takes 35.40 mW at TT, partial load 9.56 mW and idle 0.776 mW,
standard cells only, with the TT parasitics of the sign-off run. The final
netlist was proved equal to the patched RTL. The views were read back with
0 faults, with 225 ports timed in ``func`` (worst setup 114.7 ps, hold
39.2 ps at SS) and 226 in ``shift``.

The window-to-lane paths of the design review's R25 have 505.6 to
635.3 ps of setup slack at SS in the four groups
(``scripts/window_paths.tcl`` with the sign-off run's SS parasitics). The
two hand-off netlists each hold one module, ``fec`` and ``fec16`` (R24).

Not run
-------

Gate-level simulation with delays and ATPG were not run on the
derivative, as on the block. The SRAMs have typical views only, so every
figure through them, and their power, is an estimate.
