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

# Spare cells
# Eleven LVT gates and a pair of ties in each cluster. The kit has no MUX2,
# so AO22 with one of the inverters stands in for a 2:1 mux.
set spare_cluster {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx4f_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
}
set spare_ties {tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L}

# Cluster centres sit in the middle of each cell of an 11 x 7 grid over the
# outline's bounding box (a pitch of 23.56 x 24.69 um); those in the notch
# are left out. The floorplan check found every row point of the placed
# layout within 23.9 um of each function, so the reach keeps 2 um in hand.
set spare_grid {11 7}
set spare_reach 26.0
