// The shot queue holds up to 128 shots and group ends in the two-port register
// file, in stream order. A push is registered and written in the next cycle. Reads
// run ahead of the dose unit into a three-entry head buffer, which covers the two
// cycles from read address to registered data, so the head can be taken every cycle.

module fec_shot_queue (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_active,
    input  logic        scan_en,
    input  logic        push_valid,
    input  logic [63:0] push_data,
    output logic        push_ready,
    input  logic        ingress_shot_active,
    output logic        head_valid,
    output logic [63:0] head_data,
    input  logic        head_pop
);

    localparam int unsigned CAPACITY = 128;

    logic        clock_request;
    logic        clock_enable_q;
    logic        unit_clk;

    logic        push_q;
    logic [63:0] push_data_q;
    logic [6:0]  write_pointer_q;

    logic [7:0]  stored_count_q;
    logic [6:0]  read_pointer_q;
    logic        read_issue;
    logic        read_issue_q;
    logic [6:0]  read_address_q;
    logic        read_return_q;
    logic [63:0] read_data;

    logic [2:0]  slot_valid_q;
    logic [63:0] slot_data_q [3];
    logic [1:0]  slot_count;
    logic [1:0]  insert_index;
    logic [1:0]  slot_count_next;
    logic [1:0]  slot_shift;
    logic [2:0]  slot_load;
    logic        buffer_full;

    logic [7:0]  total_count_q;
    logic [7:0]  total_count_next;
    logic [8:0]  committed_next;
    logic        push_ready_q;

    // Unit clock gate
    assign clock_request = ingress_shot_active | push_valid | (total_count_q != 8'd0);

    always_ff @(posedge clk) begin
        clock_enable_q <= clock_request | reset_active;
    end

    fec_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable_q),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Push register
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            push_q <= 1'b0;
        end else begin
            push_q <= push_valid;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (push_valid) begin
            push_data_q <= push_data;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            write_pointer_q <= 7'd0;
        end else if (push_q) begin
            write_pointer_q <= write_pointer_q + 7'd1;
        end
    end

    // Read issue
    // The entry being written at this edge may be read at once, because the read
    // address goes to the register file one edge later.
    assign buffer_full = ({1'b0, slot_count} + {1'b0, read_issue_q} + {1'b0, read_return_q}) == 3'd3;
    assign read_issue = (stored_count_q != 8'd0 || push_q) && (!buffer_full || head_pop);

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            stored_count_q <= 8'd0;
        end else begin
            stored_count_q <= stored_count_q + {7'd0, push_q} - {7'd0, read_issue};
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            read_pointer_q <= 7'd0;
        end else if (read_issue) begin
            read_pointer_q <= read_pointer_q + 7'd1;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (read_issue) begin
            read_address_q <= read_pointer_q;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            read_issue_q <= 1'b0;
            read_return_q <= 1'b0;
        end else begin
            read_issue_q <= read_issue;
            read_return_q <= read_issue_q;
        end
    end

    // Queue memory
    fec_rf_2p128x64 u_queue_memory (
        .clk           (unit_clk),
        .read_enable   (read_issue_q),
        .read_address  (read_address_q),
        .read_data     (read_data),
        .write_enable  (push_q),
        .write_address (write_pointer_q),
        .write_data    (push_data_q)
    );

    // Head buffer
    // Slot 0 is the head. A pop shifts the slots down, and returning data lands
    // in the first slot left free.
    always_comb begin
        slot_count = 2'd0;
        if (slot_valid_q[2]) begin
            slot_count = 2'd3;
        end else if (slot_valid_q[1]) begin
            slot_count = 2'd2;
        end else if (slot_valid_q[0]) begin
            slot_count = 2'd1;
        end
        insert_index = slot_count - {1'b0, head_pop};
        slot_count_next = insert_index + {1'b0, read_return_q};
    end

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            slot_load[i] = read_return_q && (insert_index == 2'(i));
        end
        slot_shift[0] = head_pop && slot_valid_q[1];
        slot_shift[1] = head_pop && slot_valid_q[2];
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            slot_valid_q <= 3'b000;
        end else begin
            slot_valid_q[0] <= slot_count_next != 2'd0;
            slot_valid_q[1] <= slot_count_next[1];
            slot_valid_q[2] <= slot_count_next == 2'd3;
        end
    end

    always_ff @(posedge unit_clk) begin
        for (int i = 0; i < 2; i++) begin
            if (slot_shift[i]) begin
                slot_data_q[i] <= slot_data_q[i + 1];
            end else if (slot_load[i]) begin
                slot_data_q[i] <= read_data;
            end
        end
        if (slot_load[2]) begin
            slot_data_q[2] <= read_data;
        end
    end

    assign head_valid = slot_valid_q[0];
    assign head_data = slot_data_q[0];

    // Push ready
    // Ingress decides a push while push_ready is high and sends it a cycle later,
    // so a push may still be on its way after any cycle with push_ready high.
    // push_ready rises only while that push and one more fit.
    assign total_count_next = total_count_q + {7'd0, push_valid} - {7'd0, head_pop};
    assign committed_next = {1'b0, total_count_next} + {8'd0, push_ready_q};

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            total_count_q <= 8'd0;
            push_ready_q <= 1'b1;
        end else begin
            total_count_q <= total_count_next;
            push_ready_q <= committed_next < 9'(CAPACITY);
        end
    end

    assign push_ready = push_ready_q;

endmodule
