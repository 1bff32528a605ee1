// ============================================================================
// ftx_window.sv
// Queue head window and lane RAM reads
// ============================================================================

module ftx_window
    import ftx_pkg::*;
#(
    parameter int DEPTH = 8,
    parameter int LANES = 4
) (
    input  logic                               clk,
    input  logic                               rst,
    input  logic                               queue_flush_link,
    input  logic                               advance,

    // slots of this queue in the half chosen now and in the issued half,
    // and free positions
    input  logic [TAKE_BITS-1:0]               take_choice,
    input  logic [TAKE_BITS-1:0]               take_count,
    input  logic [LANES-1:0]                   positions_free,

    // lane RAMs and ingress
    input  logic [LANES-1:0][POINTER_BITS-1:0] lane_wptr_gray,
    output logic [LANES-1:0][POINTER_BITS-1:0] lane_rptr_gray,
    output logic [LANES-1:0]                   lane_ren,
    output logic [LANES-1:0][ROW_BITS-1:0]     lane_raddr,
    input  logic [LANES-1:0][SLOT_BITS-1:0]    lane_rdata,

    // unread slots by place in the read order
    output logic [LANES-1:0]                   unread,

    // packer
    output logic [DEPTH-1:0]                   window_head,
    output logic [DEPTH-1:0][SLOT_BITS-1:0]    window_slots
);

    // ------------------------------------------------------------------------
    // Parameters and helpers
    // ------------------------------------------------------------------------

    // with the depth a multiple of the lane count, position p is always
    // filled from lane p mod LANES
    localparam bit DIRECT = (DEPTH % LANES) == 0;

    function automatic logic [DEPTH-1:0] rotate_position(input logic [DEPTH-1:0] value,
                                                         input int               amount);
        logic [DEPTH-1:0] result;
        for (int position = 0; position < DEPTH; position++) begin
            result[(position + amount) % DEPTH] = value[position];
        end
        return result;
    endfunction

    function automatic logic [LANES-1:0] rotate_lane(input logic [LANES-1:0] value,
                                                     input int               amount);
        logic [LANES-1:0] result;
        for (int lane = 0; lane < LANES; lane++) begin
            result[(lane + amount) % LANES] = value[lane];
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Write pointer synchronizer
    // ------------------------------------------------------------------------

    logic [LANES-1:0][POINTER_BITS-1:0] write_pointer;

    ftx_sync #(
        .WIDTH (LANES * POINTER_BITS)
    ) u_write_pointer_sync (
        .clk (clk),
        .d   (lane_wptr_gray),
        .q   (write_pointer)
    );

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------

    // A half issued before the flush keeps its positions until the packer
    // captures it. The pointers return to position 0 only then, so that
    // slot 0 of the refilled queue lands in a position of lane 0.
    logic flush_link;
    logic flush_pending;
    logic flushing;
    logic held;
    logic restart;

    // taken one cycle late, as in the arbiter, so that both act at one edge
    always_ff @(posedge clk) begin
        if (rst) begin
            flush_link <= 1'b0;
        end else begin
            flush_link <= queue_flush_link;
        end
    end

    assign flushing = flush_link | flush_pending;
    assign held     = (take_count != '0) & !advance;
    assign restart  = flushing & !held;

    always_ff @(posedge clk) begin
        if (rst) begin
            flush_pending <= 1'b0;
        end else begin
            flush_pending <= flushing & held;
        end
    end

    // ------------------------------------------------------------------------
    // Read grant
    // ------------------------------------------------------------------------

    // The reads for the positions of the half chosen now issue in the same
    // cycle and land at the edge at which the packer captures that half.
    logic [TAKE_BITS-1:0] release_count;
    logic [LANES_MAX-1:0] refill_wide;
    logic [LANES-1:0]     refill;
    logic [LANES:0]       refill_exact;

    // positions the packer frees at this edge
    assign release_count = advance ? take_count : '0;

    // the arbiter counts the same grant from the same inputs
    always_comb begin
        refill_wide = read_grant(LANES_MAX'(unread), LANES_MAX'(positions_free), take_choice);
        if (flushing) begin
            refill_wide = '0;
        end
    end

    assign refill = refill_wide[LANES-1:0];

    // one-hot read count
    always_comb begin
        for (int reads = 0; reads <= LANES; reads++) begin
            refill_exact[reads] = ((reads == 0) || refill[(reads > 0) ? reads - 1 : 0])
                                && ((reads == LANES) || !refill[(reads < LANES) ? reads : 0]);
        end
    end

    // ------------------------------------------------------------------------
    // Lane reads
    // ------------------------------------------------------------------------

    logic [LANES-1:0] next_lane;
    logic [LANES-1:0] next_lane_next;

    // lane l reads when the grant covers its place in the read order
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_ren[lane] = 1'b0;
            for (int place = 0; place < LANES; place++) begin
                lane_ren[lane] = lane_ren[lane]
                               | (next_lane[(lane - place + LANES) % LANES] & refill[place]);
            end
        end
    end

    always_comb begin
        next_lane_next = '0;
        for (int reads = 0; reads <= LANES; reads++) begin
            next_lane_next = next_lane_next
                           | (rotate_lane(next_lane, reads) & {LANES{refill_exact[reads]}});
        end
        if (flushing) begin
            next_lane_next = LANES'(1);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            next_lane <= LANES'(1);
        end else begin
            next_lane <= next_lane_next;
        end
    end

    // ------------------------------------------------------------------------
    // Read pointers
    // ------------------------------------------------------------------------

    logic [LANES-1:0][POINTER_BITS-1:0] read_pointer;
    logic [LANES-1:0]                   lane_unread;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        logic [POINTER_BITS-1:0] pointer_step;

        // next values come from the registers alone, so the late read
        // enable only selects
        assign pointer_step = read_pointer[lane] + POINTER_BITS'(1);

        always_ff @(posedge clk) begin
            if (rst || flushing) begin
                read_pointer[lane]   <= '0;
                lane_rptr_gray[lane] <= '0;
            end else if (lane_ren[lane]) begin
                read_pointer[lane]   <= pointer_step;
                lane_rptr_gray[lane] <= gray_from_binary(pointer_step);
            end
        end

        assign lane_raddr[lane] = read_pointer[lane][ROW_BITS-1:0];

        // After a reset or a flush the lane is read only once its write
        // pointer has been seen at zero, since the fabric side empties its
        // queue late and its pointer may pass odd values on the way. The
        // flush request alone clears the flag: the fabric port reopens once
        // it falls, and new writes may move the pointer on while the packer
        // still holds an issued half.
        logic settled;

        always_ff @(posedge clk) begin
            if (rst) begin
                settled <= 1'b0;
            end else begin
                settled <= (write_pointer[lane] == '0) | (settled & !flush_link);
            end
        end

        // slots in the lane beyond the read pointer, compared in Gray code
        assign lane_unread[lane] = settled & (write_pointer[lane] != lane_rptr_gray[lane]);

    end

    // ------------------------------------------------------------------------
    // Head and tail
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] head;
    logic [DEPTH-1:0] head_next;
    logic [DEPTH-1:0] tail;
    logic [DEPTH-1:0] tail_next;

    always_comb begin
        head_next = '0;
        for (int released = 0; released <= 7; released++) begin
            if (int'(release_count) == released) begin
                head_next = rotate_position(head, released);
            end
        end

        tail_next = '0;
        for (int reads = 0; reads <= LANES; reads++) begin
            tail_next = tail_next | (rotate_position(tail, reads) & {DEPTH{refill_exact[reads]}});
        end

        if (restart) begin
            head_next = DEPTH'(1);
            tail_next = DEPTH'(1);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head <= DEPTH'(1);
            tail <= DEPTH'(1);
        end else begin
            head <= head_next;
            tail <= tail_next;
        end
    end

    assign window_head = head;

    // ------------------------------------------------------------------------
    // Positions held for a stalled packer
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] held_positions;

    always_comb begin
        held_positions = '0;
        for (int rank = 0; rank < 8; rank++) begin
            if (rank < int'(take_count) && !advance) begin
                held_positions = held_positions | rotate_position(head, rank);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot landing
    // ------------------------------------------------------------------------

    // A slot read in one cycle is in the lane RAM's output after the next
    // edge and lands at the edge after that, in the position at its place
    // after the tail. A landing in a position that a stalled packer still
    // holds waits, with the slot kept in the RAM output, and its lane reads
    // nothing until it lands.
    logic [DEPTH-1:0]            landing;
    logic [DEPTH-1:0][LANES-1:0] position_waiting;
    logic [LANES-1:0]            lane_waiting;
    logic [LANES-1:0]            lane_readable;

    for (genvar position = 0; position < DEPTH; position++) begin : g_position

        if (DIRECT) begin : g_direct

            logic land;
            logic land_next;

            always_comb begin
                land_next = land & held_positions[position];
                for (int place = 0; place < LANES; place++) begin
                    land_next = land_next | (tail[(position - place + DEPTH) % DEPTH] & refill[place]);
                end
            end

            always_ff @(posedge clk) begin
                if (rst) begin
                    land <= 1'b0;
                end else begin
                    land <= land_next;
                end
            end

            assign landing[position] = land & !held_positions[position];

            always_comb begin
                position_waiting[position] = '0;
                position_waiting[position][position % LANES] = land & held_positions[position];
            end

            always_ff @(posedge clk) begin
                if (landing[position]) begin
                    window_slots[position] <= lane_rdata[position % LANES];
                end
            end

        end else begin : g_general

            logic [LANES-1:0]     land;
            logic [LANES-1:0]     land_next;
            logic [SLOT_BITS-1:0] land_data;

            always_comb begin
                for (int lane = 0; lane < LANES; lane++) begin
                    land_next[lane] = land[lane] & held_positions[position];
                    for (int place = 0; place < LANES; place++) begin
                        land_next[lane] = land_next[lane]
                                        | (tail[(position - place + DEPTH) % DEPTH]
                                           & refill[place]
                                           & next_lane[(lane - place + LANES) % LANES]);
                    end
                end
            end

            always_ff @(posedge clk) begin
                if (rst) begin
                    land <= '0;
                end else begin
                    land <= land_next;
                end
            end

            always_comb begin
                land_data = '0;
                for (int lane = 0; lane < LANES; lane++) begin
                    land_data = land_data | (lane_rdata[lane] & {SLOT_BITS{land[lane]}});
                end
            end

            assign landing[position] = |land & !held_positions[position];

            assign position_waiting[position] = land & {LANES{held_positions[position]}};

            always_ff @(posedge clk) begin
                if (landing[position]) begin
                    window_slots[position] <= land_data;
                end
            end

        end

    end

    // lanes whose slot waits in the RAM output
    always_comb begin
        lane_waiting = '0;
        for (int position = 0; position < DEPTH; position++) begin
            lane_waiting = lane_waiting | position_waiting[position];
        end
    end

    assign lane_readable = lane_unread & ~lane_waiting;

    // ------------------------------------------------------------------------
    // Unread slots in read order
    // ------------------------------------------------------------------------

    always_comb begin
        for (int place = 0; place < LANES; place++) begin
            unread[place] = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                unread[place] = unread[place] | (next_lane[lane] & lane_readable[(lane + place) % LANES]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    // a lane whose slot waits in the RAM output is not read again
    always_ff @(posedge clk) begin
        if (!rst) begin
            waiting_lane_read : assert ((lane_ren & lane_waiting) == '0);
        end
    end

endmodule
