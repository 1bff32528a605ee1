// ============================================================================
// ftx_packer.sv
// Slot selection and half assembly
// ============================================================================

module ftx_packer
    import ftx_pkg::*;
#(
    parameter int DEPTH = 8
) (
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 advance,

    // issued half
    input  logic                                 issue_valid,
    input  logic                                 issue_last,
    input  logic [CODE_BITS-1:0]                 issue_code,
    input  logic [TAKE_BITS-1:0]                 take_io,
    input  logic [TAKE_BITS-1:0]                 take_mem,
    input  logic [TAKE_BITS-1:0]                 take_cache,
    input  logic [SEQ_BITS-1:0]                  issue_seq,
    input  logic [SLOT_NUMBER_BITS-1:0]          issue_first_io,
    input  logic [SLOT_NUMBER_BITS-1:0]          issue_first_mem,
    input  logic [SLOT_NUMBER_BITS-1:0]          issue_first_cache,

    // windows
    input  logic [DEPTH-1:0]                     window_head_io,
    input  logic [DEPTH-1:0][SLOT_BITS-1:0]      window_slots_io,
    input  logic [DEPTH-1:0]                     window_head_mem,
    input  logic [DEPTH-1:0][SLOT_BITS-1:0]      window_slots_mem,
    input  logic [DEPTH-1:0]                     window_head_cache,
    input  logic [DEPTH-1:0][SLOT_BITS-1:0]      window_slots_cache,

    // half register
    output logic                                 half_valid,
    output logic                                 half_last,
    output logic [HALF_BITS-1:0]                 half_data
);

    // ------------------------------------------------------------------------
    // Parameters and helpers
    // ------------------------------------------------------------------------

    // slots of one queue that a half can hold
    localparam int RANKS = (DEPTH < HALF_SLOTS) ? DEPTH : HALF_SLOTS;

    // Half position h carries rank r of a queue when the queue's group
    // starts at h - r. A term is built only where some code puts rank r of
    // the queue at position h, in either half.
    function automatic bit term_possible(input int queue,
                                         input int position,
                                         input int rank);
        bit possible;
        possible = 1'b0;
        for (int code = 1; code < CODES; code++) begin
            for (int first = 0; first <= 1; first++) begin
                if (int'(format_offset(CODE_BITS'(code), queue)) + first + rank == position
                    && rank < int'(format_count(CODE_BITS'(code), queue))) begin
                    possible = 1'b1;
                end
            end
        end
        return possible;
    endfunction

    // ------------------------------------------------------------------------
    // Per-queue selection, placed at each window
    // ------------------------------------------------------------------------

    logic [QUEUES-1:0][DEPTH-1:0]                head;
    logic [QUEUES-1:0][DEPTH-1:0][SLOT_BITS-1:0] slots;
    logic [QUEUES-1:0][RANKS-1:0][SLOT_BITS-1:0] ranked;

    assign head[QUEUE_IO]     = window_head_io;
    assign head[QUEUE_MEM]    = window_head_mem;
    assign head[QUEUE_CACHE]  = window_head_cache;
    assign slots[QUEUE_IO]    = window_slots_io;
    assign slots[QUEUE_MEM]   = window_slots_mem;
    assign slots[QUEUE_CACHE] = window_slots_cache;

    // rank r of a queue is the slot r positions after its head
    for (genvar queue = 0; queue < QUEUES; queue++) begin : g_select
        for (genvar rank = 0; rank < RANKS; rank++) begin : g_rank
            always_comb begin
                ranked[queue][rank] = '0;
                for (int position = 0; position < DEPTH; position++) begin
                    ranked[queue][rank] = ranked[queue][rank]
                                        | (slots[queue][position]
                                           & {SLOT_BITS{head[queue][(position - rank + DEPTH) % DEPTH]}});
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group placement
    // ------------------------------------------------------------------------

    logic [QUEUES-1:0][TAKE_BITS-1:0]      take;
    logic [QUEUES-1:0][HALF_POSITIONS-1:0] group_start;
    logic [QUEUES-1:0][RANKS-1:0]          rank_taken;

    assign take[QUEUE_IO]    = take_io;
    assign take[QUEUE_MEM]   = take_mem;
    assign take[QUEUE_CACHE] = take_cache;

    // slot positions start after the header in a first half
    always_comb begin
        for (int queue = 0; queue < QUEUES; queue++) begin
            logic [3:0] start;
            start = 4'(format_offset(issue_code, queue)) + 4'(!issue_last);
            for (int position = 0; position < HALF_POSITIONS; position++) begin
                group_start[queue][position] = int'(start) == position;
            end
            for (int rank = 0; rank < RANKS; rank++) begin
                rank_taken[queue][rank] = rank < int'(take[queue]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    logic [HALF_POSITIONS-1:0][SLOT_BITS-1:0] merged;

    for (genvar position = 0; position < HALF_POSITIONS; position++) begin : g_position

        logic [SLOT_BITS-1:0] terms [QUEUES][RANKS];

        for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
            for (genvar rank = 0; rank < RANKS; rank++) begin : g_rank
                if (rank <= position && term_possible(queue, position, rank)) begin : g_term
                    assign terms[queue][rank] = ranked[queue][rank]
                                              & {SLOT_BITS{group_start[queue][position - rank]
                                                           & rank_taken[queue][rank]}};
                end else begin : g_none
                    assign terms[queue][rank] = '0;
                end
            end
        end

        always_comb begin
            merged[position] = '0;
            for (int queue = 0; queue < QUEUES; queue++) begin
                for (int rank = 0; rank < RANKS; rank++) begin
                    merged[position] = merged[position] | terms[queue][rank];
                end
            end
        end

    end

    // ------------------------------------------------------------------------
    // Header and second-half format
    // ------------------------------------------------------------------------

    logic [MASK_BITS-1:0]       mask;
    logic [SLOT_BITS-1:0]       header;
    logic [SLOT_BITS-1:0]       trailer;
    logic [HALF_BITS-1:0]       half_next;

    assign mask = format_mask(issue_code, take_io, take_mem, take_cache);

    always_comb begin
        header = '0;
        header[HEADER_CODE_LSB +: CODE_BITS]                   = issue_code;
        header[HEADER_SEQ_LSB +: SEQ_BITS]                     = issue_seq;
        header[8*HEADER_MASK_BYTE +: MASK_BITS]                = mask;
        header[8*HEADER_FIRST_IO_BYTE +: SLOT_NUMBER_BITS]     = issue_first_io;
        header[8*HEADER_FIRST_MEM_BYTE +: SLOT_NUMBER_BITS]    = issue_first_mem;
        header[8*HEADER_FIRST_CACHE_BYTE +: SLOT_NUMBER_BITS]  = issue_first_cache;

        trailer = '0;
        trailer[8*(TRAILER_CODE_BYTE - TRAILER_FIRST_BYTE) +: CODE_BITS] = issue_code;
        trailer[8*(TRAILER_MASK_BYTE - TRAILER_FIRST_BYTE) +: MASK_BITS] = mask;
    end

    // CRC and FEC bytes stay zero for the check units
    always_comb begin
        half_next = merged;
        if (issue_last) begin
            half_next[(HALF_POSITIONS-1)*SLOT_BITS +: SLOT_BITS] = trailer;
        end else begin
            half_next[0 +: SLOT_BITS] = header;
        end
    end

    // ------------------------------------------------------------------------
    // Half register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            half_valid <= 1'b0;
            half_last  <= 1'b0;
        end else if (advance) begin
            half_valid <= issue_valid;
            half_last  <= issue_last;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && issue_valid) begin
            half_data <= half_next;
        end
    end

endmodule
