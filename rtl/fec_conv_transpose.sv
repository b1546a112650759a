// Transpose buffer of the row pass: 8 rows x 16 columns of row-pass values.
// Values arrive in pairs along a row. Once row 7 of a column is in, that column
// leaves as one word of eight rows for the row-pass buffer, one column a cycle
// in order. The next block's row 0 reaches a column at least eight cycles after
// that column's row 7, and by then the column has left.

module fec_conv_transpose (
    input  logic         clk,
    input  logic         reset,
    input  logic         write_valid,
    input  logic [2:0]   write_row,
    input  logic [2:0]   write_pair,
    input  logic [3:0]   write_block,
    input  logic [15:0]  write_even,
    input  logic [15:0]  write_odd,
    output logic         drain_request,
    output logic [7:0]   drain_address,
    output logic [127:0] drain_word,
    output logic         block_drained
);

    logic [15:0][15:0] cells_q [8];
    logic [3:0]        pairs_done_q;
    logic [3:0]        drain_column_q;
    logic [3:0]        drain_block_q;
    logic              last_row_write;
    logic              drain_end;

    // Cells
    always_ff @(posedge clk) begin
        if (write_valid) begin
            cells_q[write_row][{write_pair, 1'b0}] <= write_even;
            cells_q[write_row][{write_pair, 1'b1}] <= write_odd;
        end
    end

    // Completed columns
    assign last_row_write = write_valid && write_row == 3'd7;
    assign drain_request = {1'b0, drain_column_q[3:1]} < pairs_done_q;
    assign drain_end = drain_request && drain_column_q == 4'd15;

    always_ff @(posedge clk) begin
        if (reset) begin
            pairs_done_q <= 4'd0;
            drain_column_q <= 4'd0;
        end else begin
            pairs_done_q <= (drain_end ? 4'd0 : pairs_done_q) + {3'd0, last_row_write};
            if (drain_request) begin
                drain_column_q <= drain_column_q + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (last_row_write && pairs_done_q == 4'd0) begin
            drain_block_q <= write_block;
        end
    end

    // Drain word
    // Row-pass buffer address: column * 8 + row / 8, column = 16 * group + c.
    assign drain_address = {drain_block_q[3], drain_column_q, drain_block_q[2:0]};

    always_comb begin
        for (int r = 0; r < 8; r++) begin
            drain_word[16 * r +: 16] = cells_q[r][drain_column_q];
        end
    end

    assign block_drained = drain_end;

endmodule
