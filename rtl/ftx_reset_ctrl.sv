// ============================================================================
// ftx_reset_ctrl.sv
// Domain resets, port gating and queue flush
// ============================================================================

module ftx_reset_ctrl (
    input  logic clk_link,
    input  logic clk_fab,
    input  logic clk_cfg,
    input  logic link_rst_n,
    input  logic fab_rst_n,
    input  logic ring_rst_n,
    output logic link_reset,
    output logic fab_reset,
    output logic ring_reset,
    output logic queue_flush_link,
    output logic queue_flush_fab,
    output logic fab_port_open,
    output logic fab_write_open,
    output logic phy_port_open,
    output logic ring_port_open
);

    logic link_running;
    logic fab_running;
    logic ring_running;
    logic link_running_fab;
    logic flush_ack_fab;
    logic flush_request_link;
    logic closing;
    logic flush_owed;
    logic flush_request;
    logic port_open;
    logic flush_held;
    logic flush_settled;
    logic flush_ack;

    // ------------------------------------------------------------------------
    // Domain reset synchronizers
    // ------------------------------------------------------------------------

    ftx_reset_sync u_link_reset_sync (
        .clk       (clk_link),
        .rst_n_in  (link_rst_n),
        .rst_n_out (link_running)
    );

    ftx_reset_sync u_fab_reset_sync (
        .clk       (clk_fab),
        .rst_n_in  (fab_rst_n),
        .rst_n_out (fab_running)
    );

    ftx_reset_sync u_ring_reset_sync (
        .clk       (clk_cfg),
        .rst_n_in  (ring_rst_n),
        .rst_n_out (ring_running)
    );

    assign link_reset = ~link_running;
    assign fab_reset  = ~fab_running;
    assign ring_reset = ~ring_running;

    // ------------------------------------------------------------------------
    // Ports that only their own domain stands behind
    // ------------------------------------------------------------------------

    assign phy_port_open  = link_running;
    assign ring_port_open = ring_running;

    // ------------------------------------------------------------------------
    // Fabric port and queue flush request, fabric clock
    // ------------------------------------------------------------------------

    // The link reset reaches the fabric port only through this synchronizer,
    // so fab ready changes on the fabric clock alone.
    ftx_sync u_link_state_sync (
        .clk (clk_fab),
        .d   (link_running),
        .q   (link_running_fab)
    );

    ftx_sync u_flush_ack_sync (
        .clk (clk_fab),
        .d   (flush_ack),
        .q   (flush_ack_fab)
    );

    assign closing = fab_reset | ~link_running_fab;

    // Four-phase handshake with the link side. A flush owed by a reset is
    // requested only once the previous acknowledge has fallen, so that every
    // request gets an acknowledge of its own.
    always_ff @(posedge clk_fab) begin
        flush_owed <= closing | (flush_owed & !(flush_request && flush_ack_fab));

        if (flush_request) begin
            flush_request <= !(flush_ack_fab && !closing);
        end else begin
            flush_request <= (flush_owed || closing) && !flush_ack_fab;
        end

        port_open <= !closing && !flush_owed && !flush_request && !flush_ack_fab;
    end

    assign fab_port_open = fab_running & port_open;

    // The queue RAM write gates take the port state from the register alone:
    // fab_running falls at once with fab_rst_n, and a fall inside a gate's
    // enable window could give the macro a short clock pulse.
    assign fab_write_open = port_open;

    // The queues empty only while the link side acknowledges that its
    // windows hold, because the write pointers jump to zero through the
    // pointer synchronizers and a window reading then would take stale or
    // unwritten rows.
    assign queue_flush_fab = flush_request & flush_ack_fab;

    // ------------------------------------------------------------------------
    // Queue flush and acknowledge, link clock
    // ------------------------------------------------------------------------

    ftx_sync u_flush_request_sync (
        .clk (clk_link),
        .d   (flush_request),
        .q   (flush_request_link)
    );

    // The acknowledge rises one edge after the windows have cleared their read
    // pointers, so that the fabric side sees them at zero before it.
    always_ff @(posedge clk_link) begin
        flush_held    <= link_reset | flush_request_link;
        flush_settled <= flush_held & flush_request_link;
        flush_ack     <= ~link_reset & flush_request_link & flush_settled;
    end

    assign queue_flush_link = flush_held;

endmodule
