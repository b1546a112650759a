// Numerator d(2^14 + theta) and denominator 2^30 + theta E over two stages

module fec_dose_products (
    input  logic        clk,
    input  logic        reset,
    input  logic        advance,
    input  logic        in_valid,
    input  logic [15:0] dose,
    input  logic [15:0] theta,
    input  logic [15:0] exposure,
    output logic        out_valid,
    output logic [32:0] numerator,
    output logic [32:0] denominator,
    output logic        busy
);

    logic [16:0][32:0] numerator_rows;
    logic [16:0][32:0] denominator_rows;
    logic [32:0]       numerator_sum;
    logic [32:0]       numerator_carry;
    logic [32:0]       denominator_sum;
    logic [32:0]       denominator_carry;

    logic              tree_valid_q;
    logic [32:0]       numerator_sum_q;
    logic [32:0]       numerator_carry_q;
    logic [32:0]       denominator_sum_q;
    logic [32:0]       denominator_carry_q;

    logic              product_valid_q;
    logic [32:0]       numerator_q;
    logic [32:0]       denominator_q;

    // Partial products
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            numerator_rows[i] = theta[i] ? (33'(dose) << i) : 33'd0;
            denominator_rows[i] = exposure[i] ? (33'(theta) << i) : 33'd0;
        end
        numerator_rows[16] = 33'(dose) << 14;
        denominator_rows[16] = 33'd1 << 30;
    end

    fec_dose_compress #(
        .ROWS  (17),
        .WIDTH (33)
    ) u_numerator_tree (
        .rows  (numerator_rows),
        .sum   (numerator_sum),
        .carry (numerator_carry)
    );

    fec_dose_compress #(
        .ROWS  (17),
        .WIDTH (33)
    ) u_denominator_tree (
        .rows  (denominator_rows),
        .sum   (denominator_sum),
        .carry (denominator_carry)
    );

    // Carry-save stage
    always_ff @(posedge clk) begin
        if (reset) begin
            tree_valid_q <= 1'b0;
        end else if (advance) begin
            tree_valid_q <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && in_valid) begin
            numerator_sum_q <= numerator_sum;
            numerator_carry_q <= numerator_carry;
            denominator_sum_q <= denominator_sum;
            denominator_carry_q <= denominator_carry;
        end
    end

    // Carry-propagate stage
    always_ff @(posedge clk) begin
        if (reset) begin
            product_valid_q <= 1'b0;
        end else if (advance) begin
            product_valid_q <= tree_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && tree_valid_q) begin
            numerator_q <= numerator_sum_q + numerator_carry_q;
            denominator_q <= denominator_sum_q + denominator_carry_q;
        end
    end

    assign out_valid = product_valid_q;
    assign numerator = numerator_q;
    assign denominator = denominator_q;
    assign busy = tree_valid_q | product_valid_q;

endmodule
