// Operand window of the convolver: three segment slots of 48 cells. A slot keeps
// cells 0 to 31 in a left ring and cells 16 to 47 in a right ring, each of 32
// cells. During a batch the left ring turns one way and the right ring the other,
// so that position p shows cells p + t and p + 32 - t at tap t, and after the
// last tap both rings jump back to their rest position. Two slots are read as
// the batch's first and second segment while the third one loads.

module fec_conv_window (
    input  logic                    clk,
    input  logic [15:0][15:0]       load_bus,
    input  logic                    load_valid,
    input  logic [1:0]              load_slot,
    input  logic [1:0]              load_chunk,
    input  logic [1:0]              load_half,
    input  logic [2:0]              rotate,
    input  logic [2:0]              restore,
    input  logic [7:0][1:0][2:0]    role_select,
    output logic [1:0][15:0][15:0]  view_left,
    output logic [1:0][15:0][15:0]  view_right
);

    logic [31:0][15:0] left_q [3];
    logic [31:0][15:0] right_q [3];

    // Slot rings
    // A load writes one chunk of 16 cells, or one half of it, at rest position.
    // Cells 16 to 31 of a segment go to both rings.
    for (genvar s = 0; s < 3; s++) begin : g_slot
        logic loading;

        assign loading = load_valid && load_slot == 2'(s);

        always_ff @(posedge clk) begin
            for (int q = 0; q < 32; q++) begin
                if (loading && load_chunk == 2'(q / 16) && load_half[(q / 8) % 2]) begin
                    left_q[s][q] <= load_bus[q % 16];
                end else if (restore[s]) begin
                    left_q[s][q] <= left_q[s][(q + 16) % 32];
                end else if (rotate[s]) begin
                    left_q[s][q] <= left_q[s][(q + 1) % 32];
                end
            end
        end

        always_ff @(posedge clk) begin
            for (int q = 0; q < 32; q++) begin
                if (loading && load_chunk == ((q < 16) ? 2'd2 : 2'd1) && load_half[(q / 8) % 2]) begin
                    right_q[s][q] <= load_bus[q % 16];
                end else if (restore[s]) begin
                    right_q[s][q] <= right_q[s][(q + 16) % 32];
                end else if (rotate[s]) begin
                    right_q[s][q] <= right_q[s][(q + 31) % 32];
                end
            end
        end
    end

    // Segment views
    // Each pair of window positions has its own copy of the one-hot slot select
    // of both segments, which keeps the select fan-out local.
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            for (int p = 0; p < 16; p++) begin
                view_left[r][p] = 16'd0;
                view_right[r][p] = 16'd0;
                for (int s = 0; s < 3; s++) begin
                    if (role_select[p / 2][r][s]) begin
                        view_left[r][p] = view_left[r][p] | left_q[s][p];
                        view_right[r][p] = view_right[r][p] | right_q[s][p];
                    end
                end
            end
        end
    end

endmodule
