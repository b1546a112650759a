// Operand window against its mutant (gold_window and mutant_window, each with
// its registers brought out), on the same inputs and start state. While the
// monitor is set, slot 0 is neither turned nor restored, which the sequencer
// check proves for the level.

module window_miter #(
    parameter bit HELPERS = 1
) (
    input logic                  clk,
    input logic [15:0][15:0]     load_bus,
    input logic                  load_valid,
    input logic [1:0]            load_slot,
    input logic [1:0]            load_chunk,
    input logic [1:0]            load_half,
    input logic [2:0]            rotate,
    input logic [2:0]            restore,
    input logic [7:0][1:0][2:0]  role_select
);

    logic [1:0][15:0][15:0] gold_left;
    logic [1:0][15:0][15:0] gold_right;
    logic [1:0][15:0][15:0] mutant_left;
    logic [1:0][15:0][15:0] mutant_right;
    logic [2:0][31:0][15:0] gold_left_rings;
    logic [2:0][31:0][15:0] gold_right_rings;
    logic [2:0][31:0][15:0] mutant_left_rings;
    logic [2:0][31:0][15:0] mutant_right_rings;
    logic                   stale;

    gold_window gold (
        .clk           (clk),
        .load_bus      (load_bus),
        .load_valid    (load_valid),
        .load_slot     (load_slot),
        .load_chunk    (load_chunk),
        .load_half     (load_half),
        .rotate        (rotate),
        .restore       (restore),
        .role_select   (role_select),
        .view_left     (gold_left),
        .view_right    (gold_right),
        .\left_q[0]    (gold_left_rings[0]),
        .\left_q[1]    (gold_left_rings[1]),
        .\left_q[2]    (gold_left_rings[2]),
        .\right_q[0]   (gold_right_rings[0]),
        .\right_q[1]   (gold_right_rings[1]),
        .\right_q[2]   (gold_right_rings[2])
    );

    mutant_window mutant (
        .clk           (clk),
        .load_bus      (load_bus),
        .load_valid    (load_valid),
        .load_slot     (load_slot),
        .load_chunk    (load_chunk),
        .load_half     (load_half),
        .rotate        (rotate),
        .restore       (restore),
        .role_select   (role_select),
        .view_left     (mutant_left),
        .view_right    (mutant_right),
        .\left_q[0]    (mutant_left_rings[0]),
        .\left_q[1]    (mutant_left_rings[1]),
        .\left_q[2]    (mutant_left_rings[2]),
        .\right_q[0]   (mutant_right_rings[0]),
        .\right_q[1]   (mutant_right_rings[1]),
        .\right_q[2]   (mutant_right_rings[2])
    );

    restore_monitor u_monitor (
        .clk        (clk),
        .load_valid (load_valid),
        .load_slot  (load_slot),
        .load_chunk (load_chunk),
        .load_half  (load_half),
        .restore    (restore),
        .stale      (stale)
    );

    // Same start state, and the sequencer's guarantee
    always_comb begin
        if ($initstate) begin
            assume (gold_left_rings == mutant_left_rings);
            assume (gold_right_rings == mutant_right_rings);
        end
        if (stale) begin
            assume (!rotate[0] && !restore[0]);
        end
    end

    // Both views match in every cycle
    always_comb begin
        assert (gold_left == mutant_left && gold_right == mutant_right);
    end

    // Induction helper: the copies differ at most in cell 31 of slot 0's left
    // ring, and only while the monitor is set
    if (HELPERS) begin : g_helpers
        always_comb begin
            assert (gold_right_rings == mutant_right_rings
                 && gold_left_rings[2:1] == mutant_left_rings[2:1]
                 && gold_left_rings[0][30:0] == mutant_left_rings[0][30:0]
                 && (stale || gold_left_rings[0][31] == mutant_left_rings[0][31]));
        end
    end

endmodule
