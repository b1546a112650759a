# Level fec16: the block at 16 lanes in its own outline
# Only the figures that differ from the block's stand here; the stage
# scripts and every other setting are the block's.

# Outline
# Sized from the derivative's own netlist by the block's rule (54%, flops at
# scan-flop area, one hold buffer for each SRAM input), with the same L, and
# fixed at 259.20 x 172.80 um once the floorplan was settled. It never grows.
set outline_height 172.80

# Macro pin edges
# The database takes the SRAMs' clock pins as clock pins, so the M5
# blockage over the pin edges left out the register file's rclk and wclk,
# which sit within M4 spacing of its rails. The router dropped a via onto
# rclk and broke the M4 spacing rule, so the clock pins are blocked too.
set pin_edge_blockage_types {SIGNAL CLOCK}
