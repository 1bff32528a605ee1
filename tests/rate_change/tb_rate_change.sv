// ============================================================================
// tb_rate_change.sv
// Netlist run of rate changes under sustained load
// ============================================================================

`timescale 1ns / 1fs

`include "clock_points.svh"

module tb_rate_change;

  import ftx_reference_model::*;

  `include "ftx_bench_support.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real MIN_PULSE_NS       = LINK_PERIOD_NS / 2.0;
  localparam real PULSE_TOLERANCE_NS = 0.000002;
  localparam int  CREDIT_AHEAD       = 1800;
  localparam int  CHANGES_DEFAULT    = 100;

  // places and phases of the pulse figures
  localparam int  ROOT   = 0;
  localparam int  LEAF   = 1;
  localparam int  FULL   = 0;
  localparam int  HALF   = 1;
  localparam int  CHANGE = 2;
  localparam real LEAST_INSERTION_NS = 0.05;
  localparam int  PULSES_PRINTED     = 4;
  localparam real CHANGE_PULSE_TOLERANCE_NS = 0.001;

  int     changes_each_way;
  string  fault;
  int     late_answer_cycles;
  bit     checks_armed;
  bit     writers_on;
  bit     verbose;
  bit     annotated;
  int     rate_phase;

  flit_checker model;

  // The bench's own checks count apart from the reference model's. The
  // checks at the end of the run print past the model's print limit.
  int bench_errors;

  function automatic void error(string message, bit always_printed = 0);
    bench_errors++;
    if (always_printed && error_count >= error_print_limit) begin
      error_count++;
      $display("ERROR %t rate_change: %s", $realtime, message);
    end else begin
      fail("rate_change", message);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  event fab_strobe;

  real     fabric_phase_ns;
  realtime fabric_rise_ns = -1.0;

  initial begin : fabric_clock
    longint k;
    real    rise;
    k = 0;
    wait (clocks_started);
    forever begin
      rise = fabric_phase_ns + k * FABRIC_PERIOD_NS;
      wait_until(rise - STROBE_NS);
      -> fab_strobe;
      wait_until(rise);
      fabric_rise_ns = $realtime;
      clk_fabric = 1;
      wait_until(rise + FABRIC_PERIOD_NS / 2.0);
      clk_fabric = 0;
      k++;
    end
  end

  initial begin : ring_clock
    wait (clocks_started);
    #(3.3);
    forever begin
      clk_ring = 1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin : scan_clock
    wait (clocks_started);
    #(6.1);
    forever begin
      clk_scan = 1;
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 0;
      #(SCAN_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Muxed link clock monitor
  // ==========================================================================

  // The link root net and the clock pin of the register that launches
  // phy_valid, named by clock_points.svh, are read by their hierarchical
  // names: no port shows the muxed clock. In an annotated run the leaf pin
  // carries the tree's cell and wire delays.
  wire     link_root = `LINK_ROOT ;
  wire     link_leaf = `LINK_LEAF ;
  wire     fabric_leaf = `FABRIC_LEAF ;
  realtime root_edge_ns = -1.0;
  realtime edge_ns [2] = '{-1.0, -1.0};
  real     high_least [2][3];
  real     low_least [2][3];
  real     root_stop_most;
  longint  pulses [2];
  int      short_pulses [2];

  initial
    foreach (high_least[place, phase]) begin
      high_least[place][phase] = 1.0e9;
      low_least[place][phase]  = 1.0e9;
    end

  function automatic string place_name(int place);
    return (place == ROOT) ? "root" : "leaf";
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      FULL:    return "full";
      HALF:    return "half";
      default: return "change";
    endcase
  endfunction

  function automatic real least_of(int place, bit high);
    real least = 1.0e9;
    for (int phase = FULL; phase <= CHANGE; phase++) begin
      real width = high ? high_least[place][phase] : low_least[place][phase];
      if (width < least)
        least = width;
    end
    return least;
  endfunction

  // one edge at the root or the leaf; the pulse that it ends counts in the
  // phase of the run at that edge
  function automatic void clock_edge(int place, logic value);
    real width = $realtime - edge_ns[place];
    if (checks_armed && edge_ns[place] >= 0.0 && !$isunknown(value)) begin
      if (value === 1'b0) begin
        pulses[place]++;
        if (width < high_least[place][rate_phase])
          high_least[place][rate_phase] = width;
      end else begin
        if (width < low_least[place][rate_phase])
          low_least[place][rate_phase] = width;
        if (place == ROOT && writers_on && width > root_stop_most)
          root_stop_most = width;
      end
      if (width < MIN_PULSE_NS - PULSE_TOLERANCE_NS) begin
        short_pulses[place]++;
        if (short_pulses[place] <= PULSES_PRINTED)
          error($sformatf("link clock %0s %0s for %0.2f ps in the %0s phase, shorter than a %0.2f ps high phase",
                          place_name(place), value ? "low" : "high", width * 1000.0, phase_name(rate_phase),
                          MIN_PULSE_NS * 1000.0));
      end
    end
    edge_ns[place] = $realtime;
    if (place == ROOT)
      root_edge_ns = $realtime;
  endfunction

  always @(link_root)
    clock_edge(ROOT, link_root);

  always @(link_leaf)
    clock_edge(LEAF, link_leaf);

  // ==========================================================================
  // Clock insertion
  // ==========================================================================

  // Delay from each clock pin of the block to the leaf register, in the
  // steady phases only. The PHY and the transaction layer launch and sample
  // their ports from the leaf's edge, as the port budgets count from the
  // clock's arrival at the registers; in a zero-delay run both shifts are 0.
  real link_insertion_least [2] = '{1.0e9, 1.0e9};
  real link_insertion_most [2]  = '{-1.0, -1.0};
  real fabric_insertion_least   = 1.0e9;
  real fabric_insertion_most    = -1.0;
  real link_insertion_ns        = -1.0;
  real fabric_insertion_ns      = -1.0;
  real link_shift_ns;
  real fabric_shift_ns;

  always @(posedge link_leaf) begin : link_insertion
    realtime rise;
    real     delay;
    if (rate_phase != CHANGE) begin
      rise  = (rate_phase == HALF) ? half_rise_ns : full_rise_ns;
      delay = $realtime - rise;
      if (rise >= 0.0) begin
        link_insertion_ns = delay;
        if (delay < link_insertion_least[rate_phase])
          link_insertion_least[rate_phase] = delay;
        if (delay > link_insertion_most[rate_phase])
          link_insertion_most[rate_phase] = delay;
      end
    end
  end

  always @(posedge fabric_leaf) begin
    if (fabric_rise_ns >= 0.0) begin
      fabric_insertion_ns = $realtime - fabric_rise_ns;
      if (fabric_insertion_ns < fabric_insertion_least)
        fabric_insertion_least = fabric_insertion_ns;
      if (fabric_insertion_ns > fabric_insertion_most)
        fabric_insertion_most = fabric_insertion_ns;
    end
  end

  // ==========================================================================
  // Transaction layer
  // ==========================================================================

  longint slots_written [3];

  // every queue backlogged, writes of random size
  initial begin : fabric_agent
    for (int q = 0; q < QUEUES; q++) begin
      fab_valid[q] = 1'b0;
      fab_count[q] = 3'd0;
      fab_data[q]  = '0;
    end
    wait (clocks_started);
    forever begin
      logic ready_sampled [3];
      @(fab_strobe);
      if (fabric_shift_ns > 0.0)
        #(fabric_shift_ns);
      for (int q = 0; q < QUEUES; q++)
        ready_sampled[q] = fab_ready(q);
      #(STROBE_NS);
      for (int q = 0; q < QUEUES; q++)
        if (fab_valid[q] === 1'b1 && ready_sampled[q] === 1'b1 && link_rst_n && fab_rst_n)
          for (int j = 0; j < fab_count[q]; j++) begin
            model.write_slot(q, fab_data[q][128 * j +: 128]);
            slots_written[q]++;
          end
      #(0.1);
      for (int q = 0; q < QUEUES; q++) begin
        fab_valid[q] = writers_on;
        fab_count[q] = 3'($urandom_range(queue_max(q), 1));
        for (int j = 0; j < 4; j++)
          fab_data[q][128 * j +: 128] = make_slot(q, 4'hC);
      end
    end
  end

  // ==========================================================================
  // PHY
  // ==========================================================================

  bit      phy_switching;
  bit      answer_slowest;
  bit      corrupt_armed;
  logic    active_seen;
  bit      gap_pending;
  realtime last_take_ns = -1.0;
  realtime gap_last_take_ns;
  real     gap_worst;
  real     gap_sum;
  int      gap_count;
  int      changes_to_half;
  int      changes_to_full;
  longint  halves_taken;

  // the partner's view of what it has received
  longint  partner_limit [3];
  int      ack_target;
  int      rx_last_good;

  credit_return_t credit_returns [$];
  ack_return_t    ack_returns [$];
  longint         partner_cycles;

  // The PHY moves its port to the new clock and confirms within 16 half-rate
  // cycles of the new rate showing, at the limit every fourth change.
  task automatic phy_switch(logic target);
    real answer_ns;
    real port_ns;
    phy_switching = 1;
    if (late_answer_cycles > 0)
      answer_ns = late_answer_cycles * 2 * period_ns;
    else if (answer_slowest)
      answer_ns = PHY_ANSWER_LIMIT * 2 * period_ns - 0.2;
    else
      answer_ns = random_ns(0.5, PHY_ANSWER_LIMIT * 2 * period_ns - 0.2);
    port_ns = random_ns(0.2, answer_ns - 0.1);
    #(port_ns);
    phy_port_half = target;
    #(answer_ns - port_ns);
    phy_rate_ack  = target;
    phy_switching = 0;
  endtask

  task automatic take_half(logic [1023:0] data, logic last, realtime take_ns);
    if (corrupt_armed && !last) begin
      data[8 * 40 + 3] = ~data[8 * 40 + 3];
      corrupt_armed    = 0;
    end
    model.accept_half(data, last);
    halves_taken++;

    for (int q = 0; q < QUEUES; q++)
      if (!model.flit_is_replay && model.half_queue_slots[q] > 0) begin
        credit_return_t entry;
        entry.due   = partner_cycles + $urandom_range(40, 10);
        entry.queue = q;
        entry.count = model.half_queue_slots[q];
        credit_returns.push_back(entry);
      end

    if (gap_pending) begin
      real gap = (take_ns - gap_last_take_ns) / (2 * period_ns);
      gap_pending = 0;
      gap_sum += gap;
      gap_count++;
      if (gap > gap_worst)
        gap_worst = gap;
      if (gap > RATE_GAP_LIMIT)
        error($sformatf("%0.1f half-rate cycles without a flit across rate change %0d", gap, gap_count));
    end
    last_take_ns = take_ns;

    if (model.flit_complete && model.flit_sequence == (rx_last_good + 1) % SEQUENCES) begin
      ack_return_t entry;
      rx_last_good = model.flit_sequence;
      entry.due    = partner_cycles + $urandom_range(40, 8);
      entry.value  = model.flit_sequence;
      ack_returns.push_back(entry);
    end
  endtask

  // return levels launched on the PHY port's clock
  task automatic partner_launch();
    for (int i = 0; i < credit_returns.size(); i++)
      if (credit_returns[i].due <= partner_cycles) begin
        partner_limit[credit_returns[i].queue] += credit_returns[i].count;
        credit_returns.delete(i);
        i--;
      end
    while (ack_returns.size() > 0 && ack_returns[0].due <= partner_cycles) begin
      ack_target = ack_returns[0].value;
      void'(ack_returns.pop_front());
    end
    for (int q = 0; q < QUEUES; q++)
      model.credit_limit[q] = partner_limit[q];
    model.ack_latest = ack_target;
    #(0.05);
    return_bus = {1'b0, 10'(ack_target), 12'(partner_limit[CACHE]), 12'(partner_limit[MEM]), 12'(partner_limit[IO])};
  endtask

  task automatic phy_edge(realtime strobe_ns, logic valid, logic [1023:0] data, logic last, logic active);
    realtime take_ns = strobe_ns + STROBE_NS;

    if (checks_armed && link_rst_n === 1'b1 && $isunknown({valid, active}))
      error("a PHY control output is unknown after reset");
    if (checks_armed && valid === 1'b1 && phy_ready === 1'b1)
      take_half(data, last, take_ns);

    if (checks_armed && !$isunknown(active) && active !== active_seen) begin
      active_seen = active;
      if (last_take_ns >= 0) begin
        gap_pending      = 1;
        gap_last_take_ns = last_take_ns;
        if (active)
          changes_to_half++;
        else
          changes_to_full++;
      end
    end
    if (checks_armed && !phy_switching && !$isunknown(active) && active !== phy_port_half)
      fork
        phy_switch(active);
      join_none
  endtask

  // the shared port sample, taken the link shift after each strobe
  task automatic phy_port_sample_shifted(output realtime strobe_ns, output logic valid,
                                         output logic [1023:0] data, output logic last,
                                         output logic active, output bit half_port);
    half_port = phy_port_half;
    if (half_port)
      @(half_strobe);
    else
      @(full_strobe);
    if (link_shift_ns > 0.0)
      #(link_shift_ns);
    strobe_ns = $realtime;
    valid     = phy_valid;
    data      = phy_data;
    last      = phy_last;
    active    = phy_rate_active;
    #(STROBE_NS);
  endtask

  initial begin : phy_agent
    active_seen = 1'b0;
    return_bus  = {1'b0, 10'h3FF, 36'd0};
    wait (clocks_started);
    forever begin
      realtime       strobe_ns;
      logic          valid;
      logic [1023:0] data;
      logic          last;
      logic          active;
      bit            half_port;
      phy_port_sample_shifted(strobe_ns, valid, data, last, active, half_port);
      phy_edge(strobe_ns, valid, data, last, active);
      partner_cycles++;
      fork
        partner_launch();
      join_none
      #(half_port ? 0.2 : 0.1);
      phy_ready = ready_pattern();
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic power_up();
    longint first_limit [3];
    #(0.1);
    link_rst_n = 0;
    fab_rst_n  = 0;
    ring_rst_n = 0;
    for (int q = 0; q < QUEUES; q++) begin
      first_limit[q]   = CREDIT_AHEAD;
      partner_limit[q] = CREDIT_AHEAD;
    end
    ack_target   = SEQUENCES - 1;
    rx_last_good = SEQUENCES - 1;
    return_bus   = {1'b0, 10'h3FF, {3{12'(CREDIT_AHEAD)}}};
    model.link_reset();
    model.partner_restart(first_limit);
    #(5.0);
    checks_armed = 1;
    #(75.0);
    set_shifts();
    link_rst_n = 1;
    fab_rst_n  = 1;
    #(30.0);
    ring_rst_n = 1;
    #(30.0);
  endtask

  // port shifts from the insertion seen in reset, at full rate
  task automatic set_shifts();
    if (link_insertion_ns < 0.0 || fabric_insertion_ns < 0.0)
      error("no clock edge at a leaf register during the reset");
    link_shift_ns   = (link_insertion_ns > 0.0) ? link_insertion_ns : 0.0;
    fabric_shift_ns = (fabric_insertion_ns > 0.0) ? fabric_insertion_ns : 0.0;
    if (annotated && (link_shift_ns < LEAST_INSERTION_NS || fabric_shift_ns < LEAST_INSERTION_NS))
      error($sformatf("annotated run with %0.1f ps link and %0.1f ps fabric insertion: the delays were not applied",
                      link_shift_ns * 1000.0, fabric_shift_ns * 1000.0));
    if (link_shift_ns > period_ns - 0.3 || fabric_shift_ns > FABRIC_PERIOD_NS - 0.2)
      error($sformatf("insertion of %0.1f ps link and %0.1f ps fabric leaves the bench no time in the cycle",
                      link_shift_ns * 1000.0, fabric_shift_ns * 1000.0));
  endtask

  // The half leg's gated clock is forced on in the middle of a high phase
  // while the muxed clock is stopped, as an enable that opened without the
  // clock gate's latch would.
  task automatic force_enable_early();
    while ($realtime - root_edge_ns < 1.0)
      #(0.05);
    @(posedge clk_link_half);
    #(period_ns * 0.7);
    force `HALF_GATE = 1'b1;
    @(negedge clk_link_half);
    release `HALF_GATE ;
  endtask

  // The leaf register's data pin is turned over from 3 ps before a
  // full-rate edge to 3 ps after it, inside the register's setup and hold
  // window, which only the annotated run's timing checks can see.
  task automatic force_data_at_edge();
    logic value;
    @(posedge link_leaf);
    #(period_ns - 0.003);
    value = `LINK_LEAF_DATA ;
    force `LINK_LEAF_DATA = ~value;
    #(0.006);
    release `LINK_LEAF_DATA ;
  endtask

  task automatic wait_rate(logic half_rate, int timeout_ns);
    int waited = 0;
    while (waited < timeout_ns && !(phy_rate_active === half_rate && phy_rate_ack === half_rate
                                    && !phy_switching)) begin
      #(1.0);
      waited++;
    end
    if (waited >= timeout_ns)
      error($sformatf("rate change to %0s did not complete in %0d ns",
                      half_rate ? "half" : "full", timeout_ns));
  endtask

  task automatic wait_drained(int timeout_ns);
    int waited = 0;
    writers_on = 0;
    while (waited < timeout_ns && (model.pending(IO) + model.pending(MEM) + model.pending(CACHE) > 0
                                   || model.half_index != 0)) begin
      #(10.0);
      waited += 10;
    end
    #(40.0);
    if (waited >= timeout_ns)
      error($sformatf("written slots still pending %0d ns after the writes stopped", timeout_ns));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    wait (changes_each_way > 0);
    #(2000.0 + changes_each_way * 2 * 600.0);
    error("watchdog: the run did not finish");
    $fatal(1, "RATE CHANGE FAIL: watchdog after %0d+%0d changes", changes_to_half, changes_to_full);
  end

  initial begin : main
    longint flits_before;
    $timeformat(-9, 3, " ns", 0);
    model = new();
    if (!self_test())
      error("the reference model's self-test failed");
    if (!$value$plusargs("changes=%d", changes_each_way))
      changes_each_way = CHANGES_DEFAULT;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose   = $test$plusargs("verbose");
    annotated = $test$plusargs("annotated");
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    late_answer_cycles = (fault == "late_phy") ? 3 * PHY_ANSWER_LIMIT : 0;
    void'($urandom(seed));
    fabric_phase_ns          = random_ns(0.2, 1.0);
    model.replay_limit_bound = 128;
    $display("RUN rate_change changes %0d each way seed %0d fault %s%0s link root %s leaf %s",
             changes_each_way, seed, fault, annotated ? " annotated" : "", `LINK_ROOT_NAME, `LINK_LEAF_NAME);
    clocks_started = 1;

    power_up();
    writers_on = 1;
    $display("FIGURE traffic_start_ns %0.3f", $realtime);
    #(400.0);
    if (model.new_flits == 0)
      error("no flit in the first 400 ns of load");

    for (int i = 0; i < 2 * changes_each_way; i++) begin
      logic target;
      target = ~phy_rate_half;
      #(random_ns(30.0, 90.0));
      answer_slowest = (i % 4 == 3);
      flits_before   = model.new_flits;
      if (fault == "corrupt" && i == changes_each_way)
        corrupt_armed = 1;
      if (fault == "data_at_edge" && i == 0)
        fork
          force_data_at_edge();
        join_none
      if (fault == "enable_early" && i == changes_each_way)
        fork
          force_enable_early();
        join_none
      if (fault == "glitch" && i == changes_each_way)
        fork
          begin
            wait (link_root === 1'b1);
            #(0.05);
            force `LINK_ROOT = 1'b0;
            #(0.1);
            release `LINK_ROOT ;
          end
        join_none
      rate_phase    = CHANGE;
      phy_rate_half = target;
      wait_rate(target, 400);
      rate_phase    = target ? HALF : FULL;
      if (verbose)
        $display("NOTE change %0d to %0s done at %t, active %b ack %b, %0d+%0d seen, gap %0.1f",
                 i, target ? "half" : "full", $realtime, phy_rate_active, phy_rate_ack,
                 changes_to_half, changes_to_full, gap_worst);
      if (phy_rate_active !== target)
        break;
    end
    answer_slowest = 0;
    #(200.0);
    wait_drained(3000);
    model.check_drained(1);

    if (changes_to_half != changes_each_way || changes_to_full != changes_each_way)
      error($sformatf("%0d changes to half and %0d to full, %0d each way requested",
                      changes_to_half, changes_to_full, changes_each_way), 1);
    if (gap_count != 2 * changes_each_way)
      error($sformatf("a flit gap was measured for %0d of %0d changes", gap_count, 2 * changes_each_way), 1);
    if (pulses[ROOT] == 0 || pulses[LEAF] == 0)
      error("no pulse seen on the link clock root or leaf", 1);
    for (int place = ROOT; place <= LEAF; place++) begin
      if (short_pulses[place] > PULSES_PRINTED)
        error($sformatf("%0d pulses at the link clock %0s shorter than a %0.2f ps high phase, %0d printed",
                        short_pulses[place], place_name(place), MIN_PULSE_NS * 1000.0, PULSES_PRINTED), 1);
      // The steady full-rate clock is the reference for the pulses that a
      // change leaves, since the tree's rise and fall delays differ.
      if (high_least[place][CHANGE] < high_least[place][FULL] - CHANGE_PULSE_TOLERANCE_NS
          || low_least[place][CHANGE] < low_least[place][FULL] - CHANGE_PULSE_TOLERANCE_NS)
        error($sformatf("a change left a pulse at the link clock %0s shorter than the steady full-rate clock's: high %0.2f against %0.2f ps, low %0.2f against %0.2f ps",
                        place_name(place), high_least[place][CHANGE] * 1000.0, high_least[place][FULL] * 1000.0,
                        low_least[place][CHANGE] * 1000.0, low_least[place][FULL] * 1000.0), 1);
    end

    $display("FIGURE rate_changes_to_half %0d", changes_to_half);
    $display("FIGURE rate_changes_to_full %0d", changes_to_full);
    $display("FIGURE rate_gap_worst_half_cycles %0.1f", gap_worst);
    $display("FIGURE rate_gap_mean_half_cycles %0.1f", (gap_count > 0) ? gap_sum / gap_count : 0.0);
    $display("FIGURE link_root_high_least_ps %0.2f", least_of(ROOT, 1) * 1000.0);
    $display("FIGURE link_root_low_least_ps %0.2f", least_of(ROOT, 0) * 1000.0);
    $display("FIGURE link_leaf_high_least_ps %0.2f", least_of(LEAF, 1) * 1000.0);
    $display("FIGURE link_leaf_low_least_ps %0.2f", least_of(LEAF, 0) * 1000.0);
    for (int place = ROOT; place <= LEAF; place++)
      for (int phase = FULL; phase <= CHANGE; phase++)
        $display("FIGURE link_%0s_%0s_least_ps high %0.2f low %0.2f", place_name(place), phase_name(phase),
                 high_least[place][phase] * 1000.0, low_least[place][phase] * 1000.0);
    $display("FIGURE link_root_stop_most_ns %0.2f", root_stop_most);
    $display("FIGURE link_short_pulses root %0d leaf %0d", short_pulses[ROOT], short_pulses[LEAF]);
    $display("FIGURE link_insertion_ps full %0.2f to %0.2f half %0.2f to %0.2f shift %0.2f",
             link_insertion_least[FULL] * 1000.0, link_insertion_most[FULL] * 1000.0,
             link_insertion_least[HALF] * 1000.0, link_insertion_most[HALF] * 1000.0, link_shift_ns * 1000.0);
    $display("FIGURE fabric_insertion_ps %0.2f to %0.2f shift %0.2f",
             fabric_insertion_least * 1000.0, fabric_insertion_most * 1000.0, fabric_shift_ns * 1000.0);
    $display("FIGURE halves_checked %0d", halves_taken);
    $display("FIGURE new_flits %0d", model.new_flits);
    $display("FIGURE slots_sent %0d %0d %0d", model.sent[IO], model.sent[MEM], model.sent[CACHE]);
    $display("FIGURE model_errors %0d", error_count - bench_errors);
    $display("FIGURE bench_errors %0d", bench_errors);
    if (error_count == 0 && model.new_flits > 0)
      $display("RATE CHANGE PASS: %0d+%0d changes, %0d flits, %0d halves, gap at most %0.1f of %0d half-rate cycles, least pulse %0.2f ps at the root and %0.2f ps at the leaf",
               changes_to_half, changes_to_full, model.new_flits, halves_taken, gap_worst, RATE_GAP_LIMIT,
               least_of(ROOT, 1) < least_of(ROOT, 0) ? least_of(ROOT, 1) * 1000.0 : least_of(ROOT, 0) * 1000.0,
               least_of(LEAF, 1) < least_of(LEAF, 0) ? least_of(LEAF, 1) * 1000.0 : least_of(LEAF, 0) * 1000.0);
    else
      $fatal(1, "RATE CHANGE FAIL: %0d errors, %0d+%0d changes, %0d flits, gap at most %0.1f of %0d half-rate cycles, %0d short pulses",
               error_count, changes_to_half, changes_to_full, model.new_flits, gap_worst, RATE_GAP_LIMIT,
               short_pulses[ROOT] + short_pulses[LEAF]);
    $finish;
  end

endmodule
