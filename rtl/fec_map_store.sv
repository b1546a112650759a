// Map store: two exposure map buffers with the theta saved beside each map.
// The convolver writes a buffer whose full flag is clear and sets the flag with
// map_done, and the dose unit reads a full buffer and clears it with a release.
// Lookup data come two cycles after lookup_valid.

module fec_map_store (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_active,
    input  logic        scan_en,
    input  logic        map_write_valid,
    input  logic        map_write_buffer,
    input  logic [7:0]  map_write_address,
    input  logic [63:0] map_write_data,
    input  logic        map_done,
    input  logic        map_done_buffer,
    input  logic [15:0] map_done_theta,
    input  logic        conv_map_active,
    input  logic        lookup_valid,
    input  logic        lookup_buffer,
    input  logic [7:0]  lookup_address,
    output logic [63:0] lookup_data,
    output logic [15:0] lookup_theta,
    input  logic        release_valid,
    input  logic        release_buffer,
    input  logic        dose_lookup_active,
    output logic [1:0]  map_full
);

    logic        clock_request;
    logic        clock_enable_q;
    logic        unit_clk;

    logic [1:0]  full_q;
    logic [15:0] theta_saved_q [2];
    logic [1:0]  write_enable_q;
    logic [7:0]  write_address_q;
    logic [63:0] write_data_q;
    logic [1:0]  map_enable;
    logic [7:0]  map_address [2];
    logic [63:0] map_data [2];
    logic        lookup_return_q;
    logic        lookup_return_buffer_q;
    logic [63:0] lookup_data_q;
    logic [15:0] lookup_theta_q;

    // Unit clock gate
    assign clock_request = conv_map_active
                         | dose_lookup_active
                         | map_write_valid
                         | map_done
                         | lookup_valid
                         | release_valid
                         | (|write_enable_q)
                         | lookup_return_q;

    always_ff @(posedge clk) begin
        clock_enable_q <= clock_request | reset_active;
    end

    fec_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable_q),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Full flags and saved theta
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            full_q <= 2'b00;
            theta_saved_q[0] <= 16'd0;
            theta_saved_q[1] <= 16'd0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (map_done && map_done_buffer == 1'(b)) begin
                    full_q[b] <= 1'b1;
                    theta_saved_q[b] <= map_done_theta;
                end else if (release_valid && release_buffer == 1'(b)) begin
                    full_q[b] <= 1'b0;
                end
            end
        end
    end

    assign map_full = full_q;

    // Write registers beside the macros
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            write_enable_q <= 2'b00;
        end else begin
            write_enable_q[0] <= map_write_valid && !map_write_buffer;
            write_enable_q[1] <= map_write_valid && map_write_buffer;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (map_write_valid) begin
            write_address_q <= map_write_address;
            write_data_q <= map_write_data;
        end
    end

    // Map SRAMs
    // The dose unit's lookup registers drive the read address through a select,
    // which keeps the two-cycle lookup. Writes and lookups never meet in one
    // buffer, because the convolver writes only a buffer that is not full.
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            map_enable[b] = write_enable_q[b] | (lookup_valid & (lookup_buffer == 1'(b)));
            map_address[b] = write_enable_q[b] ? write_address_q : lookup_address;
        end
    end

    fec_sram_sp256x64 u_map0 (
        .clk          (unit_clk),
        .chip_enable  (map_enable[0]),
        .write_enable (write_enable_q[0]),
        .address      (map_address[0]),
        .write_data   (write_data_q),
        .read_data    (map_data[0])
    );

    fec_sram_sp256x64 u_map1 (
        .clk          (unit_clk),
        .chip_enable  (map_enable[1]),
        .write_enable (write_enable_q[1]),
        .address      (map_address[1]),
        .write_data   (write_data_q),
        .read_data    (map_data[1])
    );

    // Lookup data registers beside the macros
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            lookup_return_q <= 1'b0;
        end else begin
            lookup_return_q <= lookup_valid;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (lookup_valid) begin
            lookup_return_buffer_q <= lookup_buffer;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (lookup_return_q) begin
            lookup_data_q <= map_data[lookup_return_buffer_q];
            lookup_theta_q <= theta_saved_q[lookup_return_buffer_q];
        end
    end

    assign lookup_data = lookup_data_q;
    assign lookup_theta = lookup_theta_q;

endmodule
