// Convolver lane: pre-adder, a 17 x 16 multiplier over two stages and the
// 36-bit accumulator. The coefficient comes as nine radix-4 Booth digits, so the
// first multiplier stage reduces nine partial products to a sum and a carry word
// in four adder levels, and the second stage adds the two words. Clear masks the
// accumulator feedback and hold is the accumulator's enable, so the loop holds
// one AND and one add. The finished sum moves into the result register one cycle
// after the last tap, before the next batch clears the accumulator.

module fec_conv_lane (
    input  logic        clk,
    input  logic        operand_load,
    input  logic [15:0] left_operand,
    input  logic [15:0] right_operand,
    input  logic        sum_load,
    input  logic        partial_load,
    input  logic [7:0]  digit_negative,
    input  logic [8:0]  digit_one,
    input  logic [7:0]  digit_two,
    input  logic        product_load,
    input  logic        accumulate,
    input  logic        clear,
    input  logic        result_load,
    output logic [35:0] result
);

    logic [15:0] left_q;
    logic [15:0] right_q;
    logic [16:0] sum_q;
    logic [17:0] multiple [9];
    logic [32:0] rows0 [9];
    logic [32:0] rows1 [6];
    logic [32:0] rows2 [4];
    logic [32:0] rows3 [3];
    logic [32:0] partial_sum;
    logic [32:0] partial_carry;
    logic [32:0] partial_sum_q;
    logic [32:6] partial_carry_q;
    logic        partial_carry_bit4_q;
    logic [32:0] product_q;
    logic [35:0] accumulator_q;
    logic [35:0] result_q;

    function automatic logic [32:0] carry_word(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
        logic [32:0] majority;
        majority = (a & b) | (a & c) | (b & c);
        return {majority[31:0], 1'b0};
    endfunction

    // Operands
    always_ff @(posedge clk) begin
        if (operand_load) begin
            left_q <= left_operand;
            right_q <= right_operand;
        end
    end

    // Pre-adder
    always_ff @(posedge clk) begin
        if (sum_load) begin
            sum_q <= {1'b0, left_q} + {1'b0, right_q};
        end
    end

    // Booth partial products
    // Row i holds digit i times the sum at bit 2i, inverted for a negative digit.
    // The +1 of a negative row sits in the next row at bit 2i, and the sign
    // extension is replaced by the usual constant bits, exact modulo 2^33.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            if (digit_one[i]) begin
                multiple[i] = {1'b0, sum_q};
            end else if (digit_two[i]) begin
                multiple[i] = {sum_q, 1'b0};
            end else begin
                multiple[i] = 18'd0;
            end
        end
        multiple[8] = digit_one[8] ? {1'b0, sum_q} : 18'd0;

        rows0[0] = {12'd0, !digit_negative[0], digit_negative[0], digit_negative[0],
                    multiple[0] ^ {18{digit_negative[0]}}};
        for (int i = 1; i < 8; i++) begin
            rows0[i] = (33'(multiple[i] ^ {18{digit_negative[i]}}) << (2 * i))
                     | (33'(!digit_negative[i]) << (2 * i + 18))
                     | (33'(1) << (2 * i + 19))
                     | (33'(digit_negative[i - 1]) << (2 * i - 2));
        end
        rows0[8] = (33'(multiple[8]) << 16) | (33'(digit_negative[7]) << 14);
    end

    // Reduction, nine rows to two in four adder levels
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            rows1[2 * k] = rows0[3 * k] ^ rows0[3 * k + 1] ^ rows0[3 * k + 2];
            rows1[2 * k + 1] = carry_word(rows0[3 * k], rows0[3 * k + 1], rows0[3 * k + 2]);
        end

        for (int k = 0; k < 2; k++) begin
            rows2[2 * k] = rows1[3 * k] ^ rows1[3 * k + 1] ^ rows1[3 * k + 2];
            rows2[2 * k + 1] = carry_word(rows1[3 * k], rows1[3 * k + 1], rows1[3 * k + 2]);
        end

        rows3[0] = rows2[0] ^ rows2[1] ^ rows2[2];
        rows3[1] = carry_word(rows2[0], rows2[1], rows2[2]);
        rows3[2] = rows2[3];

        partial_sum = rows3[0] ^ rows3[1] ^ rows3[2];
        partial_carry = carry_word(rows3[0], rows3[1], rows3[2]);
    end

    // Carry bits 0 to 3 and 5 are always zero in this reduction and are not kept.
    always_ff @(posedge clk) begin
        if (partial_load) begin
            partial_sum_q <= partial_sum;
            partial_carry_q <= partial_carry[32:6];
            partial_carry_bit4_q <= partial_carry[4];
        end
    end

    // Product
    always_ff @(posedge clk) begin
        if (product_load) begin
            product_q <= partial_sum_q + {partial_carry_q, 1'b0, partial_carry_bit4_q, 4'd0};
        end
    end

    // Accumulator loop
    always_ff @(posedge clk) begin
        if (accumulate) begin
            accumulator_q <= (accumulator_q & {36{!clear}}) + {3'd0, product_q};
        end
    end

    // Result register
    always_ff @(posedge clk) begin
        if (result_load) begin
            result_q <= accumulator_q;
        end
    end

    assign result = result_q;

endmodule
