// ============================================================================
// ftx_slot_arbiter.sv
// Format choice, credits and slot counts
// ============================================================================

module ftx_slot_arbiter
    import ftx_pkg::*;
#(
    parameter int DEPTH = 8
) (
    input  logic                        clk,
    input  logic                        rst,

    // pipeline control
    input  logic                        advance,
    input  logic                        start_allowed,
    input  logic                        rate_hold,
    input  logic                        queue_flush_link,
    output logic                        flit_start,
    output logic                        flit_boundary,
    input  logic [SEQ_BITS-1:0]         next_seq,

    // credit return
    input  logic [CREDIT_BITS-1:0]      credit_limit_io,
    input  logic [CREDIT_BITS-1:0]      credit_limit_mem,
    input  logic [CREDIT_BITS-1:0]      credit_limit_cache,
    input  logic                        return_ready,

    // settings
    input  logic [2:0]                  queue_enable,
    input  logic [AGE_BITS-1:0]         age_limit,

    // windows
    input  logic [LANES_IO-1:0]         unread_io,
    input  logic [LANES_MEM-1:0]        unread_mem,
    input  logic [LANES_CACHE-1:0]      unread_cache,
    output logic [LANES_IO-1:0]         positions_free_io,
    output logic [LANES_MEM-1:0]        positions_free_mem,
    output logic [LANES_CACHE-1:0]      positions_free_cache,

    // half chosen now, to the windows
    output logic [TAKE_BITS-1:0]        take_choice_io,
    output logic [TAKE_BITS-1:0]        take_choice_mem,
    output logic [TAKE_BITS-1:0]        take_choice_cache,

    // issued half, to the windows and the packer
    output logic                        issue_valid,
    output logic                        issue_last,
    output logic [CODE_BITS-1:0]        issue_code,
    output logic [TAKE_BITS-1:0]        take_io,
    output logic [TAKE_BITS-1:0]        take_mem,
    output logic [TAKE_BITS-1:0]        take_cache,
    output logic [SEQ_BITS-1:0]         issue_seq,
    output logic [SLOT_NUMBER_BITS-1:0] issue_first_io,
    output logic [SLOT_NUMBER_BITS-1:0] issue_first_mem,
    output logic [SLOT_NUMBER_BITS-1:0] issue_first_cache,

    // status
    output logic [STATUS_BITS-1:0]      flits_sent,
    output logic [STATUS_BITS-1:0]      slots_io,
    output logic [STATUS_BITS-1:0]      slots_mem,
    output logic [STATUS_BITS-1:0]      slots_cache
);

    // ------------------------------------------------------------------------
    // Parameters
    // ------------------------------------------------------------------------

    localparam int TAKES             = ELIGIBLE_MAX + 1;
    localparam int FREE_BITS         = $clog2(DEPTH + 1);

    // codes 1 to 3 carry one queue each, in queue order
    localparam int FIRST_SHARED_CODE = 4;

    // credit compared up to the thermometer's span plus the largest take
    localparam int CREDIT_COMPARE = CREDIT_SPAN + ELIGIBLE_MAX;

    // at least count unclaimed slots, from their thermometer
    function automatic logic unclaimed_ge(input logic [DEPTH-1:0] thermometer,
                                          input int               count);
        logic at_least;
        if (count <= 0) begin
            at_least = 1'b1;
        end else if (count > DEPTH) begin
            at_least = 1'b0;
        end else begin
            at_least = thermometer[count-1];
        end
        return at_least;
    endfunction

    // codes that carry a slot of every queue in the set
    function automatic logic [CODES-1:0] codes_carrying(input logic [QUEUES-1:0] queues);
        logic [CODES-1:0] carrying;
        for (int code = 0; code < CODES; code++) begin
            carrying[code] = 1'b1;
            for (int queue = 0; queue < QUEUES; queue++) begin
                if (format_count(CODE_BITS'(code), queue) == 3'd0 && queues[queue]) begin
                    carrying[code] = 1'b0;
                end
            end
        end
        return carrying;
    endfunction

    // Full codes in order of preference for each turn. The codes that carry
    // all three queues come first and rotate, so that backlogged queues
    // share every half.
    localparam logic [CODE_BITS-1:0] FULL_ORDER [3][CODES-1] = '{
        '{4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15, 4'd4, 4'd6, 4'd8, 4'd5, 4'd7, 4'd9, 4'd1, 4'd2, 4'd3},
        '{4'd11, 4'd12, 4'd10, 4'd14, 4'd15, 4'd13, 4'd5, 4'd7, 4'd9, 4'd4, 4'd6, 4'd8, 4'd2, 4'd3, 4'd1},
        '{4'd12, 4'd10, 4'd11, 4'd15, 4'd13, 4'd14, 4'd4, 4'd7, 4'd8, 4'd5, 4'd6, 4'd9, 4'd3, 4'd1, 4'd2}
    };

    // ------------------------------------------------------------------------
    // Inputs by queue
    // ------------------------------------------------------------------------

    logic [QUEUES-1:0][LANES_MAX-1:0]        unread;
    logic [QUEUES-1:0][LANES_MAX-1:0]        free;
    logic [QUEUES-1:0][CREDIT_BITS-1:0]      credit_limit;
    logic [QUEUES-1:0][TAKE_BITS-1:0]        take;
    logic [QUEUES-1:0][SLOT_NUMBER_BITS-1:0] sent;

    assign unread[QUEUE_IO]    = LANES_MAX'(unread_io);
    assign unread[QUEUE_MEM]   = LANES_MAX'(unread_mem);
    assign unread[QUEUE_CACHE] = LANES_MAX'(unread_cache);

    assign positions_free_io    = free[QUEUE_IO][LANES_IO-1:0];
    assign positions_free_mem   = free[QUEUE_MEM][LANES_MEM-1:0];
    assign positions_free_cache = free[QUEUE_CACHE][LANES_CACHE-1:0];

    // The limits are registered once more here, so that the credit
    // subtraction starts from a register beside the arbiter. A limit only
    // grows, so the cycle it loses is never an overrun.
    always_ff @(posedge clk) begin
        if (rst) begin
            credit_limit <= '0;
        end else begin
            credit_limit[QUEUE_IO]    <= credit_limit_io;
            credit_limit[QUEUE_MEM]   <= credit_limit_mem;
            credit_limit[QUEUE_CACHE] <= credit_limit_cache;
        end
    end

    assign take_io    = take[QUEUE_IO];
    assign take_mem   = take[QUEUE_MEM];
    assign take_cache = take[QUEUE_CACHE];

    assign slots_io    = sent[QUEUE_IO];
    assign slots_mem   = sent[QUEUE_MEM];
    assign slots_cache = sent[QUEUE_CACHE];

    // ------------------------------------------------------------------------
    // Loop state
    // ------------------------------------------------------------------------

    // eligible slots per queue as thermometers (bit n: more than n slots)
    logic [QUEUES-1:0][ELIGIBLE_MAX-1:0] eligible;
    logic [QUEUES-1:0][ELIGIBLE_MAX-1:0] eligible_next;

    // window slots, landed or in flight, not yet taken
    logic [QUEUES-1:0][DEPTH-1:0]        unclaimed;
    logic [QUEUES-1:0][DEPTH-1:0]        unclaimed_next;

    logic [QUEUES-1:0][TAKES-1:0]        take_exact;
    logic [QUEUES-1:0][TAKE_BITS-1:0]    take_next;

    assign take_choice_io    = take_next[QUEUE_IO];
    assign take_choice_mem   = take_next[QUEUE_MEM];
    assign take_choice_cache = take_next[QUEUE_CACHE];

    // ------------------------------------------------------------------------
    // Counts by queue, outside the choice
    // ------------------------------------------------------------------------

    logic [QUEUES-1:0][CREDIT_BITS-1:0] credit_left;
    logic [QUEUES-1:0]                  arriving;
    logic                               flush_link;

    // The flush is taken one cycle late here and in the windows alike, so
    // that both see it at the same edge.
    always_ff @(posedge clk) begin
        if (rst) begin
            flush_link <= 1'b0;
        end else begin
            flush_link <= queue_flush_link;
        end
    end

    for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue

        logic                        flush_pending;
        logic                        flushing;
        logic                        held;
        logic                        restart;
        logic [FREE_BITS-1:0]        free_count;
        logic [FREE_BITS-1:0]        free_count_next;
        logic [LANES_MAX-1:0]        grant [TAKES];
        logic [LANES_MAX:0]          grant_exact [TAKES];
        logic [FREE_BITS+1:0]        free_after [TAKES][LANES_MAX+1];
        logic [LANES_MAX-1:0]        free_after_ge [TAKES][LANES_MAX+1];
        logic [FREE_BITS-1:0]        free_count_taken [TAKES];
        logic [LANES_MAX-1:0]        free_ge_taken [TAKES];
        logic [LANES_MAX-1:0]        free_ge_next;
        logic [CREDIT_SPAN:1]        credit;
        logic [CREDIT_SPAN:1]        credit_next;
        logic [CREDIT_COMPARE:1]     credit_ge;
        logic [ELIGIBLE_MAX-1:0]     eligible_after [TAKES];
        logic [DEPTH-1:0]            unclaimed_after [TAKES];
        logic [3:0]                  low_sum [TAKES];
        logic [3:0]                  low_next;
        logic [SLOT_NUMBER_BITS-1:3] high_step;
        logic [SLOT_NUMBER_BITS-1:0] sent_next;

        // The window keeps its positions through a flush until the packer
        // has taken the issued half, and restarts at position 0 then. These
        // copies follow the window from the same inputs.
        assign flushing = flush_link | flush_pending;
        assign held     = (take[queue] != '0) & !advance;
        assign restart  = flushing & !held;

        always_ff @(posedge clk) begin
            if (rst) begin
                flush_pending <= 1'b0;
            end else begin
                flush_pending <= flushing & held;
            end
        end

        // Reads that the window issues now, into free positions and the
        // positions of the half chosen now, which the packer frees at the
        // edge where the reads land. They are counted for each take, and
        // the take selects last.
        always_comb begin
            for (int taken = 0; taken < TAKES; taken++) begin
                grant[taken] = read_grant(unread[queue], free[queue], TAKE_BITS'(taken));
                for (int reads = 0; reads <= LANES_MAX; reads++) begin
                    grant_exact[taken][reads] = !flushing
                                              && ((reads == 0) || grant[taken][(reads > 0) ? reads - 1 : 0])
                                              && ((reads == LANES_MAX) || !grant[taken][(reads < LANES_MAX) ? reads : 0]);
                end
                grant_exact[taken][0] = grant_exact[taken][0] | flushing;
            end
        end

        // Free window positions after the take and the reads, sent to the
        // window as a thermometer
        always_comb begin
            for (int taken = 0; taken < TAKES; taken++) begin
                free_count_taken[taken] = '0;
                free_ge_taken[taken]    = '0;
                for (int reads = 0; reads <= LANES_MAX; reads++) begin
                    free_after[taken][reads] = (FREE_BITS + 2)'(free_count) + (FREE_BITS + 2)'(taken)
                                             - (FREE_BITS + 2)'(reads);
                    for (int place = 0; place < LANES_MAX; place++) begin
                        free_after_ge[taken][reads][place] = int'(free_after[taken][reads][FREE_BITS-1:0]) > place;
                    end
                    free_count_taken[taken] = free_count_taken[taken]
                                            | (free_after[taken][reads][FREE_BITS-1:0]
                                               & {FREE_BITS{grant_exact[taken][reads]}});
                    free_ge_taken[taken]    = free_ge_taken[taken]
                                            | (free_after_ge[taken][reads] & {LANES_MAX{grant_exact[taken][reads]}});
                end
            end
        end

        always_comb begin
            free_count_next = '0;
            free_ge_next    = '0;
            for (int taken = 0; taken < TAKES; taken++) begin
                free_count_next = free_count_next | (free_count_taken[taken] & {FREE_BITS{take_exact[queue][taken]}});
                free_ge_next    = free_ge_next | (free_ge_taken[taken] & {LANES_MAX{take_exact[queue][taken]}});
            end
            if (restart) begin
                free_count_next = FREE_BITS'(DEPTH);
                free_ge_next    = '1;
            end else if (flushing) begin
                free_count_next = free_count;
                free_ge_next    = free[queue];
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                free_count  <= FREE_BITS'(DEPTH);
                free[queue] <= '1;
            end else begin
                free_count  <= free_count_next;
                free[queue] <= free_ge_next;
            end
        end

        // available credit, 2048 or more counting as none
        assign credit_left[queue] = credit_limit[queue] - sent[queue][CREDIT_BITS-1:0];

        always_comb begin
            for (int count = 1; count <= CREDIT_COMPARE; count++) begin
                credit_ge[count] = return_ready
                                 & !credit_left[queue][CREDIT_BITS-1]
                                 & (credit_left[queue] >= CREDIT_BITS'(count));
            end
        end

        // Counts after the take and the reads, by shifting the thermometers,
        // for each take. The take selects last, since it is the end of the
        // choice.
        always_comb begin
            for (int taken = 0; taken < TAKES; taken++) begin
                for (int count = 1; count <= ELIGIBLE_MAX; count++) begin
                    eligible_after[taken][count-1] = 1'b0;
                    for (int reads = 0; reads <= LANES_MAX; reads++) begin
                        eligible_after[taken][count-1] = eligible_after[taken][count-1]
                                                       | (grant_exact[taken][reads]
                                                          & unclaimed_ge(unclaimed[queue], count + taken - reads)
                                                          & credit[count + taken]);
                    end
                end
                for (int count = 1; count <= DEPTH; count++) begin
                    unclaimed_after[taken][count-1] = 1'b0;
                    for (int reads = 0; reads <= LANES_MAX; reads++) begin
                        unclaimed_after[taken][count-1] = unclaimed_after[taken][count-1]
                                                        | (grant_exact[taken][reads]
                                                           & unclaimed_ge(unclaimed[queue], count + taken - reads));
                    end
                end
            end
            eligible_next[queue]  = '0;
            unclaimed_next[queue] = '0;
            arriving[queue]       = !eligible[queue][0] & eligible_after[0][0];
            for (int taken = 0; taken < TAKES; taken++) begin
                eligible_next[queue]  = eligible_next[queue]
                                      | (eligible_after[taken] & {ELIGIBLE_MAX{take_exact[queue][taken]}});
                unclaimed_next[queue] = unclaimed_next[queue]
                                      | (unclaimed_after[taken] & {DEPTH{take_exact[queue][taken]}});
            end
        end

        always_comb begin
            for (int count = 1; count <= CREDIT_SPAN; count++) begin
                credit_next[count] = 1'b0;
                for (int taken = 0; taken < TAKES; taken++) begin
                    credit_next[count] = credit_next[count] | (take_exact[queue][taken] & credit_ge[count + taken]);
                end
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                credit <= '0;
            end else begin
                credit <= credit_next;
            end
        end

        // sent count, carry select on the low three bits
        always_comb begin
            for (int taken = 0; taken < TAKES; taken++) begin
                low_sum[taken] = {1'b0, sent[queue][2:0]} + 4'(taken);
            end
            low_next = '0;
            for (int taken = 0; taken < TAKES; taken++) begin
                low_next = low_next | (low_sum[taken] & {4{take_exact[queue][taken]}});
            end
        end

        assign high_step      = sent[queue][SLOT_NUMBER_BITS-1:3] + 1'b1;
        assign sent_next[2:0] = low_next[2:0];
        assign sent_next[SLOT_NUMBER_BITS-1:3] = low_next[3] ? high_step : sent[queue][SLOT_NUMBER_BITS-1:3];

        always_ff @(posedge clk) begin
            if (rst) begin
                sent[queue] <= '0;
            end else begin
                sent[queue] <= sent_next;
            end
        end

        always_comb begin
            take_next[queue] = '0;
            for (int taken = 1; taken < TAKES; taken++) begin
                take_next[queue] = take_next[queue] | (TAKE_BITS'(taken) & {TAKE_BITS{take_exact[queue][taken]}});
            end
        end

        // reads never claim more positions than the window holds
        always_ff @(posedge clk) begin
            if (!rst && !flushing) begin
                for (int taken = 0; taken < TAKES; taken++) begin
                    for (int reads = 0; reads <= LANES_MAX; reads++) begin
                        if (take_exact[queue][taken] && grant_exact[taken][reads]) begin
                            window_overwrite : assert (free_after[taken][reads] <= (FREE_BITS + 2)'(DEPTH));
                        end
                    end
                end
            end
        end

    end

    // A window restarts at position 0 on the edge after queue_flush_link
    // rises, so no take may be chosen from the counts of that cycle.
    always_ff @(posedge clk) begin
        if (rst || flush_link || queue_flush_link) begin
            eligible  <= '0;
            unclaimed <= '0;
        end else begin
            eligible  <= eligible_next;
            unclaimed <= unclaimed_next;
        end
    end

    // ------------------------------------------------------------------------
    // Choice of the half
    // ------------------------------------------------------------------------

    logic              second_half;
    logic [2:0]        turn;
    logic [QUEUES-1:0] aged;
    logic [QUEUES-1:0] nearly_aged;
    logic              second_aged;
    logic [QUEUES-1:0] aged_eligible;
    logic [CODES-1:0]  covering;
    logic [CODES-1:0]  carrying_aged;

    logic [QUEUES-1:0] usable;
    logic [QUEUES-1:0] nonempty;
    logic [CODES-1:FIRST_SHARED_CODE] code_usable;
    logic [CODES-1:0]  full;
    logic [CODES-1:0]  full_aged;
    logic              any_full_aged;
    logic [CODES-1:0]  full_grant;
    logic              aged_any;
    logic              crowded;
    logic              start_ok;
    logic              send_full;
    logic              send_partial;
    logic              send;
    logic [CODE_BITS-1:0] partial_code;
    logic [CODE_BITS-1:0] code_next;

    // Queues the arbiter may take from, and the codes of two or three
    // queues that use only those. The settings are registered here, which
    // delays a change by one cycle, so the register loads only at an edge
    // that leaves the arbiter between flits, and both halves of a flit see
    // one setting.
    logic settings_load;

    assign settings_load = !(second_half ^ send);

    always_ff @(posedge clk) begin
        if (rst) begin
            usable      <= '0;
            code_usable <= '0;
        end else if (settings_load) begin
            usable <= queue_enable & {QUEUES{!queue_flush_link}};
            for (int code = FIRST_SHARED_CODE; code < CODES; code++) begin
                code_usable[code] <= 1'b1;
                for (int queue = 0; queue < QUEUES; queue++) begin
                    if (format_count(CODE_BITS'(code), queue) != 3'd0
                        && !(queue_enable[queue] && !queue_flush_link)) begin
                        code_usable[code] <= 1'b0;
                    end
                end
            end
        end
    end

    assign nonempty = {eligible[QUEUE_CACHE][0], eligible[QUEUE_MEM][0], eligible[QUEUE_IO][0]} & usable;

    // codes that can be filled completely
    always_comb begin
        full = '0;
        for (int code = 1; code < CODES; code++) begin
            full[code] = (code < FIRST_SHARED_CODE) ? usable[code - 1] : code_usable[code];
            for (int queue = 0; queue < QUEUES; queue++) begin
                if (format_count(CODE_BITS'(code), queue) != 3'd0) begin
                    full[code] = full[code] & eligible[queue][format_count(CODE_BITS'(code), queue) - 3'd1];
                end
            end
        end
    end

    // codes that carry every queue with an eligible slot, and every queue
    // with an aged slot
    assign aged_eligible = aged & nonempty;
    assign covering      = codes_carrying(nonempty);
    assign carrying_aged = codes_carrying(aged_eligible);

    // A full code that leaves an aged queue out is not sent. Beside one
    // backlogged queue no full code carries a lone slot of another, so the
    // aged slot goes in a half that is not full.
    assign full_aged     = full & carrying_aged;
    assign any_full_aged = |full_aged;

    // Preferred full code for this turn. Codes that carry every queue with
    // an eligible slot come first, so that a slot arriving in a quiet queue
    // is not kept out by the backlogged ones, and the other full codes that
    // carry every aged queue follow.
    always_comb begin
        full_grant = '0;
        for (int order = 0; order < 3; order++) begin
            logic [2*(CODES-1)-1:0] request;
            logic [2*(CODES-1)-1:0] request_before;
            for (int rank = 0; rank < CODES - 1; rank++) begin
                request[rank]             = full[FULL_ORDER[order][rank]] & covering[FULL_ORDER[order][rank]];
                request[CODES - 1 + rank] = full_aged[FULL_ORDER[order][rank]];
            end
            request_before = '0;
            for (int rank = 1; rank < 2 * (CODES - 1); rank++) begin
                request_before[rank] = request_before[rank-1] | request[rank-1];
            end
            for (int rank = 0; rank < CODES - 1; rank++) begin
                full_grant[FULL_ORDER[order][rank]] = full_grant[FULL_ORDER[order][rank]]
                                                    | (turn[order] & request[rank] & !request_before[rank])
                                                    | (turn[order] & request[CODES - 1 + rank]
                                                       & !request_before[CODES - 1 + rank]);
            end
        end
    end

    // A half that cannot be full carries every queue that has a slot, so it
    // always holds the oldest one.
    always_comb begin
        case (nonempty)
            3'b000:  partial_code = 4'd0;
            3'b001:  partial_code = 4'd1;
            3'b010:  partial_code = 4'd2;
            3'b100:  partial_code = 4'd3;
            3'b011:  partial_code = eligible[QUEUE_IO][3]  ? 4'd4 : 4'd5;
            3'b101:  partial_code = eligible[QUEUE_IO][3]  ? 4'd6 : 4'd7;
            3'b110:  partial_code = eligible[QUEUE_MEM][3] ? 4'd8 : 4'd9;
            default: begin
                if (!eligible[QUEUE_CACHE][1]) begin
                    partial_code = 4'd13;
                end else if (!eligible[QUEUE_MEM][1]) begin
                    partial_code = 4'd14;
                end else if (!eligible[QUEUE_IO][1]) begin
                    partial_code = 4'd15;
                end else begin
                    partial_code = 4'd10;
                end
            end
        endcase
    end

    // Slots of two queues that fill no code go two cycles before the age
    // limit. An empty issue there, a PHY stall and the pattern's next two
    // not-ready cycles would otherwise push a slot of an idle queue past the
    // 12 cycles of the latency promise.
    assign aged_any     = |aged_eligible;
    assign crowded      = (nonempty[QUEUE_IO] & nonempty[QUEUE_MEM])
                        | (nonempty[QUEUE_IO] & nonempty[QUEUE_CACHE])
                        | (nonempty[QUEUE_MEM] & nonempty[QUEUE_CACHE]);
    assign start_ok     = second_half | (start_allowed & !rate_hold);
    assign send_full    = advance & start_ok & any_full_aged;
    assign send_partial = advance & start_ok & !any_full_aged
                        & (aged_any | (crowded & |(nearly_aged & nonempty)) | (second_half & second_aged));
    assign send         = send_full | send_partial;

    // slots taken of each queue, one-hot
    always_comb begin
        for (int queue = 0; queue < QUEUES; queue++) begin
            logic [2:0] partial_count;
            partial_count = format_count(partial_code, queue);
            for (int taken = 0; taken < TAKES; taken++) begin
                logic full_taken;
                logic partial_taken;
                logic exactly;
                full_taken = 1'b0;
                for (int code = 1; code < CODES; code++) begin
                    if (int'(format_count(CODE_BITS'(code), queue)) == taken) begin
                        full_taken = full_taken | full_grant[code];
                    end
                end
                if (taken == 0) begin
                    exactly = !eligible[queue][0];
                end else if (taken == ELIGIBLE_MAX) begin
                    exactly = eligible[queue][ELIGIBLE_MAX-1];
                end else begin
                    exactly = eligible[queue][(taken > 0) ? taken - 1 : 0] & !eligible[queue][taken];
                end
                if (taken < int'(partial_count)) begin
                    partial_taken = exactly;
                end else if (taken == int'(partial_count)) begin
                    partial_taken = (taken == 0) || eligible[queue][(taken > 0) ? taken - 1 : 0];
                end else begin
                    partial_taken = 1'b0;
                end
                take_exact[queue][taken] = (send_full & full_taken)
                                         | (send_partial & partial_taken)
                                         | ((taken == 0) & !send);
            end
        end
    end

    always_comb begin
        code_next = '0;
        for (int code = 1; code < CODES; code++) begin
            code_next = code_next | (CODE_BITS'(code) & {CODE_BITS{full_grant[code]}});
        end
        if (!any_full_aged) begin
            code_next = partial_code;
        end
    end

    // ------------------------------------------------------------------------
    // Flit sequence and turn
    // ------------------------------------------------------------------------

    // no first half waits for its second
    assign flit_boundary = !second_half;

    always_ff @(posedge clk) begin
        if (rst) begin
            second_half <= 1'b0;
            turn        <= 3'b001;
            flit_start  <= 1'b0;
        end else begin
            flit_start <= send & !second_half;
            if (send) begin
                second_half <= !second_half;
                turn        <= {turn[1:0], turn[2]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Aging
    // ------------------------------------------------------------------------

    logic [AGE_BITS-1:0] limit;
    logic [AGE_BITS-1:0] limit_before;
    logic [AGE_BITS-1:0] limit_before_load;
    logic [AGE_BITS-1:0] limit_near;
    logic [AGE_BITS-1:0] limit_near_load;
    logic [AGE_BITS-1:0] first_age;
    logic [AGE_BITS-1:0] first_age_step;

    // A limit of 0 counts as 1, which sends in the first eligible cycle.
    // The limit loads with the queue enables, so a flit sees one setting.
    assign limit_before_load = (age_limit == '0) ? '0 : age_limit - 1'b1;
    assign limit_near_load   = (limit_before_load > AGE_BITS'(2)) ? limit_before_load - AGE_BITS'(2) : '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            limit        <= AGE_BITS'(1);
            limit_before <= '0;
            limit_near   <= '0;
        end else if (settings_load) begin
            limit        <= (age_limit == '0) ? AGE_BITS'(1) : age_limit;
            limit_before <= limit_before_load;
            limit_near   <= limit_near_load;
        end
    end

    assign first_age_step = (first_age == '1) ? first_age : first_age + 1'b1;
    assign second_aged    = first_age >= limit;

    // Ages count the cycles that a queue's head has been eligible before
    // this one; a take starts the count again for the new head. A slot read
    // into a queue with no eligible slot counts its read cycle too. The aged
    // flags are registers, so that the choice starts from a flop. They are
    // compared ahead for a restart and a step of the age, against the limits
    // held and loaded, and the take and the load select last.
    for (genvar queue = 0; queue < QUEUES; queue++) begin : g_age

        logic [AGE_BITS-1:0] age;
        logic [AGE_BITS-1:0] age_step;
        logic                restart_aged;
        logic                arrive_aged;
        logic                step_aged;
        logic                restart_near;
        logic                arrive_near;
        logic                step_near;

        assign age_step     = (age == '1) ? age : age + 1'b1;
        assign restart_aged = settings_load ? (limit_before_load == '0) : (limit_before == '0);
        assign arrive_aged  = settings_load ? (limit_before_load <= AGE_BITS'(1)) : (limit_before <= AGE_BITS'(1));
        assign step_aged    = settings_load ? (age_step >= limit_before_load) : (age_step >= limit_before);
        assign restart_near = settings_load ? (limit_near_load == '0) : (limit_near == '0);
        assign arrive_near  = settings_load ? (limit_near_load <= AGE_BITS'(1)) : (limit_near <= AGE_BITS'(1));
        assign step_near    = settings_load ? (age_step >= limit_near_load) : (age_step >= limit_near);

        always_ff @(posedge clk) begin
            if (rst) begin
                age                <= '0;
                aged[queue]        <= 1'b1;
                nearly_aged[queue] <= 1'b1;
            end else if (!nonempty[queue] && arriving[queue] && usable[queue]) begin
                age                <= AGE_BITS'(1);
                aged[queue]        <= arrive_aged;
                nearly_aged[queue] <= arrive_near;
            end else if (!take_exact[queue][0] || !nonempty[queue]) begin
                age                <= '0;
                aged[queue]        <= restart_aged;
                nearly_aged[queue] <= restart_near;
            end else begin
                age                <= age_step;
                aged[queue]        <= step_aged;
                nearly_aged[queue] <= step_near;
            end
        end

        // the flag is the age against the limit in use
        always_ff @(posedge clk) begin
            if (!rst) begin
                aged_flag : assert (aged[queue] == (age >= limit_before));
                near_flag : assert (nearly_aged[queue] == (age >= limit_near));
            end
        end

    end

    // cycles since the last first half, for the second half that follows it
    always_ff @(posedge clk) begin
        if (rst) begin
            first_age <= '0;
        end else if (send && !second_half) begin
            first_age <= AGE_BITS'(1);
        end else begin
            first_age <= first_age_step;
        end
    end

    // ------------------------------------------------------------------------
    // Issued half
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_last  <= 1'b0;
            issue_code  <= '0;
            take        <= '0;
        end else if (advance) begin
            issue_valid <= send;
            issue_last  <= second_half;
            issue_code  <= code_next;
            take        <= take_next;
        end
    end

    // header fields of a first half
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_seq         <= '0;
            issue_first_io    <= '0;
            issue_first_mem   <= '0;
            issue_first_cache <= '0;
        end else if (send && !second_half) begin
            issue_seq         <= next_seq;
            issue_first_io    <= sent[QUEUE_IO];
            issue_first_mem   <= sent[QUEUE_MEM];
            issue_first_cache <= sent[QUEUE_CACHE];
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            flits_sent <= '0;
        end else if (flit_start) begin
            flits_sent <= flits_sent + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    // a take never passes the credit limit nor the window's slots
    for (genvar queue = 0; queue < QUEUES; queue++) begin : g_rule

        logic [ELIGIBLE_MAX:0] eligible_count;

        assign eligible_count = {eligible[queue], 1'b1};

        always_ff @(posedge clk) begin
            if (!rst) begin
                credit_overrun : assert (take_exact[queue][0]
                                         || (return_ready
                                             && !credit_left[queue][CREDIT_BITS-1]
                                             && credit_left[queue] >= CREDIT_BITS'(take_next[queue])));
                slots_overrun  : assert (eligible_count[take_next[queue]]);
            end
        end

    end

endmodule
