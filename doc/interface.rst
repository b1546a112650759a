FEC block interface
===================

The FEC block takes one record stream from the short-range correction block
and returns one stream of corrected shots and status packets to the shot
shaper. Both streams use valid/ready handshakes on ``core_clk``, and a
transfer happens on a rising edge where valid and ready are both high. This
document gives every port, every record and packet format, and the outcome
wherever two requests can meet on one address or resource.

Ports
-----

=============  =========  =====  ======  =============================================
Port           Direction  Width  Edge    Function
=============  =========  =====  ======  =============================================
core_clk       in         1      left    Functional clock, 941 ps (833 ps in ``fec16_1g2``)
core_rst_n     in         1      left    Synchronous reset, active low
in_valid       in         1      notch   Ingress record valid
in_ready       out        1      notch   Ingress record taken (from a flop)
in_kind        in         2      notch   Record kind
in_last        in         1      notch   Last beat of a tile or configuration packet
in_data        in         128    notch   Record payload
out_valid      out        1      bottom  Egress packet valid (from a flop)
out_ready      in         1      bottom  Egress packet taken
out_kind       out        1      bottom  0 for a corrected shot, 1 for a status packet
out_data       out        64     bottom  Packet payload (from flops)
scan_en        in         1      left    Scan shift enable and clock-gate test enable
scan_in        in         12     left    Scan chain inputs
scan_out       out        12     left    Scan chain outputs
=============  =========  =====  ======  =============================================

``in_kind``, ``in_last`` and ``in_data`` are sampled only when ``in_valid`` is
high. ``in_valid`` may fall before a transfer, and the record is then not
taken. Once ``out_valid`` is high it stays high, with ``out_kind`` and
``out_data`` held, until the packet is taken or a reset begins. ``scan_en``
is low in functional operation. In the RTL ``scan_out`` is tied low, and the
chains are stitched in the layout.

Number formats
--------------

All values are unsigned. Density cells, row-pass values and exposures are
U0.16, kernel coefficients are U0.16 and theta is U2.14. Doses are 16-bit
codes. Every pass and the final dose round to 16 bits, half to even, and
saturate at 0xFFFF.

Ingress records
---------------

=======  ===================  ==========================================================
in_kind  Record               Payload
=======  ===================  ==========================================================
0        Density beat         Eight cells: cell i in ``in_data[16i+15:16i]``
1        Shot                 Dose, coarse cell and identifier (table below)
2        Configuration beat   Part of a three-beat configuration packet
3        Group end            None; ``in_data`` is ignored
=======  ===================  ==========================================================

``in_last`` is read on density and configuration beats only.

Density tiles
~~~~~~~~~~~~~

A tile is 64 x 64 cells sent row by row as 512 beats of eight cells. Beat b
holds row b / 8 and columns 8 (b mod 8) to 8 (b mod 8) + 7, with the lowest
column in bits 15:0. ``in_last`` must be high on beat 511 and low on all others.
Tiles are numbered from 0 after reset.

Shot record
~~~~~~~~~~~

===========  ========  ===================================================
Bits         Field     Meaning
===========  ========  ===================================================
15:0         dose      Short-range corrected dose code
20:16        column    Coarse cell column in the 32 x 32 map
25:21        row       Coarse cell row in the 32 x 32 map
31:26                  Ignored
63:32        id        Shot identifier, returned unchanged
127:64                 Ignored
===========  ========  ===================================================

The coarse cell (row r, column c) is exposure value E(r, c) of the map of
the shot's group. It covers tile cell (16 + r, 16 + c).

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet is exactly three configuration beats, with ``in_last`` high on the
third beat only.

====  ========================================================================
Beat  Contents
====  ========================================================================
0     k0 to k7, coefficient ki in ``in_data[16i+15:16i]``
1     k8 to k15, coefficient k(8+i) in ``in_data[16i+15:16i]``
2     k16 in bits 15:0, theta in bits 31:16, bits 127:32 ignored
====  ========================================================================

The kernel is symmetric, so these 17 coefficients define all 33 taps. When
the third beat is taken, the code sum S = k0 + 2 (k1 + ... + k16) is checked.
If S is below 2^20 the packet becomes the staged configuration and a
*configuration accepted* status is sent. Otherwise the packet is dropped, the
staged configuration keeps its value, and a *kernel rejected* status is sent.
The limit keeps the 36-bit accumulator of the convolver from overflowing.

