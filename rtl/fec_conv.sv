// Convolver: turns each density tile into a 32 x 32 exposure map in two passes of
// the symmetric 33-tap kernel, first along the tile rows and then along the
// columns of the row-pass results. The sequencer loads line segments into the
// window and runs batches of 17 taps on the lanes, the collector rounds the
// finished sums, and row-pass values go through the transpose buffer into the
// row-pass SRAM while map values go to the map store in words of four rows.

module fec_conv #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   reset_active,
    input  logic                   scan_en,
    input  logic [1:0]             buffer_full,
    output logic                   read_enable,
    output logic                   read_buffer,
    output logic [7:0]             read_address,
    input  logic [127:0]           read_even,
    input  logic [127:0]           read_odd,
    output logic                   release_valid,
    output logic                   release_buffer,
    output logic                   conv_tile_active,
    input  logic [1:0][16:0][15:0] bound_kernel,
    input  logic [1:0][15:0]       bound_theta,
    output logic                   map_write_valid,
    output logic                   map_write_buffer,
    output logic [7:0]             map_write_address,
    output logic [63:0]            map_write_data,
    output logic                   map_done,
    output logic                   map_done_buffer,
    output logic [15:0]            map_done_theta,
    output logic                   conv_map_active,
    input  logic [1:0]             map_full
);

    function automatic int greatest_common_divisor(input int a, input int b);
        int x;
        int y;
        int rest;
        x = a;
        y = b;
        while (y != 0) begin
            rest = x % y;
            x = y;
            y = rest;
        end
        return x;
    endfunction

    localparam int GROUPS = (LANES + 3) / 4;
    localparam int OFFSET_STEP = greatest_common_divisor(LANES, 16);
    localparam int OFFSET_COUNT = 16 / OFFSET_STEP;

    logic                                 clock_request;
    logic                                 clock_enable_q;
    logic                                 unit_clk;
    logic [GROUPS-1:0]                    lane_enable_q;
    logic [GROUPS-1:0]                    lane_clk;
    logic                                 sequencer_busy;
    logic                                 collector_busy;

    // Sequencer outputs
    logic                                 drain_request;
    logic                                 block_drained;
    logic                                 row_pass_read;
    logic [7:0]                           row_pass_read_address;
    logic                                 load_bus_enable;
    logic                                 load_bus_from_tile;
    logic                                 window_load;
    logic [1:0]                           window_load_slot;
    logic [1:0]                           window_load_chunk;
    logic [1:0]                           window_load_half;
    logic [2:0]                           slot_rotate;
    logic [2:0]                           slot_restore;
    logic [7:0][1:0][2:0]                 role_select;
    logic [GROUPS-1:0]                    group_issue;
    logic [LANES-1:0]                     lane_valid;
    logic [GROUPS-1:0]                    first_tap;
    logic [GROUPS-1:0]                    centre_tap;
    logic [GROUPS-1:0][OFFSET_COUNT-1:0]  offset_select;
    logic [15:0]                          coefficient;
    logic                                 finish_valid;
    logic                                 finish_column;
    logic                                 finish_tile;
    logic [10:0]                          finish_index;
    logic [4:0]                           finish_count;
    logic                                 column_pass_start;
    logic [15:0]                          map_theta;

    // Window and lanes
    logic [15:0][15:0]                    load_bus_q;
    logic [1:0][15:0][15:0]               view_left;
    logic [1:0][15:0][15:0]               view_right;
    logic [GROUPS-1:0]                    group_busy;
    logic [GROUPS-1:0]                    group_valid;
    logic [LANES-1:0][35:0]               lane_result;

    // Results
    logic                                 out_valid;
    logic                                 out_column;
    logic                                 out_tile;
    logic [9:0]                           out_pair;
    logic [15:0]                          out_even;
    logic [15:0]                          out_odd;
    logic [7:0]                           drain_address;
    logic [127:0]                         drain_word;

    // Row-pass buffer
    logic                                 request_valid_q;
    logic                                 request_write_q;
    logic [7:0]                           request_address_q;
    logic [127:0]                         request_data_q;
    logic                                 row_pass_enable_q;
    logic                                 row_pass_write_q;
    logic [7:0]                           row_pass_address_q;
    logic [127:0]                         row_pass_write_data_q;
    logic [127:0]                         row_pass_data;
    logic                                 row_pass_return_q;
    logic [127:0]                         row_pass_read_data_q;

    // Map writes
    logic [31:0]                          map_hold_q;
    logic                                 map_write_valid_q;
    logic                                 map_write_buffer_q;
    logic [7:0]                           map_write_address_q;
    logic [63:0]                          map_write_data_q;
    logic                                 map_done_q;
    logic                                 map_done_buffer_q;
    logic                                 map_active_q;
    logic                                 map_last_write;

    // Unit clock gate
    assign clock_request = sequencer_busy
                         | collector_busy
                         | drain_request
                         | request_valid_q
                         | row_pass_enable_q
                         | row_pass_return_q
                         | map_write_valid_q
                         | map_done_q
                         | (|lane_enable_q)
                         | (|group_busy);

    always_ff @(posedge clk) begin
        clock_enable_q <= clock_request | reset_active;
    end

    fec_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable_q),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Lane group clock gates
    // A group's clock runs from the edge that takes its first operands to the
    // edge that loads its result registers.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group_valid
        localparam int LAST_LANE = (4 * g + 3 < LANES) ? 4 * g + 3 : LANES - 1;

        assign group_valid[g] = |lane_valid[LAST_LANE:4*g];
    end

    always_ff @(posedge unit_clk) begin
        lane_enable_q <= {GROUPS{reset}} | group_issue | group_valid | group_busy;
    end

    fec_clock_gate u_lane_gate [GROUPS-1:0] (
        .clk         (unit_clk),
        .enable      (lane_enable_q),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Sequencer
    fec_conv_sequencer #(
        .LANES        (LANES),
        .GROUPS       (GROUPS),
        .OFFSET_STEP  (OFFSET_STEP),
        .OFFSET_COUNT (OFFSET_COUNT)
    ) u_sequencer (
        .clk                   (unit_clk),
        .reset                 (reset),
        .buffer_full           (buffer_full),
        .read_enable           (read_enable),
        .read_buffer           (read_buffer),
        .read_address          (read_address),
        .release_valid         (release_valid),
        .release_buffer        (release_buffer),
        .conv_tile_active      (conv_tile_active),
        .bound_kernel          (bound_kernel),
        .bound_theta           (bound_theta),
        .map_full              (map_full),
        .drain_request         (drain_request),
        .block_drained         (block_drained),
        .row_pass_read         (row_pass_read),
        .row_pass_read_address (row_pass_read_address),
        .load_bus_enable       (load_bus_enable),
        .load_bus_from_tile    (load_bus_from_tile),
        .window_load           (window_load),
        .window_load_slot      (window_load_slot),
        .window_load_chunk     (window_load_chunk),
        .window_load_half      (window_load_half),
        .slot_rotate           (slot_rotate),
        .slot_restore          (slot_restore),
        .role_select           (role_select),
        .group_issue           (group_issue),
        .lane_valid            (lane_valid),
        .first_tap             (first_tap),
        .centre_tap            (centre_tap),
        .offset_select         (offset_select),
        .coefficient           (coefficient),
        .finish_valid          (finish_valid),
        .finish_column         (finish_column),
        .finish_tile           (finish_tile),
        .finish_index          (finish_index),
        .finish_count          (finish_count),
        .column_pass_start     (column_pass_start),
        .map_theta             (map_theta),
        .busy                  (sequencer_busy)
    );

    // Load bus
    // Tile words bring 16 cells, row-pass words 8 cells, which go to both halves.
    always_ff @(posedge unit_clk) begin
        if (load_bus_enable) begin
            if (load_bus_from_tile) begin
                load_bus_q <= {read_odd, read_even};
            end else begin
                load_bus_q <= {row_pass_read_data_q, row_pass_read_data_q};
            end
        end
    end

    // Window
    fec_conv_window u_window (
        .clk         (unit_clk),
        .load_bus    (load_bus_q),
        .load_valid  (window_load),
        .load_slot   (window_load_slot),
        .load_chunk  (window_load_chunk),
        .load_half   (window_load_half),
        .rotate      (slot_rotate),
        .restore     (slot_restore),
        .role_select (role_select),
        .view_left   (view_left),
        .view_right  (view_right)
    );

    // Lanes
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int FIRST_LANE = 4 * g;
        localparam int GROUP_LANES = (LANES - FIRST_LANE < 4) ? LANES - FIRST_LANE : 4;

        fec_conv_lane_group #(
            .FIRST_LANE   (FIRST_LANE),
            .GROUP_LANES  (GROUP_LANES),
            .OFFSET_STEP  (OFFSET_STEP),
            .OFFSET_COUNT (OFFSET_COUNT)
        ) u_lane_group (
            .clk           (lane_clk[g]),
            .reset         (reset),
            .view_left     (view_left),
            .view_right    (view_right),
            .lane_valid    (lane_valid[FIRST_LANE+GROUP_LANES-1:FIRST_LANE]),
            .first_tap     (first_tap[g]),
            .centre_tap    (centre_tap[g]),
            .offset_select (offset_select[g]),
            .coefficient   (coefficient),
            .busy          (group_busy[g]),
            .result        (lane_result[FIRST_LANE+GROUP_LANES-1:FIRST_LANE])
        );
    end

    // Rounding
    fec_conv_collector #(
        .LANES (LANES)
    ) u_collector (
        .clk          (unit_clk),
        .reset        (reset),
        .start        (finish_valid),
        .start_column (finish_column),
        .start_tile   (finish_tile),
        .start_index  (finish_index),
        .start_count  (finish_count),
        .result       (lane_result),
        .out_valid    (out_valid),
        .out_column   (out_column),
        .out_tile     (out_tile),
        .out_pair     (out_pair),
        .out_even     (out_even),
        .out_odd      (out_odd),
        .busy         (collector_busy)
    );

    // Transpose buffer
    // Row-pass output n = 1024 * group + 16 * row + column, taken as pairs.
    fec_conv_transpose u_transpose (
        .clk           (unit_clk),
        .reset         (reset),
        .write_valid   (out_valid && !out_column),
        .write_row     (out_pair[5:3]),
        .write_pair    (out_pair[2:0]),
        .write_block   (out_pair[9:6]),
        .write_even    (out_even),
        .write_odd     (out_odd),
        .drain_request (drain_request),
        .drain_address (drain_address),
        .drain_word    (drain_word),
        .block_drained (block_drained)
    );

    // Row-pass buffer requests
    // Drain writes go first and column-pass reads take the free cycles. The
    // request register sits by the lanes and the SRAM input registers beside
    // the macro, at the far end of the lower arm.
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            request_valid_q <= 1'b0;
            request_write_q <= 1'b0;
            row_pass_enable_q <= 1'b0;
            row_pass_write_q <= 1'b0;
            row_pass_return_q <= 1'b0;
        end else begin
            request_valid_q <= drain_request || row_pass_read;
            request_write_q <= drain_request;
            row_pass_enable_q <= request_valid_q;
            row_pass_write_q <= request_valid_q && request_write_q;
            row_pass_return_q <= row_pass_enable_q && !row_pass_write_q;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (drain_request) begin
            request_address_q <= drain_address;
            request_data_q <= drain_word;
        end else if (row_pass_read) begin
            request_address_q <= row_pass_read_address;
        end
        if (request_valid_q) begin
            row_pass_address_q <= request_address_q;
        end
        if (request_valid_q && request_write_q) begin
            row_pass_write_data_q <= request_data_q;
        end
        if (row_pass_return_q) begin
            row_pass_read_data_q <= row_pass_data;
        end
    end

    fec_sram_sp256x128 u_row_pass_buffer (
        .clk          (unit_clk),
        .chip_enable  (row_pass_enable_q),
        .write_enable (row_pass_write_q),
        .address      (row_pass_address_q),
        .write_data   (row_pass_write_data_q),
        .read_data    (row_pass_data)
    );

    // Map words
    // Column-pass output n = 32 * column + row. Rows 4m and 4m + 1 wait for
    // rows 4m + 2 and 4m + 3, and the four go out as map word n / 4.
    always_ff @(posedge unit_clk) begin
        if (out_valid && out_column && !out_pair[0]) begin
            map_hold_q <= {out_odd, out_even};
        end
        if (out_valid && out_column && out_pair[0]) begin
            map_write_buffer_q <= out_tile;
            map_write_address_q <= out_pair[8:1];
            map_write_data_q <= {out_odd, out_even, map_hold_q};
        end
        if (map_last_write) begin
            map_done_buffer_q <= map_write_buffer_q;
        end
    end

    assign map_last_write = map_write_valid_q && map_write_address_q == 8'hFF;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            map_write_valid_q <= 1'b0;
            map_done_q <= 1'b0;
            map_active_q <= 1'b0;
        end else begin
            map_write_valid_q <= out_valid && out_column && out_pair[0];
            map_done_q <= map_last_write;
            if (column_pass_start) begin
                map_active_q <= 1'b1;
            end else if (map_last_write) begin
                map_active_q <= 1'b0;
            end
        end
    end

    assign map_write_valid = map_write_valid_q;
    assign map_write_buffer = map_write_buffer_q;
    assign map_write_address = map_write_address_q;
    assign map_write_data = map_write_data_q;
    assign map_done = map_done_q;
    assign map_done_buffer = map_done_buffer_q;
    assign map_done_theta = map_theta;
    assign conv_map_active = map_active_q;

endmodule
