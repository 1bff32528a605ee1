// ============================================================================
// ftx_queue_ram.sv
// Queue lane RAM, two-clock 128x64 register file
// ============================================================================

module ftx_queue_ram (
    // write port, fabric clock
    input  logic        wclk,
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,

    // read port, link clock
    input  logic        rclk,
    input  logic        ren,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata
);

    // Each clock reaches the macro through a gate opened by the same enable
    // that its enable pin takes, so the macro sees only the edges on which
    // it writes or reads, and holds its read data in between.
    logic wclk_gated;
    logic rclk_gated;

    ftx_ram_clock_gate u_wclk_gate (
        .clk       (wclk),
        .enable    (wen),
        .gated_clk (wclk_gated)
    );

    ftx_ram_clock_gate u_rclk_gate (
        .clk       (rclk),
        .enable    (ren),
        .gated_clk (rclk_gated)
    );

    // Every write stores a whole row, so the bit mask is tied high.
    fakeregfile_128x64 u_macro (
        .wclk      (wclk_gated),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk_gated),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
