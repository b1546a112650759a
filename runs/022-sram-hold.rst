Hold at the SRAM inputs
=======================

Every SRAM macro has a single typical view with a hold time of 50 ps on
each input, and at FF a flop and an inverter take only 55 to 85 ps to
reach it. Hold buffers at SRAM inputs went from 244 in ``fec16`` to 437
in ``fec16_1g2``, whose hold slack at FF is +2.4 ps, so we read the worst
hold path into each macro on the three routed levels and traced the
macros' place in the clock tree.

The figures come from ``scripts/macro_hold.tcl`` (commit 0d94570), run in
openroad on the DEFs of the release 1.4 build with the sign-off run's FF
parasitics and the level's constraints, which carry the 5% derates and
the macros' 10% cell derate::

    LEVEL=fec16_1g2 DEF=.../fec16_1g2/layout/final.def \
      SPEF=.../signoff/fec16_1g2/parasitics/FF.spef \
      openroad -no_init -exit scripts/macro_hold.tcl

Its reports are ``build/layout/reports/macro_hold_FF.txt`` and the same
file under ``build/fec16`` and ``build/fec16_1g2``.

Cause
-----

The tree builder balances each SRAM clock pin with the flops that write
it. The macro hangs below its own leaf buffer, one or two buffers under
the point where its branch parts from the flops', and the flops take
their clock through an enable gate at about the same depth. With the
early derate on the launching flop and the late one on the macro, and
the reconvergence credit counted, the macro's clock comes 4 to 11 ps
after the flop's on average over a level's macros (up to 18.6 ps on
one). The macro's hold time is not derated
(the cell derate covers its delays only), so an input needs 58 ps plus
that skew of data path, and most of the paths from the write flops fall
just short.

.. code-block:: text

    macro                                launch  capture   skew credit   hold   data   slack holdbuf levels
    u_tile_store.u_buffer0_odd.u_macro    174.8    204.0   29.2   20.8   50.0   70.2     3.7     20   9/9     (fec)
    u_tile_store.u_buffer1_even.u_macro    175.6    191.3   15.7   22.5   50.0   55.8     4.6      4   9/8     (fec16)
    u_tile_store.u_buffer1_even.u_macro    179.6    212.8   33.2   22.2   50.0   71.4     2.4     97  10/10    (fec16_1g2)

The grade hangs every macro one level deeper than the derivative (ten
levels below the root instead of eight or nine), and the macro's clock
comes later against its flops. Skew less credit, averaged over the
eight macros, was 4.7 ps in ``fec``, 4.2 ps in ``fec16`` and 10.5 ps in
``fec16_1g2``. On ``u_tile_store.u_buffer1_even`` it went from -6.8 to
+11.0 ps, and its inputs took 97 hold buffers instead of 4. Counted back
from each macro pin, the hold buffers on SRAM inputs were 327, 272 and
496 (``scripts/hold_buffers.py``, which gives a buffer to one kind of
endpoint only, counts 310, 244 and 437).

Fix
---

The clock tree stage can now hang each SRAM's own clock buffer higher in
its branch, by ``sram_clock_lift`` tree buffers, after the tree is built.
The macro keeps the buffer that drives its large clock pin (25 fF), and
only that buffer's input moves, so the registers of the branch keep
their clock. The buffer never moves onto the net of a clock gate or of
the root. The default is 0, which runs none of the new step.

A first version moved the macro's clock pin itself up two levels. That
added 25 fF and a long wire to a buffer of the branch, slowed the
registers beside the macro and raised the compact derivative's hold
buffers from 1,162 to 1,699. A second version let the macro's buffer
climb onto a clock gate's net, which slowed ``u_map_store``'s gate from
13 to 42 ps at FF and made the map macros' clock later, so the step now
stops below a gate.

Results
-------

