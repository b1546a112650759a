// Result collector of the convolver. When a batch has finished, two rounders
// read the lane result registers two at a time, in output order, during the
// next batch. Each pair starts at an even output index. With an odd lane count
// a batch can end on an even index, and that last result waits in a pending
// register for its partner from the next batch.

module fec_conv_collector #(
    parameter int LANES = 16
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   start,
    input  logic                   start_column,
    input  logic                   start_tile,
    input  logic [10:0]            start_index,
    input  logic [4:0]             start_count,
    input  logic [LANES-1:0][35:0] result,
    output logic                   out_valid,
    output logic                   out_column,
    output logic                   out_tile,
    output logic [9:0]             out_pair,
    output logic [15:0]            out_even,
    output logic [15:0]            out_odd,
    output logic                   busy
);

    logic        active_q;
    logic [3:0]  pair_q;
    logic [3:0]  pairs_q;
    logic        column_q;
    logic        tile_q;
    logic [9:0]  base_q;
    logic [3:0]  pairs;
    logic [9:0]  base;
    logic        pair_valid;
    logic [35:0] even_sum;
    logic [35:0] odd_sum;
    logic        sum_valid_q;
    logic        sum_column_q;
    logic        sum_tile_q;
    logic [9:0]  sum_pair_q;
    logic [35:0] sum_even_q;
    logic [35:0] sum_odd_q;
    logic [15:0] even_value;
    logic [15:0] odd_value;
    logic        out_valid_q;
    logic        out_column_q;
    logic        out_tile_q;
    logic [9:0]  out_pair_q;
    logic [15:0] out_even_q;
    logic [15:0] out_odd_q;

    // Pairing
    if (LANES % 2 == 0) begin : g_even_lanes
        assign pairs = start_count[4:1];
        assign base = start_index[10:1];

        always_comb begin
            even_sum = result[0];
            odd_sum = result[1];
            for (int j = 0; j < LANES; j += 2) begin
                if (pair_q == 4'(j / 2)) begin
                    even_sum = result[j];
                    odd_sum = result[j + 1];
                end
            end
        end
    end else begin : g_odd_lanes
        logic        pending_q;
        logic        batch_pending_q;
        logic [35:0] pending_sum_q;
        logic [5:0]  elements;
        logic [4:0]  even_lane;
        logic [4:0]  odd_lane;
        logic [4:0]  last_lane;

        assign elements = {1'b0, start_count} + {5'd0, pending_q};
        assign pairs = elements[4:1];
        assign base = 10'(({1'b0, start_index} - {11'd0, pending_q}) >> 1);
        assign even_lane = {pair_q, 1'b0} - {4'd0, batch_pending_q};
        assign odd_lane = {pair_q, 1'b1} - {4'd0, batch_pending_q};
        assign last_lane = {pairs_q, 1'b0} - {4'd0, batch_pending_q};

        // A batch that takes the pending value reads it in place of lane -1.
        always_comb begin
            even_sum = pending_sum_q;
            odd_sum = result[0];
            for (int j = 0; j < LANES; j++) begin
                if (even_lane == 5'(j)) begin
                    even_sum = result[j];
                end
                if (odd_lane == 5'(j)) begin
                    odd_sum = result[j];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                pending_q <= 1'b0;
                batch_pending_q <= 1'b0;
            end else if (start) begin
                pending_q <= elements[0];
                batch_pending_q <= pending_q;
            end
        end

        // The leftover is the batch's last lane, read in the batch's first
        // collection cycle, before the next batch can overwrite it.
        always_ff @(posedge clk) begin
            if (active_q && pair_q == 4'd0 && pending_q) begin
                for (int j = 0; j < LANES; j++) begin
                    if (last_lane == 5'(j)) begin
                        pending_sum_q <= result[j];
                    end
                end
            end
        end
    end

    // Collection sequence
    assign pair_valid = active_q && pair_q < pairs_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_q <= 1'b0;
            pair_q <= 4'd0;
        end else if (start) begin
            active_q <= 1'b1;
            pair_q <= 4'd0;
        end else if (active_q) begin
            if (pair_q + 4'd1 >= pairs_q) begin
                active_q <= 1'b0;
            end
            pair_q <= pair_q + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            pairs_q <= pairs;
            column_q <= start_column;
            tile_q <= start_tile;
            base_q <= base;
        end
    end

    // Rounder inputs
    always_ff @(posedge clk) begin
        if (reset) begin
            sum_valid_q <= 1'b0;
        end else begin
            sum_valid_q <= pair_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            sum_column_q <= column_q;
            sum_tile_q <= tile_q;
            sum_pair_q <= base_q + {6'd0, pair_q};
            sum_even_q <= even_sum;
            sum_odd_q <= odd_sum;
        end
    end

    // Rounders
    fec_conv_rounder u_even_rounder (
        .sum   (sum_even_q),
        .value (even_value)
    );

    fec_conv_rounder u_odd_rounder (
        .sum   (sum_odd_q),
        .value (odd_value)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= sum_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (sum_valid_q) begin
            out_column_q <= sum_column_q;
            out_tile_q <= sum_tile_q;
            out_pair_q <= sum_pair_q;
            out_even_q <= even_value;
            out_odd_q <= odd_value;
        end
    end

    assign out_valid = out_valid_q;
    assign out_column = out_column_q;
    assign out_tile = out_tile_q;
    assign out_pair = out_pair_q;
    assign out_even = out_even_q;
    assign out_odd = out_odd_q;
    assign busy = active_q | sum_valid_q | out_valid_q;

endmodule
