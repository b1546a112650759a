// Two copies of one lane group (lane_group_unit, elaborated for one group of a
// level) on the same inputs and start state, apart from the centre tap, which
// the mutant copy may raise on its own while no lane of the group takes operands

module lane_group_miter #(
    parameter int GROUP_LANES = 4,
    parameter int OFFSET_COUNT = 1,
    parameter bit FREE_CENTRE_TAP = 0
) (
    input logic                    clk,
    input logic                    reset,
    input logic [1:0][15:0][15:0]  view_left,
    input logic [1:0][15:0][15:0]  view_right,
    input logic [GROUP_LANES-1:0]  lane_valid,
    input logic                    first_tap,
    input logic                    centre_tap,
    input logic                    mutant_centre_tap,
    input logic [OFFSET_COUNT-1:0] offset_select,
    input logic [15:0]             coefficient
);

    logic                         gold_busy;
    logic                         mutant_busy;
    logic [GROUP_LANES-1:0][35:0] gold_result;
    logic [GROUP_LANES-1:0][35:0] mutant_result;

    lane_group_unit gold (
        .clk           (clk),
        .reset         (reset),
        .view_left     (view_left),
        .view_right    (view_right),
        .lane_valid    (lane_valid),
        .first_tap     (first_tap),
        .centre_tap    (centre_tap),
        .offset_select (offset_select),
        .coefficient   (coefficient),
        .busy          (gold_busy),
        .result        (gold_result)
    );

    lane_group_unit mutant (
        .clk           (clk),
        .reset         (reset),
        .view_left     (view_left),
        .view_right    (view_right),
        .lane_valid    (lane_valid),
        .first_tap     (first_tap),
        .centre_tap    (mutant_centre_tap),
        .offset_select (offset_select),
        .coefficient   (coefficient),
        .busy          (mutant_busy),
        .result        (mutant_result)
    );

    // The guarantee of the sequencer proof. FREE_CENTRE_TAP drops it, which
    // must give a counterexample.
    always_comb begin
        if (!FREE_CENTRE_TAP && mutant_centre_tap != centre_tap) begin
            assume (lane_valid == '0);
        end
    end

    always_comb begin
        assert (gold_busy == mutant_busy);
        assert (gold_result == mutant_result);
    end

endmodule
