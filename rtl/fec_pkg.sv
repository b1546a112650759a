// Widths and status codes of the FEC block
package fec_pkg;

  // record kinds
  localparam logic [1:0] KIND_DENSITY = 2'd0;
  localparam logic [1:0] KIND_SHOT = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_GROUP_END = 2'd3;

  // egress packet kinds
  localparam logic OUT_KIND_SHOT = 1'b0;
  localparam logic OUT_KIND_STATUS = 1'b1;

  // status codes
  localparam logic [7:0] STATUS_CONFIG_ACCEPTED = 8'd1;
  localparam logic [7:0] STATUS_KERNEL_REJECTED = 8'd2;
  localparam logic [7:0] STATUS_DENSITY_FRAMING = 8'd3;
  localparam logic [7:0] STATUS_CONFIG_FRAMING = 8'd4;

  // beats and tiles
  localparam int BEAT_INDEX_WIDTH = 9;
  localparam int CELLS_PER_BEAT = 8;
  localparam int BEAT_WIDTH = 128;
  localparam int TILE_NUMBER_WIDTH = 16;

  // configuration
  localparam int KERNEL_TAPS = 17;
  localparam int COEFFICIENT_WIDTH = 16;
  localparam int THETA_WIDTH = 16;
  localparam int KERNEL_SUM_WIDTH = 22;
  localparam int KERNEL_SUM_LIMIT_BIT = 20;

  // shot queue entries and egress packets
  localparam int ENTRY_WIDTH = 64;
  localparam int ENTRY_GROUP_END_BIT = 31;
  localparam int ENTRY_MAP_TAG_BIT = 30;
  localparam int PACKET_WIDTH = 64;
  localparam int STATUS_USED_WIDTH = 46;
  localparam int STATUS_FIFO_DEPTH = 4;

endpackage
