// ============================================================================
// ftx_ram_clock_gate.sv
// Clock gate at one SRAM macro clock pin
// ============================================================================

module ftx_ram_clock_gate (
    input  logic clk,
    input  logic enable,
    output logic gated_clk
);

    // The gate takes the place of the pin's leaf buffer, so a super-low-
    // threshold x5 keeps the pin's delay. SE is left low for the scan stage,
    // which connects it to scan_en as for every other gate.
    ICGx5_ASAP7_75t_SL u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (gated_clk)
    );

endmodule
