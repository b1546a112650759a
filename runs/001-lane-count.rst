Trial synthesis and the lane count
==================================

We synthesized the full RTL at the slow corner (SS, LVT flops and clock gates,
RVT and SLVT logic) at 12, 16 and 18 lanes to set ``LANES`` nearest the
planned 50,000 cells. The RTL was that of commit f83682d, with only the
``LANES`` parameter changed on the synthesis command line.

=====  ======  =========  ===========  ======  ==============
Lanes  Cells   Registers  Clock gates  SLVT    Behind a gate
=====  ======  =========  ===========  ======  ==============
12     51,727  15,284     2,294        5.6%    99.8%
16     54,937  16,384     2,454        4.6%    99.8%
18     60,977  16,709     2,517        5.2%    99.8%
=====  ======  =========  ===========  ======  ==============

The lanes are a smaller share of the block than the plan assumed. The window,
transpose buffer and dose divider do not scale with ``LANES``, so 12 lanes
save only 3,200 cells against 16. We set ``LANES`` to 12, which comes
nearest 50,000 cells. A map then takes 4,369 cycles (257 batches of 17),
which is 3,277 cycles scaled to 16 lanes against the 3,600 goal.

After the ``out_kind`` reset and the lane change the synthesized netlist has
50,449 cells and 15,473 registers (commit 472fe64).

Not checked here: timing with wires beyond the synthesis estimate, which the
placement runs cover.
