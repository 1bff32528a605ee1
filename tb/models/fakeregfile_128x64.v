// ============================================================================
// fakeregfile_128x64.v
// Simulation model of the 128x64 two-clock register file
// ============================================================================

module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:127];

    // write port, bit mask active high
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read data follows the rising edge of rclk that captures the address and
    // holds while ren_in is 0. Both ports update through nonblocking
    // assignments, so a read at an edge that coincides with a write of the
    // same row returns the old row.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
