Trial of the derivative at 833 ps
=================================

Before planning the 1.2 GHz grade we laid the derivative ``fec16`` out as
it is (its patched RTL, its level settings and its spares) with only the
grade's functional constraints, ``constraints/fec16_1g2_func.sdc``
(``core_clk`` at 833 ps, port delays of 333 and 416 ps), in the level
``fec16_1g2``. Synthesis, layout and sign-off ran on commit e2abbe8, with
8 threads. The pins then came from the pin placer, not yet from the
derivative's pin stage.

Placement
---------

Synthesis at 833 ps gave 55,012 cells, one more than at 941 ps, and its
own estimate was -246.7 ps against -205.6 ps at 941 ps. Placement's repair
closed that, as it does for the derivative. With ideal clocks, scan flops
in, OCV derates and 30 ps of uncertainty, the placed design met 833 ps:

.. code-block:: text

    worst slack max 21.9
    tns max 0.0
    Startpoint: u_conv.g_group[3].u_lane_group.g_lane[0].u_lane.partial_sum_q[12]$_DFFE_PP_
    Endpoint: u_conv.g_group[3].u_lane_group.g_lane[0].u_lane.product_q[32]$_DFFE_PP_
    SLVT share 5.2% (at most 35%), gated share 99.8% (at least 90%)

Only 15 endpoints were within 5% of the period (41.6 ps): 12 in the dose
divider's last step, 2 in a lane's multiply and accumulate, and 1 in the
configuration unit's pair sums.

Paths by kind
-------------

``scripts/timing_classes.tcl`` writes every endpoint within a slack bound
at SS, and ``scripts/timing_classes.py`` sorts them by kind, with the worst
path of each, its cells and the share of its delay in cells. Behind the
built tree and before any repair (the database after the restitch, clock
wires on M5, estimated signal wires), 11,698 endpoints lie within 400 ps
and one misses:

.. code-block:: text

    kind of path                       endpoints   worst depth cells %  worst path
    dose divider                             597   -10.1    16     100  u_dose.u_divider.final_guard_q -> u_dose.output_data_q[14]
    other, in u_config                       882    13.8    27     100  u_config.pair_sum_q[51] -> u_config.beat_sum_q[19]
    lane multiply and accumulate             855    19.6    27     100  ...g_lane[0].u_lane.partial_sum_q[4] -> ...product_q[32]
    egress or control output port             78    24.1     3      75  u_tile_store.write_data_q[80] -> scan_out[11]
    lane group                              1115    47.9    26      99  ...product_first_q -> ...g_lane[1].u_lane.accumulator_q[23]
    other, in u_dose.u_products              163    50.9    27     100  u_dose.u_products.numerator_sum_q[0] -> ...numerator_q[32]
    egress or control input port             101    72.8     7      98  out_ready -> u_egress.shot_ready_q
    ingress input port                       195    88.0    11      98  in_kind[0] -> u_ingress.in_ready_q
    clock gate enable                       1504    89.1    13      98  u_ingress.main_q[136] -> clockgate$_587
    corner turn                              768   106.1    10      99  u_conv.u_collector.pair_q[2] -> ...sum_even_q[9]
    other, in u_conv.u_window               3072   116.0    13      98  u_conv.u_sequencer.token_slot_q[4][0] -> u_conv.u_window.left_q[1][345]
    other, in u_conv.g_group                 478   165.9    10      90  u_conv.u_sequencer.tap_q[1] -> ...operand_coefficient_q[0]
    SRAM write                                18   277.9     7      97  u_map_store.write_enable_q[0] -> u_map_store.u_map0.u_macro
    SRAM read                                128   303.9     2      55  u_conv.u_row_pass_buffer.u_macro -> u_conv.row_pass_read_data_q[63]

The flow's setup repair behind the tree took the worst slack from -13.7 to
+26.4 ps (its own scenes), and global routing left +27.1 ps and no
overflow. The routed trial, sorted again with the sign-off run's SS
parasitics, met every path with +31.1 ps (a lane's accumulate loop), and 6
endpoints were within 40 ps.

Sign-off of the trial
---------------------

The trial's layout passed 28 of the sign-off command's 29 checks on
``signoff/fec16_1g2.toml``. The one failure was the record, since
``runs/signoff.csv`` had no row for the grade yet.

.. code-block:: text

    SIGNOFF FAIL fec16_1g2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_func_SS_ns=0.031074 hold_slack_func_FF_ns=0.003965 hold_slack_func_SS_ns=0.017016
    clock_latency_ns=0.283 clock_skew_ns=0.028 port_skew_ns=0.010 ir_drop_pct=1.22

==========================  ====================  ====================
Figure                      ``fec16`` at 941 ps   Trial at 833 ps
                            (release 1.3)
==========================  ====================  ====================
Setup, func, SS             +33.8 ps              +31.1 ps
Hold, FF and SS             +4.0 and +12.6 ps     +4.0 and +17.0 ps
SLVT share of cells         8.8%                  10.0%
Hold buffers                1,181                 1,334
Standard-cell area          11,276 um2            11,302 um2
Static IR drop, VDD         1.11%                 1.22%
==========================  ====================  ====================

Decision
--------

No kind of path needs a pipeline stage or retiming at 833 ps. The one miss
behind the tree is 10 ps, and repair by sizing mends it, so the grade is
the derivative's RTL unchanged. The trial's pins came from the pin placer,
which put the egress pins 1.44 um right of the derivative's on the grade's
netlist, so the grade's level now copies the derivative's pins, and its
floorplan check holds them (run record "The 1.2 GHz grade").
