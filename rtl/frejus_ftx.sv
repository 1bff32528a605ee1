// ============================================================================
// frejus_ftx.sv
// Transmit flit assembler, top level
// ============================================================================

module frejus_ftx #(
    parameter int WINDOW_DEPTH = 8
) (
    // clocks and resets
    input  logic          clk_link_full,
    input  logic          clk_link_half,
    input  logic          clk_fabric,
    input  logic          clk_ring,
    input  logic          clk_scan,
    input  logic          link_rst_n,
    input  logic          fab_rst_n,
    input  logic          ring_rst_n,

    // transaction layer, north
    input  logic          fab_io_valid,
    output logic          fab_io_ready,
    input  logic [2:0]    fab_io_count,
    input  logic [511:0]  fab_io_data,
    input  logic          fab_mem_valid,
    output logic          fab_mem_ready,
    input  logic [2:0]    fab_mem_count,
    input  logic [511:0]  fab_mem_data,
    input  logic          fab_cache_valid,
    output logic          fab_cache_ready,
    input  logic [1:0]    fab_cache_count,
    input  logic [255:0]  fab_cache_data,

    // logical PHY, south
    output logic          phy_valid,
    input  logic          phy_ready,
    output logic [1023:0] phy_data,
    output logic          phy_last,
    input  logic          phy_rate_half,
    output logic          phy_rate_active,
    input  logic          phy_rate_ack,

    // credit and acknowledge return, east
    input  logic [11:0]   crd_io,
    input  logic [11:0]   crd_mem,
    input  logic [11:0]   crd_cache,
    input  logic [9:0]    ack_seq,
    input  logic          ack_replay,

    // configuration ring, west in and east out
    input  logic          ring_in_valid,
    input  logic [15:0]   ring_in_data,
    output logic          ring_out_valid,
    output logic [15:0]   ring_out_data,

    // scan, west
    input  logic          scan_mode,
    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out
);

endmodule
