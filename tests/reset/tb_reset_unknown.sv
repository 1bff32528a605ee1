// ============================================================================
// tb_reset_unknown.sv
// Four-state power-up: no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module tb_reset_unknown;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real LINK_FULL_PERIOD_NS  = 0.7407;
    localparam real LINK_HALF_PERIOD_NS  = 1.4814;
    localparam real HALF_ARRIVAL_NS      = 0.070;
    localparam real FABRIC_PERIOD_NS     = 0.8;
    localparam real RING_PERIOD_NS       = 10.0;
    localparam real SCAN_PERIOD_NS       = 10.0;

    // the specification's minimum reset lengths
    localparam real LINK_RESET_MIN_NS    = 64.0;
    localparam real FABRIC_RESET_MIN_NS  = 64.0;
    localparam real RING_RESET_MIN_NS    = 100.0;

    localparam real TRAFFIC_NS           = 1500.0;
    localparam real STROBE_NS            = 0.02;
    localparam int  MIN_HALVES           = 4;
    localparam int  MIN_RING_WORDS       = 2;
    localparam logic [11:0] CREDIT_LIMIT = 12'd1500;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic          clk_link_full   = 1'b0;
    logic          clk_link_half   = 1'b0;
    logic          clk_fabric      = 1'b0;
    logic          clk_ring        = 1'b0;
    logic          clk_scan        = 1'b0;
    logic          link_rst_n      = 1'b0;
    logic          fab_rst_n       = 1'b0;
    logic          ring_rst_n      = 1'b0;

    logic          fab_io_valid    = 1'b0;
    logic          fab_io_ready;
    logic [2:0]    fab_io_count    = 3'd0;
    logic [511:0]  fab_io_data     = '0;
    logic          fab_mem_valid   = 1'b0;
    logic          fab_mem_ready;
    logic [2:0]    fab_mem_count   = 3'd0;
    logic [511:0]  fab_mem_data    = '0;
    logic          fab_cache_valid = 1'b0;
    logic          fab_cache_ready;
    logic [1:0]    fab_cache_count = 2'd0;
    logic [255:0]  fab_cache_data  = '0;

    logic          phy_valid;
    logic          phy_ready       = 1'b0;
    logic [1023:0] phy_data;
    logic          phy_last;
    logic          phy_rate_active;

    logic          ring_in_valid   = 1'b0;
    logic [15:0]   ring_in_data    = '0;
    logic          ring_out_valid;
    logic [15:0]   ring_out_data;
    logic [15:0]   scan_out;

    frejus_ftx dut (
        .clk_link_full   (clk_link_full),
        .clk_link_half   (clk_link_half),
        .clk_fabric      (clk_fabric),
        .clk_ring        (clk_ring),
        .clk_scan        (clk_scan),
        .link_rst_n      (link_rst_n),
        .fab_rst_n       (fab_rst_n),
        .ring_rst_n      (ring_rst_n),
        .fab_io_valid    (fab_io_valid),
        .fab_io_ready    (fab_io_ready),
        .fab_io_count    (fab_io_count),
        .fab_io_data     (fab_io_data),
        .fab_mem_valid   (fab_mem_valid),
        .fab_mem_ready   (fab_mem_ready),
        .fab_mem_count   (fab_mem_count),
        .fab_mem_data    (fab_mem_data),
        .fab_cache_valid (fab_cache_valid),
        .fab_cache_ready (fab_cache_ready),
        .fab_cache_count (fab_cache_count),
        .fab_cache_data  (fab_cache_data),
        .phy_valid       (phy_valid),
        .phy_ready       (phy_ready),
        .phy_data        (phy_data),
        .phy_last        (phy_last),
        .phy_rate_half   (1'b0),
        .phy_rate_active (phy_rate_active),
        .phy_rate_ack    (1'b0),
        .crd_io          (CREDIT_LIMIT),
        .crd_mem         (CREDIT_LIMIT),
        .crd_cache       (CREDIT_LIMIT),
        .ack_seq         (10'h3FF),
        .ack_replay      (1'b0),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Every clock runs from time 0, through the resets.
    always #(LINK_FULL_PERIOD_NS / 2.0) clk_link_full = ~clk_link_full;
    always #(FABRIC_PERIOD_NS / 2.0)    clk_fabric    = ~clk_fabric;
    always #(RING_PERIOD_NS / 2.0)      clk_ring      = ~clk_ring;
    always #(SCAN_PERIOD_NS / 2.0)      clk_scan      = ~clk_scan;

    initial begin
        #(HALF_ARRIVAL_NS);
        forever #(LINK_HALF_PERIOD_NS / 2.0) clk_link_half = ~clk_link_half;
    end

    // ------------------------------------------------------------------------
    // Resets, each at its minimum length
    // ------------------------------------------------------------------------

    // All three are low from power-up, with every register unknown, and
    // each is released at its own minimum length.
    real release_ns = RING_RESET_MIN_NS;

    initial begin
        #(LINK_RESET_MIN_NS);
        link_rst_n = 1'b1;
    end

    initial begin
        #(FABRIC_RESET_MIN_NS);
        fab_rst_n = 1'b1;
    end

    initial begin
        #(RING_RESET_MIN_NS);
        ring_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Traffic after the release
    // ------------------------------------------------------------------------

    // Writes of four slots on I/O and .mem, two on .cache, offered in every
    // cycle. Inputs change on falling edges, away from the sampling edges.
    initial begin
        int word;
        word = 0;
        wait (fab_rst_n === 1'b1);
        forever begin
            @(negedge clk_fabric);
            word++;
            fab_io_valid    = 1'b1;
            fab_io_count    = 3'd4;
            fab_io_data     = {16{word[31:0] ^ 32'hA5A5_0001}};
            fab_mem_valid   = (word % 2) == 0;
            fab_mem_count   = 3'd4;
            fab_mem_data    = {16{word[31:0] ^ 32'h5A5A_0002}};
            fab_cache_valid = (word % 3) == 0;
            fab_cache_count = 2'd2;
            fab_cache_data  = {8{word[31:0] ^ 32'h3C3C_0003}};
        end
    end

    // the PHY ready in 20 of every 27 link cycles
    initial begin
        int cycle;
        cycle = 0;
        wait (link_rst_n === 1'b1);
        forever begin
            @(negedge clk_link_full);
            cycle     = (cycle + 1) % 27;
            phy_ready = cycle < 20;
        end
    end

    // ring reads of ID and CONFIG, command then data word
    logic [15:0] ring_packets [2] = '{16'h8100, 16'h8101};

    initial begin
        wait (ring_rst_n === 1'b1);
        repeat (4) @(negedge clk_ring);
        foreach (ring_packets[index]) begin
            @(negedge clk_ring);
            ring_in_valid = 1'b1;
            ring_in_data  = ring_packets[index];
            @(negedge clk_ring);
            ring_in_data  = 16'h0000;
            @(negedge clk_ring);
            ring_in_valid = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    localparam int CONTROLS = 8;
    string control_name [CONTROLS] = '{"fab_io_ready", "fab_mem_ready", "fab_cache_ready", "phy_valid",
                                       "phy_last", "phy_rate_active", "ring_out_valid", "scan_out"};
    real   last_unknown_ns [CONTROLS];
    int    unknown_after_release [CONTROLS];
    int    halves_checked;
    int    halves_unknown;
    int    ring_words_checked;
    int    ring_words_unknown;
    real   first_unknown_data_ns;

    function automatic logic control_unknown(input int index);
        case (index)
            0:       return $isunknown(fab_io_ready);
            1:       return $isunknown(fab_mem_ready);
            2:       return $isunknown(fab_cache_ready);
            3:       return $isunknown(phy_valid);
            4:       return $isunknown(phy_last);
            5:       return $isunknown(phy_rate_active);
            6:       return $isunknown(ring_out_valid);
            default: return $isunknown(scan_out);
        endcase
    endfunction

    initial begin
        for (int index = 0; index < CONTROLS; index++) begin
            last_unknown_ns[index]       = -1.0;
            unknown_after_release[index] = 0;
        end
        halves_checked        = 0;
        halves_unknown        = 0;
        ring_words_checked    = 0;
        ring_words_unknown    = 0;
        first_unknown_data_ns = -1.0;

        // Sampled on a fine strobe from time 0, so that the report gives
        // the time from which each output is known.
        while ($realtime < RING_RESET_MIN_NS + TRAFFIC_NS) begin
            #(STROBE_NS);
            for (int index = 0; index < CONTROLS; index++) begin
                if (control_unknown(index)) begin
                    last_unknown_ns[index] = $realtime;
                    if ($realtime >= release_ns) begin
                        unknown_after_release[index]++;
                    end
                end
            end
        end
        report();
    end

    // data checked at each edge at which the PHY samples, full rate
    always @(posedge clk_link_full) begin
        if ($realtime >= release_ns && phy_valid === 1'b1) begin
            halves_checked++;
            if ($isunknown(phy_data)) begin
                halves_unknown++;
                if (first_unknown_data_ns < 0.0) begin
                    first_unknown_data_ns = $realtime;
                end
            end
        end
    end

    always @(posedge clk_ring) begin
        if ($realtime >= release_ns && ring_out_valid === 1'b1) begin
            ring_words_checked++;
            if ($isunknown(ring_out_data)) begin
                ring_words_unknown++;
                if (first_unknown_data_ns < 0.0) begin
                    first_unknown_data_ns = $realtime;
                end
            end
        end
    end

    task automatic report();
        int failures;
        failures = 0;
        $display("RESETX release at %0.1f ns, checked to %0.1f ns", release_ns, $realtime);
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_after_release[index] > 0) begin
                failures++;
                $display("RESETX control %s FAIL unknown in %0d samples after the release, last at %0.2f ns",
                         control_name[index], unknown_after_release[index], last_unknown_ns[index]);
            end else if (last_unknown_ns[index] < 0.0) begin
                $display("RESETX control %s ok known from the start", control_name[index]);
            end else begin
                $display("RESETX control %s ok known from %0.2f ns", control_name[index], last_unknown_ns[index]);
            end
        end
        $display("RESETX data phy_data valid cycles %0d unknown %0d, ring_out_data valid cycles %0d unknown %0d",
                 halves_checked, halves_unknown, ring_words_checked, ring_words_unknown);
        if (halves_unknown > 0 || ring_words_unknown > 0) begin
            failures++;
            $display("RESETX data FAIL first unknown data word at %0.2f ns", first_unknown_data_ns);
        end
        if (halves_checked < MIN_HALVES || ring_words_checked < MIN_RING_WORDS) begin
            failures++;
            $display("RESETX data FAIL too few valid cycles to check (at least %0d on the PHY port and %0d on the ring)",
                     MIN_HALVES, MIN_RING_WORDS);
        end
        if (failures == 0) begin
            $display("RESETX PASS");
        end else begin
            $display("RESETX FAIL %0d checks", failures);
        end
        $finish;
    endtask

endmodule
