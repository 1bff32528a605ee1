// ============================================================================
// ftx_ram_clock_gate.sv
// Latch-based clock gate at one SRAM macro clock pin, kit cell wrapper
// ============================================================================

module ftx_ram_clock_gate (
    input  logic clk,
    input  logic enable,
    output logic gated_clk
);

    // The gate drives one macro clock pin and takes the place of the leaf
    // buffer that drove it, so it is sized for the pin's load and the enable
    // budget at the gate: a super-low-threshold x5 costs the least delay and
    // setup of the kit's gates (Frejus-FTX RAM Clock Gates, section Place and
    // cell of the gates). Its test enable is tied low here, as the inferred
    // gates' are, and the scan stage connects it to scan_en, so that every
    // gate is open in the shift.
    ICGx5_ASAP7_75t_SL u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (gated_clk)
    );

endmodule