After reset the staged configuration is all zero (every coefficient and
theta), which leaves doses unchanged.

Group end
~~~~~~~~~

A group end closes shot group k. Groups are numbered from 0 after reset, and
a group may be empty.

Stream rules
------------

The block takes at most one record a cycle, in stream order. The stream must
keep these rules.

1. Shot group k uses exposure map k, which is computed from tile k. Group k
   starts after the last beat of tile k.
2. Tile k + 2 starts after group k - 1 has ended (tiles 0, 1 and 2 may start
   at once). Within these rules density beats, shots and configuration beats
   may interleave freely.
3. Configuration packets are not interleaved with each other.

A stream that breaks rule 1 or 2 can stall ingress forever, which is a fault
of the sending system and not of this block. Under the rules every wait in
the block depends only on records earlier in the stream, so the block cannot
deadlock.

Binding of configuration to tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staged configuration is bound to a tile when that tile's beat 0 is taken.
A packet whose third beat comes before beat 0 of tile k in the stream applies
to tile k and later tiles, however close the two records are. A packet that
arrives inside tile k applies from tile k + 1. Each tile keeps its kernel and
theta until its map has been used by every shot of its group, so up to three
tiles in flight each use their own configuration. Every shot of group k is
corrected with the theta bound to tile k.

Framing errors
~~~~~~~~~~~~~~

A density tile closes at ``in_last`` or at beat 511, whichever comes first.
``in_last`` on a beat before 511, or beat 511 without ``in_last``, is a
density framing error. ``in_last`` on configuration beat 0 or 1, or a beat 2
without ``in_last``, is a configuration framing error.

A framing error is fatal. The record that shows it is taken, a framing error
status is sent, and ``in_ready`` then stays low until the next reset. Shots
of earlier groups still drain, and their maps are still computed. The tile or
packet with the error is discarded, and no later record is taken. Recovering
by beat count alone would shift every later shot group onto the wrong map, so
upstream must reset both blocks and restart the stream at tile 0 and group 0.

Egress packets
--------------

Corrected shot (``out_kind`` = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ========  ===================================================
Bits         Field     Meaning
===========  ========  ===================================================
15:0         dose      Corrected dose code
25:16        cell      Coarse cell, as received (row in 25:21)
31:26                  Zero
63:32        id        Shot identifier, as received
===========  ========  ===================================================

The corrected dose is

.. math::

   d' = \mathrm{rne}\left(\frac{d \, (2^{14} + \theta) \, 2^{16}}{2^{30} + \theta E}\right)

rounded to the nearest integer with ties to even and saturated at 0xFFFF,
where d is the received dose code, theta the raw U2.14 code bound to the
group's tile and E the raw U0.16 exposure code. This is d (1 + theta) / (1 +
theta E) in real terms. Shots leave in the order they arrived, group-end
records produce no packet.

