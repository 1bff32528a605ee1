// ============================================================================
// ftx_pkg.sv
// Flit formats, sizes and shared link functions
// ============================================================================

package ftx_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int SLOT_BITS        = 128;
    localparam int HALF_BITS        = 1024;
    localparam int HALF_POSITIONS   = 8;
    localparam int HALF_SLOTS       = 7;

    localparam int QUEUES           = 3;
    localparam int QUEUE_IO         = 0;
    localparam int QUEUE_MEM        = 1;
    localparam int QUEUE_CACHE      = 2;

    localparam int LANES_IO         = 4;
    localparam int LANES_MEM        = 4;
    localparam int LANES_CACHE      = 2;
    localparam int LANES_MAX        = 4;
    localparam int LANE_ROWS        = 128;
    localparam int ROW_BITS         = 7;
    localparam int POINTER_BITS     = 8;

    localparam int CODES            = 16;
    localparam int CODE_BITS        = 4;
    localparam int TAKE_BITS        = 3;
    localparam int MASK_BITS        = 7;
    localparam int SEQ_BITS         = 10;
    localparam int SLOT_NUMBER_BITS = 16;
    localparam int CREDIT_BITS      = 12;
    localparam int AGE_BITS         = 4;
    localparam int STATUS_BITS      = 16;

    // Eligible counts are kept as thermometers up to the largest group
    localparam int ELIGIBLE_MAX     = 7;

    // Credit thermometer must reach ELIGIBLE_MAX plus the largest take
    localparam int CREDIT_SPAN      = 14;

    // ------------------------------------------------------------------------
    // Flit byte positions
    // ------------------------------------------------------------------------

    localparam int HEADER_CODE_LSB         = 0;
    localparam int HEADER_SEQ_LSB          = 4;
    localparam int HEADER_MASK_BYTE        = 2;
    localparam int HEADER_FIRST_IO_BYTE    = 3;
    localparam int HEADER_FIRST_MEM_BYTE   = 5;
    localparam int HEADER_FIRST_CACHE_BYTE = 7;

    // second-half bytes 112 and 113 are flit bytes 240 and 241
    localparam int TRAILER_FIRST_BYTE      = 112;
    localparam int TRAILER_CODE_BYTE       = 112;
    localparam int TRAILER_MASK_BYTE       = 113;

    // ------------------------------------------------------------------------
    // Format table
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [2:0] io;
        logic [2:0] mem;
        logic [2:0] cache;
    } format_t;

    function automatic format_t format_entry(input logic [CODE_BITS-1:0] code);
        format_t entry;
        case (code)
            //                   io    mem   cache
            4'd1:    entry = '{3'd7, 3'd0, 3'd0};
            4'd2:    entry = '{3'd0, 3'd7, 3'd0};
            4'd3:    entry = '{3'd0, 3'd0, 3'd7};
            4'd4:    entry = '{3'd4, 3'd3, 3'd0};
            4'd5:    entry = '{3'd3, 3'd4, 3'd0};
            4'd6:    entry = '{3'd4, 3'd0, 3'd3};
            4'd7:    entry = '{3'd3, 3'd0, 3'd4};
            4'd8:    entry = '{3'd0, 3'd4, 3'd3};
            4'd9:    entry = '{3'd0, 3'd3, 3'd4};
            4'd10:   entry = '{3'd3, 3'd2, 3'd2};
            4'd11:   entry = '{3'd2, 3'd3, 3'd2};
            4'd12:   entry = '{3'd2, 3'd2, 3'd3};
            4'd13:   entry = '{3'd3, 3'd3, 3'd1};
            4'd14:   entry = '{3'd3, 3'd1, 3'd3};
            4'd15:   entry = '{3'd1, 3'd3, 3'd3};
            default: entry = '{3'd0, 3'd0, 3'd0};
        endcase
        return entry;
    endfunction

    // positions of one queue in a half
    function automatic logic [2:0] format_count(input logic [CODE_BITS-1:0] code,
                                                input int                  queue);
        format_t    entry;
        logic [2:0] count;
        entry = format_entry(code);
        case (queue)
            QUEUE_IO:  count = entry.io;
            QUEUE_MEM: count = entry.mem;
            default:   count = entry.cache;
        endcase
        return count;
    endfunction

    // first position of one queue's group, counted from the first slot position
    function automatic logic [2:0] format_offset(input logic [CODE_BITS-1:0] code,
                                                 input int                  queue);
        format_t    entry;
        logic [2:0] offset;
        entry  = format_entry(code);
        offset = 3'd0;
        for (int earlier = 0; earlier < queue; earlier++) begin
            case (earlier)
                QUEUE_IO:  offset = offset + entry.io;
                QUEUE_MEM: offset = offset + entry.mem;
                default:   offset = offset + entry.cache;
            endcase
        end
        return offset;
    endfunction

    // valid mask of a half from its code and the slots taken of each queue
    function automatic logic [MASK_BITS-1:0] format_mask(input logic [CODE_BITS-1:0] code,
                                                         input logic [2:0]           take_io,
                                                         input logic [2:0]           take_mem,
                                                         input logic [2:0]           take_cache);
        logic [MASK_BITS-1:0] mask;
        logic [2:0]           offset_mem;
        logic [2:0]           offset_cache;
        offset_mem   = format_offset(code, QUEUE_MEM);
        offset_cache = format_offset(code, QUEUE_CACHE);
        for (int position = 0; position < MASK_BITS; position++) begin
            mask[position] = (position < int'(take_io))
                           || (position >= int'(offset_mem)
                               && position < int'(offset_mem) + int'(take_mem))
                           || (position >= int'(offset_cache)
                               && position < int'(offset_cache) + int'(take_cache));
        end
        return mask;
    endfunction

    // lanes of each queue
    function automatic int queue_lanes(input int queue);
        return (queue == QUEUE_CACHE) ? LANES_CACHE : LANES_MAX;
    endfunction

    // ------------------------------------------------------------------------
    // Window reads
    // ------------------------------------------------------------------------

    // Reads granted in one cycle, as a thermometer (bit j: at least j+1
    // reads). Bit p of unread says that the lane at place p of the read
    // order holds an unread slot; free is the thermometer of free window
    // positions, and release_count the positions that the packer frees at
    // this edge. The window and the arbiter both use this function on the
    // same inputs, so their counts agree by construction.
    function automatic logic [LANES_MAX-1:0] read_grant(input logic [LANES_MAX-1:0] unread,
                                                        input logic [LANES_MAX-1:0] free,
                                                        input logic [TAKE_BITS-1:0] release_count);
        logic [LANES_MAX-1:0] ready;
        logic [LANES_MAX-1:0] room;
        for (int reads = 1; reads <= LANES_MAX; reads++) begin
            ready[reads-1] = unread[reads-1] & ((reads == 1) || ready[(reads > 1) ? reads - 2 : 0]);
            room[reads-1]  = 1'b0;
            for (int released = 0; released <= 7; released++) begin
                if (int'(release_count) == released) begin
                    if (released >= reads) begin
                        room[reads-1] = 1'b1;
                    end else begin
                        room[reads-1] = free[reads-1-released];
                    end
                end
            end
        end
        return room & ready;
    endfunction

    // ------------------------------------------------------------------------
    // Gray code
    // ------------------------------------------------------------------------

    function automatic logic [POINTER_BITS-1:0] gray_from_binary(input logic [POINTER_BITS-1:0] value);
        return value ^ (value >> 1);
    endfunction

endpackage
