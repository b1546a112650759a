Scan restitch after the clock tree
==================================

Run 5 left 3,743 hold buffers, 2,548 of them on scan inputs, because the
chains are stitched by location before the clock tree and consecutive flops
often sit on different gate branches. A new stage after the tree reordered
each chain by clock leaf and branch within 12 bands, buffered hops over
20 um and kept the chain ends on the left edge (commit a99b67f).

In the flow it did what it was meant to do. Hold at FF stayed at +6.1 ps
and setup at SS fell by 2.2 ps to +22.3 ps.

==========================================  ==========  ==========
Figure (flow, final netlist)                Run 5       Restitched
==========================================  ==========  ==========
Hold buffers                                3,743       1,474
Hold buffers driving scan inputs            2,548       298
Cells without fill, decap and tap           59,265      57,083
Shift hops within one clock leaf            4,274       12,939
==========================================  ==========  ==========

The scan shift simulation of its final netlist passed. The whole sign-off
run on it, with the hand-off views of commit f7231ae, failed three checks
before it was stopped:

.. code-block:: text

    FAIL  structure    5 of 6 items passed
            fail drivers: 9 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  equiv        5 of 6 items passed
            fail registers: 85 of 15477 registers' next states differ from the synthesised netlist: u_conv...right_q[6], ...

The stage tied each chain's last flop output straight to its ``scan_out``
port (``assign scan_out[0] = _007156_``, a net that also feeds the lane
logic), where the first stitch keeps a port buffer. The cause of the 85
register differences was not found in the time left. The stage was taken
out (commit 27ee64a) and the design rebuilt as in run 5. Restitching after
the tree stays an open improvement; it needs a port buffer at each chain end
and a clean equivalence before it returns.
