// ============================================================================
// ftx_config.sv
// Configuration and status registers, domain transfers
// ============================================================================

module ftx_config (
    // ring domain
    input  logic        clk_ring,
    input  logic        ring_reset,
    input  logic        ring_port_open,
    input  logic        register_write,
    input  logic [7:0]  register_address,
    input  logic [15:0] register_write_data,
    output logic [15:0] register_read_data,

    // link domain
    input  logic        clk_link,
    input  logic        link_reset,
    input  logic        flit_boundary,
    output logic [2:0]  queue_enable,
    output logic [3:0]  age_limit,
    output logic [7:0]  replay_limit,
    input  logic [15:0] flits_sent,
    input  logic [15:0] replays,
    input  logic [15:0] slots_io,
    input  logic [15:0] slots_mem,
    input  logic [15:0] slots_cache,
    input  logic [15:0] unacked,
    input  logic        rate_active,
    input  logic        ack_range,
    input  logic        return_ready,
    input  logic        replaying,

    // fabric domain
    input  logic        clk_fab,
    input  logic        fab_reset,
    output logic [2:0]  accept_enable
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [7:0]  ADDRESS_ID          = 8'h00;
    localparam logic [7:0]  ADDRESS_CONFIG      = 8'h01;
    localparam logic [7:0]  ADDRESS_FAB_CONFIG  = 8'h02;
    localparam logic [7:0]  ADDRESS_SCRATCH     = 8'h03;
    localparam logic [7:0]  ADDRESS_FLITS       = 8'h10;
    localparam logic [7:0]  ADDRESS_REPLAYS     = 8'h11;
    localparam logic [7:0]  ADDRESS_SLOTS_IO    = 8'h12;
    localparam logic [7:0]  ADDRESS_SLOTS_MEM   = 8'h13;
    localparam logic [7:0]  ADDRESS_SLOTS_CACHE = 8'h14;
    localparam logic [7:0]  ADDRESS_STATUS      = 8'h15;
    localparam logic [7:0]  ADDRESS_UNACKED     = 8'h16;

    localparam logic [15:0] BLOCK_ID            = 16'hF7C1;
    localparam logic [15:0] CONFIG_RESET        = 16'h8047;
    localparam logic [2:0]  FAB_CONFIG_RESET    = 3'b111;

    // ------------------------------------------------------------------------
    // Ring-side registers
    // ------------------------------------------------------------------------

    // CONFIG is held without its unused bit 3
    logic [14:0] config_register;
    logic [2:0]  fab_config_register;
    logic [15:0] scratch_register;
    logic        config_written;
    logic        fab_config_written;

    // The written flags keep a ring reset from sending the reset values to
    // the copies in use.
    always_ff @(posedge clk_ring) begin
        if (ring_reset) begin
            config_register     <= {CONFIG_RESET[15:4], CONFIG_RESET[2:0]};
            fab_config_register <= FAB_CONFIG_RESET;
            scratch_register    <= '0;
            config_written      <= 1'b0;
            fab_config_written  <= 1'b0;
        end else if (register_write) begin
            case (register_address)
                ADDRESS_CONFIG: begin
                    config_register <= {register_write_data[15:4], register_write_data[2:0]};
                    config_written  <= 1'b1;
                end
                ADDRESS_FAB_CONFIG: begin
                    fab_config_register <= register_write_data[2:0];
                    fab_config_written  <= 1'b1;
                end
                ADDRESS_SCRATCH: begin
                    scratch_register <= register_write_data;
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Ring to link handshake
    // ------------------------------------------------------------------------

    // ring_reset rises at any time against clk_ring, so the round registers
    // take the ring reset only through this synchronizer, which asserts and
    // releases it on clk_ring edges.
    logic ring_open_clocked;
    logic round_reset;

    ftx_sync #(
        .WIDTH (1)
    ) u_ring_open_clocked_sync (
        .clk (clk_ring),
        .d   (ring_port_open),
        .q   (ring_open_clocked)
    );

    assign round_reset = ~ring_open_clocked;

    // The ring side starts a new round as soon as the last one is
    // acknowledged. Each round carries CONFIG to the link domain and brings
    // one status snapshot back, so a snapshot is a few ring cycles old.
    logic        link_request;
    logic        link_waiting;
    logic [14:0] link_transfer_config;
    logic        link_transfer_valid;
    logic        link_acknowledge;
    logic        link_acknowledge_sync;
    logic        link_round_done;

    ftx_sync #(
        .WIDTH (1)
    ) u_link_acknowledge_sync (
        .clk (clk_ring),
        .d   (link_acknowledge),
        .q   (link_acknowledge_sync)
    );

    assign link_round_done = link_acknowledge_sync == link_request;

    // The reset moves only the request, so the word stays as the last round
    // left it until the next round starts. The written flag goes out with
    // ring_port_open, which has settled low by the edge after ring_reset
    // rises, so a register caught part cleared at that edge goes unwritten.
    always_ff @(posedge clk_ring) begin
        if (round_reset) begin
            link_request         <= 1'b0;
            link_waiting         <= 1'b0;
        end else if (link_round_done) begin
            link_request         <= ~link_request;
            link_waiting         <= 1'b1;
            link_transfer_config <= config_register;
            link_transfer_valid  <= config_written & ring_port_open;
        end
    end

    // ------------------------------------------------------------------------
    // Link side of the handshake
    // ------------------------------------------------------------------------

    logic        link_request_sync;
    logic        link_take;
    logic        link_written;
    logic [14:0] config_pending;
    logic        config_pending_new;
    logic [99:0] link_snapshot;

    ftx_sync #(
        .WIDTH (1)
    ) u_link_request_sync (
        .clk (clk_link),
        .d   (link_request),
        .q   (link_request_sync)
    );

    // The acknowledge follows the request and is not reset, so a link reset
    // can neither drop a round nor change the snapshot under a ring capture.
    always_ff @(posedge clk_link) begin
        link_acknowledge <= link_request_sync;
    end

    assign link_take = link_request_sync ^ link_acknowledge;

    // Ring reset state, for the copy's reset
    logic ring_open_link;
    logic link_copy_reset;

    ftx_sync #(
        .WIDTH (1)
    ) u_ring_open_link_sync (
        .clk (clk_link),
        .d   (ring_port_open),
        .q   (ring_open_link)
    );

    // Only a round that carries a written value replaces the pending value,
    // since one still waiting for a flit boundary must not be lost.
    assign link_written = link_take & link_transfer_valid;

    always_ff @(posedge clk_link) begin
        if (link_written) begin
            config_pending <= link_transfer_config;
        end
    end

    always_ff @(posedge clk_link) begin
        if (link_take) begin
            link_snapshot <= {flits_sent,
                              replays,
                              slots_io,
                              slots_mem,
                              slots_cache,
                              unacked,
                              replaying,
                              return_ready,
                              ack_range,
                              rate_active};
        end
    end

    // ------------------------------------------------------------------------
    // Link copy, taken at a flit boundary
    // ------------------------------------------------------------------------

    logic [3:0] pending_age_limit;
    logic [7:0] pending_replay_limit;

    // age limit 0 taken as 1, replay limit 0 or above 128 taken as 128
    always_comb begin
        pending_age_limit = config_pending[6:3];
        if (pending_age_limit == 4'd0) begin
            pending_age_limit = 4'd1;
        end
        pending_replay_limit = config_pending[14:7];
        if (pending_replay_limit == 8'd0 || pending_replay_limit > 8'd128) begin
            pending_replay_limit = 8'd128;
        end
    end

    // The copy returns to its reset value only while the link and ring
    // domains are both in reset, since a link reset or a ring reset alone
    // keeps it. Rounds carry a written value only, and each round repeats
    // it, so a write taken during a link reset loads at once.
    assign link_copy_reset = link_reset && !ring_open_link;

    always_ff @(posedge clk_link) begin
        if (link_copy_reset) begin
            config_pending_new <= 1'b0;
        end else if (link_written) begin
            config_pending_new <= 1'b1;
        end else if (flit_boundary) begin
            config_pending_new <= 1'b0;
        end
    end

    always_ff @(posedge clk_link) begin
        if (link_copy_reset) begin
            queue_enable <= CONFIG_RESET[2:0];
            age_limit    <= CONFIG_RESET[7:4];
            replay_limit <= CONFIG_RESET[15:8];
        end else if (flit_boundary && config_pending_new) begin
            queue_enable <= config_pending[2:0];
            age_limit    <= pending_age_limit;
            replay_limit <= pending_replay_limit;
        end
    end

    // ------------------------------------------------------------------------
    // Status snapshot, ring side
    // ------------------------------------------------------------------------

    logic [99:0] ring_snapshot;

    always_ff @(posedge clk_ring) begin
        if (ring_reset) begin
            ring_snapshot <= '0;
        end else if (link_round_done && link_waiting) begin
            ring_snapshot <= link_snapshot;
        end
    end

    // ------------------------------------------------------------------------
    // Ring to fabric handshake
    // ------------------------------------------------------------------------

    // Rounds repeat as on the link side
    logic       fab_request;
    logic [2:0] fab_transfer_config;
    logic       fab_transfer_valid;
    logic       fab_acknowledge;
    logic       fab_acknowledge_sync;
    logic       fab_request_sync;
    logic       fab_take;

    ftx_sync #(
        .WIDTH (1)
    ) u_fab_acknowledge_sync (
        .clk (clk_ring),
        .d   (fab_acknowledge),
        .q   (fab_acknowledge_sync)
    );

    always_ff @(posedge clk_ring) begin
        if (round_reset) begin
            fab_request         <= 1'b0;
        end else if (fab_acknowledge_sync == fab_request) begin
            fab_request         <= ~fab_request;
            fab_transfer_config <= fab_config_register;
            fab_transfer_valid  <= fab_config_written & ring_port_open;
        end
    end

    ftx_sync #(
        .WIDTH (1)
    ) u_fab_request_sync (
        .clk (clk_fab),
        .d   (fab_request),
        .q   (fab_request_sync)
    );

    always_ff @(posedge clk_fab) begin
        fab_acknowledge <= fab_request_sync;
    end

    assign fab_take = fab_request_sync ^ fab_acknowledge;

    logic ring_open_fab;
    logic fab_copy_reset;

    ftx_sync #(
        .WIDTH (1)
    ) u_ring_open_fab_sync (
        .clk (clk_fab),
        .d   (ring_port_open),
        .q   (ring_open_fab)
    );

    // As on the link side, only a fabric reset that overlaps a ring reset
    // returns the copy to its reset value.
    assign fab_copy_reset = fab_reset && !ring_open_fab;

    // The three accept bits change together in one fabric cycle, which lies
    // between two writes because each write takes one cycle.
    always_ff @(posedge clk_fab) begin
        if (fab_copy_reset) begin
            accept_enable <= FAB_CONFIG_RESET;
        end else if (fab_take && fab_transfer_valid) begin
            accept_enable <= fab_transfer_config;
        end
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------

    always_comb begin
        case (register_address)
            ADDRESS_ID:          register_read_data = BLOCK_ID;
            ADDRESS_CONFIG:      register_read_data = {config_register[14:3], 1'b0, config_register[2:0]};
            ADDRESS_FAB_CONFIG:  register_read_data = {13'd0, fab_config_register};
            ADDRESS_SCRATCH:     register_read_data = scratch_register;
            ADDRESS_FLITS:       register_read_data = ring_snapshot[99:84];
            ADDRESS_REPLAYS:     register_read_data = ring_snapshot[83:68];
            ADDRESS_SLOTS_IO:    register_read_data = ring_snapshot[67:52];
            ADDRESS_SLOTS_MEM:   register_read_data = ring_snapshot[51:36];
            ADDRESS_SLOTS_CACHE: register_read_data = ring_snapshot[35:20];
            ADDRESS_UNACKED:     register_read_data = ring_snapshot[19:4];
            ADDRESS_STATUS:      register_read_data = {12'd0, ring_snapshot[3:0]};
            default:             register_read_data = 16'd0;
        endcase
    end

endmodule
