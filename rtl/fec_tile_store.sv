// Tile store: two tile buffers, each an even-word and an odd-word SRAM.
// Ingress fills a buffer whose full flag is clear, and the convolver reads and
// then releases a full one. Every SRAM input comes from a flop of this unit, so
// read data reach read_even and read_odd three cycles after read_enable.

module fec_tile_store (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_active,
    input  logic         scan_en,
    input  logic         write_valid,
    input  logic         write_buffer,
    input  logic [8:0]   write_index,
    input  logic [127:0] write_data,
    input  logic         tile_loaded,
    input  logic         ingress_density_active,
    output logic [1:0]   buffer_full,
    input  logic         read_enable,
    input  logic         read_buffer,
    input  logic [7:0]   read_address,
    output logic [127:0] read_even,
    output logic [127:0] read_odd,
    input  logic         release_valid,
    input  logic         release_buffer,
    input  logic         conv_tile_active
);

    logic         clock_request;
    logic         clock_enable_q;
    logic         unit_clk;

    logic [1:0]   full_q;
    logic [1:0]   even_enable_q;
    logic [1:0]   odd_enable_q;
    logic [1:0]   write_enable_q;
    logic [7:0]   address_q [2];
    logic [127:0] write_data_q;
    logic         read_issue_q;
    logic         read_issue_buffer_q;
    logic         read_return_q;
    logic         read_return_buffer_q;
    logic [127:0] even_data [2];
    logic [127:0] odd_data [2];
    logic [127:0] read_even_q;
    logic [127:0] read_odd_q;

    // Unit clock gate
    assign clock_request = ingress_density_active
                         | conv_tile_active
                         | write_valid
                         | tile_loaded
                         | read_enable
                         | release_valid
                         | (|even_enable_q)
                         | (|odd_enable_q)
                         | read_issue_q
                         | read_return_q;

    always_ff @(posedge clk) begin
        clock_enable_q <= clock_request | reset_active;
    end

    fec_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable_q),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Full flags
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            full_q <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (tile_loaded && write_buffer == 1'(b)) begin
                    full_q[b] <= 1'b1;
                end else if (release_valid && release_buffer == 1'(b)) begin
                    full_q[b] <= 1'b0;
                end
            end
        end
    end

    assign buffer_full = full_q;

    // SRAM input registers
    // A read takes both words of a pair, a write one word of one buffer. The
    // two sides never address the same buffer.
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            even_enable_q <= 2'b00;
            odd_enable_q <= 2'b00;
            write_enable_q <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                even_enable_q[b] <= (read_enable && read_buffer == 1'(b))
                                  || (write_valid && write_buffer == 1'(b) && !write_index[0]);
                odd_enable_q[b] <= (read_enable && read_buffer == 1'(b))
                                 || (write_valid && write_buffer == 1'(b) && write_index[0]);
                write_enable_q[b] <= write_valid && write_buffer == 1'(b);
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        for (int b = 0; b < 2; b++) begin
            if (read_enable && read_buffer == 1'(b)) begin
                address_q[b] <= read_address;
            end else if (write_valid && write_buffer == 1'(b)) begin
                address_q[b] <= write_index[8:1];
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (write_valid) begin
            write_data_q <= write_data;
        end
    end

    // Buffer SRAMs
    fec_sram_sp256x128 u_buffer0_even (
        .clk          (unit_clk),
        .chip_enable  (even_enable_q[0]),
        .write_enable (write_enable_q[0]),
        .address      (address_q[0]),
        .write_data   (write_data_q),
        .read_data    (even_data[0])
    );

    fec_sram_sp256x128 u_buffer0_odd (
        .clk          (unit_clk),
        .chip_enable  (odd_enable_q[0]),
        .write_enable (write_enable_q[0]),
        .address      (address_q[0]),
        .write_data   (write_data_q),
        .read_data    (odd_data[0])
    );

    fec_sram_sp256x128 u_buffer1_even (
        .clk          (unit_clk),
        .chip_enable  (even_enable_q[1]),
        .write_enable (write_enable_q[1]),
        .address      (address_q[1]),
        .write_data   (write_data_q),
        .read_data    (even_data[1])
    );

    fec_sram_sp256x128 u_buffer1_odd (
        .clk          (unit_clk),
        .chip_enable  (odd_enable_q[1]),
        .write_enable (write_enable_q[1]),
        .address      (address_q[1]),
        .write_data   (write_data_q),
        .read_data    (odd_data[1])
    );

    // Read pipeline
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            read_issue_q <= 1'b0;
            read_return_q <= 1'b0;
        end else begin
            read_issue_q <= read_enable;
            read_return_q <= read_issue_q;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (read_enable) begin
            read_issue_buffer_q <= read_buffer;
        end
        if (read_issue_q) begin
            read_return_buffer_q <= read_issue_buffer_q;
        end
    end

    // Read data registers beside the macros
    always_ff @(posedge unit_clk) begin
        if (read_return_q) begin
            read_even_q <= even_data[read_return_buffer_q];
            read_odd_q <= odd_data[read_return_buffer_q];
        end
    end

    assign read_even = read_even_q;
    assign read_odd = read_odd_q;

endmodule
