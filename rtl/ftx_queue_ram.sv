// ============================================================================
// ftx_queue_ram.sv
// Queue lane RAM, two-clock 128x64 register file
// ============================================================================

module ftx_queue_ram (
    // write port, fabric clock
    input  logic        wclk,
    input  logic        wen,
    input  logic        wclk_enable,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,

    // read port, link clock
    input  logic        rclk,
    input  logic        ren,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata
);

    // The read clock's gate opens on the read enable itself, so the macro
    // holds its read data between reads. The write clock's gate opens on a
    // registered condition that every write implies.
    logic wclk_gated;
    logic rclk_gated;

    ftx_ram_clock_gate u_wclk_gate (
        .clk       (wclk),
        .enable    (wclk_enable),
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
