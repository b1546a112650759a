// Tile sequencer of the convolver. The loader walks the segments of each tile in
// order (the row pass over the tile store, then the column pass over the row-pass
// buffer) and loads them into the three window slots in turn. The batch side
// issues 17 taps per batch to the lanes, starting a batch only when the segments
// it reads have landed and its destination is free, and hands each finished
// batch to the rounders. Segment counts on both sides are kept relative to the
// first segment of the next batch.

module fec_conv_sequencer #(
    parameter int LANES = 16,
    parameter int GROUPS = 4,
    parameter int OFFSET_STEP = 16,
    parameter int OFFSET_COUNT = 1
) (
    input  logic                              clk,
    input  logic                              reset,
    input  logic [1:0]                        buffer_full,
    output logic                              read_enable,
    output logic                              read_buffer,
    output logic [7:0]                        read_address,
    output logic                              release_valid,
    output logic                              release_buffer,
    output logic                              conv_tile_active,
    input  logic [1:0][16:0][15:0]            bound_kernel,
    input  logic [1:0][15:0]                  bound_theta,
    input  logic [1:0]                        map_full,
    input  logic                              drain_request,
    input  logic                              block_drained,
    output logic                              row_pass_read,
    output logic [7:0]                        row_pass_read_address,
    output logic                              load_bus_enable,
    output logic                              load_bus_from_tile,
    output logic                              window_load,
    output logic [1:0]                        window_load_slot,
    output logic [1:0]                        window_load_chunk,
    output logic [1:0]                        window_load_half,
    output logic [2:0]                        slot_rotate,
    output logic [2:0]                        slot_restore,
    output logic [7:0][1:0][2:0]              role_select,
    output logic [GROUPS-1:0]                 group_issue,
    output logic [LANES-1:0]                  lane_valid,
    output logic [GROUPS-1:0]                 first_tap,
    output logic [GROUPS-1:0]                 centre_tap,
    output logic [GROUPS-1:0][OFFSET_COUNT-1:0] offset_select,
    output logic [15:0]                       coefficient,
    output logic                              finish_valid,
    output logic                              finish_column,
    output logic                              finish_tile,
    output logic [10:0]                       finish_index,
    output logic [4:0]                        finish_count,
    output logic                              column_pass_start,
    output logic [15:0]                       map_theta,
    output logic                              busy
);

    localparam int ROW_SEGMENTS = 128;
    localparam int COLUMN_SEGMENTS = 64;
    localparam int OFFSET_WIDTH = (OFFSET_COUNT > 1) ? $clog2(OFFSET_COUNT) : 1;
    localparam int OFFSET_ADVANCE = (LANES / OFFSET_STEP) % OFFSET_COUNT;
    localparam int TOKEN_STAGES = 5;

    // The loader may fill the slot of a segment that the running batch still
    // reads once that batch has passed this tap, because the fill lands in the
    // window six edges after the read is issued, after the batch's last tap.
    localparam int EARLY_FILL_TAP = 11;

    // Loader
    logic                 load_column_q;
    logic                 load_tile_q;
    logic [6:0]           load_segment_q;
    logic [2:0]           load_word_q;
    logic [1:0]           load_slot_q;
    logic [1:0]           issued_ahead_q;
    logic [1:0]           landed_ahead_q;
    logic [4:0]           blocks_drained_q;
    logic                 tile_active_q;
    logic                 release_stage_q;
    logic                 release_valid_q;
    logic                 release_buffer_q;
    logic                 read_enable_q;
    logic                 read_buffer_q;
    logic [7:0]           read_address_q;
    logic                 last_word;
    logic                 last_segment;
    logic [4:0]           blocks_needed;
    logic [2:0]           free_limit;
    logic                 slot_free;
    logic                 source_ready;
    logic                 issue;
    logic                 segment_issue;
    logic [7:0]           tile_address;
    logic [7:0]           column_address;
    logic                 tile_active_next;

    // Load tokens, one per SRAM word on its way to the window
    logic [TOKEN_STAGES-1:0] token_valid_q;
    logic [TOKEN_STAGES-1:0] token_from_tile_q;
    logic [TOKEN_STAGES-1:0] token_last_q;
    logic [1:0]           token_slot_q [TOKEN_STAGES];
    logic [1:0]           token_chunk_q [TOKEN_STAGES];
    logic [1:0]           token_half_q [TOKEN_STAGES];
    logic [1:0]           issue_chunk;
    logic [1:0]           issue_half;
    logic                 landing;

    // Batch side
    logic                 run_q;
    logic [4:0]           tap_q;
    logic                 next_column_q;
    logic                 next_tile_q;
    logic [6:0]           next_segment_q;
    logic [1:0]           next_slot_q;
    logic [3:0]           next_offset;
    logic [OFFSET_WIDTH-1:0] next_offset_index;
    logic [1:0]           current_advance_q;
    logic [2:0]           slot_mask_q;
    logic [2:0]           slot_rotate_q;
    logic [2:0]           slot_restore_q;
    logic [7:0][1:0][2:0] role_select_q;
    logic [LANES-1:0]     lane_valid_q;
    logic [GROUPS-1:0]    first_tap_q;
    logic [GROUPS-1:0]    centre_tap_q;
    logic [16:0][15:0]    kernel_q;
    logic [15:0]          theta_q;
    logic [15:0]          map_theta_q;
    logic                 column_pass_start_q;
    logic                 batch_column_q;
    logic                 batch_tile_q;
    logic [10:0]          batch_index_q;
    logic [4:0]           batch_count_q;
    logic                 finish_column_q;
    logic                 finish_tile_q;
    logic [10:0]          finish_index_q;
    logic [4:0]           finish_count_q;
    logic [4:0]           finish_delay_q;

    logic [10:0]          next_index;
    logic [11:0]          remaining;
    logic                 last_batch;
    logic [4:0]           batch_count;
    logic                 two_segments;
    logic [1:0]           advance;
    logic                 first_batch;
    logic [2:0]           landed_soon;
    logic                 start;
    logic                 tap_last;
    logic                 run_next;
    logic [4:0]           tap_next;
    logic [2:0]           slot_mask_next;
    logic [1:0]           slot_after;
    logic [LANES-1:0]     lane_valid_next;

    // Loader decision
    // Row segment s reads word pairs 4y + g to 4y + g + 2 of the tile (y = s % 64,
    // g = s / 64). Column segment s reads row-pass words 8c + 2h to 8c + 2h + 5
    // (c = s / 2, h = s % 2), once the transpose buffer has written the blocks
    // that hold those rows.
    assign last_word = load_column_q ? (load_word_q == 3'd5) : (load_word_q == 3'd2);
    assign last_segment = load_column_q ? (load_segment_q == 7'(COLUMN_SEGMENTS - 1))
                                        : (load_segment_q == 7'(ROW_SEGMENTS - 1));
    assign blocks_needed = (load_segment_q[5] ? 5'd8 : 5'd0) + (load_segment_q[0] ? 5'd2 : 5'd0) + 5'd6;
    assign free_limit = (run_q && tap_q < 5'(EARLY_FILL_TAP)) ? (3'd3 - {1'b0, current_advance_q}) : 3'd3;
    assign slot_free = {1'b0, issued_ahead_q} < free_limit;

    always_comb begin
        if (load_column_q) begin
            source_ready = !drain_request && (load_word_q != 3'd0 || blocks_drained_q >= blocks_needed);
        end else begin
            source_ready = tile_active_q && buffer_full[load_tile_q];
        end
    end

    assign segment_issue = source_ready && load_word_q == 3'd0 && slot_free;
    assign issue = source_ready && (load_word_q != 3'd0 || slot_free);
    assign tile_address = {load_segment_q[5:0], 2'b00} + {7'd0, load_segment_q[6]} + {5'd0, load_word_q};
    assign column_address = {load_segment_q[5:1], 3'b000} + {5'd0, load_segment_q[0], 1'b0} + {5'd0, load_word_q};
    assign issue_chunk = load_column_q ? load_word_q[2:1] : load_word_q[1:0];
    assign issue_half = load_column_q ? (load_word_q[0] ? 2'b10 : 2'b01) : 2'b11;

    assign row_pass_read = issue && load_column_q;
    assign row_pass_read_address = column_address;

    // Loader state
    always_ff @(posedge clk) begin
        if (reset) begin
            load_column_q <= 1'b0;
            load_tile_q <= 1'b0;
            load_segment_q <= 7'd0;
            load_word_q <= 3'd0;
            load_slot_q <= 2'd0;
        end else if (issue) begin
            if (last_word) begin
                load_word_q <= 3'd0;
                load_slot_q <= (load_slot_q == 2'd2) ? 2'd0 : load_slot_q + 2'd1;
                if (last_segment) begin
                    load_segment_q <= 7'd0;
                    load_column_q <= !load_column_q;
                    if (load_column_q) begin
                        load_tile_q <= !load_tile_q;
                    end
                end else begin
                    load_segment_q <= load_segment_q + 7'd1;
                end
            end else begin
                load_word_q <= load_word_q + 3'd1;
            end
        end
    end

    // Drained blocks of the tile whose column pass the loader is on. The count
    // restarts when the loader leaves that column pass, which comes before the
    // next tile's first block can leave the transpose buffer.
    always_ff @(posedge clk) begin
        if (reset) begin
            blocks_drained_q <= 5'd0;
        end else if (issue && load_column_q && last_word && last_segment) begin
            blocks_drained_q <= 5'd0;
        end else if (block_drained) begin
            blocks_drained_q <= blocks_drained_q + 5'd1;
        end
    end

    // Tile store strobes
    assign tile_active_next = (!load_column_q && buffer_full[load_tile_q]) || release_stage_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            tile_active_q <= 1'b0;
            read_enable_q <= 1'b0;
            release_stage_q <= 1'b0;
            release_valid_q <= 1'b0;
        end else begin
            tile_active_q <= tile_active_next;
            read_enable_q <= issue && !load_column_q;
            release_stage_q <= issue && !load_column_q && last_word && last_segment;
            release_valid_q <= release_stage_q;
        end
    end

    always_ff @(posedge clk) begin
        if (issue && !load_column_q) begin
            read_buffer_q <= load_tile_q;
            read_address_q <= tile_address;
        end
        if (release_stage_q) begin
            release_buffer_q <= load_tile_q;
        end
    end

    assign read_enable = read_enable_q;
    assign read_buffer = read_buffer_q;
    assign read_address = read_address_q;
    assign release_valid = release_valid_q;
    assign release_buffer = release_buffer_q;
    assign conv_tile_active = tile_active_q;

    // Load tokens
    always_ff @(posedge clk) begin
        if (reset) begin
            token_valid_q <= '0;
        end else begin
            token_valid_q <= {token_valid_q[TOKEN_STAGES-2:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            token_from_tile_q[0] <= !load_column_q;
            token_last_q[0] <= last_word;
            token_slot_q[0] <= load_slot_q;
            token_chunk_q[0] <= issue_chunk;
            token_half_q[0] <= issue_half;
        end
        for (int k = 1; k < TOKEN_STAGES; k++) begin
            if (token_valid_q[k-1]) begin
                token_from_tile_q[k] <= token_from_tile_q[k-1];
                token_last_q[k] <= token_last_q[k-1];
                token_slot_q[k] <= token_slot_q[k-1];
                token_chunk_q[k] <= token_chunk_q[k-1];
                token_half_q[k] <= token_half_q[k-1];
            end
        end
    end

    assign load_bus_enable = token_valid_q[TOKEN_STAGES-2];
    assign load_bus_from_tile = token_from_tile_q[TOKEN_STAGES-2];
    assign window_load = token_valid_q[TOKEN_STAGES-1];
    assign window_load_slot = token_slot_q[TOKEN_STAGES-1];
    assign window_load_chunk = token_chunk_q[TOKEN_STAGES-1];
    assign window_load_half = token_half_q[TOKEN_STAGES-1];
    assign landing = token_valid_q[TOKEN_STAGES-1] && token_last_q[TOKEN_STAGES-1];

    // Next batch
    // Batch outputs run on across segment ends. A batch starts at output
    // 16 * segment + offset of its pass and takes LANES outputs, fewer at the
    // end of the pass.
    if (OFFSET_COUNT > 1) begin : g_offset
        logic [OFFSET_WIDTH-1:0] offset_index_q;

        always_ff @(posedge clk) begin
            if (reset) begin
                offset_index_q <= '0;
            end else if (start) begin
                if (last_batch) begin
                    offset_index_q <= '0;
                end else begin
                    offset_index_q <= OFFSET_WIDTH'((int'(offset_index_q) + OFFSET_ADVANCE) % OFFSET_COUNT);
                end
            end
        end

        assign next_offset_index = offset_index_q;
        assign next_offset = 4'(int'(offset_index_q) * OFFSET_STEP);
    end else begin : g_no_offset
        assign next_offset_index = 1'b0;
        assign next_offset = 4'd0;
    end

    assign next_index = {next_segment_q, 4'd0} + {7'd0, next_offset};
    assign remaining = (next_column_q ? 12'd1024 : 12'd2048) - {1'b0, next_index};
    assign last_batch = remaining <= 12'(LANES);
    assign batch_count = last_batch ? remaining[4:0] : 5'(LANES);
    assign two_segments = ({2'b00, next_offset} + {1'b0, batch_count}) > 6'd16;
    assign first_batch = next_segment_q == 7'd0 && next_offset == 4'd0;

    always_comb begin
        if (last_batch) begin
            advance = 2'((next_column_q ? 8'(COLUMN_SEGMENTS) : 8'(ROW_SEGMENTS)) - {1'b0, next_segment_q});
        end else begin
            advance = 2'(({2'b00, next_offset} + 6'(LANES)) >> 4);
        end
    end

    // Batch start
    assign landed_soon = {1'b0, landed_ahead_q} + {2'd0, landing};
    assign tap_last = tap_q == 5'd16;
    assign start = (!run_q || tap_last)
                && landed_soon >= (two_segments ? 3'd2 : 3'd1)
                && !(next_column_q && first_batch && map_full[next_tile_q]);

    always_ff @(posedge clk) begin
        if (reset) begin
            next_column_q <= 1'b0;
            next_tile_q <= 1'b0;
            next_segment_q <= 7'd0;
            next_slot_q <= 2'd0;
            current_advance_q <= 2'd0;
        end else if (start) begin
            current_advance_q <= advance;
            next_slot_q <= 2'((int'(next_slot_q) + int'(advance)) % 3);
            if (last_batch) begin
                next_segment_q <= 7'd0;
                next_column_q <= !next_column_q;
                if (next_column_q) begin
                    next_tile_q <= !next_tile_q;
                end
            end else begin
                next_segment_q <= next_segment_q + {5'd0, advance};
            end
        end
    end

    // Segment counts ahead of the next batch
    always_ff @(posedge clk) begin
        if (reset) begin
            issued_ahead_q <= 2'd0;
            landed_ahead_q <= 2'd0;
        end else begin
            issued_ahead_q <= 2'({1'b0, issued_ahead_q} + {2'd0, segment_issue} - (start ? {1'b0, advance} : 3'd0));
            landed_ahead_q <= 2'(landed_soon - (start ? {1'b0, advance} : 3'd0));
        end
    end

    // Taps
    assign run_next = start || (run_q && !tap_last);
    assign tap_next = start ? 5'd0 : tap_q + 5'd1;
    assign slot_after = (next_slot_q == 2'd2) ? 2'd0 : next_slot_q + 2'd1;

    always_comb begin
        slot_mask_next = slot_mask_q;
        if (start) begin
            slot_mask_next = 3'd0;
            slot_mask_next[next_slot_q] = 1'b1;
            if (two_segments) begin
                slot_mask_next[slot_after] = 1'b1;
            end
        end
    end

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            if (start) begin
                lane_valid_next[j] = 5'(j) < batch_count;
            end else begin
                lane_valid_next[j] = lane_valid_q[j] && run_q && !tap_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            run_q <= 1'b0;
            tap_q <= 5'd0;
            slot_mask_q <= 3'd0;
            slot_rotate_q <= 3'd0;
            slot_restore_q <= 3'd0;
            role_select_q <= '0;
            lane_valid_q <= '0;
            first_tap_q <= '0;
            centre_tap_q <= '0;
        end else begin
            run_q <= run_next;
            if (run_next) begin
                tap_q <= tap_next;
            end
            slot_mask_q <= slot_mask_next;
            slot_rotate_q <= (run_next && tap_next != 5'd16) ? slot_mask_next : 3'd0;
            slot_restore_q <= (run_next && tap_next == 5'd16) ? slot_mask_next : 3'd0;
            if (start) begin
                for (int c = 0; c < 8; c++) begin
                    for (int k = 0; k < 3; k++) begin
                        role_select_q[c][0][k] <= next_slot_q == 2'(k);
                        role_select_q[c][1][k] <= slot_after == 2'(k);
                    end
                end
            end
            lane_valid_q <= lane_valid_next;
            first_tap_q <= {GROUPS{start}};
            centre_tap_q <= {GROUPS{run_next && tap_next == 5'd16}};
        end
    end

    // Offset select, one copy per lane group
    if (OFFSET_COUNT > 1) begin : g_offset_select
        logic [GROUPS-1:0][OFFSET_COUNT-1:0] offset_select_q;

        always_ff @(posedge clk) begin
            if (reset) begin
                offset_select_q <= '0;
            end else if (start) begin
                for (int g = 0; g < GROUPS; g++) begin
                    for (int k = 0; k < OFFSET_COUNT; k++) begin
                        offset_select_q[g][k] <= next_offset_index == OFFSET_WIDTH'(k);
                    end
                end
            end
        end

        assign offset_select = offset_select_q;
    end else begin : g_single_offset
        assign offset_select = '1;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group_issue
        localparam int LAST_LANE = (4 * g + 3 < LANES) ? 4 * g + 3 : LANES - 1;

        assign group_issue[g] = |lane_valid_next[LAST_LANE:4*g];
    end

    assign slot_rotate = slot_rotate_q;
    assign slot_restore = slot_restore_q;
    assign role_select = role_select_q;
    assign lane_valid = lane_valid_q;
    assign first_tap = first_tap_q;
    assign centre_tap = centre_tap_q;

    // Working kernel and theta
    // The tile's bound copy is taken when its row pass starts, and theta moves
    // on to the map when its column pass starts.
    always_ff @(posedge clk) begin
        if (reset) begin
            kernel_q <= '0;
            theta_q <= 16'd0;
            map_theta_q <= 16'd0;
        end else if (start && first_batch) begin
            if (!next_column_q) begin
                kernel_q <= bound_kernel[next_tile_q];
                theta_q <= bound_theta[next_tile_q];
            end else begin
                map_theta_q <= theta_q;
            end
        end
    end

    // Tap t multiplies by coefficient 16 - t, so the centre comes last.
    always_comb begin
        coefficient = 16'd0;
        for (int i = 0; i < 17; i++) begin
            if (tap_q == 5'(16 - i)) begin
                coefficient = kernel_q[i];
            end
        end
    end

    assign map_theta = map_theta_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            column_pass_start_q <= 1'b0;
        end else begin
            column_pass_start_q <= start && first_batch && next_column_q;
        end
    end

    assign column_pass_start = column_pass_start_q;

    // Finished batches
    // The rounders start reading the result registers six cycles after the
    // last tap, when the last product has passed the accumulator.
    always_ff @(posedge clk) begin
        if (start) begin
            batch_column_q <= next_column_q;
            batch_tile_q <= next_tile_q;
            batch_index_q <= next_index;
            batch_count_q <= batch_count;
        end
        if (run_q && tap_last) begin
            finish_column_q <= batch_column_q;
            finish_tile_q <= batch_tile_q;
            finish_index_q <= batch_index_q;
            finish_count_q <= batch_count_q;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            finish_delay_q <= 5'd0;
        end else begin
            finish_delay_q <= {finish_delay_q[3:0], run_q && tap_last};
        end
    end

    assign finish_valid = finish_delay_q[4];
    assign finish_column = finish_column_q;
    assign finish_tile = finish_tile_q;
    assign finish_index = finish_index_q;
    assign finish_count = finish_count_q;

    assign busy = run_q
                | issue
                | start
                | (|token_valid_q)
                | read_enable_q
                | release_stage_q
                | release_valid_q
                | (tile_active_next != tile_active_q)
                | (|finish_delay_q)
                | column_pass_start_q;

endmodule
