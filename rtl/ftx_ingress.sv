// ============================================================================
// ftx_ingress.sv
// Fabric write port of one queue, lane rotation
// ============================================================================

module ftx_ingress #(
    parameter int LANES       = 4,
    parameter int COUNT_WIDTH = $clog2(LANES) + 1
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        flush,
    input  logic                        port_open,
    input  logic                        write_open,
    input  logic                        accept_enable,

    // fabric port
    input  logic                        fab_valid,
    output logic                        fab_ready,
    input  logic [COUNT_WIDTH-1:0]      fab_count,
    input  logic [LANES*128-1:0]        fab_data,

    // lane RAM write ports
    output logic                        write_gate_enable,
    output logic [LANES-1:0]            lane_wen,
    output logic [LANES-1:0][6:0]       lane_waddr,
    output logic [LANES-1:0][127:0]     lane_wdata,

    // lane pointers, Gray coded
    output logic [LANES-1:0][7:0]       lane_wptr_gray,
    input  logic [LANES-1:0][7:0]       lane_rptr_gray
);

    localparam int LANE_BITS = $clog2(LANES);

    // ------------------------------------------------------------------------
    // Accepted write
    // ------------------------------------------------------------------------

    logic                         ready;
    logic                         accept;
    logic [COUNT_WIDTH-1:0]       slot_count;
    logic [LANE_BITS-1:0]         first_lane;
    logic [LANES-1:0][127:0]      port_slots;
    logic [LANES-1:0][LANE_BITS-1:0] slot_index;
    logic [LANES-1:0]             lane_write;

    assign fab_ready  = ready & port_open;
    assign accept     = fab_valid & fab_ready;
    assign port_slots = fab_data;

    // count above the largest write stores the largest
    always_comb begin
        if (fab_count > COUNT_WIDTH'(LANES)) begin
            slot_count = COUNT_WIDTH'(LANES);
        end else begin
            slot_count = fab_count;
        end
    end

    // Slot j of the write goes to lane (first_lane + j) mod LANES, so lane l
    // takes slot (l - first_lane) mod LANES when that slot is in the write.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            slot_index[lane] = LANE_BITS'(lane) - first_lane;
            lane_write[lane] = accept & (COUNT_WIDTH'(slot_index[lane]) < slot_count);
        end
    end

    // ------------------------------------------------------------------------
    // Lane RAM writes, straight from the port
    // ------------------------------------------------------------------------

    logic [LANES-1:0][7:0] write_pointer;
    logic [LANES-1:0][7:0] write_pointer_next;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_wen[lane]           = lane_write[lane];
            lane_waddr[lane]         = write_pointer[lane][6:0];
            lane_wdata[lane]         = port_slots[slot_index[lane]];
            write_pointer_next[lane] = write_pointer[lane] + 8'(lane_write[lane]);
        end
    end

    // ------------------------------------------------------------------------
    // Write pointers and rotation
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            first_lane     <= '0;
            write_pointer  <= '0;
            lane_wptr_gray <= '0;
        end else begin
            if (accept) begin
                first_lane <= first_lane + slot_count[LANE_BITS-1:0];
            end
            write_pointer <= write_pointer_next;
            for (int lane = 0; lane < LANES; lane++) begin
                lane_wptr_gray[lane] <= write_pointer_next[lane] ^ (write_pointer_next[lane] >> 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read pointers from the link domain
    // ------------------------------------------------------------------------

    logic [LANES-1:0][7:0] read_pointer_gray;
    logic [LANES-1:0][7:0] read_pointer;

    ftx_sync #(
        .WIDTH (LANES*8)
    ) u_read_pointer_sync (
        .clk (clk),
        .d   (lane_rptr_gray),
        .q   (read_pointer_gray)
    );

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                read_pointer[lane][bit_index] = ^(read_pointer_gray[lane] >> bit_index);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // A stale read pointer only overstates the occupancy, so ready errs on
    // the safe side. A lane written at this edge needs room for two.
    logic [LANES-1:0][7:0] occupancy;
    logic [LANES-1:0]      lane_room;
    logic                  ready_next;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            occupancy[lane] = write_pointer[lane] - read_pointer[lane];
            if (lane_write[lane]) begin
                lane_room[lane] = occupancy[lane] < 8'd127;
            end else begin
                lane_room[lane] = occupancy[lane] < 8'd128;
            end
        end
        ready_next = (&lane_room) & accept_enable;
    end

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    // ------------------------------------------------------------------------
    // Write clock gate enable
    // ------------------------------------------------------------------------

    // Every lane write needs ready and an open port, so the lane RAMs' write
    // gates open on both registers. No port path and no asynchronous reset
    // term reaches the gates.
    assign write_gate_enable = ready & write_open;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_wen[lane]) begin
                write_gate_open : assert (write_gate_enable);
            end
        end
    end

endmodule
