// ============================================================================
// ftx_return_capture.sv
// Credit and acknowledge capture at the east pins
// ============================================================================

module ftx_return_capture (
    input  logic        clk,
    input  logic        rst,

    // east pins
    input  logic [11:0] crd_io,
    input  logic [11:0] crd_mem,
    input  logic [11:0] crd_cache,
    input  logic [9:0]  ack_seq,
    input  logic        ack_replay,

    // rate change
    input  logic        return_freeze,

    // sequence state
    input  logic [9:0]  next_seq,

    // to the arbiter
    output logic [11:0] credit_limit_io,
    output logic [11:0] credit_limit_mem,
    output logic [11:0] credit_limit_cache,
    output logic        return_ready,

    // to the replay unit
    output logic [9:0]  acked_seq,
    output logic        replay_level,

    // status
    output logic        ack_range
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    logic [11:0] credit_sample_io;
    logic [11:0] credit_sample_mem;
    logic [11:0] credit_sample_cache;
    logic [9:0]  ack_sample;
    logic        replay_sample;
    logic [9:0]  ack_previous;
    logic        replay_previous;
    logic        sample_fresh;

    // The pins hold their last sample while frozen, because the partner may
    // still launch them on the old clock.
    always_ff @(posedge clk) begin
        if (!return_freeze) begin
            credit_sample_io    <= crd_io;
            credit_sample_mem   <= crd_mem;
            credit_sample_cache <= crd_cache;
        end
    end

    // Reset values differ from the restart values, so the guard needs two
    // real samples.
    always_ff @(posedge clk) begin
        if (rst) begin
            ack_sample      <= '0;
            replay_sample   <= 1'b0;
            ack_previous    <= '0;
            replay_previous <= 1'b0;
        end else if (!return_freeze) begin
            ack_sample      <= ack_seq;
            replay_sample   <= ack_replay;
            ack_previous    <= ack_sample;
            replay_previous <= replay_sample;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_fresh <= 1'b0;
        end else begin
            sample_fresh <= !return_freeze;
        end
    end

    // ------------------------------------------------------------------------
    // Restart guard
    // ------------------------------------------------------------------------

    logic restart_now;
    logic restart_before;

    assign restart_now    = (ack_sample == 10'h3FF) && !replay_sample;
    assign restart_before = (ack_previous == 10'h3FF) && !replay_previous;

    always_ff @(posedge clk) begin
        if (rst) begin
            return_ready <= 1'b0;
        end else if (sample_fresh && restart_now && restart_before) begin
            return_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Credit limits and replay level
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_limit_io    <= '0;
            credit_limit_mem   <= '0;
            credit_limit_cache <= '0;
            replay_level       <= 1'b0;
        end else if (return_ready) begin
            credit_limit_io    <= credit_sample_io;
            credit_limit_mem   <= credit_sample_mem;
            credit_limit_cache <= credit_sample_cache;
            replay_level       <= replay_sample;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge range check
    // ------------------------------------------------------------------------

    logic [9:0] ack_step;
    logic [9:0] ack_window;
    logic       ack_change;
    logic       ack_inside;

    // A new value is judged once, when it first arrives. A value outside the
    // outstanding flits is dropped and stays dropped as later flits start.
    assign ack_step   = ack_sample - acked_seq;
    assign ack_window = next_seq - 10'd1 - acked_seq;
    assign ack_inside = ack_step <= ack_window;
    assign ack_change = sample_fresh && return_ready && (ack_sample != ack_previous);

    always_ff @(posedge clk) begin
        if (rst) begin
            acked_seq <= 10'h3FF;
        end else if (ack_change && ack_inside) begin
            acked_seq <= ack_sample;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ack_range <= 1'b0;
        end else if (ack_change && !ack_inside) begin
            ack_range <= 1'b1;
        end
    end

endmodule
