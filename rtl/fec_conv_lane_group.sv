// Group of up to four convolver lanes on one gated clock, with its own copy of
// the coefficient and lane controls travelling beside the data. Each lane picks
// its two operands from the window according to the batch offset, and the right
// operand is dropped at the centre tap so that the centre counts once.

module fec_conv_lane_group #(
    parameter int FIRST_LANE = 0,
    parameter int GROUP_LANES = 4,
    parameter int OFFSET_STEP = 1,
    parameter int OFFSET_COUNT = 1
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic [1:0][15:0][15:0]        view_left,
    input  logic [1:0][15:0][15:0]        view_right,
    input  logic [GROUP_LANES-1:0]        lane_valid,
    input  logic                          first_tap,
    input  logic                          centre_tap,
    input  logic [OFFSET_COUNT-1:0]       offset_select,
    input  logic [15:0]                   coefficient,
    output logic                          busy,
    output logic [GROUP_LANES-1:0][35:0]  result
);

    logic [GROUP_LANES-1:0][15:0] left_operand;
    logic [GROUP_LANES-1:0][15:0] right_operand;
    logic [GROUP_LANES-1:0]       operand_valid_q;
    logic [GROUP_LANES-1:0]       sum_valid_q;
    logic [GROUP_LANES-1:0]       partial_valid_q;
    logic [GROUP_LANES-1:0]       product_valid_q;
    logic                         operand_first_q;
    logic                         sum_first_q;
    logic                         partial_first_q;
    logic                         product_first_q;
    logic                         operand_last_q;
    logic                         sum_last_q;
    logic                         partial_last_q;
    logic                         product_last_q;
    logic                         accumulator_last_q;
    logic [GROUP_LANES-1:0]       accumulator_valid_q;
    logic [15:0]                  operand_coefficient_q;
    logic [7:0]                   digit_negative;
    logic [8:0]                   digit_one;
    logic [7:0]                   digit_two;
    logic [7:0]                   digit_negative_q;
    logic [8:0]                   digit_one_q;
    logic [7:0]                   digit_two_q;

    // Operand selection
    // Lane j serves output (offset + j) of the batch's first segment, or of the
    // second one past the segment end.
    always_comb begin
        for (int j = 0; j < GROUP_LANES; j++) begin
            left_operand[j] = 16'd0;
            right_operand[j] = 16'd0;
            for (int k = 0; k < OFFSET_COUNT; k++) begin
                if (offset_select[k]) begin
                    left_operand[j] = left_operand[j]
                        | view_left[((k * OFFSET_STEP + FIRST_LANE + j) / 16) % 2][(k * OFFSET_STEP + FIRST_LANE + j) % 16];
                    right_operand[j] = right_operand[j]
                        | view_right[((k * OFFSET_STEP + FIRST_LANE + j) / 16) % 2][(k * OFFSET_STEP + FIRST_LANE + j) % 16];
                end
            end
            if (centre_tap) begin
                right_operand[j] = 16'd0;
            end
        end
    end

    // Control pipeline
    always_ff @(posedge clk) begin
        if (reset) begin
            operand_valid_q <= '0;
            sum_valid_q <= '0;
            partial_valid_q <= '0;
            product_valid_q <= '0;
            accumulator_valid_q <= '0;
            operand_first_q <= 1'b0;
            sum_first_q <= 1'b0;
            partial_first_q <= 1'b0;
            product_first_q <= 1'b0;
            operand_last_q <= 1'b0;
            sum_last_q <= 1'b0;
            partial_last_q <= 1'b0;
            product_last_q <= 1'b0;
            accumulator_last_q <= 1'b0;
        end else begin
            operand_valid_q <= lane_valid;
            sum_valid_q <= operand_valid_q;
            partial_valid_q <= sum_valid_q;
            product_valid_q <= partial_valid_q;
            accumulator_valid_q <= product_valid_q;
            operand_first_q <= first_tap;
            sum_first_q <= operand_first_q;
            partial_first_q <= sum_first_q;
            product_first_q <= partial_first_q;
            operand_last_q <= centre_tap;
            sum_last_q <= operand_last_q;
            partial_last_q <= sum_last_q;
            product_last_q <= partial_last_q;
            accumulator_last_q <= product_last_q;
        end
    end

    // Coefficient as radix-4 Booth digits
    // Digit i is -2 k[2i+1] + k[2i] + k[2i-1] with k[-1] = 0. The top digit of
    // the unsigned coefficient is k[15] and never negative.
    always_comb begin
        logic [16:0] bits;
        bits = {operand_coefficient_q, 1'b0};
        for (int i = 0; i < 8; i++) begin
            digit_negative[i] = bits[2 * i + 2] && !(bits[2 * i + 1] && bits[2 * i]);
            digit_one[i] = bits[2 * i + 1] ^ bits[2 * i];
            digit_two[i] = (bits[2 * i + 2] && !bits[2 * i + 1] && !bits[2 * i])
                        || (!bits[2 * i + 2] && bits[2 * i + 1] && bits[2 * i]);
        end
        digit_one[8] = operand_coefficient_q[15];
    end

    always_ff @(posedge clk) begin
        if (|lane_valid) begin
            operand_coefficient_q <= coefficient;
        end
        if (|operand_valid_q) begin
            digit_negative_q <= digit_negative;
            digit_one_q <= digit_one;
            digit_two_q <= digit_two;
        end
    end

    assign busy = (|operand_valid_q) | (|sum_valid_q) | (|partial_valid_q) | (|product_valid_q);

    // Lanes
    for (genvar j = 0; j < GROUP_LANES; j++) begin : g_lane
        fec_conv_lane u_lane (
            .clk            (clk),
            .operand_load   (lane_valid[j]),
            .left_operand   (left_operand[j]),
            .right_operand  (right_operand[j]),
            .sum_load       (operand_valid_q[j]),
            .partial_load   (sum_valid_q[j]),
            .digit_negative (digit_negative_q),
            .digit_one      (digit_one_q),
            .digit_two      (digit_two_q),
            .product_load   (partial_valid_q[j]),
            .accumulate     (product_valid_q[j]),
            .clear          (product_first_q),
            .result_load    (accumulator_valid_q[j] & accumulator_last_q),
            .result         (result[j])
        );
    end

endmodule