The placed database of ``fec16_compact`` and of ``fec16`` was copied into
scratch levels and the stages from the tree to ``finish`` were run by
hand with the flow of commit 5fd9b96, with and without
``sram_clock_lift`` set to 2. Hold buffers are those of the
final netlist by ``scripts/hold_buffers.py``. Setup at SS and hold at FF
are the flow's own figures from ``eco_timing.txt``, and the SRAM columns
come from ``scripts/macro_hold.tcl`` on the final DEF with openroad's
extraction, which reads worst hold 2 to 5 ps below the flow.

=================================  ============  ============  ============  ============
Figure                             Compact       Compact,      ``fec16``     ``fec16``,
                                                 lift 2        copy          copy, lift 2
=================================  ============  ============  ============  ============
Hold buffers                       1,162         524           1,181         807
On SRAM inputs                     288           12            244           2
On scan inputs                     209           196           176           171
Other                              665           316           761           634
Placed by the repair behind        413           99            253           232
the tree
Setup, SS (flow)                   +24.2 ps      +27.2 ps      +26.7 ps      +31.0 ps
Hold, FF and SS (flow)             +6.1 and      +6.1 and      +6.1 and      +6.1 and
                                   +17.8 ps      +13.0 ps      +12.6 ps      +9.8 ps
Worst hold, FF (report)            +2.5 ps       +4.1 ps       +3.8 ps       +0.9 ps
Worst hold into an SRAM, FF        +2.5 ps       +5.3 ps       +3.8 ps       +6.1 ps
Worst SRAM write setup, SS         +321.7 ps     +336.2 ps     +384.9 ps     +429.9 ps
Worst SRAM read setup, SS          +459.1 ps     +517.0 ps     +490.3 ps     +542.2 ps
Macro skew less credit, mean       +3.4 ps       -12.1 ps      +2.7 ps       -18.4 ps
=================================  ============  ============  ============  ============

The scratch copy of ``fec16`` without the setting gave a ``final.def``
with exactly the md5 of ``fec16``'s (b6f2be26), and the compact scratch
without it the md5 of the compact build's (aa4d3859). The routed checks
found no DRC marker and no wiring fault in any of the four runs, and
global routing ended without overflow. A lift
of one buffer on the compact derivative left 93 hold buffers at SRAM
inputs (624 in all), so the compact level takes two::

    set sram_clock_lift 2

Most of the drop in the other hold buffers is on the input ports of the
ingress (``skid_q`` and ``main_q`` took 220 buffers in the compact run
and 7 with the lift). Their hold counts from the register nearest the
mean clock arrival, so any change of the tree moves their budget by a few
ps, and we do not count that drop as a gain of the fix. The worst hold
of the report on the ``fec16`` copy with the lift, +0.9 ps, is such a
path (``in_data[37]`` to ``u_ingress.skid_q[37]``), where the flow reads
+6.1 ps. Hold at SS fell by 3 to 5 ps and stays above +9 ps.

The earlier levels would gain the same, on the ``fec16`` copy 242 fewer
hold buffers at SRAM inputs and 4.3 ps more setup, but their layouts
are signed off and keep the default.

Not run
-------

Sign-off was not run on the scratch layouts, nor the equivalence, power,
IR or scan checks, so the figures above are the flow's and the report's.
The compact derivative's level took the setting in commit f070a77, and
its own layout then signed off (run record "The compact derivative").
On that layout with the sign-off run's FF parasitics the report reads
12 hold buffers on macro inputs and a worst hold into an SRAM of +5.1 ps
(``u_tile_store.u_buffer1_odd``, 9 buffers), with every macro's capture
between 9.6 ps before and 18.7 ps after its launching flop. The scratch levels' reports
(``macro_hold_FF.txt``, ``macro_hold_SS.txt``, ``eco_timing.txt``,
``repair_post_cts_timing.txt`` and ``hold_buffers.txt``) are kept under
``build/scratch_base``, ``build/scratch_hold``, ``build/scratch_f16base``,
``build/scratch_f16hold`` and ``build/scratch_lift1`` (the lift of one
buffer), and their databases were deleted.
