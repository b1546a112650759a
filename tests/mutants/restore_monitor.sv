// Set by a restore of slot 0 and cleared when cell 31 of its left ring is next
// loaded. The mutant's restore differs from the block's only in that cell.

module restore_monitor (
    input  logic       clk,
    input  logic       load_valid,
    input  logic [1:0] load_slot,
    input  logic [1:0] load_chunk,
    input  logic [1:0] load_half,
    input  logic [2:0] restore,
    output logic       stale
);

    logic stale_q = 1'b0;
    logic last_cell_load;

    assign last_cell_load = load_valid && load_slot == 2'd0 && load_chunk == 2'd1 && load_half[1];

    always_ff @(posedge clk) begin
        if (last_cell_load) begin
            stale_q <= 1'b0;
        end else if (restore[0]) begin
            stale_q <= 1'b1;
        end
    end

    assign stale = stale_q;

endmodule
