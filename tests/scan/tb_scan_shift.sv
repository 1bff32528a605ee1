// ============================================================================
// tb_scan_shift.sv
// Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module tb_scan_shift;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int  CHAINS         = 16;
    localparam real SCAN_PERIOD_NS = 10.0;
    localparam int  EXTRA_SHIFTS   = 96;
    localparam int  MAX_SHIFTS     = 4096;

    int  expected_length    [CHAINS];
    int  expected_inversion [CHAINS];
    int  shifts;
    int  failures;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic          clk_scan  = 1'b0;
    logic          scan_mode = 1'b1;
    logic          scan_en   = 1'b1;
    logic [15:0]   scan_in   = '0;
    logic [15:0]   scan_out;

    logic          fab_io_ready;
    logic          fab_mem_ready;
    logic          fab_cache_ready;
    logic          phy_valid;
    logic [1023:0] phy_data;
    logic          phy_last;
    logic          phy_rate_active;
    logic          ring_out_valid;
    logic [15:0]   ring_out_data;

    // Functional inputs stand still: the shift path does not depend on them.
    frejus_ftx dut (
        .clk_link_full   (1'b0),
        .clk_link_half   (1'b0),
        .clk_fabric      (1'b0),
        .clk_ring        (1'b0),
        .clk_scan        (clk_scan),
        .link_rst_n      (1'b1),
        .fab_rst_n       (1'b1),
        .ring_rst_n      (1'b1),
        .fab_io_valid    (1'b0),
        .fab_io_ready    (fab_io_ready),
        .fab_io_count    (3'd0),
        .fab_io_data     (512'd0),
        .fab_mem_valid   (1'b0),
        .fab_mem_ready   (fab_mem_ready),
        .fab_mem_count   (3'd0),
        .fab_mem_data    (512'd0),
        .fab_cache_valid (1'b0),
        .fab_cache_ready (fab_cache_ready),
        .fab_cache_count (2'd0),
        .fab_cache_data  (256'd0),
        .phy_valid       (phy_valid),
        .phy_ready       (1'b0),
        .phy_data        (phy_data),
        .phy_last        (phy_last),
        .phy_rate_half   (1'b0),
        .phy_rate_active (phy_rate_active),
        .phy_rate_ack    (1'b0),
        .crd_io          (12'd0),
        .crd_mem         (12'd0),
        .crd_cache       (12'd0),
        .ack_seq         (10'd0),
        .ack_replay      (1'b0),
        .ring_in_valid   (1'b0),
        .ring_in_data    (16'd0),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Patterns and samples
    // ------------------------------------------------------------------------

    logic pattern [CHAINS][MAX_SHIFTS];
    logic sample  [CHAINS][MAX_SHIFTS];

    // One 32-bit LFSR a chain, seeded by its index, so that no two chains
    // carry the same sequence and a shift by a few bits never matches.
    function automatic void make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] state;
            state = 32'h1234_5679 ^ (32'h9E37_79B9 * (chain + 1));
            for (int shift = 0; shift < shifts; shift++) begin
                pattern[chain][shift] = state[0];
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
            end
        end
    endfunction

    // the smallest delay and polarity at which every later sample is known
    // and equals the pattern so delayed
    function automatic void measure(input int chain, output int delay, output int inversion);
        delay     = -1;
        inversion = -1;
        for (int candidate = 1; candidate < shifts - 32; candidate++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit matched;
                matched = 1'b1;
                for (int shift = candidate; shift < shifts; shift++) begin
                    if (sample[chain][shift] !== (pattern[chain][shift - candidate] ^ polarity[0])) begin
                        matched = 1'b0;
                        break;
                    end
                end
                if (matched) begin
                    delay     = candidate;
                    inversion = polarity;
                    return;
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    initial begin
        int longest;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain]) ||
                !$value$plusargs($sformatf("inversion_%0d=%%d", chain), expected_inversion[chain])) begin
                $display("SCAN FAIL no expected length or inversion for chain %0d", chain);
                $finish;
            end
            longest = (expected_length[chain] > longest) ? expected_length[chain] : longest;
        end
        shifts = longest + EXTRA_SHIFTS;
        if (shifts > MAX_SHIFTS) begin
            $display("SCAN FAIL longest chain %0d exceeds %0d shifts", longest, MAX_SHIFTS - EXTRA_SHIFTS);
            $finish;
        end
        make_patterns();

        // Sample each output just before the edge that shifts, then drive
        // the next bit, so a chain of n flops returns bit k at sample k+n.
        for (int shift = 0; shift < shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sample[chain][shift] = scan_out[chain];
                scan_in[chain]       = pattern[chain][shift];
            end
            #(SCAN_PERIOD_NS / 2.0) clk_scan = 1'b1;
            #(SCAN_PERIOD_NS / 2.0) clk_scan = 1'b0;
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int delay;
            int inversion;
            measure(chain, delay, inversion);
            if (delay == expected_length[chain] && inversion == expected_inversion[chain]) begin
                $display("SCAN chain %0d length %0d inversion %0d ok", chain, delay, inversion);
            end else begin
                failures++;
                $display("SCAN chain %0d length %0d inversion %0d FAIL expected length %0d inversion %0d",
                         chain, delay, inversion, expected_length[chain], expected_inversion[chain]);
            end
        end
        if (failures == 0) begin
            $display("SCAN PASS %0d chains, %0d shifts", CHAINS, shifts);
        end else begin
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
