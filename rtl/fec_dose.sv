// The dose unit takes shots and group ends from the queue head once their map is
// complete, looks up each shot's exposure and theta in the map store, and computes
// d(2^14 + theta) 2^16 / (2^30 + theta E) with two product stages, a 17-stage
// divider and a rounding stage. A group end only releases its map buffer.
//
// The products, divider and rounding stages stall together while the two-entry
// output buffer is full, and that registered flag reaches them only through their
// register enables. Lookups cannot stall, because the map store answers two cycles
// later in any case, so a shot leaves the queue only against a free entry of a
// five-entry exposure buffer.

module fec_dose (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_active,
    input  logic        scan_en,
    input  logic        head_valid,
    // Entry bits 29:26 are always zero and are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] head_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        head_pop,
    input  logic [1:0]  map_full,
    output logic        lookup_valid,
    output logic        lookup_buffer,
    output logic [7:0]  lookup_address,
    input  logic [63:0] lookup_data,
    input  logic [15:0] lookup_theta,
    output logic        release_valid,
    output logic        release_buffer,
    output logic        dose_lookup_active,
    output logic        shot_valid,
    output logic [63:0] shot_data,
    input  logic        shot_ready
);

    localparam int SLOTS = 5;
    localparam int RING = 19;

    logic        clock_request;
    logic        clock_enable_q;
    logic        lookup_active_q;
    logic        unit_clk;

    logic [31:0] head_id;
    logic        head_group_end;
    logic        head_tag;
    logic [9:0]  head_cell;
    logic [15:0] head_dose;
    logic        take_ready;
    logic        allocate;

    logic        issue_buffer_q;
    logic        lookup_valid_q;
    logic [7:0]  lookup_address_q;
    logic        release_valid_q;
    logic [1:0]  release_pending_q;

    logic [2:0]  lookup1_index_q;
    logic [1:0]  lookup1_row_q;
    logic        lookup2_valid_q;
    logic [2:0]  lookup2_index_q;
    logic [1:0]  lookup2_row_q;
    logic        lookup3_valid_q;
    logic [2:0]  lookup3_index_q;
    logic [1:0]  lookup3_row_q;
    logic [15:0] exposure;

    logic [SLOTS-1:0] slot_used_q;
    logic [SLOTS-1:0] slot_ready_q;
    logic [SLOTS-1:0] slot_used_above;
    logic [SLOTS-1:0] slot_ready_above;
    logic [15:0] slot_dose_q     [SLOTS];
    logic [9:0]  slot_cell_q     [SLOTS];
    logic [31:0] slot_id_q       [SLOTS];
    logic [15:0] slot_exposure_q [SLOTS];
    logic [15:0] slot_theta_q    [SLOTS];
    logic [2:0]  used_count;
    logic [2:0]  allocate_index;
    logic [2:0]  fill_index;
    logic [2:0]  used_count_next;
    logic        buffer_full;
    logic        drain;

    logic        advance;

    logic        product_valid;
    logic [32:0] numerator;
    logic [32:0] denominator;
    logic        products_busy;

    logic        quotient_valid;
    logic        saturate;
    logic [15:0] quotient;
    logic        guard;
    logic        sticky;
    logic        divider_busy;

    logic [RING-1:0] ring_select_q;
    logic [9:0]  ring_cell_q [RING];
    logic [31:0] ring_id_q   [RING];
    logic [9:0]  ring_cell;
    logic [31:0] ring_id;

    logic [16:0] rounded;
    logic [15:0] corrected_dose;
    logic [57:0] result;
    logic        result_valid;
    logic        output_take;
    logic        output_valid_q;
    logic [57:0] output_data_q;
    logic        spare_valid_q;
    logic [57:0] spare_data_q;

    // Queue head fields
    assign head_id = head_data[63:32];
    assign head_group_end = head_data[31];
    assign head_tag = head_data[30];
    assign head_cell = head_data[25:16];
    assign head_dose = head_data[15:0];

    // Take condition
    // A released buffer stays blocked until its full flag has been seen low, so a
    // later group on the same buffer never reads the old map.
    assign buffer_full = slot_used_q[SLOTS - 1];
    assign take_ready = head_valid
                      && map_full[head_tag]
                      && !release_pending_q[head_tag]
                      && (head_group_end || !buffer_full);
    assign head_pop = take_ready && clock_enable_q && lookup_active_q;
    assign allocate = head_pop && !head_group_end;

    // Unit clock gate
    assign clock_request = take_ready
                         || lookup_valid_q
                         || release_valid_q
                         || (release_pending_q != 2'b00)
                         || lookup2_valid_q
                         || lookup3_valid_q
                         || (slot_used_q != '0)
                         || products_busy
                         || divider_busy
                         || output_valid_q;

    always_ff @(posedge clk) begin
        clock_enable_q <= clock_request | reset_active;
    end

    // The map store follows this flag, which is high in the cycle before every
    // lookup or release strobe and in the cycles that strobe's read needs.
    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_active_q <= 1'b0;
        end else begin
            lookup_active_q <= take_ready | lookup_valid_q | release_valid_q;
        end
    end

    assign dose_lookup_active = lookup_active_q;

    fec_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable_q),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Lookup and release strobes
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            lookup_valid_q <= 1'b0;
            release_valid_q <= 1'b0;
        end else begin
            lookup_valid_q <= allocate;
            release_valid_q <= head_pop && head_group_end;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (head_pop) begin
            issue_buffer_q <= head_tag;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (allocate) begin
            lookup_address_q <= {head_cell[4:0], head_cell[9:7]};
        end
    end

    assign lookup_valid = lookup_valid_q;
    assign lookup_buffer = issue_buffer_q;
    assign lookup_address = lookup_address_q;
    assign release_valid = release_valid_q;
    assign release_buffer = issue_buffer_q;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            release_pending_q <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (head_pop && head_group_end && head_tag == 1'(b)) begin
                    release_pending_q[b] <= 1'b1;
                end else if (!map_full[b]) begin
                    release_pending_q[b] <= 1'b0;
                end
            end
        end
    end

    // Lookup stages
    // Each shot in flight carries the buffer entry it owns, which moves down
    // whenever the buffer drains.
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            lookup2_valid_q <= 1'b0;
            lookup3_valid_q <= 1'b0;
        end else begin
            lookup2_valid_q <= lookup_valid_q;
            lookup3_valid_q <= lookup2_valid_q;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (allocate) begin
            lookup1_index_q <= allocate_index;
            lookup1_row_q <= head_cell[6:5];
        end
    end

    always_ff @(posedge unit_clk) begin
        if (lookup_valid_q) begin
            lookup2_index_q <= lookup1_index_q - {2'b00, drain};
            lookup2_row_q <= lookup1_row_q;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (lookup2_valid_q) begin
            lookup3_index_q <= lookup2_index_q - {2'b00, drain};
            lookup3_row_q <= lookup2_row_q;
        end
    end

    always_comb begin
        case (lookup3_row_q)
            2'd0: exposure = lookup_data[15:0];
            2'd1: exposure = lookup_data[31:16];
            2'd2: exposure = lookup_data[47:32];
            default: exposure = lookup_data[63:48];
        endcase
    end

    // Exposure buffer
    // Slot 0 feeds the products. A shot takes its slot when it leaves the queue,
    // and its exposure and theta fill the slot two cycles after its lookup.
    always_comb begin
        used_count = 3'd0;
        for (int i = 0; i < SLOTS; i++) begin
            used_count = used_count + {2'b00, slot_used_q[i]};
        end
    end

    assign drain = slot_ready_q[0] && advance;
    assign allocate_index = used_count - {2'b00, drain};
    assign fill_index = lookup3_index_q - {2'b00, drain};
    assign used_count_next = allocate_index + {2'b00, allocate};

    assign slot_used_above = {1'b0, slot_used_q[SLOTS-1:1]};
    assign slot_ready_above = {1'b0, slot_ready_q[SLOTS-1:1]};

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            slot_used_q <= '0;
            slot_ready_q <= '0;
        end else begin
            for (int i = 0; i < SLOTS; i++) begin
                slot_used_q[i] <= used_count_next > 3'(i);
                if (lookup3_valid_q && fill_index == 3'(i)) begin
                    slot_ready_q[i] <= 1'b1;
                end else if (drain) begin
                    slot_ready_q[i] <= slot_ready_above[i];
                end
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        for (int i = 0; i < SLOTS - 1; i++) begin
            if (drain && slot_used_above[i]) begin
                slot_dose_q[i] <= slot_dose_q[i + 1];
                slot_cell_q[i] <= slot_cell_q[i + 1];
                slot_id_q[i] <= slot_id_q[i + 1];
            end else if (allocate && allocate_index == 3'(i)) begin
                slot_dose_q[i] <= head_dose;
                slot_cell_q[i] <= head_cell;
                slot_id_q[i] <= head_id;
            end
        end
        if (allocate && allocate_index == 3'(SLOTS - 1)) begin
            slot_dose_q[SLOTS - 1] <= head_dose;
            slot_cell_q[SLOTS - 1] <= head_cell;
            slot_id_q[SLOTS - 1] <= head_id;
        end
    end

    // A fill wins over the shift, because the slot it lands in is the one its
    // own shot moves into.
    always_ff @(posedge unit_clk) begin
        for (int i = 0; i < SLOTS - 1; i++) begin
            if (lookup3_valid_q && fill_index == 3'(i)) begin
                slot_exposure_q[i] <= exposure;
                slot_theta_q[i] <= lookup_theta;
            end else if (drain && slot_used_above[i]) begin
                slot_exposure_q[i] <= slot_exposure_q[i + 1];
                slot_theta_q[i] <= slot_theta_q[i + 1];
            end
        end
        if (lookup3_valid_q && fill_index == 3'(SLOTS - 1)) begin
            slot_exposure_q[SLOTS - 1] <= exposure;
            slot_theta_q[SLOTS - 1] <= lookup_theta;
        end
    end

    // Stall
    assign advance = !spare_valid_q;

    // Products and divider
    fec_dose_products u_products (
        .clk         (unit_clk),
        .reset       (reset),
        .advance     (advance),
        .in_valid    (slot_ready_q[0]),
        .dose        (slot_dose_q[0]),
        .theta       (slot_theta_q[0]),
        .exposure    (slot_exposure_q[0]),
        .out_valid   (product_valid),
        .numerator   (numerator),
        .denominator (denominator),
        .busy        (products_busy)
    );

    fec_dose_divider u_divider (
        .clk         (unit_clk),
        .reset       (reset),
        .advance     (advance),
        .in_valid    (product_valid),
        .numerator   (numerator),
        .denominator (denominator),
        .out_valid   (quotient_valid),
        .saturate    (saturate),
        .quotient    (quotient),
        .guard       (guard),
        .sticky      (sticky),
        .busy        (divider_busy)
    );

    // Cell and identifier ring
    // The stages from the products to the output move only together, so a shot
    // leaves the ring exactly RING advances after it entered, at the same entry.
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            ring_select_q <= RING'(1);
        end else if (advance) begin
            ring_select_q <= {ring_select_q[RING-2:0], ring_select_q[RING-1]};
        end
    end

    always_ff @(posedge unit_clk) begin
        for (int i = 0; i < RING; i++) begin
            if (drain && ring_select_q[i]) begin
                ring_cell_q[i] <= slot_cell_q[0];
                ring_id_q[i] <= slot_id_q[0];
            end
        end
    end

    always_comb begin
        ring_cell = 10'd0;
        ring_id = 32'd0;
        for (int i = 0; i < RING; i++) begin
            if (ring_select_q[i]) begin
                ring_cell = ring_cell | ring_cell_q[i];
                ring_id = ring_id | ring_id_q[i];
            end
        end
    end

    // Rounding
    assign rounded = {1'b0, quotient} + {16'd0, guard && (sticky || quotient[0])};
    assign corrected_dose = (saturate || rounded[16]) ? 16'hFFFF : rounded[15:0];
    assign result = {ring_id, ring_cell, corrected_dose};
    assign result_valid = advance && quotient_valid;

    // Output buffer
    // The spare entry takes the shot that arrives while egress holds the output
    // entry, so the stages behind it stall on a flag of this unit and not on
    // shot_ready.
    assign output_take = output_valid_q && shot_ready;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            output_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            output_valid_q <= spare_valid_q || result_valid || (output_valid_q && !output_take);
            spare_valid_q <= spare_valid_q ? !output_take : (result_valid && output_valid_q && !output_take);
        end
    end

    always_ff @(posedge unit_clk) begin
        if (spare_valid_q && output_take) begin
            output_data_q <= spare_data_q;
        end else if (result_valid && (!output_valid_q || output_take)) begin
            output_data_q <= result;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (result_valid && output_valid_q && !output_take) begin
            spare_data_q <= result;
        end
    end

    assign shot_valid = output_valid_q;
    assign shot_data = {output_data_q[57:26], 6'd0, output_data_q[25:0]};

endmodule
