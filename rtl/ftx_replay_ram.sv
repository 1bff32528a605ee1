// ============================================================================
// ftx_replay_ram.sv
// Replay buffer RAM, single-port 256x256 macro
// ============================================================================

module ftx_replay_ram (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    // The clock reaches the macro through a gate opened by the same enable
    // that its chip enable takes, so the macro sees only the edges on which
    // it writes or reads, and holds its read data in between.
    logic clk_gated;

    ftx_ram_clock_gate u_clk_gate (
        .clk       (clk),
        .enable    (ce_in),
        .gated_clk (clk_gated)
    );

    fakeram7_256x256 u_macro (
        .clk     (clk_gated),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
