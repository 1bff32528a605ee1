// ============================================================================
// ftx_fec.sv
// Three interleaved GF(2^8) check-byte pairs of a flit
// ============================================================================

module ftx_fec (
    input  logic          clk,
    input  logic          rst,
    input  logic          advance,
    input  logic          half_valid,
    input  logic          half_last,
    input  logic [1023:0] half_data,
    input  logic [63:0]   trailer_crc,
    output logic [47:0]   trailer_fec
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int         HALF_BYTES       = 128;
    localparam int         HALF_BITS        = 1024;
    localparam int         GROUPS           = 4;
    localparam int         GROUP_BITS       = HALF_BITS / GROUPS;
    localparam int         COVERED_BITS     = 912;
    localparam int         CRC_FIRST_BYTE   = 242;
    localparam int         FIELD_ORDER      = 255;
    localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11D;

    // ------------------------------------------------------------------------
    // Field arithmetic
    // ------------------------------------------------------------------------

    function automatic logic [7:0] times_alpha(logic [7:0] value);
        logic [7:0] product;

        product = {value[6:0], 1'b0};
        if (value[7]) begin
            product = product ^ FIELD_POLYNOMIAL[7:0];
        end

        return product;
    endfunction

    function automatic logic [7:0] alpha_power(int exponent);
        logic [7:0] power;

        power = 8'd1;
        for (int e = 0; e < exponent % FIELD_ORDER; e++) begin
            power = times_alpha(power);
        end

        return power;
    endfunction

    // ------------------------------------------------------------------------
    // Matrices, one row per check bit
    // ------------------------------------------------------------------------

    // Row of the check matrix over count bytes from flit position first. Check
    // bit 16c+t is bit t of P(c) and bit 16c+8+t is bit t of Q(c). Bit s of the
    // byte at position i adds 2^s to P(i mod 3) and alpha^(i div 3) times 2^s
    // to Q(i mod 3).
    function automatic logic [HALF_BITS-1:0] position_mask(int row, int first, int count);
        logic [HALF_BITS-1:0] mask;
        logic [7:0]           power;
        logic [7:0]           weight;

        mask  = '0;
        power = alpha_power(first / 3);
        for (int j = 0; j < count; j++) begin
            if (j > 0 && (first + j) % 3 == 0) begin
                power = times_alpha(power);
            end
            weight = power;
            for (int s = 0; s < 8; s++) begin
                if ((first + j) % 3 == row / 16) begin
                    mask[8*j+s] = (row % 16 < 8) ? (s == row % 16) : weight[row%8];
                end
                weight = times_alpha(weight);
            end
        end

        return mask;
    endfunction

    // The sum of a first half is taken as if its byte j were at position
    // 128+j, and the move puts it back at j. Its code changes from (j+2) mod 3
    // to j mod 3, and its Q(c) is divided by alpha^42 for c = 0 and by
    // alpha^43 for c = 1 and 2.
    function automatic logic [47:0] move_mask(int row);
        logic [47:0] mask;
        logic [7:0]  weight;
        int          code;
        int          source;

        code   = row / 16;
        source = 16 * ((code + 2) % 3);
        mask   = '0;
        if (row % 16 < 8) begin
            mask[source+row%16] = 1'b1;
        end else begin
            weight = alpha_power(FIELD_ORDER - (code == 0 ? 42 : 43));
            for (int s = 0; s < 8; s++) begin
                mask[source+8+s] = weight[row%8];
                weight           = times_alpha(weight);
            end
        end

        return mask;
    endfunction

    // ------------------------------------------------------------------------
    // C1 stage
    // ------------------------------------------------------------------------

    logic                    capture;
    logic [GROUPS-1:0][47:0] half_sum;
    logic [GROUPS-1:0][47:0] c1_sum;
    logic [47:0]             c1_total;
    logic [47:0]             moved_sum;
    logic [47:0]             carry_sum;
    logic [47:0]             crc_sum;

    assign capture = advance & half_valid;

    // The half sum takes every half as if it were a second half, at flit
    // positions 128 to 255. A second half's bytes 114 to 127 are zero, so the
    // positions beyond 249, which no code covers, add nothing there. Groups of
    // 256 bits are reduced on their own at C1 and added in O.
    for (genvar i = 0; i < 48; i++) begin : g_half
        localparam logic [HALF_BITS-1:0] HALF_MASK = position_mask(i, HALF_BYTES, HALF_BYTES);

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

    // The CRC bytes enter the codes here, from the trailer
    for (genvar i = 0; i < 48; i++) begin : g_move
        localparam logic [47:0]          MOVE_MASK = move_mask(i);
        localparam logic [HALF_BITS-1:0] CRC_MASK  = position_mask(i, CRC_FIRST_BYTE, 8);

        assign moved_sum[i] = ^(c1_total & MOVE_MASK);
        assign crc_sum[i]   = ^(trailer_crc & CRC_MASK[63:0]);
    end

    assign trailer_fec = carry_sum ^ c1_total ^ crc_sum;

endmodule
