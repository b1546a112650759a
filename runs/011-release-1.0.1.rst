Release 1.0.1: the router's own steps out of the layout scripts
===============================================================

The layout scripts in ``flow/`` are meant to keep to OpenROAD's commands and
options, with everything that only the router serves in ``tools/``. A rough
scan of release 1.0 found a few of the router's own commands in the stage
scripts, so we made a full inventory and moved every such step into hook
procs, with the layout held unchanged.

Inventory
---------

``make command-inventory`` parses every Tcl and SDC file in ``flow/``,
``scripts/`` and ``constraints/``, follows command substitutions and script
bodies, and looks each command, option and object method up in one OpenROAD
and one router session. On release 1.0 it failed on 3 of the router's own
commands and 11 of its options, all in ``flow/``:

=================================================  ==========================================
Router's own command or option                     Where in release 1.0
=================================================  ==========================================
``check_wiring``                                   eco, route_detail
``repair_routed_timing`` with ``-setup_margin``,   eco
``-hold_margin``, ``-hold_args``, ``-route_args``
``set_extraction_rules_file``                      eco
``clock_tree_synthesis -max_skew -max_slew``       cts
``-no_gate_clones``
``detailed_route -check_only``                     eco
``extract_parasitics -for_timing``                 eco (twice), route_detail
``repair_timing -hold_missed_only``                eco (in ``-hold_args``), repair_post_cts,
                                                   route_global
``report_checks -scene``                           12 report lines in four stages
=================================================  ==========================================

OpenROAD takes ``-scene`` only as a short form of ``-scenes``, so those
report lines now spell it out and give the same reports. The other steps are
procs in ``tools/router_steps.tcl``, which the stage scripts source and call
with the same arguments in the same order (``tools/README.rst`` lists each
proc with the plain OpenROAD step that would stand for it). After the move
the inventory passes. It reads 26 files and counts 103 OpenROAD commands,
140 OpenROAD options, 77 object methods, 51 Tcl built-ins and 70 own procs,
and the 3 router-only commands and 10 router-only options that remain are
used in ``tools/`` alone, through 8 hook procs (the eighth builds ECO 1's
unit tree). The inventory failed on a copy of release 1.0's ``eco.tcl``, on
a file of made-up commands and on a file with an unclosed brace.

Layout
------

From the kept build folder, ``make final`` redid the stages from the clock
tree to the GDS, and every stage DEF, every report and the views came out
byte for byte as before:

.. code-block:: text

    a76591746719edb4c7125b81a28b6d12  build/layout/final.def
    80791ae8e04b3ffd0b7136ddf571712c  build/layout/final.v

The release run of release 1.1 (run record "Release 1.1 sign-off") rebuilt
release 1.0.1 from an empty build folder and gave the same two checksums,
and its whole sign-off of release 1.0.1 ended in SIGNOFF PASS with every
figure matching ``runs/signoff.csv``.
