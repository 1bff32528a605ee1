// ============================================================================
// fakeram7_256x256.v
// Simulation model of the 256x256 single-port RAM
// ============================================================================

module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:255];

    // A write stores the row as given and leaves rd_out unchanged. A read
    // gives the row after the rising edge that captures the address, and
    // rd_out holds while ce_in is 0.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
