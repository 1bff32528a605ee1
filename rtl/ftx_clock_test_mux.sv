// ============================================================================
// ftx_clock_test_mux.sv
// Scan clock select at a clock root
// ============================================================================

module ftx_clock_test_mux (
    input  logic clk_functional,
    input  logic clk_scan,
    input  logic scan_mode,
    output logic clk_out
);

    logic functional_select;

    // Kit cells with fixed instance names, so that the constraints can name
    // u_mux/Y and its arcs. scan_mode is static, so a plain AND-OR serves and
    // needs no glitch protection. Low-threshold cells, since the link root's
    // insertion delay counts every stage.
    INVx2_ASAP7_75t_L u_select_inverter (
        .A (scan_mode),
        .Y (functional_select)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clk_functional),
        .A2 (functional_select),
        .B1 (clk_scan),
        .B2 (scan_mode),
        .Y  (clk_out)
    );

endmodule
