// The sequencer alone, from reset: while the restore monitor is set, slot 0
// is neither turned nor restored. The unit has its registers brought out for
// the induction helpers, which hold for one segment per batch (16 lanes).

module sequencer_restore #(
    parameter bit HELPERS = 1
) (
    input logic                     clk,
    input logic                     reset,
    input logic [1:0]               buffer_full,
    input logic [1:0][16:0][15:0]   bound_kernel,
    input logic [1:0][15:0]         bound_theta,
    input logic [1:0]               map_full,
    input logic                     drain_request,
    input logic                     block_drained
);

    logic       window_load;
    logic [1:0] window_load_slot;
    logic [1:0] window_load_chunk;
    logic [1:0] window_load_half;
    logic [2:0] slot_rotate;
    logic [2:0] slot_restore;
    logic       stale;

    // Sequencer registers
    logic       load_column_q;
    logic [6:0] load_segment_q;
    logic [2:0] load_word_q;
    logic [1:0] load_slot_q;
    logic [1:0] issued_ahead_q;
    logic [1:0] landed_ahead_q;
    logic [4:0] token_valid_q;
    logic [4:0] token_last_q;
    logic [4:0][1:0] token_slot_q;
    logic [4:0][1:0] token_chunk_q;
    logic [4:0][1:0] token_half_q;
    logic       run_q;
    logic [4:0] tap_q;
    logic       next_column_q;
    logic [6:0] next_segment_q;
    logic [1:0] next_slot_q;
    logic [1:0] current_advance_q;
    logic [2:0] slot_mask_q;

    sequencer_unit u_sequencer (
        .clk                   (clk),
        .reset                 (reset),
        .buffer_full           (buffer_full),
        .read_enable           (),
        .read_buffer           (),
        .read_address          (),
        .release_valid         (),
        .release_buffer        (),
        .conv_tile_active      (),
        .bound_kernel          (bound_kernel),
        .bound_theta           (bound_theta),
        .map_full              (map_full),
        .drain_request         (drain_request),
        .block_drained         (block_drained),
        .row_pass_read         (),
        .row_pass_read_address (),
        .load_bus_enable       (),
        .load_bus_from_tile    (),
        .window_load           (window_load),
        .window_load_slot      (window_load_slot),
        .window_load_chunk     (window_load_chunk),
        .window_load_half      (window_load_half),
        .slot_rotate           (slot_rotate),
        .slot_restore          (slot_restore),
        .role_select           (),
        .group_issue           (),
        .lane_valid            (),
        .first_tap             (),
        .centre_tap            (),
        .offset_select         (),
        .coefficient           (),
        .finish_valid          (),
        .finish_column         (),
        .finish_tile           (),
        .finish_index          (),
        .finish_count          (),
        .column_pass_start     (),
        .map_theta             (),
        .busy                  (),
        .\load_column_q        (load_column_q),
        .\load_segment_q       (load_segment_q),
        .\load_word_q          (load_word_q),
        .\load_slot_q          (load_slot_q),
        .\issued_ahead_q       (issued_ahead_q),
        .\landed_ahead_q       (landed_ahead_q),
        .\token_valid_q        (token_valid_q),
        .\token_last_q         (token_last_q),
        .\token_slot_q[0]      (token_slot_q[0]),
        .\token_slot_q[1]      (token_slot_q[1]),
        .\token_slot_q[2]      (token_slot_q[2]),
        .\token_slot_q[3]      (token_slot_q[3]),
        .\token_slot_q[4]      (token_slot_q[4]),
        .\token_chunk_q[0]     (token_chunk_q[0]),
        .\token_chunk_q[1]     (token_chunk_q[1]),
        .\token_chunk_q[2]     (token_chunk_q[2]),
        .\token_chunk_q[3]     (token_chunk_q[3]),
        .\token_chunk_q[4]     (token_chunk_q[4]),
        .\token_half_q[0]      (token_half_q[0]),
        .\token_half_q[1]      (token_half_q[1]),
        .\token_half_q[2]      (token_half_q[2]),
        .\token_half_q[3]      (token_half_q[3]),
        .\token_half_q[4]      (token_half_q[4]),
        .\run_q                (run_q),
        .\tap_q                (tap_q),
        .\next_column_q        (next_column_q),
        .\next_segment_q       (next_segment_q),
        .\next_slot_q          (next_slot_q),
        .\current_advance_q    (current_advance_q),
        .\slot_mask_q          (slot_mask_q)
    );

    restore_monitor u_monitor (
        .clk        (clk),
        .load_valid (window_load),
        .load_slot  (window_load_slot),
        .load_chunk (window_load_chunk),
        .load_half  (window_load_half),
        .restore    (slot_restore),
        .stale      (stale)
    );

    always_comb begin
        if ($initstate) begin
            assume (reset);
        end
        if (stale) begin
            assert (!slot_rotate[0] && !slot_restore[0]);
        end
    end

    // Induction helpers
    // Segments are counted from the next batch's segment, which sits in
    // next_slot_q. The distance of slot 0 from it is slot_zero_distance.
    logic [2:0] in_flight_ends;
    logic       loading_segment;
    logic [1:0] slot_zero_distance;
    logic [2:0] cell_31_word;
    logic       cell_31_token;
    logic       slot_zero_in_flight;

    always_comb begin
        in_flight_ends = '0;
        for (int i = 0; i < 5; i++) begin
            in_flight_ends += 3'(token_valid_q[i] && token_last_q[i]);
        end
        loading_segment = load_word_q != 3'd0;
        slot_zero_distance = 2'((3 - int'(next_slot_q)) % 3);
        cell_31_word = load_column_q ? 3'd3 : 3'd1;
        cell_31_token = 1'b0;
        for (int i = 0; i < 5; i++) begin
            cell_31_token |= token_valid_q[i] && token_slot_q[i] == 2'd0 && token_chunk_q[i] == 2'd1
                          && token_half_q[i][1];
        end
        slot_zero_in_flight = slot_zero_distance >= landed_ahead_q && slot_zero_distance < issued_ahead_q;
    end

    if (HELPERS) begin : g_helpers
        always_comb begin
            if (!$initstate) begin
                // Ranges
                assert (next_slot_q != 2'd3 && load_slot_q != 2'd3);
                assert (load_word_q <= (load_column_q ? 3'd5 : 3'd2));
                assert (!next_column_q || next_segment_q < 7'd64);
                assert (tap_q <= 5'd16);
                if (run_q) begin
                    assert (current_advance_q == 2'd1);
                    assert (slot_mask_q == 3'(1 << ((int'(next_slot_q) + 2) % 3)));
                end

                // Segment counts, loader slot
                assert (landed_ahead_q <= issued_ahead_q);
                assert (3'(issued_ahead_q - landed_ahead_q) == in_flight_ends + 3'(loading_segment));
                assert (int'(load_slot_q) == (int'(next_slot_q) + int'(issued_ahead_q) - int'(loading_segment)) % 3);

                // Slot 0 after a restore: not landed, and its cell 31 still to come
                if (stale) begin
                    assert (slot_zero_distance >= landed_ahead_q);
                    if (slot_zero_in_flight) begin
                        assert (cell_31_token || (loading_segment && load_slot_q == 2'd0 && load_word_q <= cell_31_word));
                    end
                end
            end
        end
    end

endmodule
