// Map store stand-in for the dose bench that clears a full flag one cycle late

module dose_map_store (
    input  logic        clk,
    input  logic        reset,
    input  logic        map_write_valid,
    input  logic        map_write_buffer,
    input  logic [7:0]  map_write_address,
    input  logic [63:0] map_write_data,
    input  logic        map_done,
    input  logic        map_done_buffer,
    input  logic [15:0] map_done_theta,
    input  logic        lookup_valid,
    input  logic        lookup_buffer,
    input  logic [7:0]  lookup_address,
    output logic [63:0] lookup_data,
    output logic [15:0] lookup_theta,
    input  logic        release_valid,
    input  logic        release_buffer,
    output logic [1:0]  map_full
);

    logic [63:0] memory [2][256];
    logic [15:0] theta_q [2];
    logic [1:0]  full_q;
    logic        read_valid_q;
    logic        read_buffer_q;
    logic [7:0]  read_address_q;
    logic        release_q;
    logic        release_buffer_q;

    // The full flag falls one edge after the edge that takes the release, later
    // than in the map store, to show that the dose unit waits for the flag.
    always @(posedge clk) begin
        if (reset) begin
            full_q <= 2'b00;
            read_valid_q <= 1'b0;
            release_q <= 1'b0;
        end else begin
            read_valid_q <= lookup_valid;
            read_buffer_q <= lookup_buffer;
            read_address_q <= lookup_address;
            release_q <= release_valid;
            release_buffer_q <= release_buffer;
            if (map_write_valid) begin
                memory[map_write_buffer][map_write_address] <= map_write_data;
            end
            if (map_done) begin
                full_q[map_done_buffer] <= 1'b1;
                theta_q[map_done_buffer] <= map_done_theta;
            end
            if (release_q) begin
                full_q[release_buffer_q] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (read_valid_q) begin
            lookup_data <= memory[read_buffer_q][read_address_q];
            lookup_theta <= theta_q[read_buffer_q];
        end
    end

    assign map_full = full_q;

endmodule
