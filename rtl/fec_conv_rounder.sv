// Rounds a 36-bit lane sum to 16 bits, half to even, and saturates at 0xFFFF

module fec_conv_rounder (
    input  logic [35:0] sum,
    output logic [15:0] value
);

    logic       round_up;
    logic       overflow;

    assign round_up = sum[15] && (sum[16] || (|sum[14:0]));
    assign overflow = (|sum[35:32]) || (&sum[31:16] && round_up);
    assign value = overflow ? 16'hFFFF : sum[31:16] + {15'd0, round_up};

endmodule
