// ============================================================================
// ftx_replay.sv
// Sequence numbers, acknowledge window and replay buffer
// ============================================================================

module ftx_replay (
    input  logic          clk,
    input  logic          rst,

    // arbiter
    input  logic          flit_start,
    output logic [9:0]    next_seq,
    output logic          start_allowed,

    // pipeline control
    input  logic          advance,
    input  logic          rate_hold,
    input  logic          return_freeze,

    // return capture
    input  logic [9:0]    acked_seq,
    input  logic          replay_level,
    input  logic          return_ready,

    // configuration
    input  logic [7:0]    replay_limit,

    // output stage
    input  logic          write_valid,
    input  logic [1023:0] write_data,
    output logic          replay_active,
    output logic          replay_half_valid,
    output logic          replay_half_last,
    output logic [1023:0] replay_data,
    output logic          new_idle,

    // status
    output logic [15:0]   replays,
    output logic [15:0]   unacked,
    output logic          replaying
);

    // ------------------------------------------------------------------------
    // Sequence numbers and unacknowledged count
    // ------------------------------------------------------------------------

    logic [9:0] unacked_window;
    logic [7:0] unacked_count;
    logic [7:0] limit;
    logic       room;

    always_ff @(posedge clk) begin
        if (rst) begin
            next_seq <= '0;
        end else if (flit_start) begin
            next_seq <= next_seq + 10'd1;
        end
    end

    // flit_start follows the edge that issued the first half, so the flit
    // that it marks counts before next_seq moves. The count never passes 128,
    // so eight bits hold it.
    assign unacked_window = next_seq + {9'd0, flit_start} - 10'd1 - acked_seq;
    assign unacked_count  = unacked_window[7:0];

    assign limit = (replay_limit == 8'd0 || replay_limit > 8'd128) ? 8'd128 : replay_limit;
    assign room  = unacked_count < limit;

    always_ff @(posedge clk) begin
        if (rst) begin
            unacked <= '0;
        end else begin
            unacked <= {8'd0, unacked_count};
        end
    end

    // ------------------------------------------------------------------------
    // Replay request
    // ------------------------------------------------------------------------

    logic replay_seen;
    logic replay_change;
    logic replay_pending;
    logic replay_go;
    logic timeout_fire;

    assign replay_change = replay_level != replay_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            replay_seen <= 1'b0;
        end else begin
            replay_seen <= replay_level;
        end
    end

    // A change seen in the cycle of a start raises a new request. One seen
    // while no flit is unacknowledged is dropped.
    always_ff @(posedge clk) begin
        if (rst) begin
            replay_pending <= 1'b0;
        end else if ((replay_change && unacked_count != 8'd0) || timeout_fire) begin
            replay_pending <= 1'b1;
        end else if (replay_go) begin
            replay_pending <= 1'b0;
        end
    end

    assign replaying = replay_pending || replay_active;

    // ------------------------------------------------------------------------
    // Replay timeout
    // ------------------------------------------------------------------------

    localparam logic [10:0] TIMEOUT_LAST = 11'd2047;

    logic [9:0]  acked_last;
    logic        ack_moved;
    logic        timeout_clear;
    logic        timeout_hold;
    logic [10:0] timeout_count;
    logic        timeout_at_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            acked_last <= 10'h3FF;
        end else begin
            acked_last <= acked_seq;
        end
    end

    assign ack_moved = acked_seq != acked_last;

    // With no flit unacknowledged the count stays at 0, and a replay restarts
    // it at its end. The registered count lags a start by one cycle.
    assign timeout_clear = ack_moved || replaying || (unacked[7:0] == 8'd0);
    assign timeout_hold  = rate_hold || return_freeze;

    always_ff @(posedge clk) begin
        if (rst || timeout_clear) begin
            timeout_count <= '0;
        end else if (!timeout_hold) begin
            timeout_count <= timeout_count + 11'd1;
        end
    end

    // Terminal flag, set while the count holds its last value
    always_ff @(posedge clk) begin
        if (rst || timeout_clear) begin
            timeout_at_last <= 1'b0;
        end else if (!timeout_hold) begin
            timeout_at_last <= timeout_count == TIMEOUT_LAST - 11'd1;
        end
    end

    assign timeout_fire = timeout_at_last && !timeout_clear && !timeout_hold;

    // ------------------------------------------------------------------------
    // Start permission
    // ------------------------------------------------------------------------

    // Registered from the count of this cycle. A started flit is always
    // followed by its second half, so the one-cycle lag never lets a second
    // flit start on a stale count.
    always_ff @(posedge clk) begin
        if (rst) begin
            start_allowed <= 1'b0;
        end else begin
            start_allowed <= room && return_ready && !replay_pending && !replay_active;
        end
    end

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic [7:0] write_row;

    // Row = (sequence mod 128) * 2 + half, so the row of each new half is the
    // count of new halves written since reset.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_row <= '0;
        end else if (write_valid) begin
            write_row <= write_row + 8'd1;
        end
    end

    assign new_idle = (write_row == {next_seq[6:0], 1'b0}) && !flit_start;

    // ------------------------------------------------------------------------
    // Replay sequence
    // ------------------------------------------------------------------------

    logic [7:0] read_row;
    logic [8:0] rows_left;
    logic       read_primed;
    logic       replay_stop;
    logic       replay_take;
    logic [7:0] read_address;

    // A replay starts once every numbered flit has been written, and restarts
    // at a flit boundary when a request arrives during a replay. One that
    // starts during a rate change waits at its first half.
    assign replay_go = replay_pending && !start_allowed && new_idle &&
                       (!replay_active || !read_row[0]);

    // A pending request or a rate change stops the replay before a first half.
    assign replay_stop       = rate_hold || replay_pending;
    assign replay_half_valid = replay_active && read_primed && (rows_left != 9'd0) &&
                               !(replay_stop && !read_row[0]);
    assign replay_half_last  = read_row[0];
    assign replay_take       = advance && replay_half_valid;

    // The RAM is read in every replay cycle, so rd_out always holds the row
    // presented in the cycle before, whether or not that half was taken.
    assign read_address = read_row + {7'd0, replay_take};

    always_ff @(posedge clk) begin
        if (rst) begin
            replay_active <= 1'b0;
        end else if (replay_go) begin
            replay_active <= 1'b1;
        end else if (replay_active) begin
            replay_active <= (rows_left - {8'd0, replay_take}) != 9'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_row    <= '0;
            rows_left   <= '0;
            read_primed <= 1'b0;
        end else if (replay_go) begin
            read_row    <= {acked_seq[6:0] + 7'd1, 1'b0};
            rows_left   <= {unacked_count, 1'b0};
            read_primed <= 1'b0;
        end else if (replay_active) begin
            read_row    <= read_address;
            rows_left   <= rows_left - {8'd0, replay_take};
            read_primed <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            replays <= '0;
        end else if (replay_go) begin
            replays <= replays + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Replay RAMs
    // ------------------------------------------------------------------------

    logic       ram_enable;
    logic [7:0] ram_address;

    assign ram_enable  = write_valid || replay_active;
    assign ram_address = write_valid ? write_row : read_address;

    ftx_replay_ram u_replay_ram_0 (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (write_valid),
        .addr_in (ram_address),
        .wd_in   (write_data[255:0]),
        .rd_out  (replay_data[255:0])
    );

    ftx_replay_ram u_replay_ram_1 (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (write_valid),
        .addr_in (ram_address),
        .wd_in   (write_data[511:256]),
        .rd_out  (replay_data[511:256])
    );

    ftx_replay_ram u_replay_ram_2 (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (write_valid),
        .addr_in (ram_address),
        .wd_in   (write_data[767:512]),
        .rd_out  (replay_data[767:512])
    );

    ftx_replay_ram u_replay_ram_3 (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (write_valid),
        .addr_in (ram_address),
        .wd_in   (write_data[1023:768]),
        .rd_out  (replay_data[1023:768])
    );

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(write_valid && replay_active));
            assert (unacked_window <= 10'd128);
            assert (!(flit_start && replay_active));
        end
    end

endmodule
