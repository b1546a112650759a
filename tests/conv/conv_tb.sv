// Convolver testbench: tile store, convolver and map store against the model's vectors

module conv_tb;

    parameter int LANES = 16;

    localparam int CASES = 10;
    localparam int FIRST_STREAM = 10;
    localparam int MAX_TILES = 16;
    localparam int TIMEOUT = 20000;

    string case_names [CASES] = '{"random", "random_large", "gaussian", "ones_limit", "zero",
                                  "ties", "impulse", "saturate_row", "saturate_column", "near_tie"};

    logic clk = 1'b0;
    logic reset;
    logic reset_active;
    logic checking = 1'b0;

    // Vectors
    logic [127:0] tile_beats [CASES][512];
    logic [15:0]  kernels [CASES][17];
    logic [15:0]  expect_map [CASES][1024];
    logic [15:0]  expect_rows [CASES][2048];

    // Stream under test
    int stream [MAX_TILES];
    int stream_length;
    logic [15:0] stream_theta [MAX_TILES];

    // Ingress side
    logic         write_valid;
    logic         write_buffer;
    logic [8:0]   write_index;
    logic [127:0] write_data;
    logic         tile_loaded;
    logic         ingress_density_active;
    logic [1:0]   buffer_full;
    logic [1:0][16:0][15:0] bound_kernel;
    logic [1:0][15:0] bound_theta;

    // Convolver to stores
    logic         read_enable;
    logic         read_buffer;
    logic [7:0]   read_address;
    logic [127:0] read_even;
    logic [127:0] read_odd;
    logic         tile_release_valid;
    logic         tile_release_buffer;
    logic         conv_tile_active;
    logic         map_write_valid;
    logic         map_write_buffer;
    logic [7:0]   map_write_address;
    logic [63:0]  map_write_data;
    logic         map_done;
    logic         map_done_buffer;
    logic [15:0]  map_done_theta;
    logic         conv_map_active;
    logic [1:0]   map_full;

    // Dose side
    logic         lookup_valid;
    logic         lookup_buffer;
    logic [7:0]   lookup_address;
    logic [63:0]  lookup_data;
    logic [15:0]  lookup_theta;
    logic         map_release_valid;
    logic         map_release_buffer;
    logic         dose_lookup_active;

    // Bench state
    int  cycle;
    int  errors;
    int  row_errors;
    int  ingress_tile;
    int  ingress_beat;
    logic ingress_armed;
    int  reader_map;
    int  reader_word;
    int  reader_phase;
    logic [1:0] lookup_pipe_valid;
    logic [7:0] lookup_pipe_address [2];
    int  checked_maps;
    int  checked_words;
    int  total_words;
    int  total_rows;
    int  row_writes;
    int  done_count;
    int  done_cycle [MAX_TILES];
    int  last_progress;

    always #1 clk = !clk;

    // Devices under test
    fec_tile_store u_tile_store (
        .clk                    (clk),
        .reset                  (reset),
        .reset_active           (reset_active),
        .scan_en                (1'b0),
        .write_valid            (write_valid),
        .write_buffer           (write_buffer),
        .write_index            (write_index),
        .write_data             (write_data),
        .tile_loaded            (tile_loaded),
        .ingress_density_active (ingress_density_active),
        .buffer_full            (buffer_full),
        .read_enable            (read_enable),
        .read_buffer            (read_buffer),
        .read_address           (read_address),
        .read_even              (read_even),
        .read_odd               (read_odd),
        .release_valid          (tile_release_valid),
        .release_buffer         (tile_release_buffer),
        .conv_tile_active       (conv_tile_active)
    );

    fec_conv #(
        .LANES (LANES)
    ) u_conv (
        .clk               (clk),
        .reset             (reset),
        .reset_active      (reset_active),
        .scan_en           (1'b0),
        .buffer_full       (buffer_full),
        .read_enable       (read_enable),
        .read_buffer       (read_buffer),
        .read_address      (read_address),
        .read_even         (read_even),
        .read_odd          (read_odd),
        .release_valid     (tile_release_valid),
        .release_buffer    (tile_release_buffer),
        .conv_tile_active  (conv_tile_active),
        .bound_kernel      (bound_kernel),
        .bound_theta       (bound_theta),
        .map_write_valid   (map_write_valid),
        .map_write_buffer  (map_write_buffer),
        .map_write_address (map_write_address),
        .map_write_data    (map_write_data),
        .map_done          (map_done),
        .map_done_buffer   (map_done_buffer),
        .map_done_theta    (map_done_theta),
        .conv_map_active   (conv_map_active),
        .map_full          (map_full)
    );

    fec_map_store u_map_store (
        .clk                (clk),
        .reset              (reset),
        .reset_active       (reset_active),
        .scan_en            (1'b0),
        .map_write_valid    (map_write_valid),
        .map_write_buffer   (map_write_buffer),
        .map_write_address  (map_write_address),
        .map_write_data     (map_write_data),
        .map_done           (map_done),
        .map_done_buffer    (map_done_buffer),
        .map_done_theta     (map_done_theta),
        .conv_map_active    (conv_map_active),
        .lookup_valid       (lookup_valid),
        .lookup_buffer      (lookup_buffer),
        .lookup_address     (lookup_address),
        .lookup_data        (lookup_data),
        .lookup_theta       (lookup_theta),
        .release_valid      (map_release_valid),
        .release_buffer     (map_release_buffer),
        .dose_lookup_active (dose_lookup_active),
        .map_full           (map_full)
    );

    // Vector files
    function automatic int read_case(string root, int index);
        string folder;
        string names [4];
        int handle;
        folder = {root, "/", case_names[index]};
        names = '{"tile.hex", "kernel.hex", "expect.hex", "rowpass.hex"};
        foreach (names[i]) begin
            handle = $fopen({folder, "/", names[i]}, "r");
            if (handle == 0) begin
                $display("CONV FAIL: cannot open %s/%s", folder, names[i]);
                return 1;
            end
            $fclose(handle);
        end
        $readmemh({folder, "/tile.hex"}, tile_beats[index]);
        $readmemh({folder, "/kernel.hex"}, kernels[index]);
        $readmemh({folder, "/expect.hex"}, expect_map[index]);
        $readmemh({folder, "/rowpass.hex"}, expect_rows[index]);
        return 0;
    endfunction

    // Ingress model
    // Writes tile k into buffer k % 2 once that buffer is free, one beat a cycle,
    // and binds the tile's kernel and theta at beat 0.
    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
            tile_loaded <= 1'b0;
            ingress_density_active <= 1'b0;
            ingress_tile <= 0;
            ingress_beat <= 0;
            ingress_armed <= 1'b0;
        end else begin
            write_valid <= 1'b0;
            tile_loaded <= 1'b0;
            if (ingress_tile < stream_length) begin
                if (!ingress_armed) begin
                    if (!buffer_full[ingress_tile % 2]) begin
                        ingress_armed <= 1'b1;
                        ingress_density_active <= 1'b1;
                    end
                end else begin
                    write_valid <= 1'b1;
                    write_buffer <= 1'(ingress_tile % 2);
                    write_index <= 9'(ingress_beat);
                    write_data <= tile_beats[stream[ingress_tile]][ingress_beat];
                    if (ingress_beat == 0) begin
                        for (int i = 0; i < 17; i++) begin
                            bound_kernel[ingress_tile % 2][i] <= kernels[stream[ingress_tile]][i];
                        end
                        bound_theta[ingress_tile % 2] <= stream_theta[ingress_tile];
                    end
                    if (ingress_beat == 511) begin
                        tile_loaded <= 1'b1;
                        ingress_beat <= 0;
                        ingress_armed <= 1'b0;
                        ingress_density_active <= 1'b0;
                        ingress_tile <= ingress_tile + 1;
                    end else begin
                        ingress_beat <= ingress_beat + 1;
                    end
                end
            end
        end
    end

    // Dose model
    // Reads every word of map k once it is full, checks it and theta, then
    // releases the buffer.
    always @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
            map_release_valid <= 1'b0;
            dose_lookup_active <= 1'b0;
            reader_map <= 0;
            reader_word <= 0;
            reader_phase <= 0;
        end else begin
            lookup_valid <= 1'b0;
            map_release_valid <= 1'b0;
            case (reader_phase)
                0: begin
                    if (reader_map < stream_length && map_full[reader_map % 2]) begin
                        dose_lookup_active <= 1'b1;
                        reader_phase <= 1;
                        reader_word <= 0;
                    end
                end
                1: begin
                    lookup_valid <= 1'b1;
                    lookup_buffer <= 1'(reader_map % 2);
                    lookup_address <= 8'(reader_word);
                    if (reader_word == 255) begin
                        reader_phase <= 2;
                    end
                    reader_word <= reader_word + 1;
                end
                2, 3: begin
                    reader_phase <= reader_phase + 1;
                end
                default: begin
                    map_release_valid <= 1'b1;
                    map_release_buffer <= 1'(reader_map % 2);
                    dose_lookup_active <= 1'b0;
                    reader_map <= reader_map + 1;
                    reader_phase <= 0;
                end
            endcase
        end
    end

    // Lookup data arrive two cycles after the lookup
    always @(posedge clk) begin
        if (reset) begin
            lookup_pipe_valid <= 2'b00;
        end else begin
            lookup_pipe_valid <= {lookup_pipe_valid[0], lookup_valid};
            lookup_pipe_address[0] <= lookup_address;
            lookup_pipe_address[1] <= lookup_pipe_address[0];
            if (lookup_pipe_valid[1]) begin
                check_word(reader_map, lookup_pipe_address[1], lookup_data, lookup_theta);
            end
        end
    end

    task automatic check_word(int map_number, logic [7:0] address, logic [63:0] data, logic [15:0] theta);
        int column;
        int row;
        logic [15:0] expected;
        column = int'(address) / 8;
        for (int i = 0; i < 4; i++) begin
            row = 4 * (int'(address) % 8) + i;
            expected = expect_map[stream[map_number]][row * 32 + column];
            if (data[16 * i +: 16] !== expected) begin
                errors++;
                if (errors <= 20) begin
                    $display("conv_tb: map %0d (%s) E(%0d,%0d) = %h, expected %h", map_number,
                             case_names[stream[map_number]], row, column, data[16 * i +: 16], expected);
                end
            end
        end
        if (theta !== stream_theta[map_number]) begin
            errors++;
            if (errors <= 20) begin
                $display("conv_tb: map %0d theta %h, expected %h", map_number, theta, stream_theta[map_number]);
            end
        end
        checked_words++;
        total_words++;
        if (address == 8'hFF) begin
            checked_maps++;
            last_progress = cycle;
        end
    endtask

    // Row-pass buffer writes
    always @(posedge clk) begin
        if (checking && !reset && u_conv.row_pass_enable_q && u_conv.row_pass_write_q) begin
            automatic int tile = row_writes / 256;
            automatic int column = int'(u_conv.row_pass_address_q) / 8;
            automatic int block = int'(u_conv.row_pass_address_q) % 8;
            for (int i = 0; i < 8; i++) begin
                automatic logic [15:0] expected = expect_rows[stream[tile]][(8 * block + i) * 32 + column];
                automatic logic [15:0] value = u_conv.row_pass_write_data_q[16 * i +: 16];
                if (value !== expected) begin
                    row_errors++;
                    if (row_errors <= 20) begin
                        $display("conv_tb: tile %0d (%s) R(%0d,%0d) = %h, expected %h", tile,
                                 case_names[stream[tile]], 8 * block + i, column, value, expected);
                    end
                end
            end
            row_writes <= row_writes + 1;
        end
    end

    // Map completion and interface rules
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (checking && !reset) begin
            if (map_done) begin
                if (map_done_buffer !== 1'(done_count % 2) || map_done_theta !== stream_theta[done_count]) begin
                    errors++;
                    $display("conv_tb: map_done %0d with buffer %0d theta %h", done_count, map_done_buffer,
                             map_done_theta);
                end
                done_cycle[done_count] <= cycle;
                done_count <= done_count + 1;
            end
            if (map_write_valid && map_full[map_write_buffer]) begin
                errors++;
                $display("conv_tb: map write into full buffer %0d at cycle %0d", map_write_buffer, cycle);
            end
        end
    end

    // Reset as the reset pipeline gives it: reset_active from the first cycle,
    // the fan-out register three cycles later, both ending together. The
    // monitors check from the end of the first reset on.
    task automatic apply_reset(int length);
        @(posedge clk);
        reset_active <= 1'b1;
        repeat (3) @(posedge clk);
        reset <= 1'b1;
        repeat (length) @(posedge clk);
        reset <= 1'b0;
        reset_active <= 1'b0;
        checking <= 1'b1;
    endtask

    task automatic clear_counts();
        row_writes = 0;
        done_count = 0;
        checked_maps = 0;
        checked_words = 0;
        last_progress = cycle;
    endtask

    task automatic check_gates_closed(string when);
        repeat (20) @(posedge clk);
        repeat (200) begin
            @(posedge clk);
            if (u_conv.clock_enable_q || u_tile_store.clock_enable_q || u_map_store.clock_enable_q
                || (|u_conv.lane_enable_q)) begin
                errors++;
                $display("conv_tb: clock gate open while idle %s at cycle %0d", when, cycle);
                return;
            end
        end
    endtask

    task automatic check_row_writes(int tiles);
        total_rows += row_writes;
        if (row_writes != 256 * tiles) begin
            errors++;
            $display("conv_tb: %0d row-pass words written, expected %0d", row_writes, 256 * tiles);
        end
    endtask

    task automatic wait_for_maps(int count);
        while (checked_maps < count && cycle - last_progress < TIMEOUT) begin
            @(posedge clk);
        end
        if (checked_maps < count) begin
            errors++;
            $display("conv_tb: timeout with %0d of %0d maps checked", checked_maps, count);
        end
    endtask

    initial begin
        string root;
        int failed_reads;
        int interval;

        if (!$value$plusargs("cases=%s", root)) begin
            root = "tests/cases/conv";
        end
        failed_reads = 0;
        for (int i = 0; i < CASES; i++) begin
            failed_reads += read_case(root, i);
        end
        if (failed_reads != 0) begin
            $finish;
        end

        cycle = 0;
        errors = 0;
        row_errors = 0;
        total_words = 0;
        total_rows = 0;
        reset = 1'b0;
        reset_active = 1'b0;
        stream_length = 0;

        // Every case back to back, each with its own kernel and theta
        apply_reset(8);
        check_gates_closed("after reset");
        for (int k = 0; k < FIRST_STREAM; k++) begin
            stream[k] = k;
            stream_theta[k] = 16'(16'h1000 + 16'h0123 * k);
        end
        clear_counts();
        stream_length = FIRST_STREAM;
        wait_for_maps(FIRST_STREAM);
        check_row_writes(FIRST_STREAM);
        interval = (done_cycle[FIRST_STREAM - 1] - done_cycle[3]) / (FIRST_STREAM - 4);
        check_gates_closed("after the first stream");

        // A stream cut by a reset in mid-traffic, then a new stream from tile 0
        apply_reset(8);
        for (int k = 0; k < 3; k++) begin
            stream[k] = (k + 2) % CASES;
            stream_theta[k] = 16'(16'hF00F - 16'h0321 * k);
        end
        clear_counts();
        stream_length = 3;
        repeat (1500 + 37 * LANES) @(posedge clk);
        apply_reset(8);
        for (int k = 0; k < 3; k++) begin
            stream[k] = (k + 5) % CASES;
            stream_theta[k] = 16'(16'h0001 + 16'h7FFF * k);
        end
        clear_counts();
        wait_for_maps(3);
        check_row_writes(3);
        check_gates_closed("after the second stream");

        $display("conv_tb: %0d map words and %0d row-pass words checked, %0d map errors, %0d row-pass errors",
                 total_words, total_rows, errors, row_errors);
        $display("CONV LANES=%0d map_cycles=%0d", LANES, interval);
        if (errors == 0 && row_errors == 0 && total_words == 256 * (FIRST_STREAM + 3)) begin
            $display("CONV PASS");
        end else begin
            $display("CONV FAIL");
        end
        $finish;
    end

endmodule
