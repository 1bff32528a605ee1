// ============================================================================
// ftx_clock_gate.sv
// Latch-based clock gate, kit cell wrapper
// ============================================================================

module ftx_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // x2 low-threshold drive: a gate feeds a leaf subtree, and at x1 it alone
    // took 15 ps more of the link tree's insertion delay
    ICGx2_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
