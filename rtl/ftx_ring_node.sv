// ============================================================================
// ftx_ring_node.sv
// Configuration ring node at address 01
// ============================================================================

module ftx_ring_node #(
    parameter logic [5:0] NODE_ADDRESS = 6'h01
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        port_open,

    // ring, west in and east out
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    // register access
    output logic        register_write,
    output logic [7:0]  register_address,
    output logic [15:0] register_write_data,
    input  logic [15:0] register_read_data
);

    // ------------------------------------------------------------------------
    // Command word
    // ------------------------------------------------------------------------

    localparam logic [1:0] OPERATION_WRITE    = 2'd1;
    localparam logic [1:0] OPERATION_READ     = 2'd2;
    localparam logic [1:0] OPERATION_RESPONSE = 2'd3;

    logic        expect_data;
    logic        command_in_reset;
    logic [15:0] command;
    logic        command_word;
    logic        data_word;
    logic        input_for_node;
    logic        input_read;
    logic        command_for_node;
    logic        command_write;
    logic        command_read;

    // A valid word after an idle cycle is a command; the word after it is
    // its data word. The data word of a packet whose command word came in
    // reset is passed on as that command word was, with the valid bit at 0.
    assign command_word   = ring_in_valid & ~expect_data;
    assign data_word      = ring_in_valid &  expect_data & ~command_in_reset;

    assign input_for_node = ring_in_data[13:8] == NODE_ADDRESS;
    assign input_read     = ring_in_data[15:14] == OPERATION_READ;

    assign command_for_node = command[13:8] == NODE_ADDRESS;
    assign command_write    = command_for_node & (command[15:14] == OPERATION_WRITE);
    assign command_read     = command_for_node & (command[15:14] == OPERATION_READ);

    // The packet framing runs in reset too, so that the node knows a data
    // word when it takes part again. An idle cycle sets it to a command.
    always_ff @(posedge clk) begin
        expect_data      <= command_word;
        command_in_reset <= rst;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            command <= '0;
        end else if (command_word) begin
            command <= ring_in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    assign register_address    = command[7:0];
    assign register_write      = data_word & command_write;
    assign register_write_data = ring_in_data;

    // ------------------------------------------------------------------------
    // Pass-through, one cycle
    // ------------------------------------------------------------------------

    logic        out_valid;
    logic [15:0] out_data;
    logic [15:0] out_data_next;

    always_comb begin
        out_data_next = ring_in_data;
        if (command_word && input_for_node && input_read) begin
            out_data_next[15:14] = OPERATION_RESPONSE;
        end
        if (data_word && command_read) begin
            out_data_next = register_read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= ring_in_valid & ~(expect_data & command_in_reset);
        end
    end

    // Words pass in every cycle, also in reset, where the valid bit stays 0
    // and no word is answered.
    always_ff @(posedge clk) begin
        if (rst) begin
            out_data <= ring_in_data;
        end else begin
            out_data <= out_data_next;
        end
    end

    assign ring_out_valid = out_valid & port_open;
    assign ring_out_data  = out_data;

endmodule
