ECO 2, the layout revision in metal
===================================

ECO 2 puts the layout revision 1 into bits 63:56 of every status packet of
the derivative ``fec16``, using only a spare cell and the metal layers
(FEC block specification, Layout revision code). The RTL change is
``eco/eco2/revision_code.patch`` on the derivative's patched RTL, the bench
change ``eco/eco2/bench_revision.patch``, and the layout change
``flow/eco2.tcl`` on the derivative's routed database of run 25
("Spare cells in the derivative"). We ran the stage, wrote the views,
signed the result off on ``signoff/fec16_eco2.toml`` with ``--record`` and
ran its own checks, all on commit c48c0ad.

The patch
---------

Synthesis of the patched RTL gave the same 55,011 cells as the derivative's
RTL. The two netlists differ in four lines, the D inputs of bit 56 of the
four status FIFO entries, which move from the constant-0 net to the
constant-1 net. The configuration unit's status register holds bits 45:0
only, so no other register changes.

The bench patch compares every status packet with the expected packet
whose bits 63:56 are replaced by the revision. On the derivative's RTL,
which sends 0 there, it fails from the first packet on, as it should:

.. code-block:: text

    fec_tb: cycle 23: segment 0 status 0: expected 0100000000000001, seen 0000000000000001
    fec_tb: cycle 1945: segment 0 status 1: expected 0100100000000202, seen 0000100000000202

The stage
---------

Each flop's D input is on a net of its own from a ``TIELOx1`` that repair
placed beside it. The stage removes those four nets and connects the four
D inputs to the ``TIEHIx1`` of the nearest spare cluster, which drove
nothing until then, then routes the one new net with incremental global
routing and detailed routing. It took 8 s.

.. code-block:: text

    flop                                   removed net  spare used       distance
    u_egress.status_fifo_q[56]$_DFFE_PP_   net4151      spare_07_tiehi   13.6 um
    u_egress.status_fifo_q[120]$_DFFE_PP_  net4153      spare_07_tiehi   13.7 um
    u_egress.status_fifo_q[184]$_DFFE_PP_  net4162      spare_07_tiehi   14.6 um
    u_egress.status_fifo_q[248]$_DFFE_PP_  net4167      spare_07_tiehi   15.4 um
    new nets: eco2_revision_0
    [INFO GRT-0009] rerouting 1 nets.
    base layers: 144549 cells, none added, removed, moved or resized

The four tie cells ``u_egress.status_fifo_q[56]$_DFFE_PP__4151`` and the
like stay where they are, with their outputs free. The new net runs on M2
to M4 from the spare at (155.5, 12.2) to the four flops around (145, 8).
The router left no marker, no wiring fault and no antenna violation, and
the flow's own timing did not move (setup +26.6 ps at SS, hold +6.1 ps at
FF, before and after). Every other net kept its wires.

The stage also runs on the placed derivative without routing
(``E2_START=place_detail``), which CI uses with the equivalence check of
the placed netlist.

Sign-off
--------

.. code-block:: text

    PASS  frozen       8 of 8 items passed, 141 s
    SIGNOFF PASS fec16_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compares the final layout with the derivative's. Base
layers, ports, pins, pin order, outline and clock tree show no change, and
M1 shows none either apart from the V1 vias at the pins of the five nets
that the change touched, which its configuration names. Sign-off counts
cells by their use: one added (the spare TIEHI), four removed (the tie
cells left without loads), none resized or moved, and five nets routed
again. A first run with M1 frozen and no exception failed on exactly those
five nets:

.. code-block:: text

    fail layer/M1: 5 changes: eco2_revision_0 (VIA12 new at 155.547 12.195), net4151 (VIA12 gone from 144.315 9.063), ...

=============================================  ==================  ==================
Figure (sign-off)                              fec16               ECO 2
=============================================  ==================  ==================
Setup, func, SS                                +33.8 ps            +33.8 ps
Hold, FF and SS                                +4.0 and +12.6 ps   +4.0 and +12.6 ps
Static IR drop, VDD and VSS                    1.11% and 0.92%     1.11% and 0.92%
Total power, workload run, TT                  67.388 mW           67.388 mW
Mutants, all and control                       100% and 90%        100% and 90%
=============================================  ==================  ==================

The run was made with ``--record`` and wrote ECO 2's rows into
``runs/signoff.csv``, so its record check was not applied.

Own checks
----------

Every own check passed on ECO 2's final netlist: scan shift through all 12
chains, the four-state run, cell shares (SLVT 8.8%, gated 99.8%), hold
buffers (1,181, as in the derivative) and clock latency, and the final
netlist proved equal to ECO 2's patched RTL. Power on the three workloads
is no higher than the derivative's:

.. code-block:: text

    workload      35.349    35.349    +0.000
    partial        9.555     9.555    +0.000
    idle           0.749     0.749    +0.000
    eco_power_check: PASS, every target met

The equivalence job was seen to fail on the derivative's placed netlist
against ECO 2's patched RTL (``NOT-EQUIVALENT``, first difference at
``out_data[56]``), and passes on ECO 2's placed and final netlists.

The power check was seen to fail on a table whose partial load was raised
by 0.001 mW. The spare check after the change (``e2-check-spares``) runs
the floorplan check's spare items alone on ECO 2's final DEF, with the
spares that the change used named in ``SPARES_USED``:

.. code-block:: text

    pass  spare_count            715 spare gates, 1.17 % of 61198 standard cells (at least 1 %)
    pass  spare_ties             every unused gate input on its cluster's TIELO, every unused output free, 1 used by the change
          used spare_07_tiehi: H eco2_revision_0
    check_floorplan: all checks passed

Without ``SPARES_USED`` the same check fails (``spare_07_tiehi/H drives
eco2_revision_0``).

Spares used: ``spare_07_tiehi`` alone. Nets changed: ``eco2_revision_0``
(new), and ``net4151``, ``net4153``, ``net4162`` and ``net4167`` (removed).
