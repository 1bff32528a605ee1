// ============================================================================
// ftx_clock_rate_mux.sv
// Glitch-free two-leg link clock mux
// ============================================================================

module ftx_clock_rate_mux (
    input  logic clk_link_full,
    input  logic clk_link_half,
    input  logic clk_link,
    input  logic link_rst_n,
    input  logic scan_mode,
    input  logic rate_select_half,
    output logic rate_running_half,
    output logic clk_muxed
);

    logic full_reset_n;
    logic full_select_half;
    logic full_sees_half_on;
    logic full_enable;
    logic full_gate_enable;
    logic full_gated_clk;
    logic half_reset_n;
    logic half_select_half;
    logic half_sees_full_on;
    logic half_enable;
    logic half_gate_enable;
    logic half_gated_clk;
    logic half_running;

    // ------------------------------------------------------------------------
    // Full-rate leg
    // ------------------------------------------------------------------------

    ftx_reset_sync u_full_reset_sync (
        .clk       (clk_link_full),
        .rst_n_in  (link_rst_n),
        .rst_n_out (full_reset_n)
    );

    ftx_sync u_full_select_sync (
        .clk (clk_link_full),
        .d   (rate_select_half),
        .q   (full_select_half)
    );

    ftx_sync u_full_other_sync (
        .clk (clk_link_full),
        .d   (half_gate_enable),
        .q   (full_sees_half_on)
    );

    // The leg's own reset selects this leg, so the mux starts after power-up
    // before the link domain has seen a clock edge. The leg still waits until
    // the half leg is seen off.
    always_ff @(posedge clk_link_full) begin
        full_enable <= (!full_select_half || !full_reset_n) && !full_sees_half_on;
    end

    assign full_gate_enable = full_enable & ~scan_mode;

    ftx_clock_gate u_full_gate (
        .clk         (clk_link_full),
        .enable      (full_gate_enable),
        .test_enable (1'b0),
        .gated_clk   (full_gated_clk)
    );

    // ------------------------------------------------------------------------
    // Half-rate leg
    // ------------------------------------------------------------------------

    ftx_reset_sync u_half_reset_sync (
        .clk       (clk_link_half),
        .rst_n_in  (link_rst_n),
        .rst_n_out (half_reset_n)
    );

    ftx_sync u_half_select_sync (
        .clk (clk_link_half),
        .d   (rate_select_half),
        .q   (half_select_half)
    );

    ftx_sync u_half_other_sync (
        .clk (clk_link_half),
        .d   (full_gate_enable),
        .q   (half_sees_full_on)
    );

    // A link reset clears this leg at once. The clock gate's latch is closed
    // while the clock is high, so the clear never shortens a pulse.
    always_ff @(posedge clk_link_half or negedge half_reset_n) begin
        if (!half_reset_n) begin
            half_enable <= 1'b0;
        end else begin
            half_enable <= half_select_half && !half_sees_full_on;
        end
    end

    assign half_gate_enable = half_enable & ~scan_mode;

    ftx_clock_gate u_half_gate (
        .clk         (clk_link_half),
        .enable      (half_gate_enable),
        .test_enable (1'b0),
        .gated_clk   (half_gated_clk)
    );

    // Copy on the falling edge, so that it is stable at every rising edge that
    // the half leg passes and has settled before the first full-rate edge. A
    // link reset clears it with the leg, or a reset just after a switch to
    // half rate would leave the full-rate tree reported as half.
    always_ff @(negedge clk_link_half or negedge half_reset_n) begin
        if (!half_reset_n) begin
            half_running <= 1'b0;
        end else begin
            half_running <= half_gate_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Output gate and running rate
    // ------------------------------------------------------------------------

    OR2x2_ASAP7_75t_L u_output_gate (
        .A (full_gated_clk),
        .B (half_gated_clk),
        .Y (clk_muxed)
    );

    always_ff @(posedge clk_link) begin
        rate_running_half <= half_running;
    end

endmodule
