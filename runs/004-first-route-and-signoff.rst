First route and whole sign-off
==============================

The 12-lane design went through clock tree, repair, global and detailed
routing, ECO, fill and GDS with the stage scripts of commit d504c20, and the
sign-off command ran whole on the result.

The first timing-only run missed hold at FF by 2.1 ps (74 endpoints, the
worst from ``u_config.bound_kernel_q[17]`` into the convolver's working
kernel). The first whole run then failed the netlist checks (gatesim, equiv,
rtl, structure, crossings, power, ir) and parasitics. The sign-off reader
rejects a net named like an instance, and the clock root, the trunk and the
1,170 buffers of the ``scan_en`` tree had such names. With those nets
unannotated hold read -4.1 ps at FF. The nets were renamed at the source,
the finish stage now renames any net that shares an instance's name, and the
routed repair keeps 6 ps of hold in hand because sign-off reads hold 2 to
4 ps worse than the flow.

The register file's pin edge first left 337 router markers, where vias fell
onto pins 0.024 um from the macro's own M4 supply rails. An M5 routing
blockage over each macro's pin edge brought that to 2, and the placement of
this run routes clean.

==========================  ==============  ==============
Figure                      Flow            Sign-off
==========================  ==============  ==============
Setup, func, SS             +24.5 ps        +29.0 ps
Hold, func, FF              +6.1 ps         +3.8 ps
Setup, shift, SS            +5,558 ps       +5,552 ps
Hold, shift, FF             +6.1 ps         +3.8 ps
Global-route overflow       0
Router markers              0               0
DRC (judged rules)                          0
IR drop VDD / VSS                           1.09% / 0.93%
Clock latency / skew, SS                    353 ps / 38 ps
Port registers from mean                    16 ps (limit 47)
Clock-pin slew, TT                          42 ps (limit 60)
Power, workload                             65.2 mW
==========================  ==============  ==============

The verdict was SIGNOFF FAIL with only ``record`` failing, since
``runs/signoff.csv`` had no row yet. The project's own checks then passed on
the final netlist: scan shift through all 12 chains, the four-state run,
SLVT 3.2% and gated flops 99.8%, and power at TT with extracted parasitics
(workload 31.32 mW of standard cells, partial 35.6%, idle 2.1%).

The tree and repair left 3,743 hold buffers, of which only 495 end at SRAM
inputs and 2,548 at scan inputs, because the chains are stitched by location
before the tree and cross gate branches. Restitching the chains in tree order
would remove most of those; it is not done yet.
