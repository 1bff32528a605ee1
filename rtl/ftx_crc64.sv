// ============================================================================
// ftx_crc64.sv
// CRC-64 of a flit, carried across its halves
// ============================================================================

module ftx_crc64 (
    input  logic          clk,
    input  logic          rst,
    input  logic          advance,
    input  logic          half_valid,
    input  logic          half_last,
    input  logic [1023:0] half_data,
    output logic [63:0]   trailer_crc
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int          HALF_BITS    = 1024;
    localparam int          GROUPS       = 4;
    localparam int          GROUP_BITS   = HALF_BITS / GROUPS;
    localparam int          COVERED_BITS = 912;
    localparam int          FLIT_BITS    = 1936;
    localparam logic [63:0] POLYNOMIAL   = 64'hC96C5795D7870F42;

    // ------------------------------------------------------------------------
    // Register shifts, reflected
    // ------------------------------------------------------------------------

    // One zero bit into the CRC register
    function automatic logic [63:0] shift_forward(logic [63:0] state);
        logic [63:0] shifted;

        shifted = state >> 1;
        if (state[0]) begin
            shifted = shifted ^ POLYNOMIAL;
        end

        return shifted;
    endfunction

    // Inverse of shift_forward
    function automatic logic [63:0] shift_backward(logic [63:0] state);
        logic [63:0] unshifted;

        unshifted = state;
        if (state[63]) begin
            unshifted = unshifted ^ POLYNOMIAL;
        end

        return {unshifted[62:0], state[63]};
    endfunction

    // ------------------------------------------------------------------------
    // Matrices, one row per sum bit
    // ------------------------------------------------------------------------

    // The half sum gives each bit of a half its weight in the CRC of a second
    // half, whose bit 911 (flit byte 241, bit 7) is the last one covered. Bits
    // 912 to 1023 get the weights of bits beyond the end, by backward shifts, so
    // that one sum serves both halves. Those bits are the CRC and FEC bytes of a
    // second half and must arrive as zero.
    function automatic logic [HALF_BITS-1:0] half_mask(int row);
        logic [HALF_BITS-1:0] mask;
        logic [63:0]          column;

        column = 64'd1;
        for (int b = COVERED_BITS; b < HALF_BITS; b++) begin
            mask[b] = column[row];
            column  = shift_backward(column);
        end

        column = shift_forward(64'd1);
        for (int b = COVERED_BITS - 1; b >= 0; b--) begin
            mask[b] = column[row];
            column  = shift_forward(column);
        end

        return mask;
    endfunction

    // Moves the sum of a first half by the 1024 bits of the second half.
    // Register bit j is bit 0 after j backward shifts, so column j of the
    // move is bit 0 after 1024-j forward shifts.
    function automatic logic [63:0] move_mask(int row);
        logic [63:0] mask;
        logic [63:0] column;

        column = 64'd1;
        for (int n = 1; n <= HALF_BITS; n++) begin
            column = shift_forward(column);
            if (n > HALF_BITS - 64) begin
                mask[HALF_BITS-n] = column[row];
            end
        end

        return mask;
    endfunction

    // Initial value shifted through the flit, and the final inversion
    function automatic logic [63:0] crc_offset();
        logic [63:0] state;

        state = '1;
        for (int b = 0; b < FLIT_BITS; b++) begin
            state = shift_forward(state);
        end

        return ~state;
    endfunction

    localparam logic [63:0] CRC_OFFSET = crc_offset();

    // ------------------------------------------------------------------------
    // C1 stage
    // ------------------------------------------------------------------------

    logic                    capture;
    logic [GROUPS-1:0][63:0] half_sum;
    logic [GROUPS-1:0][63:0] c1_sum;
    logic [63:0]             c1_total;
    logic [63:0]             moved_sum;
    logic [63:0]             carry_sum;

    assign capture = advance & half_valid;

    // Each group of 256 bits is reduced on its own at C1, and the group sums
    // are added in O, to keep the C1 tree within the cycle.
    for (genvar i = 0; i < 64; i++) begin : g_half
        localparam logic [HALF_BITS-1:0] HALF_MASK = half_mask(i);

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            assign half_sum[g][i] = ^(half_data[GROUP_BITS*g+:GROUP_BITS] & HALF_MASK[GROUP_BITS*g+:GROUP_BITS]);
        end
    end

    // Both registers load on every captured half and need no reset. Halves
    // alternate, so when a second half is captured c1_sum still holds its
    // first half, which moves into carry_sum at that edge.
    always_ff @(posedge clk) begin
        if (capture) begin
            c1_sum    <= half_sum;
            carry_sum <= moved_sum;
        end
    end

    // The sums need bytes 114 to 127 of a second half to be zero
    always_ff @(posedge clk) begin
        if (!rst && capture && half_last) begin
            assert (half_data[HALF_BITS-1:COVERED_BITS] == '0);
        end
    end

    // ------------------------------------------------------------------------
    // Group sums, carry and trailer
    // ------------------------------------------------------------------------

    always_comb begin
        c1_total = '0;
        for (int g = 0; g < GROUPS; g++) begin
            c1_total = c1_total ^ c1_sum[g];
        end
    end

    for (genvar i = 0; i < 64; i++) begin : g_move
        localparam logic [63:0] MOVE_MASK = move_mask(i);

        assign moved_sum[i] = ^(c1_total & MOVE_MASK);
    end

    assign trailer_crc = carry_sum ^ c1_total ^ CRC_OFFSET;

endmodule
