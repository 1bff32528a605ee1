// ============================================================================
// ftx_tx_out.sv
// Output stage, PHY handshake and rate change
// ============================================================================

module ftx_tx_out (
    input  logic          clk,
    input  logic          rst,

    // packer half register
    input  logic          half_valid,
    input  logic          half_last,
    input  logic [1023:0] half_data,

    // trailer from the check units
    input  logic [63:0]   trailer_crc,
    input  logic [47:0]   trailer_fec,

    // replay unit
    input  logic          replay_active,
    input  logic          replay_half_valid,
    input  logic          replay_half_last,
    input  logic [1023:0] replay_data,
    input  logic          new_idle,
    output logic          write_valid,

    // pipeline control
    output logic          advance,
    output logic          rate_hold,
    output logic          return_freeze,

    // PHY port
    output logic          phy_valid,
    input  logic          phy_ready,
    output logic [1023:0] phy_data,
    output logic          phy_last,
    input  logic          phy_rate_half,
    output logic          phy_rate_active,
    input  logic          phy_rate_ack,
    input  logic          phy_port_open,

    // rate mux
    output logic          rate_select_half,
    input  logic          rate_running_half
);

    // ------------------------------------------------------------------------
    // C1 data register
    // ------------------------------------------------------------------------

    logic          check_valid;
    logic          check_last;
    logic [1023:0] check_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
        end else if (advance) begin
            check_valid <= half_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && half_valid) begin
            check_last <= half_last;
            check_data <= half_data;
        end
    end

    // ------------------------------------------------------------------------
    // Incoming half
    // ------------------------------------------------------------------------

    logic [1023:0] new_data;
    logic [1023:0] incoming_data;
    logic          incoming_last;
    logic          incoming_valid;
    logic          take;

    // Trailer in flit bytes 242 to 255, half bytes 114 to 127
    assign new_data[911:0]    = check_data[911:0];
    assign new_data[975:912]  = check_last ? trailer_crc : check_data[975:912];
    assign new_data[1023:976] = check_last ? trailer_fec : check_data[1023:976];

    assign incoming_data  = replay_active ? replay_data       : new_data;
    assign incoming_last  = replay_active ? replay_half_last  : check_last;
    assign incoming_valid = replay_active ? replay_half_valid : check_valid;

    // advance promises room for one half at the next edge
    assign take = advance && incoming_valid;

    // ------------------------------------------------------------------------
    // Output and skid registers
    // ------------------------------------------------------------------------

    logic          output_valid;
    logic          output_open;
    logic          transfer;
    logic          output_free;
    logic          output_load;
    logic          skid_empty;
    logic          skid_last;
    logic          skid_new;
    logic [1023:0] skid_data;

    assign phy_valid   = output_valid && output_open && phy_port_open;
    assign transfer    = phy_valid && phy_ready;
    assign output_free = !output_valid || transfer;
    assign output_load = output_free && (!skid_empty || take);

    // The skid loads on every take, so its enable never waits for phy_ready.
    always_ff @(posedge clk) begin
        if (take) begin
            skid_last <= incoming_last;
            skid_new  <= !replay_active;
            skid_data <= incoming_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_empty <= 1'b1;
        end else if (skid_empty) begin
            skid_empty <= !(take && !output_free);
        end else begin
            skid_empty <= output_free;
        end
    end

    assign advance = skid_empty;

    always_ff @(posedge clk) begin
        if (rst) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= output_load || (output_valid && !transfer);
        end
    end

    // Reset to a second half, so that the first half after reset is a first.
    always_ff @(posedge clk) begin
        if (rst) begin
            phy_last <= 1'b1;
        end else if (output_load) begin
            phy_last <= skid_empty ? incoming_last : skid_last;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            phy_data <= skid_empty ? incoming_data : skid_data;
        end
    end

    // New halves are written to the replay RAM from the output register in
    // the cycle after they load.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= output_load && (skid_empty ? !replay_active : skid_new);
        end
    end

    // ------------------------------------------------------------------------
    // Rate change
    // ------------------------------------------------------------------------

    logic rate_request;
    logic rate_ack;
    logic drained;

    ftx_sync #(
        .WIDTH (2)
    ) u_rate_sync (
        .clk (clk),
        .d   ({phy_rate_half, phy_rate_ack}),
        .q   ({rate_request, rate_ack})
    );

    // rate_running_half is a register of the rate mux that changes at the
    // first edge of the new clock, so it drives the pin without a stage here.
    assign phy_rate_active = rate_running_half;

    // A replay flit never leaves the output and skid registers empty between
    // its halves, so an empty output stage is also a replay flit boundary.
    assign drained = new_idle && !output_valid && skid_empty;

    // States by {rate_hold, return_freeze}: 00 run, 10 drain, 11 switch,
    // 01 confirm. Reset enters the switch state at full rate, so the first
    // half waits for phy_rate_ack at 0.
    always_ff @(posedge clk) begin
        if (rst) begin
            rate_hold        <= 1'b1;
            return_freeze    <= 1'b1;
            rate_select_half <= 1'b0;
        end else begin
            case ({rate_hold, return_freeze})
                2'b00: begin
                    rate_hold <= rate_request != rate_select_half;
                end
                2'b10: begin
                    if (rate_request == rate_select_half) begin
                        rate_hold <= 1'b0;
                    end else if (drained) begin
                        return_freeze    <= 1'b1;
                        rate_select_half <= rate_request;
                    end
                end
                2'b11: begin
                    rate_hold <= phy_rate_active != rate_select_half;
                end
                default: begin
                    return_freeze <= rate_ack != phy_rate_active;
                end
            endcase
        end
    end

    assign output_open = !return_freeze;

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(replay_active && check_valid));
            assert (!output_load || ((skid_empty ? incoming_last : skid_last) != phy_last));
        end
    end

endmodule
