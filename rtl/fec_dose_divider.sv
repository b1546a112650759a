// Restoring radix-2 divider with one quotient bit per stage. The quotient of
// numerator * 2^16 / denominator needs only 16 integer bits, because a numerator
// at or above the denominator saturates and is flagged in the first stage. A
// seventeenth stage gives the guard bit and the sticky bit for rounding.

module fec_dose_divider (
    input  logic        clk,
    input  logic        reset,
    input  logic        advance,
    input  logic        in_valid,
    input  logic [32:0] numerator,
    input  logic [32:0] denominator,
    output logic        out_valid,
    output logic        saturate,
    output logic [15:0] quotient,
    output logic        guard,
    output logic        sticky,
    output logic        busy
);

    localparam int STEPS = 16;

    logic        valid_q     [STEPS];
    logic        saturate_q  [STEPS];
    logic [32:0] remainder_q [STEPS];
    logic [32:0] divisor_q   [STEPS];

    logic        last_guard;
    logic        last_sticky;

    logic        final_valid_q;
    logic        final_saturate_q;
    logic [15:0] final_quotient_q;
    logic        final_guard_q;
    logic        final_sticky_q;

    // Integer quotient steps
    for (genvar step = 0; step < STEPS; step++) begin : gen_step
        logic        valid_in;
        logic        saturate_in;
        logic [32:0] remainder_in;
        logic [32:0] divisor_in;
        // Bit 33 of the difference is zero whenever the difference is kept
        /* verilator lint_off UNUSEDSIGNAL */
        logic [34:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        logic        quotient_bit;
        logic [32:0] remainder_next;
        logic [step:0] quotient_q;

        if (step == 0) begin : gen_first
            assign valid_in = in_valid;
            assign saturate_in = numerator >= denominator;
            assign remainder_in = numerator;
            assign divisor_in = denominator;
        end else begin : gen_next
            assign valid_in = valid_q[step - 1];
            assign saturate_in = saturate_q[step - 1];
            assign remainder_in = remainder_q[step - 1];
            assign divisor_in = divisor_q[step - 1];
        end

        assign difference = {1'b0, remainder_in, 1'b0} - {2'b00, divisor_in};
        assign quotient_bit = !difference[34];
        assign remainder_next = quotient_bit ? difference[32:0] : {remainder_in[31:0], 1'b0};

        always_ff @(posedge clk) begin
            if (reset) begin
                valid_q[step] <= 1'b0;
            end else if (advance) begin
                valid_q[step] <= valid_in;
            end
        end

        always_ff @(posedge clk) begin
            if (advance && valid_in) begin
                saturate_q[step] <= saturate_in;
                remainder_q[step] <= remainder_next;
                divisor_q[step] <= divisor_in;
            end
        end

        if (step == 0) begin : gen_first_bit
            always_ff @(posedge clk) begin
                if (advance && valid_in) begin
                    quotient_q <= quotient_bit;
                end
            end
        end else begin : gen_next_bit
            always_ff @(posedge clk) begin
                if (advance && valid_in) begin
                    quotient_q <= {gen_step[step - 1].quotient_q, quotient_bit};
                end
            end
        end
    end

    // Guard and sticky step
    // The remainder after the guard step is zero exactly when twice the last
    // remainder equals the divisor, or when the last remainder is zero and the
    // guard bit is clear, so the sticky bit does not wait for the subtraction.
    assign last_guard = {remainder_q[STEPS - 1], 1'b0} >= {1'b0, divisor_q[STEPS - 1]};
    assign last_sticky = last_guard ? ({remainder_q[STEPS - 1], 1'b0} != {1'b0, divisor_q[STEPS - 1]})
                                    : (remainder_q[STEPS - 1] != 33'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            final_valid_q <= 1'b0;
        end else if (advance) begin
            final_valid_q <= valid_q[STEPS - 1];
        end
    end

    always_ff @(posedge clk) begin
        if (advance && valid_q[STEPS - 1]) begin
            final_saturate_q <= saturate_q[STEPS - 1];
            final_quotient_q <= gen_step[STEPS - 1].quotient_q;
            final_guard_q <= last_guard;
            final_sticky_q <= last_sticky;
        end
    end

    assign out_valid = final_valid_q;
    assign saturate = final_saturate_q;
    assign quotient = final_quotient_q;
    assign guard = final_guard_q;
    assign sticky = final_sticky_q;

    always_comb begin
        busy = final_valid_q;
        for (int step = 0; step < STEPS; step++) begin
            busy = busy | valid_q[step];
        end
    end

endmodule
