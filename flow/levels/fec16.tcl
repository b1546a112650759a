# Level fec16: the block at 16 lanes in its own outline
# Only the figures that differ from the block's stand here; the stage
# scripts and every other setting are the block's.

# Outline
# Sized from the derivative's own netlist by the block's rule (54%, flops at
# scan-flop area, one hold buffer for each SRAM input), with the same L.
set outline_height ""
