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

    // ------------------------------------------------------------------------
    // Clock roots
    // ------------------------------------------------------------------------

    logic clk_muxed;
    logic clk_link;
    logic clk_fab;
    logic clk_cfg;
    logic rate_select_half;
    logic rate_running_half;

    ftx_clock_rate_mux u_rate_mux (
        .clk_link_full     (clk_link_full),
        .clk_link_half     (clk_link_half),
        .clk_link          (clk_link),
        .link_rst_n        (link_rst_n),
        .scan_mode         (scan_mode),
        .rate_select_half  (rate_select_half),
        .rate_running_half (rate_running_half),
        .clk_muxed         (clk_muxed)
    );

    ftx_clock_test_mux u_link_test_mux (
        .clk_functional (clk_muxed),
        .clk_scan       (clk_scan),
        .scan_mode      (scan_mode),
        .clk_out        (clk_link)
    );

    ftx_clock_test_mux u_fabric_test_mux (
        .clk_functional (clk_fabric),
        .clk_scan       (clk_scan),
        .scan_mode      (scan_mode),
        .clk_out        (clk_fab)
    );

    ftx_clock_test_mux u_ring_test_mux (
        .clk_functional (clk_ring),
        .clk_scan       (clk_scan),
        .scan_mode      (scan_mode),
        .clk_out        (clk_cfg)
    );

    // ------------------------------------------------------------------------
    // Resets and port gating
    // ------------------------------------------------------------------------

    logic link_reset;
    logic fab_reset;
    logic ring_reset;
    logic queue_flush_link;
    logic queue_flush_fab;
    logic fab_port_open;
    logic fab_write_open;
    logic phy_port_open;
    logic ring_port_open;

    ftx_reset_ctrl u_reset_ctrl (
        .clk_link         (clk_link),
        .clk_fab          (clk_fab),
        .clk_cfg          (clk_cfg),
        .link_rst_n       (link_rst_n),
        .fab_rst_n        (fab_rst_n),
        .ring_rst_n       (ring_rst_n),
        .link_reset       (link_reset),
        .fab_reset        (fab_reset),
        .ring_reset       (ring_reset),
        .queue_flush_link (queue_flush_link),
        .queue_flush_fab  (queue_flush_fab),
        .fab_port_open    (fab_port_open),
        .fab_write_open   (fab_write_open),
        .phy_port_open    (phy_port_open),
        .ring_port_open   (ring_port_open)
    );

    // ------------------------------------------------------------------------
    // Fabric ingress
    // ------------------------------------------------------------------------

    // The fabric reset closes the ports at once and empties the queues
    // through the flush handshake alone, once the windows hold.

    logic                                  io_write_gate_enable;
    logic [3:0]                            io_lane_wen;
    logic [3:0][6:0]                       io_lane_waddr;
    logic [3:0][127:0]                     io_lane_wdata;
    logic [3:0][7:0]                       io_lane_wptr_gray;
    logic [3:0][7:0]                       io_lane_rptr_gray;
    logic [3:0]                            io_lane_ren;
    logic [3:0][6:0]                       io_lane_raddr;
    logic [3:0][127:0]                     io_lane_rdata;

    logic                                  mem_write_gate_enable;
    logic [3:0]                            mem_lane_wen;
    logic [3:0][6:0]                       mem_lane_waddr;
    logic [3:0][127:0]                     mem_lane_wdata;
    logic [3:0][7:0]                       mem_lane_wptr_gray;
    logic [3:0][7:0]                       mem_lane_rptr_gray;
    logic [3:0]                            mem_lane_ren;
    logic [3:0][6:0]                       mem_lane_raddr;
    logic [3:0][127:0]                     mem_lane_rdata;

    logic                                  cache_write_gate_enable;
    logic [1:0]                            cache_lane_wen;
    logic [1:0][6:0]                       cache_lane_waddr;
    logic [1:0][127:0]                     cache_lane_wdata;
    logic [1:0][7:0]                       cache_lane_wptr_gray;
    logic [1:0][7:0]                       cache_lane_rptr_gray;
    logic [1:0]                            cache_lane_ren;
    logic [1:0][6:0]                       cache_lane_raddr;
    logic [1:0][127:0]                     cache_lane_rdata;

    logic [2:0]                            accept_enable;

    ftx_ingress #(
        .LANES (4)
    ) u_ingress_io (
        .clk               (clk_fab),
        .rst               (1'b0),
        .flush             (queue_flush_fab),
        .port_open         (fab_port_open),
        .write_open        (fab_write_open),
        .accept_enable     (accept_enable[0]),
        .fab_valid         (fab_io_valid),
        .fab_ready         (fab_io_ready),
        .fab_count         (fab_io_count),
        .fab_data          (fab_io_data),
        .write_gate_enable (io_write_gate_enable),
        .lane_wen          (io_lane_wen),
        .lane_waddr        (io_lane_waddr),
        .lane_wdata        (io_lane_wdata),
        .lane_wptr_gray    (io_lane_wptr_gray),
        .lane_rptr_gray    (io_lane_rptr_gray)
    );

    ftx_ingress #(
        .LANES (4)
    ) u_ingress_mem (
        .clk               (clk_fab),
        .rst               (1'b0),
        .flush             (queue_flush_fab),
        .port_open         (fab_port_open),
        .write_open        (fab_write_open),
        .accept_enable     (accept_enable[1]),
        .fab_valid         (fab_mem_valid),
        .fab_ready         (fab_mem_ready),
        .fab_count         (fab_mem_count),
        .fab_data          (fab_mem_data),
        .write_gate_enable (mem_write_gate_enable),
        .lane_wen          (mem_lane_wen),
        .lane_waddr        (mem_lane_waddr),
        .lane_wdata        (mem_lane_wdata),
        .lane_wptr_gray    (mem_lane_wptr_gray),
        .lane_rptr_gray    (mem_lane_rptr_gray)
    );

    ftx_ingress #(
        .LANES (2)
    ) u_ingress_cache (
        .clk               (clk_fab),
        .rst               (1'b0),
        .flush             (queue_flush_fab),
        .port_open         (fab_port_open),
        .write_open        (fab_write_open),
        .accept_enable     (accept_enable[2]),
        .fab_valid         (fab_cache_valid),
        .fab_ready         (fab_cache_ready),
        .fab_count         (fab_cache_count),
        .fab_data          (fab_cache_data),
        .write_gate_enable (cache_write_gate_enable),
        .lane_wen          (cache_lane_wen),
        .lane_waddr        (cache_lane_waddr),
        .lane_wdata        (cache_lane_wdata),
        .lane_wptr_gray    (cache_lane_wptr_gray),
        .lane_rptr_gray    (cache_lane_rptr_gray)
    );

    // ------------------------------------------------------------------------
    // Queue RAMs
    // ------------------------------------------------------------------------

    ftx_queue_ram u_queue_io_ram_0_0 (
        .wclk        (clk_fab),
        .wen         (io_lane_wen[0]),
        .wclk_enable (io_write_gate_enable),
        .waddr       (io_lane_waddr[0]),
        .wdata       (io_lane_wdata[0][63:0]),
        .rclk        (clk_link),
        .ren         (io_lane_ren[0]),
        .raddr       (io_lane_raddr[0]),
        .rdata       (io_lane_rdata[0][63:0])
    );

    ftx_queue_ram u_queue_io_ram_0_1 (
        .wclk        (clk_fab),
        .wen         (io_lane_wen[0]),
        .wclk_enable (io_write_gate_enable),
        .waddr       (io_lane_waddr[0]),
        .wdata       (io_lane_wdata[0][127:64]),
        .rclk        (clk_link),
        .ren         (io_lane_ren[0]),
        .raddr       (io_lane_raddr[0]),
        .rdata       (io_lane_rdata[0][127:64])
    );

    ftx_queue_ram u_queue_io_ram_1_0 (
        .wclk        (clk_fab),
        .wen         (io_lane_wen[1]),
        .wclk_enable (io_write_gate_enable),
        .waddr       (io_lane_waddr[1]),
        .wdata       (io_lane_wdata[1][63:0]),
        .rclk        (clk_link),
        .ren         (io_lane_ren[1]),
        .raddr       (io_lane_raddr[1]),
        .rdata       (io_lane_rdata[1][63:0])
    );

    ftx_queue_ram u_queue_io_ram_1_1 (
        .wclk        (clk_fab),
        .wen         (io_lane_wen[1]),
        .wclk_enable (io_write_gate_enable),
        .waddr       (io_lane_waddr[1]),
        .wdata       (io_lane_wdata[1][127:64]),
        .rclk        (clk_link),
        .ren         (io_lane_ren[1]),
        .raddr       (io_lane_raddr[1]),
        .rdata       (io_lane_rdata[1][127:64])
    );

    ftx_queue_ram u_queue_io_ram_2_0 (
        .wclk        (clk_fab),
        .wen         (io_lane_wen[2]),
        .wclk_enable (io_write_gate_enable),
        .waddr       (io_lane_waddr[2]),
        .wdata       (io_lane_wdata[2][63:0]),
        .rclk        (clk_link),
        .ren         (io_lane_ren[2]),
        .raddr       (io_lane_raddr[2]),
        .rdata       (io_lane_rdata[2][63:0])
    );

    ftx_queue_ram u_queue_io_ram_2_1 (
        .wclk        (clk_fab),
        .wen         (io_lane_wen[2]),
        .wclk_enable (io_write_gate_enable),
        .waddr       (io_lane_waddr[2]),
        .wdata       (io_lane_wdata[2][127:64]),
        .rclk        (clk_link),
        .ren         (io_lane_ren[2]),
        .raddr       (io_lane_raddr[2]),
        .rdata       (io_lane_rdata[2][127:64])
    );

    ftx_queue_ram u_queue_io_ram_3_0 (
        .wclk        (clk_fab),
        .wen         (io_lane_wen[3]),
        .wclk_enable (io_write_gate_enable),
        .waddr       (io_lane_waddr[3]),
        .wdata       (io_lane_wdata[3][63:0]),
        .rclk        (clk_link),
        .ren         (io_lane_ren[3]),
        .raddr       (io_lane_raddr[3]),
        .rdata       (io_lane_rdata[3][63:0])
    );

    ftx_queue_ram u_queue_io_ram_3_1 (
        .wclk        (clk_fab),
        .wen         (io_lane_wen[3]),
        .wclk_enable (io_write_gate_enable),
        .waddr       (io_lane_waddr[3]),
        .wdata       (io_lane_wdata[3][127:64]),
        .rclk        (clk_link),
        .ren         (io_lane_ren[3]),
        .raddr       (io_lane_raddr[3]),
        .rdata       (io_lane_rdata[3][127:64])
    );

    ftx_queue_ram u_queue_mem_ram_0_0 (
        .wclk        (clk_fab),
        .wen         (mem_lane_wen[0]),
        .wclk_enable (mem_write_gate_enable),
        .waddr       (mem_lane_waddr[0]),
        .wdata       (mem_lane_wdata[0][63:0]),
        .rclk        (clk_link),
        .ren         (mem_lane_ren[0]),
        .raddr       (mem_lane_raddr[0]),
        .rdata       (mem_lane_rdata[0][63:0])
    );

    ftx_queue_ram u_queue_mem_ram_0_1 (
        .wclk        (clk_fab),
        .wen         (mem_lane_wen[0]),
        .wclk_enable (mem_write_gate_enable),
        .waddr       (mem_lane_waddr[0]),
        .wdata       (mem_lane_wdata[0][127:64]),
        .rclk        (clk_link),
        .ren         (mem_lane_ren[0]),
        .raddr       (mem_lane_raddr[0]),
        .rdata       (mem_lane_rdata[0][127:64])
    );

    ftx_queue_ram u_queue_mem_ram_1_0 (
        .wclk        (clk_fab),
        .wen         (mem_lane_wen[1]),
        .wclk_enable (mem_write_gate_enable),
        .waddr       (mem_lane_waddr[1]),
        .wdata       (mem_lane_wdata[1][63:0]),
        .rclk        (clk_link),
        .ren         (mem_lane_ren[1]),
        .raddr       (mem_lane_raddr[1]),
        .rdata       (mem_lane_rdata[1][63:0])
    );

    ftx_queue_ram u_queue_mem_ram_1_1 (
        .wclk        (clk_fab),
        .wen         (mem_lane_wen[1]),
        .wclk_enable (mem_write_gate_enable),
        .waddr       (mem_lane_waddr[1]),
        .wdata       (mem_lane_wdata[1][127:64]),
        .rclk        (clk_link),
        .ren         (mem_lane_ren[1]),
        .raddr       (mem_lane_raddr[1]),
        .rdata       (mem_lane_rdata[1][127:64])
    );

    ftx_queue_ram u_queue_mem_ram_2_0 (
        .wclk        (clk_fab),
        .wen         (mem_lane_wen[2]),
        .wclk_enable (mem_write_gate_enable),
        .waddr       (mem_lane_waddr[2]),
        .wdata       (mem_lane_wdata[2][63:0]),
        .rclk        (clk_link),
        .ren         (mem_lane_ren[2]),
        .raddr       (mem_lane_raddr[2]),
        .rdata       (mem_lane_rdata[2][63:0])
    );

    ftx_queue_ram u_queue_mem_ram_2_1 (
        .wclk        (clk_fab),
        .wen         (mem_lane_wen[2]),
        .wclk_enable (mem_write_gate_enable),
        .waddr       (mem_lane_waddr[2]),
        .wdata       (mem_lane_wdata[2][127:64]),
        .rclk        (clk_link),
        .ren         (mem_lane_ren[2]),
        .raddr       (mem_lane_raddr[2]),
        .rdata       (mem_lane_rdata[2][127:64])
    );

    ftx_queue_ram u_queue_mem_ram_3_0 (
        .wclk        (clk_fab),
        .wen         (mem_lane_wen[3]),
        .wclk_enable (mem_write_gate_enable),
        .waddr       (mem_lane_waddr[3]),
        .wdata       (mem_lane_wdata[3][63:0]),
        .rclk        (clk_link),
        .ren         (mem_lane_ren[3]),
        .raddr       (mem_lane_raddr[3]),
        .rdata       (mem_lane_rdata[3][63:0])
    );

    ftx_queue_ram u_queue_mem_ram_3_1 (
        .wclk        (clk_fab),
        .wen         (mem_lane_wen[3]),
        .wclk_enable (mem_write_gate_enable),
        .waddr       (mem_lane_waddr[3]),
        .wdata       (mem_lane_wdata[3][127:64]),
        .rclk        (clk_link),
        .ren         (mem_lane_ren[3]),
        .raddr       (mem_lane_raddr[3]),
        .rdata       (mem_lane_rdata[3][127:64])
    );

    ftx_queue_ram u_queue_cache_ram_0_0 (
        .wclk        (clk_fab),
        .wen         (cache_lane_wen[0]),
        .wclk_enable (cache_write_gate_enable),
        .waddr       (cache_lane_waddr[0]),
        .wdata       (cache_lane_wdata[0][63:0]),
        .rclk        (clk_link),
        .ren         (cache_lane_ren[0]),
        .raddr       (cache_lane_raddr[0]),
        .rdata       (cache_lane_rdata[0][63:0])
    );

    ftx_queue_ram u_queue_cache_ram_0_1 (
        .wclk        (clk_fab),
        .wen         (cache_lane_wen[0]),
        .wclk_enable (cache_write_gate_enable),
        .waddr       (cache_lane_waddr[0]),
        .wdata       (cache_lane_wdata[0][127:64]),
        .rclk        (clk_link),
        .ren         (cache_lane_ren[0]),
        .raddr       (cache_lane_raddr[0]),
        .rdata       (cache_lane_rdata[0][127:64])
    );

    ftx_queue_ram u_queue_cache_ram_1_0 (
        .wclk        (clk_fab),
        .wen         (cache_lane_wen[1]),
        .wclk_enable (cache_write_gate_enable),
        .waddr       (cache_lane_waddr[1]),
        .wdata       (cache_lane_wdata[1][63:0]),
        .rclk        (clk_link),
        .ren         (cache_lane_ren[1]),
        .raddr       (cache_lane_raddr[1]),
        .rdata       (cache_lane_rdata[1][63:0])
    );

    ftx_queue_ram u_queue_cache_ram_1_1 (
        .wclk        (clk_fab),
        .wen         (cache_lane_wen[1]),
        .wclk_enable (cache_write_gate_enable),
        .waddr       (cache_lane_waddr[1]),
        .wdata       (cache_lane_wdata[1][127:64]),
        .rclk        (clk_link),
        .ren         (cache_lane_ren[1]),
        .raddr       (cache_lane_raddr[1]),
        .rdata       (cache_lane_rdata[1][127:64])
    );

    // ------------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------------

    logic                                  advance;
    logic [2:0]                            take_choice_io;
    logic [2:0]                            take_choice_mem;
    logic [2:0]                            take_choice_cache;
    logic [2:0]                            take_io;
    logic [2:0]                            take_mem;
    logic [2:0]                            take_cache;
    logic [3:0]                            positions_free_io;
    logic [3:0]                            positions_free_mem;
    logic [1:0]                            positions_free_cache;
    logic [3:0]                            unread_io;
    logic [3:0]                            unread_mem;
    logic [1:0]                            unread_cache;
    logic [WINDOW_DEPTH-1:0]               window_head_io;
    logic [WINDOW_DEPTH-1:0]               window_head_mem;
    logic [WINDOW_DEPTH-1:0]               window_head_cache;
    logic [WINDOW_DEPTH-1:0][127:0]        window_slots_io;
    logic [WINDOW_DEPTH-1:0][127:0]        window_slots_mem;
    logic [WINDOW_DEPTH-1:0][127:0]        window_slots_cache;

    ftx_window #(
        .DEPTH (WINDOW_DEPTH),
        .LANES (4)
    ) u_window_io (
        .clk              (clk_link),
        .rst              (link_reset),
        .queue_flush_link (queue_flush_link),
        .advance          (advance),
        .take_choice      (take_choice_io),
        .take_count       (take_io),
        .positions_free   (positions_free_io),
        .lane_wptr_gray   (io_lane_wptr_gray),
        .lane_rptr_gray   (io_lane_rptr_gray),
        .lane_ren         (io_lane_ren),
        .lane_raddr       (io_lane_raddr),
        .lane_rdata       (io_lane_rdata),
        .unread           (unread_io),
        .window_head      (window_head_io),
        .window_slots     (window_slots_io)
    );

    ftx_window #(
        .DEPTH (WINDOW_DEPTH),
        .LANES (4)
    ) u_window_mem (
        .clk              (clk_link),
        .rst              (link_reset),
        .queue_flush_link (queue_flush_link),
        .advance          (advance),
        .take_choice      (take_choice_mem),
        .take_count       (take_mem),
        .positions_free   (positions_free_mem),
        .lane_wptr_gray   (mem_lane_wptr_gray),
        .lane_rptr_gray   (mem_lane_rptr_gray),
        .lane_ren         (mem_lane_ren),
        .lane_raddr       (mem_lane_raddr),
        .lane_rdata       (mem_lane_rdata),
        .unread           (unread_mem),
        .window_head      (window_head_mem),
        .window_slots     (window_slots_mem)
    );

    ftx_window #(
        .DEPTH (WINDOW_DEPTH),
        .LANES (2)
    ) u_window_cache (
        .clk              (clk_link),
        .rst              (link_reset),
        .queue_flush_link (queue_flush_link),
        .advance          (advance),
        .take_choice      (take_choice_cache),
        .take_count       (take_cache),
        .positions_free   (positions_free_cache),
        .lane_wptr_gray   (cache_lane_wptr_gray),
        .lane_rptr_gray   (cache_lane_rptr_gray),
        .lane_ren         (cache_lane_ren),
        .lane_raddr       (cache_lane_raddr),
        .lane_rdata       (cache_lane_rdata),
        .unread           (unread_cache),
        .window_head      (window_head_cache),
        .window_slots     (window_slots_cache)
    );

    // ------------------------------------------------------------------------
    // Slot arbiter
    // ------------------------------------------------------------------------

    logic                                  start_allowed;
    logic                                  rate_hold;
    logic                                  flit_start;
    logic                                  flit_boundary;
    logic [9:0]                            next_seq;
    logic [11:0]                           credit_limit_io;
    logic [11:0]                           credit_limit_mem;
    logic [11:0]                           credit_limit_cache;
    logic                                  return_ready;
    logic [2:0]                            queue_enable;
    logic [3:0]                            age_limit;
    logic                                  issue_valid;
    logic                                  issue_last;
    logic [3:0]                            issue_code;
    logic [9:0]                            issue_seq;
    logic [15:0]                           issue_first_io;
    logic [15:0]                           issue_first_mem;
    logic [15:0]                           issue_first_cache;
    logic [15:0]                           flits_sent;
    logic [15:0]                           slots_io;
    logic [15:0]                           slots_mem;
    logic [15:0]                           slots_cache;

    ftx_slot_arbiter #(
        .DEPTH (WINDOW_DEPTH)
    ) u_arbiter (
        .clk                  (clk_link),
        .rst                  (link_reset),
        .advance              (advance),
        .start_allowed        (start_allowed),
        .rate_hold            (rate_hold),
        .queue_flush_link     (queue_flush_link),
        .flit_start           (flit_start),
        .flit_boundary        (flit_boundary),
        .next_seq             (next_seq),
        .credit_limit_io      (credit_limit_io),
        .credit_limit_mem     (credit_limit_mem),
        .credit_limit_cache   (credit_limit_cache),
        .return_ready         (return_ready),
        .queue_enable         (queue_enable),
        .age_limit            (age_limit),
        .unread_io            (unread_io),
        .unread_mem           (unread_mem),
        .unread_cache         (unread_cache),
        .positions_free_io    (positions_free_io),
        .positions_free_mem   (positions_free_mem),
        .positions_free_cache (positions_free_cache),
        .take_choice_io       (take_choice_io),
        .take_choice_mem      (take_choice_mem),
        .take_choice_cache    (take_choice_cache),
        .issue_valid          (issue_valid),
        .issue_last           (issue_last),
        .issue_code           (issue_code),
        .take_io              (take_io),
        .take_mem             (take_mem),
        .take_cache           (take_cache),
        .issue_seq            (issue_seq),
        .issue_first_io       (issue_first_io),
        .issue_first_mem      (issue_first_mem),
        .issue_first_cache    (issue_first_cache),
        .flits_sent           (flits_sent),
        .slots_io             (slots_io),
        .slots_mem            (slots_mem),
        .slots_cache          (slots_cache)
    );

    // ------------------------------------------------------------------------
    // Packer
    // ------------------------------------------------------------------------

    logic                                  half_valid;
    logic                                  half_last;
    logic [1023:0]                         half_data;

    ftx_packer #(
        .DEPTH (WINDOW_DEPTH)
    ) u_packer (
        .clk                (clk_link),
        .rst                (link_reset),
        .advance            (advance),
        .issue_valid        (issue_valid),
        .issue_last         (issue_last),
        .issue_code         (issue_code),
        .take_io            (take_io),
        .take_mem           (take_mem),
        .take_cache         (take_cache),
        .issue_seq          (issue_seq),
        .issue_first_io     (issue_first_io),
        .issue_first_mem    (issue_first_mem),
        .issue_first_cache  (issue_first_cache),
        .window_head_io     (window_head_io),
        .window_slots_io    (window_slots_io),
        .window_head_mem    (window_head_mem),
        .window_slots_mem   (window_slots_mem),
        .window_head_cache  (window_head_cache),
        .window_slots_cache (window_slots_cache),
        .half_valid         (half_valid),
        .half_last          (half_last),
        .half_data          (half_data)
    );

    // ------------------------------------------------------------------------
    // CRC and FEC
    // ------------------------------------------------------------------------

    logic [63:0]                           trailer_crc;
    logic [47:0]                           trailer_fec;

    ftx_crc64 u_crc (
        .clk         (clk_link),
        .rst         (link_reset),
        .advance     (advance),
        .half_valid  (half_valid),
        .half_last   (half_last),
        .half_data   (half_data),
        .trailer_crc (trailer_crc)
    );

    ftx_fec u_fec (
        .clk         (clk_link),
        .rst         (link_reset),
        .advance     (advance),
        .half_valid  (half_valid),
        .half_last   (half_last),
        .half_data   (half_data),
        .trailer_crc (trailer_crc),
        .trailer_fec (trailer_fec)
    );

    // ------------------------------------------------------------------------
    // Credit and acknowledge return
    // ------------------------------------------------------------------------

    logic                                  return_freeze;
    logic [9:0]                            acked_seq;
    logic                                  replay_level;
    logic                                  ack_range;

    ftx_return_capture u_return (
        .clk                (clk_link),
        .rst                (link_reset),
        .crd_io             (crd_io),
        .crd_mem            (crd_mem),
        .crd_cache          (crd_cache),
        .ack_seq            (ack_seq),
        .ack_replay         (ack_replay),
        .return_freeze      (return_freeze),
        .next_seq           (next_seq),
        .credit_limit_io    (credit_limit_io),
        .credit_limit_mem   (credit_limit_mem),
        .credit_limit_cache (credit_limit_cache),
        .return_ready       (return_ready),
        .acked_seq          (acked_seq),
        .replay_level       (replay_level),
        .ack_range          (ack_range)
    );

    // ------------------------------------------------------------------------
    // Replay buffer
    // ------------------------------------------------------------------------

    logic [7:0]                            replay_limit;
    logic                                  write_valid;
    logic                                  replay_active;
    logic                                  replay_half_valid;
    logic                                  replay_half_last;
    logic [1023:0]                         replay_data;
    logic                                  new_idle;
    logic [15:0]                           replays;
    logic [15:0]                           unacked;
    logic                                  replaying;

    // The replay RAMs take each new half from the output register.
    ftx_replay u_replay (
        .clk               (clk_link),
        .rst               (link_reset),
        .flit_start        (flit_start),
        .next_seq          (next_seq),
        .start_allowed     (start_allowed),
        .advance           (advance),
        .rate_hold         (rate_hold),
        .return_freeze     (return_freeze),
        .acked_seq         (acked_seq),
        .replay_level      (replay_level),
        .return_ready      (return_ready),
        .replay_limit      (replay_limit),
        .write_valid       (write_valid),
        .write_data        (phy_data),
        .replay_active     (replay_active),
        .replay_half_valid (replay_half_valid),
        .replay_half_last  (replay_half_last),
        .replay_data       (replay_data),
        .new_idle          (new_idle),
        .replays           (replays),
        .unacked           (unacked),
        .replaying         (replaying)
    );

    // ------------------------------------------------------------------------
    // Output stage and PHY port
    // ------------------------------------------------------------------------

    ftx_tx_out u_tx_out (
        .clk               (clk_link),
        .rst               (link_reset),
        .half_valid        (half_valid),
        .half_last         (half_last),
        .half_data         (half_data),
        .trailer_crc       (trailer_crc),
        .trailer_fec       (trailer_fec),
        .replay_active     (replay_active),
        .replay_half_valid (replay_half_valid),
        .replay_half_last  (replay_half_last),
        .replay_data       (replay_data),
        .new_idle          (new_idle),
        .write_valid       (write_valid),
        .advance           (advance),
        .rate_hold         (rate_hold),
        .return_freeze     (return_freeze),
        .phy_valid         (phy_valid),
        .phy_ready         (phy_ready),
        .phy_data          (phy_data),
        .phy_last          (phy_last),
        .phy_rate_half     (phy_rate_half),
        .phy_rate_active   (phy_rate_active),
        .phy_rate_ack      (phy_rate_ack),
        .phy_port_open     (phy_port_open),
        .rate_select_half  (rate_select_half),
        .rate_running_half (rate_running_half)
    );

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------

    logic                                  register_write;
    logic [7:0]                            register_address;
    logic [15:0]                           register_write_data;
    logic [15:0]                           register_read_data;

    ftx_ring_node u_ring_node (
        .clk                 (clk_cfg),
        .rst                 (ring_reset),
        .port_open           (ring_port_open),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data)
    );

    ftx_config u_config (
        .clk_ring            (clk_cfg),
        .ring_reset          (ring_reset),
        .ring_port_open      (ring_port_open),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .clk_link            (clk_link),
        .link_reset          (link_reset),
        .flit_boundary       (flit_boundary),
        .queue_enable        (queue_enable),
        .age_limit           (age_limit),
        .replay_limit        (replay_limit),
        .flits_sent          (flits_sent),
        .replays             (replays),
        .slots_io            (slots_io),
        .slots_mem           (slots_mem),
        .slots_cache         (slots_cache),
        .unacked             (unacked),
        .rate_active         (phy_rate_active),
        .ack_range           (ack_range),
        .return_ready        (return_ready),
        .replaying           (replaying),
        .clk_fab             (clk_fab),
        .fab_reset           (fab_reset),
        .accept_enable       (accept_enable)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched after the floorplan, which drives scan_out.
    assign scan_out = '0;

endmodule