Status packet (``out_kind`` = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ========  ===================================================
Bits         Field     Meaning
===========  ========  ===================================================
7:0          code      Status code (table below)
23:8         tile      Tile number, modulo 2^16
45:24        sum       Kernel code sum S (kernel rejected only, else zero)
55:46                  Zero
63:56        revision  Layout revision: 0, or 1 in ``fec16`` after ECO 2
===========  ========  ===================================================

====  ============================  =================================================
Code  Status                        Tile field
====  ============================  =================================================
1     Configuration accepted        First tile that the configuration applies to
2     Kernel rejected               First tile that it would have applied to
3     Density framing error         Tile that closed with the error
4     Configuration framing error   First tile whose beat 0 follows the record with
                                    the error
====  ============================  =================================================

The revision field tells software which metal layout it talks to. The
block's releases, ``fec16``, the 1.2 GHz grade ``fec16_1g2`` and the
compact derivative ``fec16_compact`` send 0, ``fec16`` after ECO 2 sends 1,
and each later metal-only change raises it. A metal-only change of the
grade sends codes from 0x81 up, with bit 63 set, and one of the compact
derivative sends codes from 0x41 up, with bit 62 set and bit 63 clear, so
that neither range meets the codes of ``fec16``, which count up from 1.
The grade and the compact derivative send 0 like ``fec16`` and pass its
testbench unchanged, so until their first metal-only change only their
cell names in the chip tell them apart. Every status packet carries the
revision. To read it without changing the kernel, software can send a
configuration packet whose kernel sum is over the limit, such as one with
every coefficient at 0xFFFF. The kernel is rejected, the bound kernel
stays as it was, and the status packet (code 2) carries the revision.

Status packets leave in the order of the records that raised them. Their
place among the shots depends on timing, because the status FIFO and the
dose pipeline are merged in egress. A status-raising record waits in
ingress behind the records ahead of it, such as beat 0 of a tile that waits
for its tile buffer, and its status waits as long. The merge sits ahead of
a two-entry output buffer. A status packet in the FIFO goes ahead of every
shot that has not yet entered that buffer, and packets already in it leave
first.

The status FIFO holds four packets. While it is full, ingress holds any
record that would raise a status (the third beat of a configuration packet,
and any density or configuration beat that shows a framing error), so no
status is ever dropped. Records behind the held one wait too.

Convolution
-----------

Tile k gives exposure map k in two passes with the 17 coefficients bound to
tile k. The row pass computes, for each tile row y (0 to 63) and each column
c (0 to 31),

.. math::

   R(y, c) = \mathrm{rne}\left(2^{-16} \left(k_0 T(y, 16 + c) + \sum_{i=1}^{16} k_i \big(T(y, 16 + c - i) + T(y, 16 + c + i)\big)\right)\right)

and the column pass computes, for each map row r and column c (0 to 31),

.. math::

   E(r, c) = \mathrm{rne}\left(2^{-16} \left(k_0 R(16 + r, c) + \sum_{i=1}^{16} k_i \big(R(16 + r - i, c) + R(16 + r + i, c)\big)\right)\right)

where T is the tile's cell code and the sums are exact integers below 2^36.
Each rounding is to the nearest integer with ties to even, saturated at
0xFFFF.

Reset
-----

``core_rst_n`` is synchronous and must be held low for at least 8 cycles.
It passes two synchronizing flops and a fan-out register. ``in_ready`` and
``out_valid`` are low from the second edge that samples ``core_rst_n`` low
until the reset pipeline has cleared. At that second edge one transfer can
still complete on each port, and a record taken then belongs to the stream
that the reset ends. After power-up both ports are unknown until that edge.
Reset forces every clock-gate enable on, so registers behind a gate are
cleared too.

Reset clears the tile and group counters, the buffer states, the shot queue,
the dose pipeline, the status FIFO, the staged configuration and every
per-tile copy, and the halt that follows a framing error. SRAM contents are
not cleared and are never read before they are written again. After reset
the block expects the stream to restart with tile 0 and group 0, so the
short-range correction block must be reset with it. Records sent before the
reset produce no output after it.

``in_ready`` rises in the cycle after the fourth edge that samples
``core_rst_n`` high (the third stage clears at the third such edge), and a
record offered from then on is taken normally.

Where requests meet
-------------------

================================  ==============================================================
Requests                          Outcome
================================  ==============================================================
Shot queue write and read of      An entry can be read at the earliest in the cycle after it is
one entry                         written, so the register file never sees a read and a write of
                                  one address in one cycle.
Map buffer free and the column    The buffer is freed when group k's end record passes the
pass's first write to it          exposure lookup, after every read of that buffer. The column
                                  pass that writes it starts at the earliest in the next cycle.
Tile buffer free and the next     The buffer is freed in the cycle after the row pass's last
tile's first beat                 read of it. Beat 0 of the next tile for that buffer can be
                                  written at the earliest in the cycle after that.
Configuration packet and beat 0   Stream order decides. A packet whose third beat precedes beat 0
of the next tile                  applies to that tile, and ingress delays beat 0 if the kernel
                                  check is still running.
Full status FIFO and a            The record is taken and waits in ingress until an entry is
status-raising record             free. One more record can be taken behind it, and ``in_ready``
                                  is then low until the held record moves on. Nothing is
                                  dropped.
Status packet and corrected shot  The merge sits ahead of a two-entry output buffer. A status
both ready                        packet in the FIFO goes ahead of every shot that has not yet
                                  entered that buffer, and packets already in it leave first.
Convolver map write and dose      They never meet, because the convolver writes only a free
lookup                            buffer and the dose unit reads only a complete one.
================================  ==============================================================
