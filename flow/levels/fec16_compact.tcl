# Level fec16_compact: the derivative in a bounding box 15% smaller
# The compact derivative is fec16's netlist at 941 ps in an L of the same
# proportions, sized from the specification's area limit. It takes every
# setting of fec16 except the outline, the egress pin order, the SRAM clock
# pins' place in the tree and the views' name, and its top keeps the
# derivative's name, since the derivative's bench drives it unchanged.
source [file join [file dirname [info script]] fec16.tcl]

# Netlist
# The derivative's RTL, constraints and synthesis are unchanged, so the
# level lays out the derivative's synthesized netlist.
set top fec16
if {![info exists ::env(NETLIST)]} {
  set netlist $project_dir/build/fec16/synth/fec16.v
}

# Outline
# The tallest bounding box on the placement grid (two rows, so that the
# rails of the top and bottom rows match) whose 3:2 area stays within the
# specification's limit. The width, 1.5 times a multiple of 0.54 um, falls
# on the 0.054 um site grid.
set outline_area_limit 38070.0
set outline_step [expr {2 * $row_height}]
set outline_height [format %.2f [expr {floor(sqrt($outline_area_limit / $outline_aspect) / $outline_step) * $outline_step}]]

# Pins
# Ingress, clock, reset and scan pins follow the block's rule, which gives
# the derivative's order. The egress pins take the order that the pin placer
# gave the derivative, read from its pin stage, and the pin placer places
# them as one group in that order.
set pin_order_reference $project_dir/build/fec16/layout/pins.def

# Placement
# The block's density of 0.62 is below what the L's free rows hold at this
# size, so the global placer raises it to a uniform 0.65 by itself
# (GPL-0302). The level keeps that rather than pick a figure of its own.

# SRAM clock pins
# The tree builder hangs each SRAM's clock buffer two levels below the point
# where its write flops branch off, so the macro takes its clock a few ps
# after them and its 50 ps hold time needs buffers on most inputs. Hung two
# tree buffers higher, the SRAMs take their clock ahead of their flops.
set sram_clock_lift 2

# Views
set view_name fec16_compact

# Floorplan check
# The outline comes from the area limit, so utilization over the L is about
# 64% after sizing (the block's rule, flops at scan-flop area and one hold
# buffer for each SRAM input) and a point or two more once placed.
set floorplan_utilization_band {62.0 68.0}
