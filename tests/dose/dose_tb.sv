// Unit bench of the shot queue and the dose unit against the reference model's vectors

module dose_tb #(
    parameter bit STAND_IN = 1'b0
);

    localparam int START_CYCLE = 60;
    localparam int TIMEOUT_CYCLES = 400000;
    localparam int PHASE1_READY_PERCENT = 80;
    localparam int MINIMUM_RATE = 99;

    logic        clk;
    logic        reset;
    logic        reset_active;

    logic        push_valid;
    logic [63:0] push_data;
    logic        push_ready;
    logic        ingress_shot_active;
    logic        head_valid;
    logic [63:0] head_data;
    logic        head_pop;

    logic [1:0]  map_full;
    logic        lookup_valid;
    logic        lookup_buffer;
    logic [7:0]  lookup_address;
    logic [63:0] lookup_data;
    logic [15:0] lookup_theta;
    logic        release_valid;
    logic        release_buffer;
    logic        dose_lookup_active;
    logic        shot_valid;
    logic [63:0] shot_data;
    logic        shot_ready;

    logic        fill_valid;
    logic        fill_buffer;
    logic [7:0]  fill_address;
    logic [63:0] fill_data;
    logic        done_valid;
    logic        done_buffer;
    logic [15:0] done_theta;
    logic        map_active;

    // Units under test
    fec_shot_queue u_shot_queue (
        .clk                 (clk),
        .reset               (reset),
        .reset_active        (reset_active),
        .scan_en             (1'b0),
        .push_valid          (push_valid),
        .push_data           (push_data),
        .push_ready          (push_ready),
        .ingress_shot_active (ingress_shot_active),
        .head_valid          (head_valid),
        .head_data           (head_data),
        .head_pop            (head_pop)
    );

    fec_dose u_dose (
        .clk                (clk),
        .reset              (reset),
        .reset_active       (reset_active),
        .scan_en            (1'b0),
        .head_valid         (head_valid),
        .head_data          (head_data),
        .head_pop           (head_pop),
        .map_full           (map_full),
        .lookup_valid       (lookup_valid),
        .lookup_buffer      (lookup_buffer),
        .lookup_address     (lookup_address),
        .lookup_data        (lookup_data),
        .lookup_theta       (lookup_theta),
        .release_valid      (release_valid),
        .release_buffer     (release_buffer),
        .dose_lookup_active (dose_lookup_active),
        .shot_valid         (shot_valid),
        .shot_data          (shot_data),
        .shot_ready         (shot_ready)
    );

    if (STAND_IN) begin : gen_stand_in
        dose_map_store u_map_store (
            .clk               (clk),
            .reset             (reset),
            .map_write_valid   (fill_valid),
            .map_write_buffer  (fill_buffer),
            .map_write_address (fill_address),
            .map_write_data    (fill_data),
            .map_done          (done_valid),
            .map_done_buffer   (done_buffer),
            .map_done_theta    (done_theta),
            .lookup_valid      (lookup_valid),
            .lookup_buffer     (lookup_buffer),
            .lookup_address    (lookup_address),
            .lookup_data       (lookup_data),
            .lookup_theta      (lookup_theta),
            .release_valid     (release_valid),
            .release_buffer    (release_buffer),
            .map_full          (map_full)
        );
    end else begin : gen_map_store
        fec_map_store u_map_store (
            .clk                (clk),
            .reset              (reset),
            .reset_active       (reset_active),
            .scan_en            (1'b0),
            .map_write_valid    (fill_valid),
            .map_write_buffer   (fill_buffer),
            .map_write_address  (fill_address),
            .map_write_data     (fill_data),
            .map_done           (done_valid),
            .map_done_buffer    (done_buffer),
            .map_done_theta     (done_theta),
            .conv_map_active    (map_active),
            .lookup_valid       (lookup_valid),
            .lookup_buffer      (lookup_buffer),
            .lookup_address     (lookup_address),
            .lookup_data        (lookup_data),
            .lookup_theta       (lookup_theta),
            .release_valid      (release_valid),
            .release_buffer     (release_buffer),
            .dose_lookup_active (dose_lookup_active),
            .map_full           (map_full)
        );
    end

    // Clock
    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // Stimulus tables
    logic [63:0] entries [$];
    int          entry_group [$];
    logic [63:0] expected [$];
    int          expected_group [$];
    logic [15:0] group_theta [$];
    int          group_delay [$];
    int          group_ready [$];
    int          group_push [$];
    bit          group_burst [$];
    int          group_first_word [$];
    int          group_word_count [$];
    logic [7:0]  word_address [$];
    logic [63:0] word_data [$];
    int          phase1_groups;

    logic [15:0] cell_exposure [int];
    logic [31:0] next_id;
    int          errors;

    function automatic void open_group(logic [15:0] theta, int delay, int ready, int push, bit burst);
        group_theta.push_back(theta);
        group_delay.push_back(delay);
        group_ready.push_back(ready);
        group_push.push_back(push);
        group_burst.push_back(burst);
        cell_exposure.delete();
    endfunction

    function automatic void add_shot(logic [9:0] coarse_cell, logic [15:0] dose, logic [15:0] exposure, logic [15:0] result);
        int group_index;
        logic [31:0] id;
        group_index = group_theta.size() - 1;
        id = next_id * 32'h9E3779B1;
        next_id = next_id + 1;
        if (cell_exposure.exists(int'(coarse_cell)) && cell_exposure[int'(coarse_cell)] != exposure) begin
            $display("DOSE FAIL: cell %0d of group %0d given two exposures", coarse_cell, group_index);
            errors++;
        end
        cell_exposure[int'(coarse_cell)] = exposure;
        entries.push_back({id, 1'b0, 1'(group_index), 4'd0, coarse_cell, dose});
        entry_group.push_back(group_index);
        expected.push_back({id, 6'd0, coarse_cell, result});
        expected_group.push_back(group_index);
    endfunction

    // Map words are built from the cells the shots use; other rows stay zero.
    function automatic void close_group();
        int group_index;
        logic [63:0] words [int];
        logic [63:0] word;
        int column;
        int row;
        group_index = group_theta.size() - 1;
        entries.push_back({32'd0, 1'b1, 1'(group_index), 30'd0});
        entry_group.push_back(group_index);
        foreach (cell_exposure[coarse_cell]) begin
            row = coarse_cell >> 5;
            column = coarse_cell & 31;
            word = words.exists(column * 8 + row / 4) ? words[column * 8 + row / 4] : 64'd0;
            word[16 * (row % 4) +: 16] = cell_exposure[coarse_cell];
            words[column * 8 + row / 4] = word;
        end
        group_first_word.push_back(word_address.size());
        group_word_count.push_back(words.num());
        foreach (words[address]) begin
            word_address.push_back(8'(address));
            word_data.push_back(words[address]);
        end
    endfunction

    // Model vectors: each run of equal theta becomes one group_index.
    task automatic read_vectors(string path);
        int handle;
        string line;
        logic [63:0] value;
        logic [15:0] theta;
        int in_group;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("DOSE FAIL: cannot open %s", path);
            errors++;
            return;
        end
        in_group = 0;
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 16 || line.substr(0, 1) == "//") begin
                continue;
            end
            void'($sscanf(line, "%h", value));
            if (in_group != 0 && (value[47:32] != theta || in_group == 1024)) begin
                close_group();
                in_group = 0;
            end
            if (in_group == 0) begin
                theta = value[47:32];
                open_group(theta, 0, PHASE1_READY_PERCENT, 100, 1'b0);
            end
            add_shot(10'((in_group * 37 + group_theta.size()) % 1024), value[63:48], value[31:16], value[15:0]);
            in_group++;
        end
        if (in_group != 0) begin
            close_group();
        end
        $fclose(handle);
    endtask

    // Group stream of the dose case generator
    task automatic read_groups(string path);
        int handle;
        string line;
        logic [95:0] value;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("DOSE FAIL: cannot open %s", path);
            errors++;
            return;
        end
        while ($fgets(line, handle) > 0) begin
            if (line.len() < 24 || line.substr(0, 1) == "//") begin
                continue;
            end
            void'($sscanf(line, "%h", value));
            case (value[95:92])
                4'd1: open_group(value[15:0], int'(value[31:16]), int'(value[39:32]), int'(value[47:40]), value[48]);
                4'd2: add_shot(value[57:48], value[15:0], value[31:16], value[47:32]);
                4'd3: close_group();
                default: begin
                    $display("DOSE FAIL: bad line in %s: %s", path, line);
                    errors++;
                end
            endcase
        end
        $fclose(handle);
    endtask

    // Bench random numbers
    logic [31:0] random_state;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit chance(int percent);
        return (next_random() % 100) < 32'(percent);
    endfunction

    // Reset and cycle count
    int cycle = 0;
    bit started;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        reset_active <= cycle < 11;
        reset <= cycle >= 2 && cycle < 11;
        started <= cycle >= START_CYCLE;
    end

    // Ingress stand-in
    // A push is decided from push_ready in one cycle and reaches the queue in the
    // next, as from the ingress unit.
    int next_entry;

    always @(posedge clk) begin
        if (reset) begin
            push_valid <= 1'b0;
            ingress_shot_active <= 1'b0;
            next_entry <= 0;
        end else begin
            ingress_shot_active <= (started && next_entry < entries.size()) || push_valid;
            push_valid <= 1'b0;
            if (ingress_shot_active && push_ready && next_entry < entries.size()
                && chance(group_push[entry_group[next_entry]])) begin
                push_valid <= 1'b1;
                push_data <= entries[next_entry];
                next_entry <= next_entry + 1;
            end
        end
    end

    // Map loader in group_index order, each map into a free buffer after its delay
    int map_group;
    int map_wait;
    int map_word;
    int map_state;

    always @(posedge clk) begin
        fill_valid <= 1'b0;
        done_valid <= 1'b0;
        map_active <= started && (map_group < group_theta.size() || fill_valid || done_valid);
        if (reset) begin
            map_group <= 0;
            map_state <= 0;
            map_active <= 1'b0;
        end else if (started && map_group < group_theta.size()) begin
            case (map_state)
                0: begin
                    if (map_active && !map_full[map_group % 2] && !done_valid) begin
                        map_wait <= group_delay[map_group];
                        map_word <= 0;
                        map_state <= 1;
                    end
                end
                1: begin
                    if (map_wait > 0) begin
                        map_wait <= map_wait - 1;
                    end else if (map_word < group_word_count[map_group]) begin
                        fill_valid <= 1'b1;
                        fill_buffer <= 1'(map_group);
                        fill_address <= word_address[group_first_word[map_group] + map_word];
                        fill_data <= word_data[group_first_word[map_group] + map_word];
                        map_word <= map_word + 1;
                    end else begin
                        done_valid <= 1'b1;
                        done_buffer <= 1'(map_group);
                        done_theta <= group_theta[map_group];
                        map_group <= map_group + 1;
                        map_state <= 0;
                    end
                end
                default: map_state <= 0;
            endcase
        end
    end

    // Egress stand-in and checker
    int received;
    int burst_first [int];
    int burst_last [int];
    int burst_count [int];
    int saturated;

    always @(posedge clk) begin
        if (reset) begin
            shot_ready <= 1'b0;
            received <= 0;
        end else begin
            if (received < expected.size()) begin
                shot_ready <= chance(group_ready[expected_group[received]]);
            end else begin
                shot_ready <= 1'b1;
            end
            if (shot_valid && shot_ready) begin
                if (received >= expected.size()) begin
                    $display("DOSE FAIL: extra shot %016h at cycle %0d", shot_data, cycle);
                    errors++;
                end else begin
                    if (shot_data !== expected[received]) begin
                        $display("DOSE FAIL: shot %0d of group %0d is %016h, expected %016h at cycle %0d",
                                 received, expected_group[received], shot_data, expected[received], cycle);
                        errors++;
                    end
                    if (expected[received][15:0] == 16'hFFFF) begin
                        saturated++;
                    end
                    if (group_burst[expected_group[received]]) begin
                        if (!burst_count.exists(expected_group[received])) begin
                            burst_first[expected_group[received]] = cycle;
                            burst_count[expected_group[received]] = 0;
                        end
                        burst_last[expected_group[received]] = cycle;
                        burst_count[expected_group[received]] += 1;
                    end
                end
                received <= received + 1;
            end
        end
    end

    // Protocol monitors
    int occupancy;
    int peak_occupancy;
    int end_waits;
    int shot_waits;
    int release_waits;
    int stall_cycles;
    int full_pushes;

    always @(posedge clk) begin
        if (reset) begin
            occupancy <= 0;
            peak_occupancy <= 0;
            end_waits <= 0;
            shot_waits <= 0;
            release_waits <= 0;
            stall_cycles <= 0;
            full_pushes <= 0;
        end else begin
            occupancy <= occupancy + int'(push_valid) - int'(head_pop);
            if (head_valid && !map_full[head_data[30]]) begin
                if (head_data[31]) begin
                    end_waits <= end_waits + 1;
                end else begin
                    shot_waits <= shot_waits + 1;
                end
            end
            if (head_valid && map_full[head_data[30]] && u_dose.release_pending_q[head_data[30]]) begin
                release_waits <= release_waits + 1;
            end
            if (shot_valid && !shot_ready) begin
                stall_cycles <= stall_cycles + 1;
            end
            if (ingress_shot_active && !push_ready && next_entry < entries.size()) begin
                full_pushes <= full_pushes + 1;
            end
            if (occupancy > peak_occupancy) begin
                peak_occupancy <= occupancy;
            end
            if (occupancy > 128) begin
                $display("DOSE FAIL: queue holds %0d entries at cycle %0d", occupancy, cycle);
                errors++;
            end
            if (head_pop && !head_valid) begin
                $display("DOSE FAIL: pop of an empty queue head at cycle %0d", cycle);
                errors++;
            end
            if ((head_pop || push_valid) && !u_shot_queue.clock_enable_q) begin
                $display("DOSE FAIL: queue handshake while its clock is off at cycle %0d", cycle);
                errors++;
            end
            if ((head_pop || (shot_valid && shot_ready)) && !u_dose.clock_enable_q) begin
                $display("DOSE FAIL: dose handshake while its clock is off at cycle %0d", cycle);
                errors++;
            end
        end
    end

    // Map store side
    logic lookup_active_seen;

    always @(posedge clk) begin
        lookup_active_seen <= dose_lookup_active;
        if (!reset) begin
            if (lookup_valid && !map_full[lookup_buffer]) begin
                $display("DOSE FAIL: lookup in buffer %0d before its map is complete at cycle %0d", lookup_buffer, cycle);
                errors++;
            end
            if (release_valid && !map_full[release_buffer]) begin
                $display("DOSE FAIL: release of buffer %0d that is not full at cycle %0d", release_buffer, cycle);
                errors++;
            end
            if ((lookup_valid || release_valid) && !lookup_active_seen) begin
                $display("DOSE FAIL: strobe to the map store without dose_lookup_active one cycle ahead at cycle %0d", cycle);
                errors++;
            end
            if (fill_valid && map_full[fill_buffer]) begin
                $display("DOSE FAIL: map write into full buffer %0d at cycle %0d", fill_buffer, cycle);
                errors++;
            end
        end
    end

    always @(posedge u_shot_queue.u_queue_memory.u_macro.rclk) begin
        if (u_shot_queue.u_queue_memory.u_macro.ren_in && u_shot_queue.u_queue_memory.u_macro.wen_in
            && u_shot_queue.u_queue_memory.u_macro.raddr_in == u_shot_queue.u_queue_memory.u_macro.waddr_in) begin
            $display("DOSE FAIL: register file read and write of one address at cycle %0d", cycle);
            errors++;
        end
    end

    // Run control
    string cases;
    int    seed;
    int    gate_open_cycles;
    int    finish_cycle;
    real   rate;

    initial begin
        errors = 0;
        saturated = 0;
        next_id = 32'd1;
        cases = "tests/cases/dose";
        seed = 1;
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h2545F491 ^ 32'(seed);

        read_vectors({cases, "/vectors.hex"});
        phase1_groups = group_theta.size();
        read_groups({cases, "/groups.hex"});
        $display("DOSE bench: %0d entries, %0d shots, %0d groups (%0d from the model vectors)",
                 entries.size(), expected.size(), group_theta.size(), phase1_groups);

        // Idle after reset
        gate_open_cycles = 0;
        repeat (START_CYCLE - 2) begin
            @(posedge clk);
            if (cycle > 16 && (u_shot_queue.clock_enable_q || u_dose.clock_enable_q)) begin
                gate_open_cycles++;
            end
        end

        // Traffic
        while (cycle < TIMEOUT_CYCLES
               && (received < expected.size() || next_entry < entries.size() || map_group < group_theta.size())) begin
            @(posedge clk);
        end
        finish_cycle = cycle;
        if (cycle >= TIMEOUT_CYCLES) begin
            $display("DOSE FAIL: time-out with %0d of %0d shots out, %0d of %0d entries pushed, map %0d",
                     received, expected.size(), next_entry, entries.size(), map_group);
            errors++;
        end

        // Drain and idle
        repeat (100) @(posedge clk);
        repeat (200) begin
            @(posedge clk);
            if (u_shot_queue.clock_enable_q || u_dose.clock_enable_q) begin
                gate_open_cycles++;
            end
        end
        if (gate_open_cycles != 0) begin
            $display("DOSE FAIL: a unit clock gate was open for %0d idle cycles", gate_open_cycles);
            errors++;
        end
        if (map_full != 2'b00) begin
            $display("DOSE FAIL: map buffers %b still held at the end", map_full);
            errors++;
        end

        // Results
        foreach (burst_count[group_index]) begin
            rate = 100.0 * real'(burst_count[group_index] - 1) / real'(burst_last[group_index] - burst_first[group_index]);
            $display("DOSE shot rate %0.2f per 100 cycles over %0d shots of burst group %0d",
                     rate, burst_count[group_index], group_index);
            if (rate < real'(MINIMUM_RATE)) begin
                $display("DOSE FAIL: shot rate below %0d", MINIMUM_RATE);
                errors++;
            end
        end
        if (burst_count.num() == 0) begin
            $display("DOSE FAIL: no burst group was measured");
            errors++;
        end
        if (STAND_IN) begin
            $display("DOSE run on the map store stand-in with a late full flag");
        end else begin
            $display("DOSE run on the map store");
        end
        $display("DOSE checked %0d of %0d shots (%0d saturated) in %0d cycles, seed %0d",
                 received, expected.size(), saturated, finish_cycle, seed);
        $display("DOSE queue peak %0d entries, push_ready low for %0d cycles of waiting pushes",
                 peak_occupancy, full_pushes);
        $display("DOSE head waited for its map %0d cycles at a group end and %0d at a shot, %0d on a release",
                 end_waits, shot_waits, release_waits);
        $display("DOSE egress stalled the output for %0d cycles", stall_cycles);
        if (errors == 0 && received == expected.size()) begin
            $display("DOSE PASS");
        end else begin
            $display("DOSE FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
