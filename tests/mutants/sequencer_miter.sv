// Convolver sequencer against its mutant on the same inputs. The registers of
// the two copies start equal through share_init.py.

module sequencer_miter #(
    parameter int LANES = 16,
    parameter int GROUPS = 4,
    parameter int OFFSET_COUNT = 1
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

    // Outputs of one copy, centre tap apart
    typedef struct packed {
        logic                              read_enable;
        logic                              read_buffer;
        logic [7:0]                        read_address;
        logic                              release_valid;
        logic                              release_buffer;
        logic                              conv_tile_active;
        logic                              row_pass_read;
        logic [7:0]                        row_pass_read_address;
        logic                              load_bus_enable;
        logic                              load_bus_from_tile;
        logic                              window_load;
        logic [1:0]                        window_load_slot;
        logic [1:0]                        window_load_chunk;
        logic [1:0]                        window_load_half;
        logic [2:0]                        slot_rotate;
        logic [2:0]                        slot_restore;
        logic [7:0][1:0][2:0]              role_select;
        logic [GROUPS-1:0]                 group_issue;
        logic [LANES-1:0]                  lane_valid;
        logic [GROUPS-1:0]                 first_tap;
        logic [GROUPS-1:0][OFFSET_COUNT-1:0] offset_select;
        logic [15:0]                       coefficient;
        logic                              finish_valid;
        logic                              finish_column;
        logic                              finish_tile;
        logic [10:0]                       finish_index;
        logic [4:0]                        finish_count;
        logic                              column_pass_start;
        logic [15:0]                       map_theta;
        logic                              busy;
    } outputs_t;

    outputs_t          gold_out;
    outputs_t          mutant_out;
    logic [GROUPS-1:0] gold_centre_tap;
    logic [GROUPS-1:0] mutant_centre_tap;

    gold_sequencer gold (
        .clk                   (clk),
        .reset                 (reset),
        .buffer_full           (buffer_full),
        .bound_kernel          (bound_kernel),
        .bound_theta           (bound_theta),
        .map_full              (map_full),
        .drain_request         (drain_request),
        .block_drained         (block_drained),
        .read_enable           (gold_out.read_enable),
        .read_buffer           (gold_out.read_buffer),
        .read_address          (gold_out.read_address),
        .release_valid         (gold_out.release_valid),
        .release_buffer        (gold_out.release_buffer),
        .conv_tile_active      (gold_out.conv_tile_active),
        .row_pass_read         (gold_out.row_pass_read),
        .row_pass_read_address (gold_out.row_pass_read_address),
        .load_bus_enable       (gold_out.load_bus_enable),
        .load_bus_from_tile    (gold_out.load_bus_from_tile),
        .window_load           (gold_out.window_load),
        .window_load_slot      (gold_out.window_load_slot),
        .window_load_chunk     (gold_out.window_load_chunk),
        .window_load_half      (gold_out.window_load_half),
        .slot_rotate           (gold_out.slot_rotate),
        .slot_restore          (gold_out.slot_restore),
        .role_select           (gold_out.role_select),
        .group_issue           (gold_out.group_issue),
        .lane_valid            (gold_out.lane_valid),
        .first_tap             (gold_out.first_tap),
        .centre_tap            (gold_centre_tap),
        .offset_select         (gold_out.offset_select),
        .coefficient           (gold_out.coefficient),
        .finish_valid          (gold_out.finish_valid),
        .finish_column         (gold_out.finish_column),
        .finish_tile           (gold_out.finish_tile),
        .finish_index          (gold_out.finish_index),
        .finish_count          (gold_out.finish_count),
        .column_pass_start     (gold_out.column_pass_start),
        .map_theta             (gold_out.map_theta),
        .busy                  (gold_out.busy)
    );

    mutant_sequencer mutant (
        .clk                   (clk),
        .reset                 (reset),
        .buffer_full           (buffer_full),
        .bound_kernel          (bound_kernel),
        .bound_theta           (bound_theta),
        .map_full              (map_full),
        .drain_request         (drain_request),
        .block_drained         (block_drained),
        .read_enable           (mutant_out.read_enable),
        .read_buffer           (mutant_out.read_buffer),
        .read_address          (mutant_out.read_address),
        .release_valid         (mutant_out.release_valid),
        .release_buffer        (mutant_out.release_buffer),
        .conv_tile_active      (mutant_out.conv_tile_active),
        .row_pass_read         (mutant_out.row_pass_read),
        .row_pass_read_address (mutant_out.row_pass_read_address),
        .load_bus_enable       (mutant_out.load_bus_enable),
        .load_bus_from_tile    (mutant_out.load_bus_from_tile),
        .window_load           (mutant_out.window_load),
        .window_load_slot      (mutant_out.window_load_slot),
        .window_load_chunk     (mutant_out.window_load_chunk),
        .window_load_half      (mutant_out.window_load_half),
        .slot_rotate           (mutant_out.slot_rotate),
        .slot_restore          (mutant_out.slot_restore),
        .role_select           (mutant_out.role_select),
        .group_issue           (mutant_out.group_issue),
        .lane_valid            (mutant_out.lane_valid),
        .first_tap             (mutant_out.first_tap),
        .centre_tap            (mutant_centre_tap),
        .offset_select         (mutant_out.offset_select),
        .coefficient           (mutant_out.coefficient),
        .finish_valid          (mutant_out.finish_valid),
        .finish_column         (mutant_out.finish_column),
        .finish_tile           (mutant_out.finish_tile),
        .finish_index          (mutant_out.finish_index),
        .finish_count          (mutant_out.finish_count),
        .column_pass_start     (mutant_out.column_pass_start),
        .map_theta             (mutant_out.map_theta),
        .busy                  (mutant_out.busy)
    );

    // Start in reset
    always_comb begin
        if ($initstate) begin
            assume (reset);
        end
    end

    // Every other output matches, and a lane group sees a centre tap of its
    // own only while none of the lanes takes operands
    always_comb begin
        assert (gold_out == mutant_out);
        for (int g = 0; g < GROUPS; g++) begin
            if (gold_centre_tap[g] != mutant_centre_tap[g]) begin
                assert (gold_out.lane_valid == '0);
            end
        end
    end

endmodule
