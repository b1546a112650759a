// Carry-save reduction of equal-width rows to a sum and a carry row

module fec_dose_compress #(
    parameter int ROWS  = 17,
    parameter int WIDTH = 33
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // Each level turns every three rows into two and passes the rest on
    function automatic int rows_after(int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        for (int level = 0; level < 32; level++) begin
            if (count > 2) begin
                count = 2 * (count / 3) + count % 3;
                levels++;
            end
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
        localparam int COUNT = rows_after(level);

        logic [COUNT-1:0][WIDTH-1:0] row;

        if (level == 0) begin : gen_input
            assign row = rows;
        end else begin : gen_reduce
            localparam int PREVIOUS = rows_after(level - 1);
            localparam int GROUPS = PREVIOUS / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : gen_group
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;

                assign a = gen_level[level - 1].row[3 * group];
                assign b = gen_level[level - 1].row[3 * group + 1];
                assign c = gen_level[level - 1].row[3 * group + 2];
                assign row[2 * group] = a ^ b ^ c;
                assign row[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
            end

            for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : gen_pass
                assign row[2 * GROUPS + rest] = gen_level[level - 1].row[3 * GROUPS + rest];
            end
        end
    end

    assign sum = gen_level[LEVELS].row[0];
    assign carry = gen_level[LEVELS].row[1];

endmodule
