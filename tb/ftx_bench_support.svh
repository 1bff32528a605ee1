// ============================================================================
// ftx_bench_support.svh
// Ports, link clocks and helpers shared by the benches
// ============================================================================

// Included inside a bench module that imports ftx_reference_model and sets
// period_ns, seed and clocks_started.

  // ==========================================================================
  // Clock settings
  // ==========================================================================

  localparam real LINK_PERIOD_NS   = 0.7407;
  localparam real HALF_SKEW_NS     = 0.070;
  localparam real FABRIC_PERIOD_NS = 0.8;
  localparam real RING_PERIOD_NS   = 10.0;
  localparam real SCAN_PERIOD_NS   = 10.0;
  localparam real STROBE_NS        = 0.005;
  localparam real CLOCK_START_NS   = 0.5;

  // the specification's rate-change limits, in half-rate cycles
  localparam int  RATE_GAP_LIMIT   = 48;
  localparam int  PHY_ANSWER_LIMIT = 16;

  real     period_ns = LINK_PERIOD_NS;
  int      seed;
  bit      clocks_started;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk_link_full = 0;
  logic          clk_link_half = 0;
  logic          clk_fabric    = 0;
  logic          clk_ring      = 0;
  logic          clk_scan      = 0;
  logic          link_rst_n    = 1;
  logic          fab_rst_n     = 1;
  logic          ring_rst_n    = 1;

  logic          fab_valid [3];
  logic [2:0]    fab_count [3];
  logic [511:0]  fab_data  [3];
  wire           fab_io_ready;
  wire           fab_mem_ready;
  wire           fab_cache_ready;

  wire           phy_valid;
  logic          phy_ready       = 0;
  wire [1023:0]  phy_data;
  wire           phy_last;
  logic          phy_rate_half   = 0;
  wire           phy_rate_active;
  logic          phy_rate_ack    = 0;

  // crd_io, crd_mem, crd_cache, ack_seq and ack_replay from bit 0 up
  logic [46:0]   return_bus;
  logic          ring_in_valid   = 0;
  logic [15:0]   ring_in_data    = 0;
  wire           ring_out_valid;
  wire [15:0]    ring_out_data;
  logic          scan_mode       = 0;
  logic          scan_en         = 0;
  logic [15:0]   scan_in         = 0;
  wire  [15:0]   scan_out;

  frejus_ftx dut (
    .clk_link_full   (clk_link_full),
    .clk_link_half   (clk_link_half),
    .clk_fabric      (clk_fabric),
    .clk_ring        (clk_ring),
    .clk_scan        (clk_scan),
    .link_rst_n      (link_rst_n),
    .fab_rst_n       (fab_rst_n),
    .ring_rst_n      (ring_rst_n),
    .fab_io_valid    (fab_valid[IO]),
    .fab_io_ready    (fab_io_ready),
    .fab_io_count    (fab_count[IO]),
    .fab_io_data     (fab_data[IO]),
    .fab_mem_valid   (fab_valid[MEM]),
    .fab_mem_ready   (fab_mem_ready),
    .fab_mem_count   (fab_count[MEM]),
    .fab_mem_data    (fab_data[MEM]),
    .fab_cache_valid (fab_valid[CACHE]),
    .fab_cache_ready (fab_cache_ready),
    .fab_cache_count (fab_count[CACHE][1:0]),
    .fab_cache_data  (fab_data[CACHE][255:0]),
    .phy_valid       (phy_valid),
    .phy_ready       (phy_ready),
    .phy_data        (phy_data),
    .phy_last        (phy_last),
    .phy_rate_half   (phy_rate_half),
    .phy_rate_active (phy_rate_active),
    .phy_rate_ack    (phy_rate_ack),
    .crd_io          (return_bus[11:0]),
    .crd_mem         (return_bus[23:12]),
    .crd_cache       (return_bus[35:24]),
    .ack_seq         (return_bus[45:36]),
    .ack_replay      (return_bus[46]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  typedef struct {
    longint due;
    int     queue;
    int     count;
  } credit_return_t;

  typedef struct {
    longint due;
    int     value;
  } ack_return_t;

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'($urandom_range(1000000, 0)) / 1000000.0;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  function automatic int queue_max(int queue);
    return (queue == CACHE) ? 2 : 4;
  endfunction

  function automatic logic fab_ready(int queue);
    case (queue)
      IO:      return fab_io_ready;
      MEM:     return fab_mem_ready;
      default: return fab_cache_ready;
    endcase
  endfunction

  // slot data naming its bench, queue, seed and serial, with a hash
  longint slot_serial;

  function automatic slot_t make_slot(int queue, logic [3:0] bench_mark);
    logic [63:0] hash;
    slot_serial++;
    hash = 64'(slot_serial) * 64'h9E3779B97F4A7C15 ^ 64'(seed);
    return {bench_mark, 2'(queue), 2'b01, 8'(seed), 32'(slot_serial), hash, 16'(hash[47:32] ^ 16'h5A5A)};
  endfunction

  // PHY ready in 20 of every 27 cycles, the 7 idle ones spread out
  int pattern_position;

  function automatic bit ready_pattern();
    bit value = ((pattern_position + 1) * 20 / 27) != (pattern_position * 20 / 27);
    pattern_position = (pattern_position + 1) % 27;
    return value;
  endfunction

  // ==========================================================================
  // Link clocks
  // ==========================================================================

  event    full_strobe;
  event    half_strobe;
  realtime full_rise_ns = -1.0;
  realtime half_rise_ns = -1.0;

  // clk_link_full and clk_link_half come from one PLL, the half 70 ps later
  initial begin : full_clock
    longint k;
    real    rise;
    k = 0;
    wait (clocks_started);
    forever begin
      rise = CLOCK_START_NS + k * period_ns;
      wait_until(rise - STROBE_NS);
      -> full_strobe;
      wait_until(rise);
      full_rise_ns  = $realtime;
      clk_link_full = 1;
      wait_until(rise + period_ns / 2.0);
      clk_link_full = 0;
      k++;
    end
  end

  initial begin : half_clock
    longint k;
    real    rise;
    k = 0;
    wait (clocks_started);
    forever begin
      rise = CLOCK_START_NS + HALF_SKEW_NS + 2 * k * period_ns;
      wait_until(rise - STROBE_NS);
      -> half_strobe;
      wait_until(rise);
      half_rise_ns  = $realtime;
      clk_link_half = 1;
      wait_until(rise + period_ns);
      clk_link_half = 0;
      k++;
    end
  end

  // ==========================================================================
  // PHY port
  // ==========================================================================

  // the PHY samples its port just before each edge of the clock it runs on
  bit phy_port_half;

  task automatic phy_port_sample(output realtime strobe_ns, output logic valid, output logic [1023:0] data,
                                 output logic last, output logic active, output bit half_port);
    half_port = phy_port_half;
    if (half_port)
      @(half_strobe);
    else
      @(full_strobe);
    strobe_ns = $realtime;
    valid     = phy_valid;
    data      = phy_data;
    last      = phy_last;
    active    = phy_rate_active;
    #(STROBE_NS);
  endtask
