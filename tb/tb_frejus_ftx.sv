// ============================================================================
// tb_frejus_ftx.sv
// Self-checking top-level testbench of frejus_ftx
// ============================================================================

`timescale 1ns / 1ps

module tb_frejus_ftx;

  import ftx_reference_model::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real LINK_RESET_MIN_NS   = 64.0;
  localparam real FABRIC_RESET_MIN_NS = 64.0;
  localparam real RING_RESET_MIN_NS   = 100.0;
  localparam int  IDLE_LATENCY_LIMIT  = 12;
  localparam int  SNAPSHOT_AGE_LIMIT  = 64;
  localparam int  CONFIG_SETTLE_RING  = 64;
  localparam int  RING_RELEASE_EDGES  = 2;
  localparam int  WINDOW_DEPTH        = 8;
  localparam int  CREDIT_GENEROUS     = 1800;
  localparam int  LATENCY_SAMPLES     = 60;
  localparam int  LATENCY_BOTH_TRIES  = 8;

  // After a fabric reset in a PHY stall, with the PHY ready again: the
  // longest run of link cycles without a half while written slots wait, and
  // the link cycles in which a full backlog must drain once writes stop.
  localparam int  STALL_RESET_GAP     = 64;
  localparam int  STALL_RESET_DRAIN   = 600;

  // The replay timeout counts link cycles from the ack_seq sample. The first
  // replayed half may then take the two sampling cycles, the slot path's
  // 12 cycles to the port and one flit boundary (2 halves).
  localparam int  REPLAY_TIMEOUT      = 2048;
  localparam int  TIMEOUT_LATENCY     = 16;
  localparam int  RATE_CONFIRM_CYCLES = 3;

  // The block may count up to its synchronizer ahead of the bench where a
  // rate change starts, and up to its pipeline ahead where a replay ends.
  localparam int  TIMEOUT_FREEZE_SLACK = 6;
  localparam int  TIMEOUT_END_SLACK    = 16;

  // A two-cycle refill loop at a depth of 8 gives a lone queue seven slots
  // (one half) every two cycles; a three-cycle loop gives 2.33.
  localparam real SINGLE_QUEUE_RATE   = 0.95 * 3.5;

  localparam logic [15:0] ID_VALUE          = 16'hF7C1;
  localparam logic [15:0] CONFIG_RESET      = 16'h8047;
  localparam logic [15:0] FAB_CONFIG_RESET  = 16'h0007;

  localparam int ADDRESS_ID          = 'h00;
  localparam int ADDRESS_CONFIG      = 'h01;
  localparam int ADDRESS_FAB_CONFIG  = 'h02;
  localparam int ADDRESS_SCRATCH     = 'h03;
  localparam int ADDRESS_FLITS       = 'h10;
  localparam int ADDRESS_REPLAYS     = 'h11;
  localparam int ADDRESS_SLOTS_IO    = 'h12;
  localparam int ADDRESS_STATUS      = 'h15;
  localparam int ADDRESS_UNACKED     = 'h16;

  string  test_name;
  string  scenario = "start";
  real    fabric_period_ns;
  real    fabric_phase_ns;
  real    ring_phase_ns;
  real    scan_phase_ns;
  real    watchdog_ns;
  bit     run_complete;
  bit     checks_armed;

  `include "ftx_bench_support.svh"

  flit_checker model;

  // the partner's credit limits, read by the PHY's fairness check
  longint      partner_limit [3];

  // flits that the partner loses, read by the PHY
  int          lose_new_flits;
  bit          lose_replay_first;
  bit          flit_lost;
  longint      lost_flits;

  function automatic void error(string message);
    fail(scenario, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  event   fab_strobe;
  event   ring_strobe;
  event   port_edge;
  event   flit_done;

  realtime fab_rise_ns  = -1.0;
  realtime ring_rise_ns = -1.0;
  longint  ring_edges;

  // link clock edges up to and including a time, at full rate
  function automatic longint full_edges_upto(real time_ns);
    if (time_ns < CLOCK_START_NS)
      return 0;
    return longint'($floor((time_ns - CLOCK_START_NS) / period_ns + 1.0e-6)) + 1;
  endfunction

  // the same at the rate the PHY port runs at
  function automatic longint port_edges_upto(real time_ns);
    if (!phy_port_half)
      return full_edges_upto(time_ns);
    if (time_ns < CLOCK_START_NS + HALF_SKEW_NS)
      return 0;
    return longint'($floor((time_ns - CLOCK_START_NS - HALF_SKEW_NS) / (2 * period_ns) + 1.0e-6)) + 1;
  endfunction

  // fabric clock: asynchronous, its phase wanders by up to 40 ps
  initial begin : fabric_clock
    longint k;
    real    wander;
    real    rise;
    k      = 0;
    wander = 0.0;
    wait (clocks_started);
    forever begin
      wander += random_ns(-0.002, 0.002);
      if (wander > 0.040)
        wander = 0.040;
      if (wander < -0.040)
        wander = -0.040;
      rise = fabric_phase_ns + k * fabric_period_ns + wander;
      wait_until(rise - STROBE_NS);
      -> fab_strobe;
      wait_until(rise);
      fab_rise_ns = $realtime;
      clk_fabric  = 1;
      wait_until(rise + fabric_period_ns / 2.0);
      clk_fabric  = 0;
      k++;
    end
  end

  initial begin : ring_clock
    longint k;
    real    rise;
    k = 0;
    wait (clocks_started);
    forever begin
      rise = ring_phase_ns + k * RING_PERIOD_NS;
      wait_until(rise - STROBE_NS);
      -> ring_strobe;
      wait_until(rise);
      ring_rise_ns = $realtime;
      ring_edges++;
      clk_ring     = 1;
      wait_until(rise + RING_PERIOD_NS / 2.0);
      clk_ring     = 0;
      k++;
    end
  end

  initial begin : scan_clock
    longint k;
    real    rise;
    k = 0;
    wait (clocks_started);
    forever begin
      rise = scan_phase_ns + k * SCAN_PERIOD_NS;
      wait_until(rise);
      clk_scan = 1;
      wait_until(rise + SCAN_PERIOD_NS / 2.0);
      clk_scan = 0;
      k++;
    end
  end

  task automatic link_cycles(int count);
    #(count * period_ns);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // ==========================================================================
  // Reset tracking and port checks
  // ==========================================================================

  realtime link_rst_fall_ns = -1.0;
  realtime fab_rst_fall_ns  = -1.0;
  realtime ring_rst_fall_ns = -1.0;
  realtime link_rst_rise_ns = -1.0;
  int      ring_strobes_since_release = 1000;
  int      fab_edges_in_link_reset;

  function automatic bit at_time(realtime a, realtime b);
    return (a - b < 0.0005) && (b - a < 0.0005);
  endfunction

  // ports close at once on their own domain's reset
  always @(negedge link_rst_n) begin
    link_rst_fall_ns        = $realtime;
    fab_edges_in_link_reset = 0;
    if (checks_armed) begin
      #0.001;
      if (phy_valid !== 1'b0)
        error("phy_valid did not fall at once on link_rst_n");
    end
  end

  always @(posedge link_rst_n)
    link_rst_rise_ns = $realtime;

  always @(negedge fab_rst_n) begin
    fab_rst_fall_ns = $realtime;
    if (checks_armed) begin
      #0.001;
      if (fab_io_ready !== 1'b0 || fab_mem_ready !== 1'b0 || fab_cache_ready !== 1'b0)
        error("a fab ready did not fall at once on fab_rst_n");
    end
  end

  always @(negedge ring_rst_n) begin
    ring_rst_fall_ns = $realtime;
    if (checks_armed) begin
      #0.001;
      if (ring_out_valid !== 1'b0)
        error("ring_out_valid did not fall at once on ring_rst_n");
    end
  end

  always @(posedge ring_rst_n)
    ring_strobes_since_release = 0;

  // other domains' resets reach a port only through its own clock
  always @(fab_io_ready or fab_mem_ready or fab_cache_ready)
    if (checks_armed && !at_time($realtime, fab_rise_ns) && !at_time($realtime, fab_rst_fall_ns))
      error($sformatf("a fab ready changed %0d ps after a clk_fabric edge",
                      int'(($realtime - fab_rise_ns) * 1000)));

  always @(phy_valid)
    if (checks_armed && !at_time($realtime, full_rise_ns) && !at_time($realtime, half_rise_ns)
        && !at_time($realtime, link_rst_fall_ns))
      error("phy_valid changed off a link clock edge");

  // the new rate shows in the first cycle of the new clock
  always @(phy_rate_active)
    if (checks_armed && !at_time($realtime, link_rst_fall_ns)) begin
      if (phy_rate_active === 1'b1 && !at_time($realtime, half_rise_ns))
        error("phy_rate_active rose off a clk_link_half edge");
      if (phy_rate_active === 1'b0 && !at_time($realtime, full_rise_ns))
        error("phy_rate_active fell off a clk_link_full edge");
    end

  always @(ring_out_valid)
    if (checks_armed && !at_time($realtime, ring_rise_ns) && !at_time($realtime, ring_rst_fall_ns))
      error("ring_out_valid changed off a clk_ring edge");

  always @(scan_out)
    if (checks_armed && scan_out !== 16'h0000)
      error("scan_out is not 0 with scan_mode at 0");

  // ==========================================================================
  // Transaction layer
  // ==========================================================================

  typedef enum int {WRITE_OFF, WRITE_BACKLOG, WRITE_SPARSE, WRITE_ONE, WRITE_FULL, WRITE_ODD, WRITE_BUDGET} write_mode_t;

  write_mode_t write_mode [3];
  int          sparse_pct [3];
  int          write_budget [3];
  bit          probe_arm [3];
  bit          probe_offered [3];
  bit          probe_active [3];
  slot_t       probe_slot [3];
  longint      probe_edges [3];
  realtime     probe_accept_ns [3];
  int          probe_port_cycles;
  int          latency_worst;
  int          latency_least = 1000;
  int          latency_count;
  int          latency_histogram [40];
  bit          age_boundary_check;
  bit          closed_queue [3];
  string       closed_reported [3];
  bit          burst_writes_on;
  bit          first_half_full;
  longint      slot_accept_edges [slot_t];
  int          aged_second_least = 1000;
  int          aged_second_halves;
  bit          mem_age_check;
  bit          mem_writes_on;
  longint      mem_first_half_edges;
  int          mem_aged_least = 1000;
  int          mem_aged_halves;
  longint      writes_accepted [3];
  longint      slots_accepted [3];

  function automatic void offer_write(int queue, int count);
    fab_valid[queue] = 1'b1;
    fab_count[queue] = 3'(count);
    for (int j = 0; j < 4; j++)
      fab_data[queue][128 * j +: 128] = make_slot(queue, 4'hA);
  endfunction

  task automatic fabric_drive();
    for (int q = 0; q < QUEUES; q++) begin
      if (probe_arm[q]) begin
        if (!probe_offered[q]) begin
          offer_write(q, 1);
          probe_offered[q] = 1;
        end
        continue;
      end
      case (write_mode[q])
        WRITE_OFF:
          fab_valid[q] = 1'b0;
        WRITE_BACKLOG:
          offer_write(q, $urandom_range(queue_max(q), 1));
        WRITE_FULL:
          offer_write(q, queue_max(q));
        WRITE_ONE:
          offer_write(q, 1);
        WRITE_SPARSE:
          if ($urandom_range(99, 0) < sparse_pct[q])
            offer_write(q, $urandom_range(queue_max(q), 1));
          else
            fab_valid[q] = 1'b0;
        WRITE_BUDGET:
          if (write_budget[q] > 0)
            offer_write(q, (write_budget[q] < queue_max(q)) ? write_budget[q] : queue_max(q));
          else
            fab_valid[q] = 1'b0;
        WRITE_ODD:
          if ($urandom_range(99, 0) < sparse_pct[q])
            offer_write(q, (q == CACHE) ? $urandom_range(3, 0) : $urandom_range(7, 0));
          else
            fab_valid[q] = 1'b0;
      endcase
    end
  endtask

  task automatic fabric_edge(realtime strobe_ns, logic ready_sampled [3]);
    if (link_rst_n === 1'b0)
      fab_edges_in_link_reset++;
    for (int q = 0; q < QUEUES; q++) begin
      bit transfer;
      if (checks_armed && ready_sampled[q] === 1'b1) begin
        if (fab_rst_n === 1'b0)
          error($sformatf("fab ready of queue %0d is 1 while fab_rst_n is low", q));
        if (link_rst_n === 1'b0 && fab_edges_in_link_reset > 3)
          error($sformatf("fab ready of queue %0d is 1 for %0d clk_fabric edges into a link reset",
                          q, fab_edges_in_link_reset));
      end
      if (checks_armed && $isunknown(ready_sampled[q]) && fab_rst_n === 1'b1)
        error($sformatf("fab ready of queue %0d is unknown", q));
      if (checks_armed && closed_queue[q] && ready_sampled[q] === 1'b1 && closed_reported[q] != scenario) begin
        closed_reported[q] = scenario;
        error($sformatf("fab ready of queue %0d is 1 with its accept_enable bit written 0", q));
      end
      transfer = fab_valid[q] && ready_sampled[q] === 1'b1 && !(fab_rst_fall_ns > strobe_ns);
      if (!transfer)
        continue;
      begin
        int count = fab_count[q];
        if (count > queue_max(q))
          count = queue_max(q);
        if (write_mode[q] == WRITE_BUDGET)
          write_budget[q] -= count;
        writes_accepted[q]++;
        for (int j = 0; j < count; j++) begin
          slot_t slot = fab_data[q][128 * j +: 128];
          slots_accepted[q]++;
          if (link_rst_n === 1'b1)
            model.write_slot(q, slot);
          if (age_boundary_check || mem_age_check)
            slot_accept_edges[slot] = full_edges_upto($realtime);
          if (probe_arm[q]) begin
            probe_slot[q]   = slot;
            probe_edges[q]  = full_edges_upto($realtime);
            probe_accept_ns[q] = $realtime;
            probe_active[q] = 1;
          end
        end
        if (probe_arm[q]) begin
          probe_arm[q]     = 0;
          probe_offered[q] = 0;
        end
      end
    end
  endtask

  initial begin : fabric_agent
    for (int q = 0; q < QUEUES; q++) begin
      fab_valid[q]  = 1'b0;
      fab_count[q]  = 3'd0;
      fab_data[q]   = '0;
      write_mode[q] = WRITE_OFF;
      sparse_pct[q] = 30;
    end
    wait (clocks_started);
    forever begin
      realtime strobe_ns;
      logic    ready_sampled [3];
      @(fab_strobe);
      strobe_ns = $realtime;
      for (int q = 0; q < QUEUES; q++)
        ready_sampled[q] = fab_ready(q);
      #(STROBE_NS);
      fabric_edge(strobe_ns, ready_sampled);
      #(0.1);
      fabric_drive();
    end
  end

  // ==========================================================================
  // PHY
  // ==========================================================================

  typedef enum int {READY_ALWAYS, READY_PATTERN, READY_RANDOM, READY_NEVER, READY_EVERY} ready_mode_t;

  ready_mode_t ready_mode = READY_PATTERN;
  int          ready_pct  = 50;
  int          ready_every = 9;
  int          every_position;
  bit          phy_switching;
  real         phy_answer_min_ns = 1.0;
  real         phy_answer_max_ns = 12.0;
  bit          phy_answer_slowest;
  real         phy_answer_late_ns;
  bit          offer_pending;
  logic [1023:0] offer_data;
  logic        offer_last;
  longint      port_cycles;
  longint      halves_taken;
  realtime     last_take_ns = -1.0;

  // fill of the sustained workload
  bit          fill_enable;
  bit          fill_started;
  longint      fill_ready_cycles;
  longint      fill_full_takes;
  longint      nonfull_halves;
  bit          nonfull_count_enable;

  // rate changes
  logic        active_seen;
  bit          gap_pending;
  bit          gap_enable;
  realtime     gap_last_take_ns;
  real         gap_worst;
  int          changes_to_half;
  int          changes_to_full;

  // fairness and config observation
  bit          fairness_queue [3];
  bit          single_queue_check;
  bit          forbidden_queue [3];
  int          half0_queues;
  bit          switch_watch;
  int          switch_old_queue;
  int          switch_new_queue;
  int          switch_old_halves;
  bit          switch_seen_new;
  int          throughput_queue = -1;
  longint      throughput_slots;

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS:
        return 1'b1;
      READY_NEVER:
        return 1'b0;
      READY_RANDOM:
        return $urandom_range(99, 0) < ready_pct;
      READY_EVERY: begin
        every_position = (every_position + 1) % ready_every;
        return every_position == 0;
      end
      default:
        return ready_pattern();
    endcase
  endfunction

  task automatic phy_switch(logic target);
    real first_ns;
    real second_ns;
    phy_switching = 1;
    if (phy_answer_late_ns > 0.0) begin
      first_ns  = 2.0;
      second_ns = phy_answer_late_ns - 2.0;
    end else if (phy_answer_slowest) begin
      first_ns  = 8.0;
      second_ns = PHY_ANSWER_LIMIT * 2 * period_ns - 8.0 - 2 * 2 * period_ns;
    end else begin
      first_ns  = random_ns(0.3, phy_answer_max_ns / 2);
      second_ns = random_ns(phy_answer_min_ns, phy_answer_max_ns / 2);
    end
    #(first_ns);
    phy_port_half = target;
    #(second_ns);
    phy_rate_ack  = target;
    phy_switching = 0;
  endtask

  task automatic phy_took_half(logic [1023:0] data, logic last, realtime take_ns);
    int queues_in_half = 0;

    for (int q = 0; q < QUEUES; q++)
      model.backlogged[q] = fairness_queue[q] && model.pending(q) >= 24
                            && partner_limit[q] - model.sent[q] >= 24;
    model.accept_half(data, last);
    halves_taken++;

    // the partner loses both halves of a flit, and so neither acknowledges
    // it nor sees a gap
    if (!last) begin
      flit_lost = 0;
      if (!model.flit_is_replay && lose_new_flits > 0) begin
        flit_lost = 1;
        lose_new_flits--;
      end else if (model.flit_starts_replay && lose_replay_first) begin
        flit_lost         = 1;
        lose_replay_first = 0;
      end
      if (model.timeout_started)
        timeout_replay_seen();
    end

    for (int q = 0; q < QUEUES; q++) begin
      if (model.half_queue_slots[q] > 0)
        queues_in_half |= 1 << q;
      if (forbidden_queue[q] && model.half_queue_slots[q] > 0 && !model.flit_is_replay)
        error($sformatf("queue %0d slots sent while its queue_enable bit is 0", q));
    end
    if (!model.flit_is_replay && !flit_lost)
      partner_half_received();

    // latency probes
    foreach (model.half_slots[i]) begin
      int q = model.half_slots[i].queue;
      if (probe_active[q] && model.half_slots[i].data == probe_slot[q]) begin
        int cycles = int'(full_edges_upto(take_ns) - probe_edges[q]);
        probe_active[q]   = 0;
        probe_port_cycles = int'(port_edges_upto(take_ns) - port_edges_upto(probe_accept_ns[q]));
        latency_count++;
        latency_histogram[(cycles < 39) ? cycles : 39]++;
        if (cycles > IDLE_LATENCY_LIMIT - 1)
          $display("NOTE queue %0d slot accepted at %0.3f ns left after %0d link cycles at %0.3f ns",
                   q, probe_accept_ns[q], cycles, take_ns);
        if (cycles > latency_worst)
          latency_worst = cycles;
        if (cycles < latency_least)
          latency_least = cycles;
      end
    end

    // A flit that still carries .cache slots started before a CONFIG write
    // that disables .cache took effect, so the same write's lower age limit
    // can't apply to it either: a non-full second half after a full first
    // half waits until its oldest slot is 15 cycles old.
    if (age_boundary_check && !model.flit_is_replay) begin
      if (!last)
        first_half_full = model.half_full;
      else if (first_half_full && !model.half_full && model.half_slots.size() > 0
               && model.flit_slots[CACHE] > 0) begin
        longint oldest = full_edges_upto(take_ns);
        int     cycles;
        foreach (model.half_slots[i])
          if (slot_accept_edges.exists(model.half_slots[i].data)
              && slot_accept_edges[model.half_slots[i].data] < oldest)
            oldest = slot_accept_edges[model.half_slots[i].data];
        cycles = int'(full_edges_upto(take_ns) - oldest);
        aged_second_halves++;
        if (cycles < aged_second_least)
          aged_second_least = cycles;
        if (cycles < 15)
          error($sformatf("flit %0d with .cache slots sent a non-full second half whose oldest slot was written %0d cycles before, under an age limit of 15",
                          model.flit_sequence, cycles));
      end
    end

    // I/O is enabled only by the CONFIG write of age limit 15, so a flit
    // with I/O slots was chosen under that limit. I/O is backlogged, so a
    // half that is not full may leave only for a .mem slot eligible for 15
    // cycles, or as a second half 15 cycles after its first. The .mem slots
    // are written one at a time into an empty queue, so the write edge
    // bounds the start of eligibility. Only second halves taken within 10
    // cycles of their first are checked, to allow for PHY stalls between
    // the arbiter and the port.
    if (mem_age_check && !model.flit_is_replay) begin
      longint now_edges = full_edges_upto(take_ns);
      if (!last)
        mem_first_half_edges = now_edges;
      if (model.flit_slots[IO] > 0 && !model.half_full && model.half_queue_slots[MEM] > 0
          && (!last || now_edges - mem_first_half_edges < 10)) begin
        longint oldest = now_edges;
        int     cycles;
        string  which = "first";
        if (last)
          which = "second";
        foreach (model.half_slots[i])
          if (model.half_slots[i].queue == MEM && slot_accept_edges.exists(model.half_slots[i].data)
              && slot_accept_edges[model.half_slots[i].data] < oldest)
            oldest = slot_accept_edges[model.half_slots[i].data];
        cycles = int'(now_edges - oldest);
        mem_aged_halves++;
        if (cycles < mem_aged_least)
          mem_aged_least = cycles;
        if (cycles < 15)
          error($sformatf("flit %0d with I/O slots sent a non-full %s half whose oldest .mem slot was written %0d cycles before, under an age limit of 15",
                          model.flit_sequence, which, cycles));
      end
    end

    if (throughput_queue >= 0 && !model.flit_is_replay)
      throughput_slots += model.half_queue_slots[throughput_queue];

    if (fill_enable && fill_started && model.half_full)
      fill_full_takes++;
    if (fill_enable)
      fill_started = 1;
    if (nonfull_count_enable && !model.half_full)
      nonfull_halves++;

    // one CONFIG write switches the enabled queue: the old queue's halves
    // all come before the new queue's
    if (switch_watch && !model.flit_is_replay) begin
      if (queues_in_half == 1 << switch_old_queue) begin
        if (switch_seen_new)
          error($sformatf("queue %0d sent again after queue %0d took over", switch_old_queue, switch_new_queue));
        else
          switch_old_halves++;
      end else if (queues_in_half == 1 << switch_new_queue)
        switch_seen_new = 1;
    end

    // one queue enabled at a time: a flit must not change queue between halves
    if (single_queue_check && !model.flit_is_replay) begin
      if (queues_in_half != 0 && (queues_in_half & (queues_in_half - 1)) != 0)
        error($sformatf("half carries queues %03b with one queue enabled", 3'(queues_in_half)));
      if (!last)
        half0_queues = queues_in_half;
      else if (half0_queues != 0 && queues_in_half != 0 && half0_queues != queues_in_half)
        error($sformatf("flit %0d changes from queues %03b to %03b between its halves",
                        model.flit_sequence, 3'(half0_queues), 3'(queues_in_half)));
    end

    if (gap_pending) begin
      real gap = (take_ns - gap_last_take_ns) / (2 * period_ns);
      gap_pending = 0;
      if (gap_enable) begin
        if (gap > gap_worst)
          gap_worst = gap;
        if (gap > RATE_GAP_LIMIT)
          error($sformatf("%0.1f half-rate cycles without a flit across a rate change", gap));
      end
    end
    last_take_ns = take_ns;

    if (model.flit_complete) begin
      if (flit_lost) begin
        lost_flits++;
        $display("NOTE flit %0d%s lost at the partner at %t", model.flit_sequence,
                 model.flit_is_replay ? " (replayed)" : "", take_ns);
      end else
        partner_flit_received(model.flit_sequence);
      -> flit_done;
    end
  endtask

  task automatic phy_edge(realtime strobe_ns, logic valid, logic [1023:0] data, logic last, logic active);
    bit take;
    bit reset_between = link_rst_fall_ns > strobe_ns;
    realtime take_ns  = strobe_ns + STROBE_NS;

    port_cycles++;
    timeout_edge();
    if (checks_armed) begin
      if (valid === 1'b1 && link_rst_n === 1'b0)
        error("phy_valid is 1 while link_rst_n is low");
      if (link_rst_n === 1'b1 && link_rst_rise_ns + 2 * period_ns < strobe_ns
          && ($isunknown(valid) || $isunknown(active) || (valid === 1'b1 && $isunknown(last))))
        error("a PHY control output is unknown after reset");
      if (offer_pending && !reset_between && link_rst_n === 1'b1) begin
        if (valid !== 1'b1)
          error("phy_valid fell before the PHY took the half");
        else if (data !== offer_data || last !== offer_last)
          error("phy_data or phy_last changed before the PHY took the half");
      end
    end

    take = checks_armed && valid === 1'b1 && phy_ready === 1'b1 && !reset_between;
    if (fill_enable && fill_started && phy_ready === 1'b1)
      fill_ready_cycles++;
    if (take)
      phy_took_half(data, last, take_ns);
    offer_pending = (valid === 1'b1) && !take;
    offer_data    = data;
    offer_last    = last;

    // the PHY follows the rate that the block reports
    if (checks_armed && active !== active_seen && !$isunknown(active)) begin
      active_seen = active;
      if (link_rst_n === 1'b1 && last_take_ns >= 0) begin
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

  initial begin : phy_agent
    active_seen = 1'b0;
    wait (clocks_started);
    forever begin
      realtime       strobe_ns;
      logic          valid;
      logic [1023:0] data;
      logic          last;
      logic          active;
      bit            half_port;
      phy_port_sample(strobe_ns, valid, data, last, active, half_port);
      phy_edge(strobe_ns, valid, data, last, active);
      -> port_edge;
      #(half_port ? 0.2 : 0.1);
      phy_ready = next_ready();
    end
  end

  // ==========================================================================
  // Link partner's return side
  // ==========================================================================

  longint         first_limit [3];
  bit             credit_return_enable [3];
  int             credit_latency_min = 20;
  int             credit_latency_max = 60;
  credit_return_t credit_returns [$];
  int             ack_target;
  int             rx_last_good;
  bit             ack_hold;
  int             ack_latency_min = 8;
  int             ack_latency_max = 40;
  int             ack_stride = 1;
  int             ack_stride_count;
  ack_return_t    ack_returns [$];
  bit             replay_toggle;
  int             replay_restarts;
  bit             awaiting_replay;
  bit             partner_running;
  bit             late_restart;
  real            late_restart_ns = 300.0;
  realtime        partner_restart_ns;
  bit             return_skew;
  bit             crd_override [3];
  logic [11:0]    crd_override_value [3];
  bit             ack_override;
  logic [9:0]     ack_override_value;
  longint         partner_cycles;
  logic [46:0]    return_target;
  logic [46:0]    stale_bus;
  bit             stale_second;
  longint         partner_accepted;
  longint         partner_dropped;

  function automatic logic [46:0] start_values();
    return {1'b0, 10'h3FF, 12'(first_limit[CACHE]), 12'(first_limit[MEM]), 12'(first_limit[IO])};
  endfunction

  function automatic void partner_restart_now();
    for (int q = 0; q < QUEUES; q++)
      partner_limit[q] = first_limit[q];
    credit_returns.delete();
    ack_returns.delete();
    ack_target         = SEQUENCES - 1;
    rx_last_good       = SEQUENCES - 1;
    replay_toggle      = 0;
    awaiting_replay    = 0;
    partner_running    = 1;
    partner_accepted   = 0;
    partner_dropped    = 0;
    partner_restart_ns = $realtime;
    model.partner_restart(first_limit);
  endfunction

  function automatic void partner_reset();
    model.link_reset();
    partner_running = 0;
    if (late_restart) begin
      // stale levels of the link before the reset: large limits, no restart code
      stale_bus = return_target;
      stale_bus[11:0]  = return_target[11:0] + 12'd1500;
      stale_bus[23:12] = return_target[23:12] + 12'd1500;
      stale_bus[35:24] = return_target[35:24] + 12'd1500;
      stale_bus[45:36] = 10'h3FF;
      stale_bus[46]    = 1'b1;
      stale_second     = 0;
    end else
      partner_restart_now();
  endfunction

  always @(negedge link_rst_n)
    if (checks_armed)
      partner_reset();

  always @(posedge link_rst_n)
    if (checks_armed && late_restart)
      fork
        begin
          #(late_restart_ns / 2);
          // neither half of the late period shows the restart code
          stale_bus[45:36] = 10'h3FE;
          stale_bus[46]    = 1'b0;
          stale_second     = 1;
          #(late_restart_ns / 2);
          partner_restart_now();
        end
      join_none

  function automatic int sequence_ahead(int value, int reference);
    return (value - reference + SEQUENCES) % SEQUENCES;
  endfunction

  function automatic logic [46:0] partner_target();
    logic [46:0] bus;
    if (!partner_running)
      return late_restart ? stale_bus : start_values();

    for (int i = 0; i < credit_returns.size(); i++)
      if (credit_returns[i].due <= partner_cycles && credit_return_enable[credit_returns[i].queue]) begin
        partner_limit[credit_returns[i].queue] += credit_returns[i].count;
        credit_returns.delete(i);
        i--;
      end
    if (!ack_hold)
      while (ack_returns.size() > 0 && ack_returns[0].due <= partner_cycles) begin
        int value = ack_returns[0].value;
        void'(ack_returns.pop_front());
        if (sequence_ahead(value, ack_target) > 0 && sequence_ahead(value, ack_target) < SEQUENCES / 2)
          ack_target = value;
      end

    for (int q = 0; q < QUEUES; q++)
      model.credit_limit[q] = partner_limit[q];
    model.ack_latest = ack_target;

    bus[11:0]  = crd_override[IO]    ? crd_override_value[IO]    : 12'(partner_limit[IO]);
    bus[23:12] = crd_override[MEM]   ? crd_override_value[MEM]   : 12'(partner_limit[MEM]);
    bus[35:24] = crd_override[CACHE] ? crd_override_value[CACHE] : 12'(partner_limit[CACHE]);
    bus[45:36] = ack_override ? ack_override_value : 10'(ack_target);
    bus[46]    = replay_toggle;
    return bus;
  endfunction

  // bits of one launch arrive spread over the port's input budget
  task automatic partner_launch(logic [46:0] target, bit half_rate);
    logic [46:0] changed = target ^ return_target;
    logic [46:0] group_mask [3];
    real         budget = half_rate ? 0.8 : 0.4;
    real         delay [3];
    real         elapsed = 0.0;

    return_target = target;
    if (changed == 0)
      return;
    if (!return_skew) begin
      #(0.05);
      return_bus = target;
      return;
    end
    for (int g = 0; g < 3; g++)
      group_mask[g] = '0;
    for (int b = 0; b < 47; b++)
      group_mask[$urandom_range(2, 0)][b] = 1'b1;
    delay[0] = random_ns(0.02, budget / 3);
    delay[1] = random_ns(budget / 3, 2 * budget / 3);
    delay[2] = random_ns(2 * budget / 3, budget - 0.03);
    for (int g = 0; g < 3; g++) begin
      #(delay[g] - elapsed);
      elapsed    = delay[g];
      return_bus = (return_bus & ~group_mask[g]) | (target & group_mask[g]);
    end
  endtask

  task automatic partner_half_received();
    for (int q = 0; q < QUEUES; q++)
      if (model.half_queue_slots[q] > 0) begin
        credit_return_t entry;
        entry.due   = partner_cycles + $urandom_range(credit_latency_max, credit_latency_min);
        entry.queue = q;
        entry.count = model.half_queue_slots[q];
        credit_returns.push_back(entry);
      end
  endtask

  // only the next flit is accepted: duplicates and gaps are dropped
  task automatic partner_flit_received(int number);
    if (number != (rx_last_good + 1) % SEQUENCES) begin
      partner_dropped++;
      return;
    end
    partner_accepted++;
    rx_last_good    = number;
    awaiting_replay = 0;
    ack_stride_count++;
    if (ack_stride_count >= ack_stride) begin
      ack_return_t entry;
      ack_stride_count = 0;
      entry.due   = partner_cycles + $urandom_range(ack_latency_max, ack_latency_min);
      entry.value = number;
      ack_returns.push_back(entry);
    end
  endtask

  // a replay toggle, with the ack frozen until the replay arrives
  task automatic request_replay();
    int tries = 0;
    while ((awaiting_replay || model.unacknowledged(ack_target) == 0 || !partner_running
            || model.in_replay) && tries < 2000) begin
      @(port_edge);
      tries++;
    end
    if (tries >= 2000) begin
      error("no flit outstanding for a replay request");
      return;
    end
    ack_returns.delete();
    partner_accepted -= sequence_ahead(rx_last_good, ack_target);
    rx_last_good    = ack_target;
    awaiting_replay = 1;
    replay_toggle   = ~replay_toggle;
    model.replay_requested(ack_target);
  endtask

  // a second toggle once the replay's first flit is in, with flits still to come
  task automatic request_replay_restart();
    int tries = 0;
    while (!(model.in_replay && !awaiting_replay && !model.toggle_pending
             && sequence_ahead(model.replay_end, model.replay_next) >= 4) && tries < 2000) begin
      @(port_edge);
      tries++;
    end
    if (tries >= 2000) begin
      error("no replay in progress for a restart request");
      return;
    end
    ack_returns.delete();
    partner_accepted -= sequence_ahead(rx_last_good, ack_target);
    rx_last_good    = ack_target;
    awaiting_replay = 1;
    replay_toggle   = ~replay_toggle;
    model.replay_requested(ack_target);
    replay_restarts++;
  endtask

  // Two changes of ack_replay while the PHY switches its port, inside the
  // block's frozen samples, so that the block sees none
  task automatic request_merged_in_freeze();
    wait (phy_switching);
    ack_returns.delete();
    partner_accepted -= sequence_ahead(rx_last_good, ack_target);
    rx_last_good    = ack_target;
    awaiting_replay = 1;
    replay_toggle   = ~replay_toggle;
    repeat (3)
      @(port_edge);
    if (!phy_switching)
      error("the PHY confirmed the rate before the second ack_replay change");
    replay_toggle   = ~replay_toggle;
  endtask

  initial begin : partner_agent
    return_target = start_values();
    return_bus    = return_target;
    wait (clocks_started);
    forever begin
      @(port_edge);
      partner_cycles++;
      partner_launch(partner_target(), phy_port_half);
    end
  end

  function automatic void grant_credit(int queue, int count);
    partner_limit[queue] += count;
  endfunction

  function automatic void set_credit_mode(int latency_min, int latency_max);
    credit_latency_min = latency_min;
    credit_latency_max = latency_max;
    for (int q = 0; q < QUEUES; q++)
      credit_return_enable[q] = 1;
  endfunction


  // ==========================================================================
  // Replay timeout
  // ==========================================================================

  // quiet_cycles counts from the last change of ack_seq, the lower bound of
  // the timeout; unacked_cycles counts only while a flit is unacknowledged at
  // the port as well, the upper bound. Both restart at the end of a replay
  // and hold through a rate change.
  bit          timeout_checks;
  longint      quiet_cycles;
  longint      unacked_cycles;
  int          quiet_slack;
  bit          quiet_overdue;
  int          confirm_edges = RATE_CONFIRM_CYCLES;
  logic [9:0]  ack_seen;
  longint      timeout_least = 1 << 30;
  longint      timeout_most;
  int          timeout_samples;

  // one link cycle of the count, at each edge of the PHY port before a take
  task automatic timeout_edge();
    bit busy   = model.in_replay || model.toggle_pending;
    bit frozen = 0;

    // samples are held from the start of a rate change until phy_rate_ack
    // has confirmed the new rate through its synchronizer
    if (phy_rate_half !== phy_rate_active || phy_rate_ack !== phy_rate_active || phy_switching) begin
      frozen        = 1;
      confirm_edges = 0;
    end else if (confirm_edges < RATE_CONFIRM_CYCLES) begin
      frozen = 1;
      confirm_edges++;
    end

    if (return_bus[45:36] !== ack_seen || link_rst_n !== 1'b1 || !partner_running) begin
      ack_seen       = return_bus[45:36];
      quiet_cycles   = 0;
      unacked_cycles = 0;
      quiet_slack    = 0;
      quiet_overdue  = 0;
    end else if (busy) begin
      quiet_cycles   = 0;
      unacked_cycles = 0;
      quiet_slack    = TIMEOUT_END_SLACK;
      quiet_overdue  = 0;
    end else if (frozen) begin
      if (quiet_slack < TIMEOUT_FREEZE_SLACK)
        quiet_slack = TIMEOUT_FREEZE_SLACK;
    end else begin
      quiet_cycles++;
      if (model.unacknowledged(ack_target) > 0)
        unacked_cycles++;
    end
    if (model.unacknowledged(ack_target) == 0)
      unacked_cycles = 0;

    model.timeout_quiet = quiet_cycles;
    model.timeout_open  = !busy && quiet_cycles + quiet_slack >= REPLAY_TIMEOUT;
    if (timeout_checks && !busy && !quiet_overdue && unacked_cycles > REPLAY_TIMEOUT + TIMEOUT_LATENCY) begin
      quiet_overdue = 1;
      error($sformatf("no replay %0d link cycles after the last ack_seq change with flit %0d unacknowledged since",
                      unacked_cycles, (ack_target + 1) % SEQUENCES));
    end
  endtask

  task automatic timeout_replay_seen();
    timeout_samples++;
    if (unacked_cycles < timeout_least)
      timeout_least = unacked_cycles;
    if (unacked_cycles > timeout_most)
      timeout_most = unacked_cycles;
    $display("NOTE replay on the timeout from flit %0d at %t, %0d link cycles after the last ack_seq change, %0d with a flit unacknowledged",
             model.flit_sequence, $realtime, quiet_cycles, unacked_cycles);
  endtask

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  typedef struct {
    bit          valid;
    logic [15:0] data;
  } ring_word_t;

  typedef struct {
    int          address;
    logic [15:0] value;
  } ring_response_t;

  ring_word_t     ring_words [$];
  ring_response_t ring_responses [$];
  logic [15:0]    ring_config;
  logic [15:0]    ring_fab_config;
  logic [15:0]    ring_scratch;
  bit             ring_prev_valid;
  logic [15:0]    ring_prev_data;
  bit             ring_prev_is_data;
  bit             ring_prev_known;
  int             ring_read_address = -1;
  int             ring_write_address = -1;
  bit             ring_expect_response;
  bit             ring_command_held;
  bit             ring_prev_held;
  longint         ring_checked_words;

  function automatic void ring_registers_reset();
    ring_config     = CONFIG_RESET;
    ring_fab_config = FAB_CONFIG_RESET;
    ring_scratch    = 16'h0000;
  endfunction

  function automatic int ring_expected(int address, output logic [15:0] value);
    case (address)
      ADDRESS_ID:         value = ID_VALUE;
      ADDRESS_CONFIG:     value = ring_config;
      ADDRESS_FAB_CONFIG: value = ring_fab_config;
      ADDRESS_SCRATCH:    value = ring_scratch;
      default: begin
        value = 16'h0000;
        if (address >= 'h10 && address <= 'h16)
          return 0;
      end
    endcase
    return 1;
  endfunction

  function automatic void ring_register_write(int address, logic [15:0] value);
    case (address)
      ADDRESS_CONFIG:     ring_config     = value;
      ADDRESS_FAB_CONFIG: ring_fab_config = value;
      ADDRESS_SCRATCH:    ring_scratch    = value;
      default: ;
    endcase
  endfunction

  // every word passes one cycle later; reads of node 01 come back answered
  task automatic ring_check(realtime strobe_ns, logic reset_sampled, logic in_valid, logic [15:0] in_data,
                            logic out_valid, logic [15:0] out_data);
    bit in_reset = (ring_rst_n !== 1'b1) || reset_sampled !== 1'b1 || ring_rst_fall_ns > strobe_ns;
    bit grace;
    bit command;

    ring_strobes_since_release++;
    grace = ring_strobes_since_release <= RING_RELEASE_EDGES + 1;

    if (in_reset) begin
      if (checks_armed && out_valid !== 1'b0 && reset_sampled === 1'b0)
        error($sformatf("ring_out_valid is 1 during a ring reset (reset fell at %0.3f ns, sampled at %0.3f ns)",
                        ring_rst_fall_ns, strobe_ns));
      ring_registers_reset();
      ring_prev_known      = 0;
      ring_prev_is_data    = 0;
      ring_expect_response = 0;
      ring_write_address   = -1;
      return;
    end

    if (checks_armed && ring_prev_known && !grace) begin
      ring_checked_words++;
      if (ring_prev_held) begin
        if (out_valid !== 1'b0 || out_data !== ring_prev_data)
          error($sformatf("data word %04h of a packet whose command word came before the node took part left as %04h with ring_out_valid %0b",
                          ring_prev_data, out_data, out_valid));
      end else if (out_valid !== ring_prev_valid)
        error($sformatf("ring_out_valid %0b where %0b passed in", out_valid, ring_prev_valid));
      else if (ring_prev_valid && ring_prev_is_data && ring_expect_response) begin
        ring_response_t response;
        logic [15:0]    value;
        response.address = ring_read_address;
        response.value   = out_data;
        ring_responses.push_back(response);
        if (ring_expected(ring_read_address, value) && out_data !== value)
          error($sformatf("ring read of register %02h gave %04h, expected %04h",
                          ring_read_address, out_data, value));
      end else if (ring_prev_valid && !ring_prev_is_data && ring_prev_data[15:14] == 2'd2
                   && ring_prev_data[13:8] == 6'h01) begin
        if (out_data !== {2'd3, ring_prev_data[13:0]})
          error($sformatf("read command %04h answered as %04h", ring_prev_data, out_data));
      end else if (out_data !== ring_prev_data)
        error($sformatf("ring word %04h passed as %04h", ring_prev_data, out_data));
    end else if (checks_armed && grace && ring_prev_known && out_valid === 1'b1 && !ring_prev_valid)
      error("ring_out_valid is 1 after a ring reset with no word passed in");

    // packet framing of the word the node has just taken
    if (ring_prev_known && ring_prev_valid) begin
      if (ring_prev_is_data) begin
        if (ring_write_address >= 0)
          ring_register_write(ring_write_address, ring_prev_data);
        ring_write_address   = -1;
        ring_expect_response = 0;
      end
    end
    command = in_valid && !(ring_prev_known && ring_prev_valid && !ring_prev_is_data);
    if (in_valid && command) begin
      ring_expect_response = (in_data[15:14] == 2'd2 && in_data[13:8] == 6'h01);
      ring_read_address    = in_data[7:0];
      ring_write_address   = (in_data[15:14] == 2'd1 && in_data[13:8] == 6'h01) ? int'(in_data[7:0]) : -1;

      // a packet begun before the node takes part is neither answered nor
      // taken, and its data word leaves with valid 0 like its command word
      ring_command_held = ring_strobes_since_release <= RING_RELEASE_EDGES;
      if (ring_command_held) begin
        ring_expect_response = 0;
        ring_write_address   = -1;
      end
    end
    ring_prev_held    = in_valid && !command && ring_command_held;
    ring_prev_is_data = in_valid && !command;
    ring_prev_valid   = in_valid;
    ring_prev_data    = in_data;
    ring_prev_known   = 1;
  endtask

  initial begin : ring_monitor
    ring_registers_reset();
    wait (clocks_started);
    forever begin
      logic        reset_sampled;
      realtime     strobe_ns;
      logic        in_valid;
      logic [15:0] in_data;
      logic        out_valid;
      logic [15:0] out_data;
      @(ring_strobe);
      strobe_ns = $realtime;
      reset_sampled = ring_rst_n;
      in_valid  = ring_in_valid;
      in_data   = ring_in_data;
      out_valid = ring_out_valid;
      out_data  = ring_out_data;
      #(STROBE_NS);
      ring_check(strobe_ns, reset_sampled, in_valid, in_data, out_valid, out_data);
    end
  end

  initial begin : ring_driver
    wait (clocks_started);
    forever begin
      @(posedge clk_ring);
      #(1.0);
      if (ring_words.size() > 0) begin
        ring_word_t word;
        word          = ring_words.pop_front();
        ring_in_valid = word.valid;
        ring_in_data  = word.data;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data  = 16'($urandom);
      end
    end
  end

  function automatic ring_word_t ring_word(bit valid, logic [15:0] data);
    ring_word_t word;
    word.valid = valid;
    word.data  = data;
    return word;
  endfunction

  task automatic ring_packet(logic [15:0] command, logic [15:0] data);
    ring_word_t word;
    word.valid = 1;
    word.data  = command;
    ring_words.push_back(word);
    word.data  = data;
    ring_words.push_back(word);
    word.valid = 0;
    word.data  = 16'($urandom);
    ring_words.push_back(word);
    wait (ring_words.size() == 0);
    ring_cycles(2);
  endtask

  task automatic ring_write(int address, logic [15:0] value);
    ring_packet({2'd1, 6'h01, 8'(address)}, value);
  endtask

  task automatic ring_read(int address, output logic [15:0] value);
    ring_responses.delete();
    ring_packet({2'd2, 6'h01, 8'(address)}, 16'($urandom));
    for (int i = 0; i < 4 && ring_responses.size() == 0; i++)
      ring_cycles(1);
    if (ring_responses.size() == 0) begin
      error($sformatf("no ring response to a read of register %02h", address));
      value = 16'hXXXX;
      return;
    end
    value = ring_responses[0].value;
  endtask

  // ==========================================================================
  // Status history for snapshot checks
  // ==========================================================================

  count_history history_flits;
  count_history history_slots [3];
  count_history history_replays;

  initial begin : status_history
    history_flits   = new();
    history_replays = new();
    for (int q = 0; q < QUEUES; q++)
      history_slots[q] = new();
    wait (clocks_started);
    forever begin
      @(ring_strobe);
      history_flits.push(model.new_flits_since_reset());
      for (int q = 0; q < QUEUES; q++)
        history_slots[q].push(model.sent[q]);
      history_replays.push(model.replays_started);
    end
  end

  // a status value lies between the count a snapshot age ago and the count now
  task automatic check_status_value(string name, logic [15:0] value, count_history history, longint lead);
    int     newest = history.size() - 1;
    int     oldest = newest - SNAPSHOT_AGE_LIMIT - 3;
    longint low;
    longint high;
    longint offset;
    if (oldest < 0)
      oldest = 0;
    low    = history.at(oldest);
    high   = history.at(newest) + lead;
    offset = (longint'(value) - (low % 65536) + 65536) % 65536;
    if (offset > high - low)
      error($sformatf("%s reads %0d, outside the counts %0d to %0d of the last %0d ring cycles",
                      name, value, low % 65536, high % 65536, SNAPSHOT_AGE_LIMIT));
  endtask

  task automatic read_status_registers();
    logic [15:0] value;
    ring_read(ADDRESS_FLITS, value);
    check_status_value("FLITS", value, history_flits, 6);
    for (int q = 0; q < QUEUES; q++) begin
      ring_read(ADDRESS_SLOTS_IO + q, value);
      check_status_value($sformatf("SLOTS queue %0d", q), value, history_slots[q], 6 * 14);
    end
    ring_read(ADDRESS_REPLAYS, value);
    check_status_value("REPLAYS", value, history_replays, 1);
    ring_read(ADDRESS_UNACKED, value);
    if (value > 128)
      error($sformatf("UNACKED reads %0d, above 128", value));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic begin_scenario(string name, string description);
    scenario = name;
    $display("SCENARIO %s at %t: %s", name, $realtime, description);
  endtask

  task automatic set_writers(write_mode_t io_mode, write_mode_t mem_mode, write_mode_t cache_mode);
    write_mode[IO]    = io_mode;
    write_mode[MEM]   = mem_mode;
    write_mode[CACHE] = cache_mode;
  endtask

  // resets asserted before the first clock edge, released after their lengths
  task automatic power_up(real link_ns, real fab_ns, real ring_ns);
    #(0.1);
    link_rst_n = 0;
    fab_rst_n  = 0;
    ring_rst_n = 0;
    model.link_reset();
    partner_restart_now();
    fork
      begin
        #(4.9);
        checks_armed = 1;
      end
      begin
        #(link_ns);
        link_rst_n = 1;
      end
      begin
        #(fab_ns);
        fab_rst_n = 1;
      end
      begin
        #(ring_ns);
        ring_rst_n = 1;
      end
    join
    #(30.0);
  endtask

  function automatic bit near_edge(real time_ns, real first_ns, real period);
    real phase;
    if (time_ns < first_ns)
      return 0;
    phase = time_ns - first_ns - $floor((time_ns - first_ns) / period) * period;
    return phase < 0.008 || period - phase < 0.008;
  endfunction

  task automatic avoid_clock_edges();
    for (int i = 0; i < 20; i++) begin
      if (!near_edge($realtime, CLOCK_START_NS, period_ns)
          && !near_edge($realtime, CLOCK_START_NS + HALF_SKEW_NS, 2 * period_ns)
          && !near_edge($realtime, fab_rise_ns, fabric_period_ns)
          && !near_edge($realtime, ring_phase_ns, RING_PERIOD_NS))
        return;
      #(0.009);
    end
  endtask

  task automatic pulse_reset(int which, real length_ns);
    avoid_clock_edges();
    case (which)
      0: link_rst_n = 0;
      1: fab_rst_n  = 0;
      default: ring_rst_n = 0;
    endcase
    if (which == 1)
      model.fabric_reset();
    #(length_ns);
    avoid_clock_edges();
    case (which)
      0: link_rst_n = 1;
      1: fab_rst_n  = 1;
      default: ring_rst_n = 1;
    endcase
  endtask

  task automatic wait_drained(int timeout_cycles);
    int cycles = 0;
    set_writers(WRITE_OFF, WRITE_OFF, WRITE_OFF);
    for (int q = 0; q < QUEUES; q++)
      probe_arm[q] = 0;
    while (cycles < timeout_cycles && (model.pending(IO) + model.pending(MEM) + model.pending(CACHE) > 0
                                       || model.half_index != 0 || model.in_replay
                                       || model.toggle_pending)) begin
      link_cycles(10);
      cycles += 10;
    end
    link_cycles(40);
  endtask

  // knobs of the bench back to their values at the start of a run, between
  // two runs that share one simulation
  task automatic bench_defaults();
    set_writers(WRITE_OFF, WRITE_OFF, WRITE_OFF);
    ready_mode = READY_PATTERN;
    for (int q = 0; q < QUEUES; q++) begin
      first_limit[q]          = CREDIT_GENEROUS;
      credit_return_enable[q] = 1;
      crd_override[q]         = 0;
      probe_arm[q]            = 0;
      fairness_queue[q]       = 0;
      forbidden_queue[q]      = 0;
      closed_queue[q]         = 0;
      sparse_pct[q]           = 30;
    end
    credit_latency_min       = 20;
    credit_latency_max       = 60;
    ack_override             = 0;
    ack_hold                 = 0;
    ack_stride               = 1;
    return_skew              = 0;
    late_restart             = 0;
    single_queue_check       = 0;
    fill_enable              = 0;
    gap_enable               = 0;
    phy_answer_slowest       = 0;
    model.fairness_enable    = 0;
    model.replay_limit_bound = 128;
  endtask

  task automatic set_generous_credit();
    set_credit_mode(10, 40);
    for (int q = 0; q < QUEUES; q++)
      if (partner_limit[q] - model.sent[q] < CREDIT_GENEROUS)
        partner_limit[q] = model.sent[q] + CREDIT_GENEROUS;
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

  task automatic print_latency_histogram();
    string text = "NOTE latency samples by link cycles:";
    for (int c = 0; c < 40; c++) begin
      if (latency_histogram[c] > 0)
        text = {text, $sformatf(" %0d:%0d", c, latency_histogram[c])};
      latency_histogram[c] = 0;
    end
    $display("%s", text);
  endtask

  // after a power-up every port takes a write and the link sends a flit
  task automatic check_ports_open(string after);
    longint writes_before [3];
    longint flits_before = model.new_flits;
    write_mode_t modes [3];
    for (int q = 0; q < QUEUES; q++) begin
      modes[q]         = write_mode[q];
      writes_before[q] = writes_accepted[q];
      write_mode[q]    = WRITE_BACKLOG;
    end
    link_cycles(200);
    for (int q = 0; q < QUEUES; q++) begin
      if (writes_accepted[q] == writes_before[q])
        error($sformatf("fab port of queue %0d took no write in 200 link cycles after %s", q, after));
      write_mode[q] = modes[q];
    end
    if (model.new_flits == flits_before)
      error($sformatf("no flit in 200 link cycles after %s", after));
  endtask

  task automatic probe_latency(int queue, int timeout_cycles);
    int cycles = 0;
    probe_arm[queue] = 1;
    while ((probe_arm[queue] || probe_active[queue]) && cycles < timeout_cycles) begin
      link_cycles(1);
      cycles++;
    end
    if (cycles >= timeout_cycles) begin
      error($sformatf("slot written into idle queue %0d did not leave in %0d cycles", queue, timeout_cycles));
      probe_arm[queue]    = 0;
      probe_active[queue] = 0;
    end
  endtask

  // ==========================================================================
  // Scenarios: sustained workload and latency
  // ==========================================================================

  task automatic run_workload();
    real fill_pct;
    begin_scenario("workload_fill", "all queues backlogged, 20-in-27 ready, full rate, fill of each PHY-ready cycle");
    for (int q = 0; q < QUEUES; q++)
      first_limit[q] = 0;
    power_up(80.0, 80.0, 110.0);
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    ready_mode = READY_PATTERN;
    #(300.0);

    // credit once the queues are full, so that the first half already has slots
    set_generous_credit();
    for (int q = 0; q < QUEUES; q++)
      fairness_queue[q] = 1;
    model.fairness_enable = 1;
    fill_enable = 1;
    link_cycles(3000);
    fill_enable = 0;
    model.fairness_enable = 0;
    fill_pct = (fill_ready_cycles > 0) ? 100.0 * real'(fill_full_takes) / real'(fill_ready_cycles) : 0.0;
    $display("FIGURE ready_fill_pct %0.2f", fill_pct);
    $display("NOTE %0d PHY-ready cycles, %0d full halves, %0d flits", fill_ready_cycles, fill_full_takes,
             model.new_flits);
    if (fill_ready_cycles < 1000)
      error($sformatf("only %0d PHY-ready cycles were measured", fill_ready_cycles));
    if (fill_pct < 100.0)
      error($sformatf("%0.2f%% of PHY-ready cycles transferred a full half", fill_pct));

    begin_scenario("workload_drain", "writes stop and every written slot leaves");
    wait_drained(3000);
    model.check_drained(1);
  endtask

  task automatic run_latency();
    int worst_backlogged;
    begin_scenario("latency_backlogged", "one slot into an idle queue, the others backlogged, 20-in-27 ready");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    ready_mode = READY_PATTERN;
    for (int idle = 0; idle < QUEUES; idle++) begin
      for (int q = 0; q < QUEUES; q++)
        write_mode[q] = (q == idle) ? WRITE_OFF : WRITE_BACKLOG;
      #(250.0);
      for (int sample = 0; sample < LATENCY_SAMPLES; sample++) begin
        #(random_ns(12.0, 30.0));
        probe_latency(idle, 200);
      end
    end
    worst_backlogged = latency_worst;
    print_latency_histogram();
    $display("FIGURE idle_latency_cycles %0d", worst_backlogged);
    $display("NOTE %0d latency samples", latency_count);
    if (latency_count < 3 * LATENCY_SAMPLES)
      error("fewer latency samples than probes");
    if (worst_backlogged > IDLE_LATENCY_LIMIT)
      error($sformatf("a slot into an idle queue left after %0d link cycles", worst_backlogged));

    begin_scenario("latency_alone", "one slot into an idle queue with every queue idle, PHY always ready");
    wait_drained(3000);
    ready_mode    = READY_ALWAYS;
    latency_worst = 0;
    latency_count = 0;
    for (int sample = 0; sample < 12; sample++) begin
      link_cycles($urandom_range(60, 30));
      probe_latency(sample % 3, 200);
    end
    print_latency_histogram();
    $display("FIGURE idle_latency_alone_cycles %0d", latency_worst);
    if (latency_worst > IDLE_LATENCY_LIMIT)
      error($sformatf("a slot into an idle block left after %0d link cycles", latency_worst));

    // a lone slot leaves only after it has been eligible for age_limit cycles
    begin_scenario("latency_age_limit", "CONFIG.age_limit of 15 holds a slot in an idle block back");
    ring_write(ADDRESS_CONFIG, 16'h80F7);
    ring_cycles(CONFIG_SETTLE_RING);
    latency_least = 1000;
    latency_count = 0;
    for (int sample = 0; sample < 6; sample++) begin
      link_cycles($urandom_range(60, 40));
      probe_latency(sample % 3, 200);
    end
    print_latency_histogram();
    if (latency_count < 6 || latency_least < 16)
      error($sformatf("a lone slot left after %0d link cycles with an age limit of 15", latency_least));

    // a limit of 0 is taken as 1
    begin_scenario("latency_age_zero", "CONFIG.age_limit of 0 sends a lone slot as a limit of 1 does");
    ring_write(ADDRESS_CONFIG, 16'h8007);
    ring_cycles(CONFIG_SETTLE_RING);
    latency_worst = 0;
    latency_count = 0;
    for (int sample = 0; sample < 6; sample++) begin
      link_cycles($urandom_range(60, 30));
      probe_latency(sample % 3, 200);
    end
    print_latency_histogram();
    if (latency_count < 6 || latency_worst > IDLE_LATENCY_LIMIT)
      error($sformatf("a lone slot left after %0d link cycles with an age limit of 0", latency_worst));
    ring_write(ADDRESS_CONFIG, CONFIG_RESET);
    ring_cycles(CONFIG_SETTLE_RING);
    latency_worst = worst_backlogged;
    wait_drained(1000);
    model.check_drained(1);
  endtask

  // The phase is the position in the ready pattern of the first link edge
  // after the accepting fabric edge. A try that misses its target phase
  // still counts as a sample.
  task automatic run_latency_beside();
    int busy_queue [6] = '{MEM, CACHE, IO, CACHE, IO, MEM};
    int idle_queue [6] = '{IO, IO, MEM, MEM, CACHE, CACHE};
    int phase_worst [27];
    int worst_all;
    begin_scenario("latency_beside", "one slot into an idle queue beside one backlogged queue, at each phase of the 20-in-27 ready pattern");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    ready_mode = READY_PATTERN;
    for (int pair = 0; pair < 6; pair++) begin
      int  busy = busy_queue[pair];
      int  idle = idle_queue[pair];
      int  covered;
      int  tries;
      int  pair_worst;
      string text;
      wait_drained(3000);
      write_mode[busy] = WRITE_FULL;
      #(250.0);
      for (int phase = 0; phase < 27; phase++)
        phase_worst[phase] = -1;
      covered    = 0;
      tries      = 0;
      pair_worst = 0;
      while (covered < 27 && tries < 150) begin
        int     target;
        int     arm_position;
        longint arm_edges;
        int     phase;
        link_cycles($urandom_range(10, 4));
        target = $urandom_range(26, 0);
        while (phase_worst[target] >= 0)
          target = (target + 1) % 27;
        // the write is accepted one to three link edges after the arming edge
        @(port_edge);
        while (pattern_position != (target + 27 - $urandom_range(2, 1)) % 27)
          @(port_edge);
        arm_edges     = full_edges_upto($realtime);
        arm_position  = pattern_position;
        latency_worst = -1;
        probe_latency(idle, 200);
        tries++;
        if (latency_worst < 0)
          continue;
        phase = int'((arm_position + probe_edges[idle] - arm_edges) % 27);
        if (phase_worst[phase] < 0)
          covered++;
        if (latency_worst > phase_worst[phase])
          phase_worst[phase] = latency_worst;
        if (latency_worst > pair_worst)
          pair_worst = latency_worst;
        if (latency_worst > IDLE_LATENCY_LIMIT)
          error($sformatf("a slot into idle queue %0d beside backlogged queue %0d left after %0d link cycles at ready phase %0d",
                          idle, busy, latency_worst, phase));
      end
      text = $sformatf("NOTE queue %0d beside backlogged queue %0d, worst by phase:", idle, busy);
      for (int phase = 0; phase < 27; phase++)
        text = {text, $sformatf(" %0d", phase_worst[phase])};
      $display("%s", text);
      if (covered < 27)
        error($sformatf("only %0d of 27 ready phases sampled for queue %0d beside queue %0d in %0d tries",
                        covered, idle, busy, tries));
      if (pair_worst > worst_all)
        worst_all = pair_worst;
    end
    print_latency_histogram();
    $display("FIGURE idle_latency_beside_cycles %0d", worst_all);
    $display("NOTE %0d latency samples", latency_count);

    begin_scenario("latency_beside_drain", "drain");
    wait_drained(3000);
    model.check_drained(1);
  endtask

  // Link cycles count port edges at the running rate, from the fabric edge
  // that accepted the slot. The phase is the position in the ready pattern
  // of the first port edge after that fabric edge.
  task automatic run_latency_both();
    int phase_worst [27];
    int phase_samples [27];
    int worst_all;
    int histogram [40];
    int samples;
    string text;
    begin_scenario("latency_both", "one slot into an idle queue beside both other queues written with their largest write every fabric cycle, at each phase of the 20-in-27 ready pattern, full and half rate");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    ready_mode = READY_PATTERN;
    worst_all  = 0;
    samples    = 0;
    for (int c = 0; c < 40; c++)
      histogram[c] = 0;
    for (int rate = 0; rate < 2; rate++) begin
      if (rate == 1) begin
        phy_rate_half = 1;
        wait_rate(1, 300);
      end
      for (int idle = 0; idle < QUEUES; idle++) begin
        int pair_worst = 0;
        wait_drained(3000);
        for (int q = 0; q < QUEUES; q++)
          write_mode[q] = (q == idle) ? WRITE_OFF : WRITE_FULL;
        #(250.0);
        for (int phase = 0; phase < 27; phase++) begin
          phase_worst[phase]   = -1;
          phase_samples[phase] = 0;
        end
        for (int attempt = 0; attempt < 27 * LATENCY_BOTH_TRIES + 100; attempt++) begin
          longint arm_ports;
          int     arm_position;
          int     phase;
          int     cycles;
          int     target;
          target = 0;
          for (int p = 1; p < 27; p++)
            if (phase_samples[p] < phase_samples[target])
              target = p;
          if (phase_samples[target] >= LATENCY_BOTH_TRIES)
            break;
          // the write is accepted one or two full-rate edges after arming
          link_cycles($urandom_range(10, 4));
          @(port_edge);
          while (pattern_position != (target + 27 - (rate ? $urandom_range(1, 0) : $urandom_range(2, 1))) % 27)
            @(port_edge);
          arm_ports         = port_edges_upto($realtime);
          arm_position      = pattern_position;
          probe_port_cycles = -1;
          probe_latency(idle, 200);
          if (probe_port_cycles < 0)
            continue;
          cycles = probe_port_cycles;
          phase  = int'((arm_position + port_edges_upto(probe_accept_ns[idle]) - arm_ports) % 27);
          samples++;
          phase_samples[phase]++;
          histogram[(cycles < 39) ? cycles : 39]++;
          if (cycles > phase_worst[phase])
            phase_worst[phase] = cycles;
          if (cycles > pair_worst)
            pair_worst = cycles;
          if (cycles > IDLE_LATENCY_LIMIT)
            error($sformatf("at %0s rate a slot into idle queue %0d beside both backlogged queues left after %0d link cycles at ready phase %0d",
                            rate ? "half" : "full", idle, cycles, phase));
        end
        text = $sformatf("NOTE %0s rate, queue %0d beside both others, worst by phase:", rate ? "half" : "full", idle);
        for (int phase = 0; phase < 27; phase++)
          text = {text, $sformatf(" %0d", phase_worst[phase])};
        $display("%s", text);
        for (int phase = 0; phase < 27; phase++)
          if (phase_samples[phase] < LATENCY_BOTH_TRIES)
            error($sformatf("ready phase %0d sampled %0d times for queue %0d at %0s rate", phase, phase_samples[phase],
                            idle, rate ? "half" : "full"));
        if (pair_worst > worst_all)
          worst_all = pair_worst;
        write_mode[(idle + 1) % QUEUES] = WRITE_OFF;
        write_mode[(idle + 2) % QUEUES] = WRITE_OFF;
      end
    end
    text = "NOTE latency samples by link cycles:";
    for (int c = 0; c < 40; c++)
      if (histogram[c] > 0)
        text = {text, $sformatf(" %0d:%0d", c, histogram[c])};
    $display("%s", text);
    $display("FIGURE idle_latency_both_cycles %0d", worst_all);
    $display("NOTE %0d latency samples", samples);

    begin_scenario("latency_both_drain", "drain and return to full rate");
    wait_drained(3000);
    phy_rate_half = 0;
    wait_rate(0, 300);
    model.check_drained(1);
  endtask

  // ==========================================================================
  // Scenarios: rates
  // ==========================================================================

  task automatic run_half();
    real fill_pct;
    begin_scenario("half_switch", "change to half rate under load, credits held to a small window");
    for (int q = 0; q < QUEUES; q++)
      first_limit[q] = 20;
    power_up(80.0, 80.0, 110.0);
    set_credit_mode(6, 20);
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    ready_mode = READY_PATTERN;
    #(100.0);
    phy_rate_half = 1;
    wait_rate(1, 300);

    begin_scenario("half_returns", "tight credits, skewed returns and a replay at half rate");
    return_skew = 1;
    ack_stride  = 4;
    #(150 * 2 * period_ns);
    request_replay();
    #(150 * 2 * period_ns);

    begin_scenario("half_fill", "all queues backlogged at half rate, 20-in-27 ready");
    return_skew = 0;
    ack_stride  = 1;
    set_generous_credit();
    #(100.0);
    fill_enable = 1;
    #(700 * 2 * period_ns);
    fill_enable = 0;
    fill_pct = (fill_ready_cycles > 0) ? 100.0 * real'(fill_full_takes) / real'(fill_ready_cycles) : 0.0;
    $display("FIGURE ready_fill_half_pct %0.2f", fill_pct);
    if (fill_ready_cycles < 400)
      error($sformatf("only %0d PHY-ready cycles at half rate", fill_ready_cycles));
    if (fill_pct < 100.0)
      error($sformatf("%0.2f%% of PHY-ready cycles at half rate transferred a full half", fill_pct));

    begin_scenario("half_link_reset", "link reset at half rate returns the block to full rate");
    pulse_reset(0, 80.0);
    #(2.0);
    if (phy_rate_active !== 1'b0)
      error("phy_rate_active is not 0 after a link reset");
    set_generous_credit();
    wait_rate(1, 400);
    #(200.0);
    phy_rate_half = 0;
    wait_rate(0, 300);
    wait_drained(3000);
    model.check_drained(1);
  endtask

  task automatic rate_change_once(bit with_replay, bit aborted);
    logic target = ~phy_rate_half;
    if (aborted) begin
      phy_rate_half = target;
      #(random_ns(0.5, 6.0));
      phy_rate_half = ~target;
      #(80.0);
      wait_rate(phy_rate_half, 300);
      return;
    end
    phy_rate_half = target;
    if (with_replay) begin
      #(random_ns(2.0, 25.0));
      request_replay();
    end
    wait_rate(target, 300);
  endtask

  task automatic run_rate();
    logic [15:0] status;
    begin_scenario("rate_returns", "rate changes both ways with tight credits and skewed returns, replays in the freeze");
    for (int q = 0; q < QUEUES; q++)
      first_limit[q] = 24;
    power_up(80.0, 80.0, 110.0);
    set_credit_mode(4, 16);
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    ready_mode  = READY_PATTERN;
    return_skew = 1;
    ack_stride  = 3;
    #(100.0);
    for (int i = 0; i < 14; i++) begin
      #(random_ns(20.0, 70.0));
      rate_change_once(i % 3 == 1, i % 5 == 4);
    end

    begin_scenario("rate_gap", "short rate changes both ways under load, flit gap per change");
    return_skew = 0;
    ack_stride  = 1;
    set_generous_credit();
    #(100.0);
    gap_enable = 1;
    for (int i = 0; i < 12; i++) begin
      phy_answer_slowest = (i % 3 == 2);
      #(random_ns(30.0, 90.0));
      rate_change_once(0, 0);
    end
    phy_answer_slowest = 0;
    gap_enable = 0;
    $display("FIGURE rate_change_gap_half_cycles %0.1f", gap_worst);

    begin_scenario("rate_link_reset", "link reset in a rate-change gap");
    for (int i = 0; i < 3; i++) begin
      phy_rate_half = ~phy_rate_half;
      #(2.0 + 4.0 * i);
      pulse_reset(0, 70.0);
      #(2.0);
      if (phy_rate_active !== 1'b0)
        error("phy_rate_active is not 0 after a link reset");
      wait_rate(phy_rate_half, 400);
      #(60.0);
    end
    phy_rate_half = 0;
    wait_rate(0, 300);

    begin_scenario("rate_drain", "drain and status after the changes");
    wait_drained(3000);
    model.check_drained(1);
    ring_read(ADDRESS_STATUS, status);
    if (status[1])
      error("STATUS.ack_range is set, so an acknowledge was taken torn or outside the outstanding flits");
    if (changes_to_half < 10 || changes_to_full < 10)
      error($sformatf("only %0d changes to half and %0d to full", changes_to_half, changes_to_full));
    $display("NOTE %0d changes to half, %0d to full, %0d replays", changes_to_half, changes_to_full,
             model.replays_started);
  endtask

  // ==========================================================================
  // Scenarios: replay
  // ==========================================================================

  // One ack_replay change with no flit unacknowledged, held for a snapshot
  // age and more. An empty replay holds STATUS.replaying for only a few link
  // cycles, which a snapshot seldom catches, so REPLAYS is the firm check.
  task automatic replay_change_dropped(string which);
    logic [15:0] value;
    longint      halves_before  = halves_taken;
    longint      replays_before = model.replays_started;

    if (model.unacknowledged(ack_target) != 0 || model.in_replay || model.toggle_pending)
      error($sformatf("%s ack_replay change made with %0d flits unacknowledged", which,
                      model.unacknowledged(ack_target)));
    replay_toggle = ~replay_toggle;

    for (int i = 0; i < 12; i++) begin
      ring_read(ADDRESS_STATUS, value);
      if (value[3])
        error($sformatf("STATUS.replaying reads 1 after the %s ack_replay change with no flit unacknowledged", which));
    end
    ring_cycles(SNAPSHOT_AGE_LIMIT + 2);

    ring_read(ADDRESS_REPLAYS, value);
    if (value != 16'(replays_before))
      error($sformatf("REPLAYS reads %0d after the %s ack_replay change with no flit unacknowledged, %0d before",
                      value, which, 16'(replays_before)));
    ring_read(ADDRESS_UNACKED, value);
    if (value != 16'h0000)
      error($sformatf("UNACKED reads %0d after the %s ack_replay change, where no flit is sent", value, which));
    if (halves_taken != halves_before)
      error($sformatf("%0d halves sent after the %s ack_replay change with no flit unacknowledged",
                      halves_taken - halves_before, which));
    if (model.replays_started != replays_before)
      error($sformatf("%0d replays seen after the %s ack_replay change with no flit unacknowledged",
                      model.replays_started - replays_before, which));
  endtask

  task automatic run_replay();
    logic [15:0] value;
    int          limit_flits;
    longint      flits_before;
    longint      replays_before;
    begin_scenario("replay_limit_config", "CONFIG.replay_limit of 8 stops new flits at 8 unacknowledged");
    for (int q = 0; q < QUEUES; q++)
      first_limit[q] = 0;
    power_up(80.0, 80.0, 110.0);
    model.replay_limit_bound = 128;
    ring_write(ADDRESS_CONFIG, 16'h0847);
    ring_cycles(CONFIG_SETTLE_RING);
    model.replay_limit_bound = 8;
    ack_hold   = 1;
    ready_mode = READY_ALWAYS;
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    set_generous_credit();
    link_cycles(200);
    if (model.unacknowledged(ack_target) != 8)
      error($sformatf("%0d flits unacknowledged at a limit of 8", model.unacknowledged(ack_target)));

    begin_scenario("replay_held", "replay of every flit with no acknowledge yet");
    request_replay();
    link_cycles(100);
    ack_hold = 0;
    link_cycles(60);
    if (model.replays_started != 1)
      error($sformatf("%0d replays after one request", model.replays_started));

    begin_scenario("replay_wrap", "replay toggles, some repeated during the replay, with acks during replay, past the sequence wrap");
    model.replay_limit_bound = 128;
    ring_write(ADDRESS_CONFIG, 16'h0047);
    ack_stride = 2;
    while (model.new_flits < 1150) begin
      link_cycles($urandom_range(160, 60));
      ack_stride = $urandom_range(6, 1);
      request_replay();
      if (model.replays_started % 3 == 1)
        request_replay_restart();
    end
    if (replay_restarts < 3)
      error($sformatf("only %0d replays restarted by a request during a replay", replay_restarts));

    begin_scenario("replay_window", "128 flits unacknowledged stop new flits, then a replay of all 128");
    ack_hold = 1;
    link_cycles(500);
    if (model.unacknowledged(ack_target) != 128)
      error($sformatf("%0d flits unacknowledged at the limit of 128", model.unacknowledged(ack_target)));
    request_replay();
    link_cycles(300);

    begin_scenario("replay_ack_range", "an ack_seq outside the outstanding flits is ignored and flagged");
    flits_before       = model.new_flits;
    ack_override_value = 10'((model.next_sequence + 300) % SEQUENCES);
    ack_override       = 1;
    link_cycles(60);
    ack_override = 0;
    link_cycles(20);
    if (model.new_flits != flits_before)
      error("new flits started after an out-of-range ack_seq");
    ack_hold = 0;
    link_cycles(100);
    wait_drained(3000);
    model.check_drained(1);
    ring_cycles(SNAPSHOT_AGE_LIMIT + 2);
    ring_read(ADDRESS_STATUS, value);
    if (!value[1])
      error("STATUS.ack_range is not set after an out-of-range ack_seq");
    if (value[3])
      error("STATUS.replaying is set with no replay running");
    ring_read(ADDRESS_REPLAYS, value);
    if (value != 16'(model.replays_started))
      error($sformatf("REPLAYS reads %0d after %0d replays", value, model.replays_started));

    begin_scenario("replay_dropped", "ack_replay changes with every flit acknowledged are dropped, then traffic and a replay");

    // a few flits acknowledged one by one, so that the last ack_seq covers all
    ack_stride = 1;
    set_writers(WRITE_SPARSE, WRITE_SPARSE, WRITE_SPARSE);
    link_cycles(100);
    wait_drained(3000);
    wait_acknowledged(2000);
    link_cycles(20);
    ring_cycles(SNAPSHOT_AGE_LIMIT + 2);
    ring_read(ADDRESS_UNACKED, value);
    if (value != 16'h0000)
      error($sformatf("UNACKED reads %0d with every flit acknowledged", value));
    replay_change_dropped("first");
    link_cycles(300);
    replay_change_dropped("second");

    // traffic and one requested replay after the dropped changes
    flits_before   = model.new_flits;
    replays_before = model.replays_started;
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    link_cycles(300);
    if (model.new_flits - flits_before < 50)
      error($sformatf("%0d new flits in 300 link cycles after the dropped ack_replay changes",
                      model.new_flits - flits_before));
    request_replay();
    wait_replay_end(replays_before, 2000);
    if (model.replays_started != replays_before + 1)
      error($sformatf("%0d replays after one request that followed the dropped changes",
                      model.replays_started - replays_before));
    wait_drained(3000);
    model.check_drained(1);
    ring_cycles(SNAPSHOT_AGE_LIMIT + 2);
    ring_read(ADDRESS_REPLAYS, value);
    if (value != 16'(model.replays_started))
      error($sformatf("REPLAYS reads %0d after %0d replays and two dropped ack_replay changes", value,
                      model.replays_started));
    $display("NOTE %0d new flits, %0d replays, %0d flits replayed", model.new_flits, model.replays_started,
             model.replayed_flits);
  endtask

  // ==========================================================================
  // Scenarios: replay timeout
  // ==========================================================================

  task automatic wait_timeout_replay(longint replays_before);
    int cycles = 0;
    while (model.timeout_replays == replays_before && cycles < 3 * REPLAY_TIMEOUT) begin
      link_cycles(10);
      cycles += 10;
    end
    if (model.timeout_replays == replays_before)
      error($sformatf("no replay on the timeout in %0d link cycles", cycles));
  endtask

  task automatic wait_acknowledged(int timeout_cycles);
    int cycles = 0;
    while ((model.unacknowledged(ack_target) > 0 || model.in_replay || model.half_index != 0)
           && cycles < timeout_cycles) begin
      link_cycles(10);
      cycles += 10;
    end
    if (model.unacknowledged(ack_target) > 0)
      error($sformatf("%0d flits still unacknowledged after %0d link cycles", model.unacknowledged(ack_target),
                      timeout_cycles));
  endtask

  // a replay after the first replays_before has started and ended
  task automatic wait_replay_end(longint replays_before, int timeout_cycles);
    int cycles = 0;
    while ((model.replays_started == replays_before || model.in_replay) && cycles < timeout_cycles) begin
      link_cycles(1);
      cycles++;
    end
    if (cycles >= timeout_cycles)
      error($sformatf("replay not started and ended in %0d link cycles", timeout_cycles));
  endtask

  task automatic wait_port_idle(int timeout_cycles);
    int cycles = 0;
    while ((model.pending(IO) + model.pending(MEM) + model.pending(CACHE) > 0 || model.half_index != 0)
           && cycles < timeout_cycles) begin
      link_cycles(1);
      cycles++;
    end
    link_cycles(30);
  endtask

  task automatic run_timeout();
    logic [15:0] value;
    longint      count_before;
    longint      lost_before;
    begin_scenario("timeout_lost_tail", "the partner loses the last flits before the link goes quiet; the block replays them on its own");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    ready_mode     = READY_ALWAYS;
    timeout_checks = 1;
    set_writers(WRITE_SPARSE, WRITE_SPARSE, WRITE_SPARSE);
    link_cycles(300);
    set_writers(WRITE_FULL, WRITE_FULL, WRITE_FULL);
    link_cycles(100);
    count_before   = model.timeout_replays;
    lost_before    = lost_flits;
    lose_new_flits = 1000;
    set_writers(WRITE_OFF, WRITE_OFF, WRITE_OFF);
    wait_port_idle(400);
    lose_new_flits = 0;
    if (lost_flits == lost_before)
      error("no flit was lost before the link went quiet");
    wait_timeout_replay(count_before);
    wait_acknowledged(2000);

    begin_scenario("timeout_lost_last", "one slot into an idle link, its flit lost: replayed on the timeout");
    link_cycles(100);
    count_before   = model.timeout_replays;
    lost_before    = lost_flits;
    lose_new_flits = 1;
    probe_arm[MEM] = 1;
    while (probe_arm[MEM])
      link_cycles(1);
    wait_port_idle(400);
    lose_new_flits = 0;
    if (lost_flits != lost_before + 1)
      error($sformatf("%0d flits lost where the one flit of a lone slot was", lost_flits - lost_before));
    wait_timeout_replay(count_before);
    wait_acknowledged(2000);

    begin_scenario("timeout_lost_replay", "a replay request is taken and the first replayed flit is lost; the timeout replays again");
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    link_cycles(200);
    count_before      = model.replays_started;
    lost_before       = lost_flits;
    lose_replay_first = 1;
    request_replay();
    wait_replay_end(count_before, 2000);
    if (lost_flits != lost_before + 1)
      error("the first flit of the requested replay was not lost");
    count_before = model.timeout_replays;
    link_cycles(400);
    set_writers(WRITE_OFF, WRITE_OFF, WRITE_OFF);
    if (model.unacknowledged(ack_target) != 128)
      error($sformatf("%0d flits unacknowledged with the partner waiting, where the limit is 128",
                      model.unacknowledged(ack_target)));
    wait_timeout_replay(count_before);
    wait_acknowledged(2000);
    if (awaiting_replay)
      error("the partner still waits for the flit of its replay request");
    wait_drained(3000);

    begin_scenario("timeout_ack_moves", "ack_seq moves by one flit every 1900 to 2040 link cycles: the count restarts and no replay starts");
    ack_hold = 1;
    set_writers(WRITE_BACKLOG, WRITE_OFF, WRITE_OFF);
    link_cycles(80);
    set_writers(WRITE_OFF, WRITE_OFF, WRITE_OFF);
    wait_port_idle(400);
    if (sequence_ahead(rx_last_good, ack_target) < 8)
      error($sformatf("only %0d flits held unacknowledged", sequence_ahead(rx_last_good, ack_target)));
    count_before = model.timeout_replays;
    for (int step = 0; step < 6; step++) begin
      if (step > 0)
        link_cycles($urandom_range(2040, 1900));
      ack_target = (ack_target + 1) % SEQUENCES;
    end
    if (model.timeout_replays != count_before)
      error("a replay started on the timeout while ack_seq kept changing");

    begin_scenario("timeout_rate_hold", "a change to half rate with a late PHY inside the count: the count holds through it");
    link_cycles(900);
    phy_answer_late_ns = 160.0 * 2 * period_ns;
    phy_rate_half      = 1;
    wait_rate(1, 1000);
    phy_answer_late_ns = 0.0;
    wait_timeout_replay(count_before);
    wait_replay_end(model.replays_started - 1, 2000);
    ack_hold = 0;
    wait_acknowledged(2000);

    begin_scenario("timeout_merged", "two ack_replay changes inside a rate change's frozen samples read as none; the timeout recovers");
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    link_cycles(200);
    count_before       = model.timeout_replays;
    phy_answer_late_ns = 100.0 * 2 * period_ns;
    phy_rate_half      = 0;
    request_merged_in_freeze();
    wait_rate(0, 1000);
    phy_answer_late_ns = 0.0;
    link_cycles(400);
    set_writers(WRITE_OFF, WRITE_OFF, WRITE_OFF);
    if (model.replays_started != model.timeout_replays + 1)
      error("a replay started on the merged ack_replay changes");
    wait_timeout_replay(count_before);
    wait_acknowledged(3000);
    if (awaiting_replay)
      error("the partner still waits for the flit after the merged requests");

    begin_scenario("timeout_drain", "drain, every flit accepted once in order");
    set_writers(WRITE_SPARSE, WRITE_SPARSE, WRITE_SPARSE);
    link_cycles(300);
    wait_drained(3000);
    wait_acknowledged(2000);
    model.check_drained(1);
    if (partner_accepted != model.new_flits_since_reset())
      error($sformatf("the partner accepted %0d flits of %0d sent", partner_accepted, model.new_flits_since_reset()));
    if (model.timeout_replays != 5)
      error($sformatf("%0d replays on the timeout, where 5 were due", model.timeout_replays));
    ring_cycles(SNAPSHOT_AGE_LIMIT + 2);
    ring_read(ADDRESS_REPLAYS, value);
    if (value != 16'(model.replays_started))
      error($sformatf("REPLAYS reads %0d after %0d replays, %0d of them on the timeout", value,
                      model.replays_started, model.timeout_replays));
    $display("FIGURE timeout_replay_cycles %0d", timeout_most);
    $display("NOTE %0d replays on the timeout, %0d to %0d link cycles after the count started; %0d flits lost, %0d dropped by the partner",
             model.timeout_replays, timeout_least, timeout_most, lost_flits, partner_dropped);
  endtask

  // ==========================================================================
  // Scenarios: credit
  // ==========================================================================

  task automatic wait_sent(int queue, longint count, int timeout_cycles);
    int cycles = 0;
    while (model.sent[queue] < count && cycles < timeout_cycles) begin
      link_cycles(10);
      cycles += 10;
    end
  endtask

  task automatic run_credit();
    longint target;
    begin_scenario("credit_zero", "no credit on any queue sends nothing");
    for (int q = 0; q < QUEUES; q++)
      first_limit[q] = 0;
    power_up(80.0, 80.0, 110.0);
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    ready_mode = READY_ALWAYS;
    for (int q = 0; q < QUEUES; q++)
      credit_return_enable[q] = 0;
    link_cycles(300);
    if (model.new_flits != 0)
      error($sformatf("%0d flits sent with no credit", model.new_flits));

    begin_scenario("credit_exact", "each queue sends exactly up to its limit");
    grant_credit(IO, 5);
    link_cycles(150);
    grant_credit(MEM, 13);
    grant_credit(CACHE, 3);
    link_cycles(150);
    for (int q = 0; q < QUEUES; q++)
      if (model.sent[q] != partner_limit[q])
        error($sformatf("queue %0d sent %0d slots against a limit of %0d", q, model.sent[q], partner_limit[q]));

    begin_scenario("credit_over_half", "a limit 2048 or more ahead counts as no credit");
    crd_override_value[IO] = 12'((model.sent[IO] + 2048 + 37) % CREDIT_SPACE);
    crd_override[IO]       = 1;
    crd_override_value[MEM] = 12'((model.sent[MEM] + 4095) % CREDIT_SPACE);
    crd_override[MEM]       = 1;
    link_cycles(150);
    crd_override[IO]  = 0;
    crd_override[MEM] = 0;
    link_cycles(20);

    begin_scenario("credit_wrap", "one queue passes 4096 slots, the limit wraps, and stops exactly at it");
    set_writers(WRITE_FULL, WRITE_OFF, WRITE_OFF);
    credit_return_enable[IO] = 1;
    credit_latency_min = 10;
    credit_latency_max = 30;
    grant_credit(IO, 200);
    wait_sent(IO, 3950, 2000);
    credit_return_enable[IO] = 0;
    credit_returns.delete();
    target = 4096 + 3;
    if (partner_limit[IO] < target)
      partner_limit[IO] = target;
    else
      target = partner_limit[IO];
    link_cycles(120);
    if (model.sent[IO] != target)
      error($sformatf("queue 0 sent %0d slots against a wrapped limit of %0d", model.sent[IO], target));
    credit_return_enable[IO] = 1;
    grant_credit(IO, 400);
    link_cycles(200);

    begin_scenario("credit_drain", "credit for everything written, drain");
    set_generous_credit();
    wait_drained(4000);
    model.check_drained(1);
    $display("NOTE slots sent per queue %0d %0d %0d", model.sent[IO], model.sent[MEM], model.sent[CACHE]);

    // The credit covers part of a full window while more slots wait in the
    // lanes, so that a part-full half is taken in the edge where the lanes
    // refill the positions it frees. Each round ends with no credit left.
    begin_scenario("credit_window", "credit for 1 to 7 slots of a full window, 0 to 3 more slots in the lanes");
    for (int q = 0; q < QUEUES; q++) begin
      first_limit[q]          = 0;
      credit_return_enable[q] = 0;
    end
    power_up(80.0, 80.0, 110.0);
    ready_mode = READY_ALWAYS;
    for (int queue = 0; queue < QUEUES; queue++) begin
      write_mode[queue] = WRITE_BUDGET;
      for (int credit = 1; credit <= 7; credit++)
        for (int waiting = 0; waiting <= ((queue == CACHE) ? 2 : 3); waiting++) begin
          write_budget[queue] = WINDOW_DEPTH + waiting;
          link_cycles(40);
          grant_credit(queue, credit);
          link_cycles(20);
          write_budget[queue] = WINDOW_DEPTH;
          link_cycles(20);
          grant_credit(queue, 2 * WINDOW_DEPTH + waiting - credit);
          link_cycles(40);
          if (model.sent[queue] != partner_limit[queue] || model.pending(queue) != 0)
            error($sformatf("queue %0d sent %0d slots of a limit of %0d with %0d left, credit %0d, %0d waiting",
                            queue, model.sent[queue], partner_limit[queue], model.pending(queue), credit, waiting));
        end
      write_mode[queue] = WRITE_OFF;
    end
    set_generous_credit();
    wait_drained(2000);
    model.check_drained(1);
  endtask

  // ==========================================================================
  // Scenarios: stalls and slot counts
  // ==========================================================================

  task automatic run_stall();
    longint sent_before [3];
    longint replays_before;
    begin_scenario("stall_returns", "credits, acknowledges and a replay request returned during a 250-cycle stall");
    for (int q = 0; q < QUEUES; q++) begin
      first_limit[q]          = 40;
      credit_return_enable[q] = 0;
    end
    power_up(80.0, 80.0, 110.0);
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    ready_mode = READY_ALWAYS;
    ack_hold   = 1;
    link_cycles(200);
    for (int q = 0; q < QUEUES; q++) begin
      sent_before[q] = model.sent[q];
      if (model.sent[q] != partner_limit[q])
        error($sformatf("queue %0d sent %0d slots of a limit of %0d before the stall", q, model.sent[q],
                        partner_limit[q]));
    end
    replays_before = model.replays_started;
    ready_mode = READY_NEVER;
    link_cycles(50);
    for (int q = 0; q < QUEUES; q++) begin
      credit_return_enable[q] = 1;
      grant_credit(q, 300);
    end
    link_cycles(50);
    request_replay();
    link_cycles(50);
    ack_hold = 0;
    link_cycles(100);
    ready_mode = READY_ALWAYS;
    link_cycles(60);
    for (int q = 0; q < QUEUES; q++)
      if (model.sent[q] <= sent_before[q])
        error($sformatf("queue %0d sent nothing with the credit returned during the stall", q));
    if (model.replays_started != replays_before + 1)
      error("the replay requested during the stall did not happen");
    link_cycles(100);

    begin_scenario("stall_phase", "PHY stalls of 1 to 3 cycles at every phase after a full take");
    set_generous_credit();
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 0)
        set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
      else
        set_writers(WRITE_FULL, WRITE_OFF, WRITE_OFF);
      #(150.0);
      for (int offset = 0; offset < 8; offset++)
        for (int length = 1; length <= 3; length++) begin
          @(flit_done);
          repeat (offset) @(port_edge);
          ready_mode = READY_NEVER;
          repeat (length) @(port_edge);
          ready_mode = READY_ALWAYS;
          link_cycles(6);
        end
    end

    begin_scenario("stall_random", "random PHY ready at 40%");
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    ready_mode = READY_RANDOM;
    ready_pct  = 40;
    link_cycles(300);

    begin_scenario("stall_drain", "drain");
    ready_mode = READY_ALWAYS;
    wait_drained(3000);
    model.check_drained(1);
  endtask

  task automatic run_single();
    real rate;
    begin_scenario("single_one_slot_all", "one-slot writes on every queue fill every half");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    set_writers(WRITE_ONE, WRITE_ONE, WRITE_ONE);
    ready_mode = READY_RANDOM;
    ready_pct  = 25;
    link_cycles(250);
    nonfull_count_enable = 1;
    link_cycles(600);
    nonfull_count_enable = 0;
    $display("NOTE %0d halves not full with one-slot writes on every queue", nonfull_halves);
    if (nonfull_halves != 0)
      error($sformatf("%0d halves not full with one-slot writes backlogged", nonfull_halves));

    for (int queue = 0; queue < QUEUES; queue++) begin
      begin_scenario($sformatf("single_one_slot_queue%0d", queue), "one-slot writes on one queue fill every half");
      wait_drained(2000);
      // a take every ninth cycle leaves time to refill the window
      write_mode[queue] = WRITE_ONE;
      ready_mode  = READY_EVERY;
      ready_every = 9;
      link_cycles(250);
      nonfull_halves       = 0;
      nonfull_count_enable = 1;
      link_cycles(500);
      nonfull_count_enable = 0;
      $display("NOTE %0d halves not full with one-slot writes on queue %0d alone", nonfull_halves, queue);
    end

    for (int queue = 0; queue < QUEUES; queue++) begin
      begin_scenario($sformatf("single_queue%0d_rate", queue), "one backlogged queue drains at its window rate");
      wait_drained(2000);
      write_mode[queue] = WRITE_FULL;
      ready_mode = READY_NEVER;
      link_cycles(200);
      ready_mode = READY_ALWAYS;
      link_cycles(30);
      throughput_queue = queue;
      throughput_slots = 0;
      link_cycles(100);
      throughput_queue = -1;
      rate = real'(throughput_slots) / 100.0;
      $display("FIGURE single_queue%0d_slots_per_cycle %0.2f", queue, rate);
      if (queue != CACHE && rate < SINGLE_QUEUE_RATE)
        error($sformatf("one backlogged queue passed %0.2f slots a cycle, below %0.2f", rate, SINGLE_QUEUE_RATE));
    end

    begin_scenario("single_counts", "writes of count 0 and counts above the queue's largest");
    wait_drained(2000);
    ready_mode = READY_PATTERN;
    for (int q = 0; q < QUEUES; q++) begin
      write_mode[q] = WRITE_ODD;
      sparse_pct[q] = 60;
    end
    link_cycles(400);
    wait_drained(3000);
    model.check_drained(1);
  endtask

  // ==========================================================================
  // Scenario: configuration ring
  // ==========================================================================

  // 40 CONFIG writes of each value in turn, at random points of the flits
  task automatic alternate_config(logic [15:0] first, logic [15:0] second);
    for (int attempt = 0; attempt < 40; attempt++) begin
      #(random_ns(0.0, 20.0));
      ring_write(ADDRESS_CONFIG, first);
      #(random_ns(20.0, 60.0));
      ring_write(ADDRESS_CONFIG, second);
      ring_cycles(6);
    end
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] patterns [4] = '{16'h5555, 16'hAAAA, 16'hFFFF, 16'h0000};
    int          addresses [15] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h0F, 'h10, 'h11, 'h12, 'h13, 'h14,
                                    'h15, 'h16, 'h17, 'hFF};
    begin_scenario("ring_reset_values", "every register reads its reset value");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    ready_mode = READY_PATTERN;
    ring_cycles(SNAPSHOT_AGE_LIMIT + 2);
    foreach (addresses[i]) begin
      ring_read(addresses[i], value);
      if (addresses[i] >= 'h10 && addresses[i] <= 'h16 && addresses[i] != ADDRESS_STATUS && value != 0)
        error($sformatf("status register %02h reads %04h before any flit", addresses[i], value));
      if (addresses[i] == ADDRESS_STATUS && value != 16'h0004)
        error($sformatf("STATUS reads %04h at rest after reset, expected 0004", value));
    end

    begin_scenario("ring_write_read", "writes and reads of the RW registers; RO and unused addresses ignore writes");
    foreach (patterns[i]) begin
      ring_write(ADDRESS_SCRATCH, patterns[i]);
      ring_read(ADDRESS_SCRATCH, value);
    end
    ring_write(ADDRESS_SCRATCH, 16'h3C5A);
    ring_write(ADDRESS_ID, 16'h1234);
    ring_write('h04, 16'hFFFF);
    ring_write('h16, 16'hFFFF);
    ring_write(ADDRESS_FLITS, 16'hFFFF);
    ring_write(ADDRESS_CONFIG, 16'h80F7);
    ring_write(ADDRESS_FAB_CONFIG, 16'h0005);
    foreach (addresses[i])
      if (addresses[i] < 'h10 || addresses[i] > 'h16)
        ring_read(addresses[i], value);
    ring_read(ADDRESS_FLITS, value);
    if (value != 0)
      error("FLITS took a write");

    begin_scenario("ring_other_packets", "packets of other nodes and operations 0 and 3 pass unchanged");
    ring_packet({2'd2, 6'h02, 8'h01}, 16'hBEEF);
    ring_packet({2'd1, 6'h3F, 8'h03}, 16'h1111);
    ring_packet({2'd3, 6'h01, 8'h03}, 16'h2222);
    ring_packet({2'd0, 6'h01, 8'h03}, 16'h3333);
    ring_read(ADDRESS_SCRATCH, value);

    begin_scenario("ring_accept_enable", "FAB_CONFIG.accept_enable holds a fab ready at 0");
    ring_write(ADDRESS_FAB_CONFIG, 16'h0006);
    ring_cycles(CONFIG_SETTLE_RING);
    set_writers(WRITE_SPARSE, WRITE_SPARSE, WRITE_SPARSE);
    begin
      longint writes_before = writes_accepted[IO];
      ring_cycles(20);
      if (writes_accepted[IO] != writes_before)
        error("queue 0 took writes with its accept_enable bit at 0");
    end
    ring_write(ADDRESS_FAB_CONFIG, 16'h0007);
    ring_cycles(CONFIG_SETTLE_RING);
    wait_drained(2000);

    begin_scenario("ring_flit_boundary", "CONFIG.queue_enable changed under traffic is taken at a flit boundary");
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    ring_write(ADDRESS_CONFIG, 16'h8041);
    ring_cycles(CONFIG_SETTLE_RING);
    single_queue_check = 1;
    for (int round = 0; round < 6; round++) begin
      ring_write(ADDRESS_CONFIG, (round % 3 == 0) ? 16'h8042 : (round % 3 == 1) ? 16'h8044 : 16'h8041);
      if (round == 4)
        ring_write(ADDRESS_CONFIG, 16'h8042);
      ring_cycles(12);
    end
    ring_cycles(CONFIG_SETTLE_RING);

    // Where the arbiter stops in a stall, between flits or inside one,
    // depends on the stall's phase, so the stall starts 0 to 5 port cycles
    // after a flit.
    begin_scenario("ring_stall_boundary", "a CONFIG write that switches the queue lands in a PHY stall at each phase of a flit");
    ready_mode = READY_ALWAYS;
    link_cycles(60);
    for (int stall = 0; stall < 6; stall++) begin
      switch_old_queue = (stall % 2 == 0) ? IO : MEM;
      switch_new_queue = (stall % 2 == 0) ? MEM : IO;
      @(flit_done);
      repeat (stall) @(port_edge);
      ready_mode = READY_NEVER;
      link_cycles(20);
      ring_write(ADDRESS_CONFIG, (stall % 2 == 0) ? 16'h8042 : 16'h8041);
      ring_cycles(CONFIG_SETTLE_RING);
      switch_old_halves = 0;
      switch_seen_new   = 0;
      switch_watch      = 1;
      ready_mode        = READY_ALWAYS;
      link_cycles(60);
      switch_watch = 0;
      if (!switch_seen_new)
        error($sformatf("queue %0d not sent within 60 cycles of a stall in which CONFIG enabled it alone",
                        switch_new_queue));
      $display("NOTE stall %0d: %0d halves of queue %0d after the stall, then queue %0d",
               stall, switch_old_halves, switch_old_queue, switch_new_queue);
    end
    ready_mode = READY_PATTERN;

    begin_scenario("ring_age_boundary", "one CONFIG write of age limit 1 and .cache off is taken by a flit all at once");
    set_writers(WRITE_OFF, WRITE_OFF, WRITE_OFF);
    single_queue_check = 0;
    ring_write(ADDRESS_CONFIG, 16'h80F7);
    ring_cycles(CONFIG_SETTLE_RING);
    wait_drained(2000);
    age_boundary_check = 1;
    burst_writes_on    = 1;
    fork
      while (burst_writes_on) begin
        set_writers(WRITE_FULL, WRITE_OFF, WRITE_FULL);
        #(2.0 * fabric_period_ns);
        set_writers(WRITE_OFF, WRITE_OFF, WRITE_OFF);
        link_cycles($urandom_range(45, 30));
      end
    join_none
    alternate_config(16'h8013, 16'h80F7);
    burst_writes_on = 0;
    wait_drained(2000);
    age_boundary_check = 0;
    slot_accept_edges.delete();
    $display("NOTE %0d non-full second halves after full first halves with .cache slots, oldest slot at least %0d cycles old",
             aged_second_halves, aged_second_least);
    if (aged_second_halves < 16)
      error($sformatf("only %0d non-full second halves after full first halves with .cache slots", aged_second_halves));

    // A CONFIG write is taken at a flit boundary, so the flit in progress
    // keeps the old age limit in both halves, and the next flit has the new
    // one from its first half. Backlogged I/O starts flits back to back, so
    // most writes land next to a flit start, and lone .mem slots age beside.
    begin_scenario("ring_age_mem", "CONFIG writes of age limits 2 or 4 and 15 with I/O off and on under lone .mem slots");
    mem_age_check = 1;
    mem_writes_on = 1;
    set_writers(WRITE_BACKLOG, WRITE_OFF, WRITE_OFF);
    fork
      while (mem_writes_on) begin
        write_mode[MEM] = WRITE_ONE;
        #(fabric_period_ns);
        write_mode[MEM] = WRITE_OFF;
        link_cycles($urandom_range(12, 4));
      end
    join_none
    alternate_config(16'h8026, 16'h80F7);
    alternate_config(16'h8046, 16'h80F7);
    mem_writes_on = 0;
    wait_drained(3000);
    mem_age_check = 0;
    slot_accept_edges.delete();
    $display("NOTE %0d non-full halves with .mem slots in flits with I/O slots, oldest .mem slot at least %0d cycles old",
             mem_aged_halves, mem_aged_least);
    if (mem_aged_halves < 16)
      error($sformatf("only %0d non-full halves with .mem slots in flits with I/O slots", mem_aged_halves));

    ring_write(ADDRESS_CONFIG, 16'h8041);
    ring_cycles(CONFIG_SETTLE_RING);
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    single_queue_check = 1;

    begin_scenario("ring_reset_traffic", "a ring reset under traffic keeps the settings in use");
    forbidden_queue[MEM]   = 1;
    forbidden_queue[CACHE] = 1;
    pulse_reset(2, 130.0);
    ring_cycles(RING_RELEASE_EDGES + 1);
    ring_read(ADDRESS_CONFIG, value);
    ring_read(ADDRESS_SCRATCH, value);
    ring_cycles(30);
    forbidden_queue[MEM]   = 0;
    forbidden_queue[CACHE] = 0;

    begin_scenario("ring_reset_handshake", "ring reset at each step of a settings transfer");
    forbidden_queue[CACHE] = 1;
    for (int step = 0; step < 6; step++) begin
      real offsets [6] = '{0.3, 2.0, 5.0, 8.6, 14.0, 25.0};
      ring_words.push_back(ring_word(1, {2'd1, 6'h01, 8'h01}));
      ring_words.push_back(ring_word(1, (step % 2 == 0) ? 16'h8042 : 16'h8041));
      ring_words.push_back(ring_word(0, 16'h0000));
      wait (ring_words.size() == 0);
      #(offsets[step]);
      pulse_reset(2, RING_RESET_MIN_NS);
      ring_cycles(12);
    end
    forbidden_queue[CACHE] = 0;
    single_queue_check     = 0;
    ring_write(ADDRESS_CONFIG, 16'h8047);

    begin_scenario("ring_snapshot", "status reads under traffic never tear");
    for (int round = 0; round < 4; round++)
      read_status_registers();

    begin_scenario("ring_status_rest", "status counts at rest equal the flits and slots sent");
    wait_drained(3000);
    model.check_drained(1);
    ring_cycles(SNAPSHOT_AGE_LIMIT + 2);
    ring_read(ADDRESS_FLITS, value);
    if (value != 16'(model.new_flits_since_reset()))
      error($sformatf("FLITS reads %0d after %0d flits", value, model.new_flits_since_reset()));
    for (int q = 0; q < QUEUES; q++) begin
      ring_read(ADDRESS_SLOTS_IO + q, value);
      if (value != 16'(model.sent[q]))
        error($sformatf("SLOTS of queue %0d reads %0d after %0d slots", q, value, model.sent[q]));
    end
    ring_read(ADDRESS_UNACKED, value);
    if (value != 16'(model.unacknowledged(ack_target)))
      error($sformatf("UNACKED reads %0d, partner has %0d outstanding", value, model.unacknowledged(ack_target)));
    ring_read(ADDRESS_STATUS, value);
    if (value != 16'h0004)
      error($sformatf("STATUS reads %04h at rest, expected 0004", value));
  endtask

  // ==========================================================================
  // Scenarios: resets
  // ==========================================================================

  task automatic run_reset_each();
    logic [15:0] value;
    longint      writes_before;
    begin_scenario("reset_each_link", "link reset alone under traffic; ports close, sequence restarts");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    ready_mode = READY_PATTERN;
    ring_write(ADDRESS_SCRATCH, 16'hA5C3);
    ring_write(ADDRESS_CONFIG, 16'h8037);
    #(random_ns(20.0, 60.0));

    // valid held with ready low, so phy_valid is 1 when the reset falls
    ready_mode = READY_NEVER;
    link_cycles(8);
    if (phy_valid !== 1'b1)
      error("no half offered before the link reset");
    link_rst_n = 0;
    #(80.0);
    ready_mode = READY_ALWAYS;
    link_rst_n = 1;
    link_cycles(400);
    if (model.new_flits_since_reset() == 0)
      error("no flit after the link reset");
    ring_read(ADDRESS_SCRATCH, value);
    ring_read(ADDRESS_CONFIG, value);
    ring_cycles(SNAPSHOT_AGE_LIMIT + 2);
    read_status_registers();

    begin_scenario("reset_each_fabric", "fabric reset alone under traffic; the link completes its flit");
    ready_mode = READY_PATTERN;
    #(random_ns(10.0, 40.0));
    pulse_reset(1, 80.0);
    writes_before = writes_accepted[IO];
    link_cycles(300);
    if (writes_accepted[IO] == writes_before)
      error("no write accepted after the fabric reset");

    begin_scenario("reset_each_ring", "ring reset alone under traffic; a read in the first cycle after it");
    #(random_ns(5.0, 30.0));
    pulse_reset(2, 120.0);
    ring_cycles(RING_RELEASE_EDGES);
    ring_read(ADDRESS_ID, value);
    ring_read(ADDRESS_CONFIG, value);
    link_cycles(100);

    begin_scenario("reset_each_late_restart", "link reset with the partner's restart 300 ns late");
    late_restart = 1;
    for (int q = 0; q < QUEUES; q++) begin
      first_limit[q]          = 10;
      credit_return_enable[q] = 0;
    end
    pulse_reset(0, 80.0);
    #(late_restart_ns + 10.0);
    late_restart = 0;
    link_cycles(300);
    for (int q = 0; q < QUEUES; q++)
      if (model.sent[q] != 10)
        error($sformatf("queue %0d sent %0d slots after the restart with a first limit of 10", q, model.sent[q]));
    set_generous_credit();
    link_cycles(200);

    begin_scenario("reset_each_drain", "drain");
    wait_drained(3000);
    model.check_drained(1);
  endtask

  // the written settings rule: a port held closed, a queue not sent
  task automatic settings_rule(string after, int closed, int unsent);
    longint writes_before [3];
    for (int q = 0; q < QUEUES; q++)
      writes_before[q] = writes_accepted[q];
    link_cycles(300);
    for (int q = 0; q < QUEUES; q++)
      if (q != closed && q != unsent && writes_accepted[q] == writes_before[q])
        error($sformatf("fab port of queue %0d took no write in 300 link cycles after %s", q, after));
    if (model.sent[3 - closed - unsent] == 0)
      error($sformatf("queue %0d sent nothing after %s", 3 - closed - unsent, after));
  endtask

  // FAB_CONFIG and CONFIG written over the ring and taken by their domains
  task automatic write_settings(input logic [15:0] fab_value, input logic [15:0] config_value);
    ring_write(ADDRESS_FAB_CONFIG, fab_value);
    ring_write(ADDRESS_CONFIG, config_value);
    ring_cycles(CONFIG_SETTLE_RING);
  endtask

  // a ring reset at its least length, then both settings read over the ring
  task automatic ring_reset_and_read();
    logic [15:0] value;
    pulse_reset(2, RING_RESET_MIN_NS + 20.0);
    ring_cycles(RING_RELEASE_EDGES + 1);
    ring_read(ADDRESS_FAB_CONFIG, value);
    ring_read(ADDRESS_CONFIG, value);
  endtask

  task automatic run_retention();
    logic [15:0] value;
    begin_scenario("retention_ring_first", "FAB_CONFIG 0006 and CONFIG 8043 written, then a ring reset: both still rule, the ring reads reset values");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    ready_mode = READY_PATTERN;
    set_writers(WRITE_SPARSE, WRITE_SPARSE, WRITE_SPARSE);
    write_settings(16'h0006, 16'h8043);
    ring_read(ADDRESS_FAB_CONFIG, value);
    closed_queue[IO]       = 1;
    forbidden_queue[CACHE] = 1;
    settings_rule("the writes", IO, CACHE);
    ring_reset_and_read();
    settings_rule("the ring reset", IO, CACHE);

    begin_scenario("retention_ring_fabric", "then a fabric reset: the fabric copy of FAB_CONFIG is unchanged, so I/O stays closed");
    pulse_reset(1, FABRIC_RESET_MIN_NS + 16.0);
    settings_rule("the fabric reset after a ring reset", IO, CACHE);
    ring_read(ADDRESS_FAB_CONFIG, value);

    begin_scenario("retention_ring_link", "then a link reset: the link copy of CONFIG and the fabric copy of FAB_CONFIG are unchanged");
    pulse_reset(0, LINK_RESET_MIN_NS + 16.0);
    settings_rule("the link reset after ring and fabric resets", IO, CACHE);
    ring_read(ADDRESS_FAB_CONFIG, value);
    ring_read(ADDRESS_CONFIG, value);

    begin_scenario("retention_fabric_first", "FAB_CONFIG 0005 and CONFIG 8046 written, then a fabric reset and a ring reset");
    closed_queue[IO]       = 0;
    forbidden_queue[CACHE] = 0;
    write_settings(16'h0005, 16'h8046);
    closed_queue[MEM]   = 1;
    forbidden_queue[IO] = 1;
    settings_rule("the second writes", MEM, IO);
    pulse_reset(1, FABRIC_RESET_MIN_NS + 16.0);
    settings_rule("the fabric reset", MEM, IO);
    ring_read(ADDRESS_FAB_CONFIG, value);
    ring_read(ADDRESS_CONFIG, value);

    begin_scenario("retention_fabric_ring", "then a ring reset: the settings in use are unchanged, the ring reads reset values");
    ring_reset_and_read();
    settings_rule("the ring reset after a fabric reset", MEM, IO);

    begin_scenario("retention_drain", "reset values written again, drain");
    closed_queue[MEM]   = 0;
    forbidden_queue[IO] = 0;
    write_settings(FAB_CONFIG_RESET, CONFIG_RESET);
    link_cycles(200);
    wait_drained(4000);
    model.check_drained(1);
  endtask

  // CONFIG 08F3 (replay_limit 8, age_limit 15, .cache off) must stay in use
  // through ring resets that fall while the PHY holds a half inside a flit.
  // Every other round writes 08F3 again in the stall before the reset.
  task automatic run_ring_reset_stall();
    logic [15:0] value;
    int          held_rounds;
    int          held_unacked;
    begin_scenario("ring_reset_stall_setup", "CONFIG 08F3 written and in use, random writes on every queue");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    ready_mode = READY_PATTERN;
    ring_write(ADDRESS_CONFIG, 16'h08F3);
    ring_cycles(CONFIG_SETTLE_RING);
    model.replay_limit_bound = 8;
    forbidden_queue[CACHE]   = 1;
    set_writers(WRITE_SPARSE, WRITE_SPARSE, WRITE_SPARSE);
    link_cycles(200);

    for (int round = 0; round < 24; round++) begin
      begin_scenario($sformatf("ring_reset_stall_%0d", round), "ring reset inside a 20-cycle PHY stall, then the settings in use are checked");
      set_writers(WRITE_SPARSE, WRITE_SPARSE, WRITE_SPARSE);
      ready_mode = READY_PATTERN;
      link_cycles($urandom_range(80, 30));
      ready_mode = READY_NEVER;
      link_cycles(20);
      if (round % 2 == 1)
        ring_write(ADDRESS_CONFIG, 16'h08F3);
      if (phy_valid === 1'b1)
        held_rounds++;
      pulse_reset(2, RING_RESET_MIN_NS);
      #(random_ns(0.0, 20.0));
      ready_mode = READY_PATTERN;

      // the ring-side register reads its reset value
      ring_cycles(RING_RELEASE_EDGES + 1);
      ring_read(ADDRESS_CONFIG, value);

      // no more than 8 flits start without an acknowledge
      ack_hold = 1;
      link_cycles(150);
      held_unacked = model.unacknowledged(ack_target);
      if (held_unacked != 8)
        error($sformatf("%0d flits unacknowledged with acknowledges held, where CONFIG.replay_limit is 8",
                        held_unacked));
      ack_hold = 0;

      // a lone slot waits for the age limit of 15, beside the .cache slots
      // that the disabled queue holds
      set_writers(WRITE_OFF, WRITE_OFF, WRITE_SPARSE);
      ready_mode = READY_ALWAYS;
      for (int cycles = 0; cycles < 600; cycles++) begin
        if (model.pending(IO) + model.pending(MEM) == 0 && model.half_index == 0)
          break;
        link_cycles(1);
      end
      link_cycles(30);
      latency_least = 1000;
      latency_worst = 0;
      probe_latency(round % 2, 200);
      if (latency_least < 16 || latency_worst > IDLE_LATENCY_LIMIT + 11)
        error($sformatf("a lone slot of queue %0d left after %0d link cycles under an age limit of 15",
                        round % 2, latency_worst));
      $display("NOTE round %0d: CONFIG read %04h after the ring reset, %0d flits unacknowledged at the hold, lone slot after %0d link cycles",
               round, value, held_unacked, latency_worst);
    end
    $display("NOTE the PHY held a half at %0d of 24 ring resets", held_rounds);
    if (held_rounds < 12)
      error($sformatf("the PHY held a half at only %0d of 24 ring resets", held_rounds));

    begin_scenario("ring_reset_stall_drain", "CONFIG 8047 written, drain");
    forbidden_queue[CACHE]   = 0;
    model.replay_limit_bound = 128;
    ring_write(ADDRESS_CONFIG, CONFIG_RESET);
    ring_cycles(CONFIG_SETTLE_RING);
    wait_drained(4000);
    model.check_drained(1);
  endtask

  task automatic run_reset_cross();
    begin_scenario("reset_cross_fabric_edge", "link_rst_n alone asserted 10 ps before clk_fabric edges");
    power_up(LINK_RESET_MIN_NS, FABRIC_RESET_MIN_NS, RING_RESET_MIN_NS);
    set_generous_credit();
    ready_mode = READY_PATTERN;
    check_ports_open("the power-up resets");
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);
    for (int i = 0; i < 6; i++) begin
      longint writes_before [3];
      #(random_ns(40.0, 90.0));
      @(fab_strobe);
      #(fabric_period_ns - 0.010 + STROBE_NS);
      link_rst_n = 0;
      #(LINK_RESET_MIN_NS + random_ns(0.0, 5.0));
      avoid_clock_edges();
      link_rst_n = 1;
      for (int q = 0; q < QUEUES; q++)
        writes_before[q] = writes_accepted[q];
      #(150.0);
      for (int q = 0; q < QUEUES; q++)
        if (writes_accepted[q] == writes_before[q])
          error($sformatf("fab port of queue %0d did not reopen within 150 ns of the link reset's release", q));
    end

    begin_scenario("reset_cross_sweep", "each reset swept over the cycles of a slot crossing into the link");
    set_writers(WRITE_SPARSE, WRITE_OFF, WRITE_SPARSE);
    sparse_pct[IO]    = 10;
    sparse_pct[CACHE] = 10;
    for (int which = 0; which < 2; which++)
      for (int step = 0; step < 9; step++) begin
        real offset = 0.01 + step * 0.55;
        link_cycles(60);
        probe_arm[MEM] = 1;
        for (int wait_cycles = 0; probe_arm[MEM] && wait_cycles < 400; wait_cycles++)
          link_cycles(1);
        if (probe_arm[MEM]) begin
          error("the .mem port took no write for 400 link cycles");
          probe_arm[MEM] = 0;
          break;
        end
        wait_until(probe_accept_ns[MEM] + offset);
        probe_active[MEM] = 0;
        $display("NOTE %s reset %0.2f ns after slot %h was accepted at %0.3f ns, %0d errors so far",
                 (which == 0) ? "link" : "fabric", offset, probe_slot[MEM], probe_accept_ns[MEM], error_count);
        pulse_reset(which, (which == 0) ? LINK_RESET_MIN_NS : FABRIC_RESET_MIN_NS);
      end
    link_cycles(100);

    begin_scenario("reset_cross_drain", "drain");
    wait_drained(3000);
    model.check_drained(1);
  endtask

  task automatic run_reset_min();
    begin_scenario("reset_min_power_up", "all resets together at their minimum lengths from a random start");
    power_up(LINK_RESET_MIN_NS, FABRIC_RESET_MIN_NS, RING_RESET_MIN_NS);
    begin
      logic [15:0] value;
      ring_read(ADDRESS_ID, value);
      ring_read(ADDRESS_CONFIG, value);
      ring_read(ADDRESS_FAB_CONFIG, value);
      ring_read(ADDRESS_SCRATCH, value);
    end
    set_generous_credit();
    ready_mode = READY_PATTERN;
    check_ports_open("the power-up resets");
    set_writers(WRITE_BACKLOG, WRITE_BACKLOG, WRITE_BACKLOG);

    begin_scenario("reset_min_each", "each reset alone at its minimum length under traffic");
    for (int which = 0; which < 3; which++) begin
      #(random_ns(10.0, 40.0));
      pulse_reset(which, (which == 0) ? LINK_RESET_MIN_NS : (which == 1) ? FABRIC_RESET_MIN_NS : RING_RESET_MIN_NS);
      link_cycles(150);
    end

    begin_scenario("reset_min_together", "all resets together at their minimum lengths under traffic");
    for (int round = 0; round < 2; round++) begin
      #(random_ns(10.0, 40.0));
      model.fabric_reset();
      fork
        begin
          #(random_ns(0.0, 2.0));
          link_rst_n = 0;
          #(LINK_RESET_MIN_NS);
          link_rst_n = 1;
        end
        begin
          #(random_ns(0.0, 2.0));
          fab_rst_n = 0;
          #(FABRIC_RESET_MIN_NS + random_ns(0.0, 10.0));
          fab_rst_n = 1;
        end
        begin
          #(random_ns(0.0, 2.0));
          ring_rst_n = 0;
          #(RING_RESET_MIN_NS);
          ring_rst_n = 1;
        end
      join
      link_cycles(200);
    end
    begin
      logic [15:0] value;
      ring_read(ADDRESS_ID, value);
    end

    begin_scenario("reset_min_drain", "drain");
    wait_drained(3000);
    model.check_drained(1);
  endtask

  // ==========================================================================
  // Scenarios: resets while the PHY or the ring holds a transfer
  // ==========================================================================

  function automatic int slots_kept();
    int count = 0;
    for (int q = 0; q < QUEUES; q++)
      count += model.expected[q].kept();
    return count;
  endfunction

  // halves keep leaving while slots written since the last fabric reset wait
  // and the PHY is ready at a confirmed rate
  task automatic watch_halves(int cycles, string label);
    longint halves_before = halves_taken;
    int     quiet = 0;
    for (int c = 0; c < cycles; c++) begin
      link_cycles(1);
      if (halves_taken != halves_before || phy_ready !== 1'b1 || slots_kept() == 0
          || phy_rate_ack !== phy_rate_active || phy_switching)
        quiet = 0;
      else
        quiet++;
      halves_before = halves_taken;
      if (quiet == STALL_RESET_GAP)
        error($sformatf("%s: no half for %0d link cycles with the PHY ready and %0d written slots waiting",
                        label, quiet, slots_kept()));
    end
  endtask

  // every port took writes after the reset, and every slot that it took leaves
  task automatic drain_after_reset(longint writes_before [3], string label);
    for (int q = 0; q < QUEUES; q++)
      if (writes_accepted[q] == writes_before[q])
        error($sformatf("%s: fab port of queue %0d took no write after the fabric reset", label, q));
    wait_drained(STALL_RESET_DRAIN);
    if (slots_kept() > 0)
      error($sformatf("%s: %0d slots written after the fabric reset (I/O %0d, .mem %0d, .cache %0d) did not leave within %0d link cycles",
                      label, slots_kept(), model.expected[IO].kept(), model.expected[MEM].kept(),
                      model.expected[CACHE].kept(), STALL_RESET_DRAIN));
    model.check_drained(0);
  endtask

  // A link that hung is started again by a link reset, so that the next
  // round does not begin from the last one's failure.
  task automatic restart_after_error(int unsigned errors_before);
    if (error_count == errors_before)
      return;
    pulse_reset(0, LINK_RESET_MIN_NS + 16.0);
    wait_rate(phy_rate_half, 600);
    link_cycles(100);
  endtask

  task automatic run_reset_stall();
    int leads  [8] = '{3, 9, 17, 30, 5, 60, 12, 100};
    int afters [8] = '{60, 0, 200, 20, 120, 5, 90, 35};
    int held_halves;
    begin_scenario("reset_stall_phy", "fabric reset of 64 ns inside a PHY stall, largest writes on every queue in every cycle");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    ready_mode = READY_ALWAYS;
    for (int round = 0; round < 8; round++) begin
      int unsigned errors_before = error_count;
      longint      writes_before [3];
      longint      halves_before;
      int          lead  = leads[round] + $urandom_range(3, 0);
      int          after = afters[round] + $urandom_range(3, 0);
      string       label = $sformatf("stall from %0s, %0d cycles before the reset, PHY ready %0d cycles after the release",
                                     (round % 2 == 0) ? "a flit boundary" : "one half into a flit", lead, after);
      set_writers(WRITE_FULL, WRITE_FULL, WRITE_FULL);
      link_cycles($urandom_range(160, 120));

      // the stall starts at a flit boundary or one half into a flit
      halves_before = halves_taken;
      for (int waited = 0; waited < 200 && !(halves_taken != halves_before && model.half_index == 0); waited++)
        @(port_edge);
      if (round % 2 == 1)
        @(port_edge);
      ready_mode = READY_NEVER;
      link_cycles(lead);
      if (phy_valid === 1'b1)
        held_halves++;
      pulse_reset(1, FABRIC_RESET_MIN_NS);
      for (int q = 0; q < QUEUES; q++)
        writes_before[q] = writes_accepted[q];
      link_cycles(after);
      ready_mode = READY_ALWAYS;
      watch_halves(200, label);
      drain_after_reset(writes_before, label);
      restart_after_error(errors_before);
    end
    $display("NOTE %0d of 8 fabric resets asserted while the PHY held a half", held_halves);
    if (held_halves < 6)
      error($sformatf("the PHY held a half at only %0d of 8 fabric resets", held_halves));

    begin_scenario("reset_stall_rate", "fabric reset of 64 ns after phy_rate_active changes and before a late phy_rate_ack");
    for (int change = 0; change < 8; change++) begin
      int unsigned errors_before = error_count;
      longint      writes_before [3];
      int          answer = $urandom_range(150, 60);
      real         delay;
      string       label;
      set_writers(WRITE_FULL, WRITE_FULL, WRITE_FULL);
      link_cycles($urandom_range(160, 120));
      phy_answer_late_ns = answer * 2 * period_ns;
      delay = random_ns(1.0, phy_answer_late_ns - FABRIC_RESET_MIN_NS - 10.0);
      phy_rate_half = ~phy_rate_half;
      label = $sformatf("change to %0s rate, fabric reset %0.1f ns after phy_rate_active, PHY answer after %0d half-rate cycles",
                        phy_rate_half ? "half" : "full", delay, answer);
      for (int waited = 0; waited < 400 && phy_rate_active !== phy_rate_half; waited++)
        #(1.0);
      #(delay);
      if (phy_rate_active !== phy_rate_half || phy_rate_ack === phy_rate_active)
        error($sformatf("%s: the fabric reset missed the interval between phy_rate_active and phy_rate_ack", label));
      pulse_reset(1, FABRIC_RESET_MIN_NS);
      if (phy_rate_ack === phy_rate_active)
        error($sformatf("%s: phy_rate_ack changed before the fabric reset ended", label));
      for (int q = 0; q < QUEUES; q++)
        writes_before[q] = writes_accepted[q];
      wait_rate(phy_rate_half, 400);
      watch_halves(200, label);
      drain_after_reset(writes_before, label);
      restart_after_error(errors_before);
    end
    phy_answer_late_ns = 0.0;
    phy_rate_half      = 0;
    wait_rate(0, 400);

    begin_scenario("reset_stall_drain", "drain");
    wait_drained(3000);
    model.check_drained(1);
  endtask

  // Another node's traffic fills the ring through a ring reset, and one
  // packet has its command word sampled at the second clk_ring edge after
  // the release and its data word at the third.
  task automatic ring_reset_straddle(logic [15:0] command, logic [15:0] data, int low_cycles);
    int  release_cycle = 2 + low_cycles;
    real fall_offset   = random_ns(0.5, 4.0);
    real rise_offset   = random_ns(fall_offset, 9.0);
    wait (ring_words.size() == 0);
    for (int k = 0; k <= release_cycle + 3; k++) begin
      int place = release_cycle - k;
      @(posedge clk_ring);

      // each word pushed here is driven after this edge and sampled at the next
      if (k == release_cycle + 1)
        ring_words.push_back(ring_word(1, command));
      else if (k == release_cycle + 2)
        ring_words.push_back(ring_word(1, data));
      else if (place % 3 == 0 || place < 0)
        ring_words.push_back(ring_word(0, 16'($urandom)));
      else if (place % 3 == 1)
        ring_words.push_back(ring_word(1, 16'($urandom)));
      else
        ring_words.push_back(ring_word(1, {2'($urandom_range(2, 1)), 6'($urandom_range(63, 2)), 8'($urandom)}));

      if (k == 2) begin
        #(fall_offset);
        ring_rst_n = 0;
      end else if (k == release_cycle) begin
        #(rise_offset);
        ring_rst_n = 1;
      end
    end
  endtask

  task automatic run_ring_return();
    logic [15:0] value;
    logic [15:0] commands   [4] = '{16'h4522, 16'h4205, 16'h4103, 16'h8100};
    logic [15:0] data_words [4] = '{16'h8110, 16'h4103, 16'h5A5A, 16'h0000};
    int          lengths    [3] = '{10, 11, 13};
    begin_scenario("ring_return", "a packet with its command word at the second clk_ring edge after a ring reset and its data word at the third");
    power_up(80.0, 80.0, 110.0);
    set_generous_credit();
    ready_mode = READY_PATTERN;
    set_writers(WRITE_SPARSE, WRITE_SPARSE, WRITE_SPARSE);
    for (int length = 0; length < 3; length++)
      for (int packet = 0; packet < 4; packet++) begin
        ring_write(ADDRESS_SCRATCH, 16'hC3A5 ^ 16'(packet));
        ring_reset_straddle(commands[packet], data_words[packet], lengths[length]);
        ring_cycles(2);
        ring_read(ADDRESS_SCRATCH, value);
        ring_read(ADDRESS_ID, value);
      end
    $display("NOTE %0d ring words checked", ring_checked_words);

    begin_scenario("ring_return_drain", "drain");
    wait_drained(3000);
    model.check_drained(1);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin : watchdog
    wait (watchdog_ns > 0);
    #(watchdog_ns);
    error($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int found;
    $timeformat(-9, 3, " ns", 0);
    model = new();
    if (!self_test())
      test_name = "self_test_failed";
    else if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    fabric_period_ns = FABRIC_PERIOD_NS * (1.0 + random_ns(-0.002, 0.002));
    fabric_phase_ns  = random_ns(0.2, 1.0);
    ring_phase_ns    = random_ns(1.0, 9.0);
    scan_phase_ns    = random_ns(1.0, 9.0);
    model.replay_limit_bound = 128;
    for (int q = 0; q < QUEUES; q++) begin
      first_limit[q]          = CREDIT_GENEROUS;
      credit_return_enable[q] = 1;
    end
    $display("RUN %s period %0.4f ns fabric %0.4f ns seed %0d", test_name, period_ns, fabric_period_ns, seed);
    watchdog_ns    = (test_name == "latency") ? 90000.0
                   : (test_name inside {"single", "ring"}) ? 60000.0
                   : (test_name inside {"reset_each", "reset_min"}) ? 40000.0 : 20000.0;
    clocks_started = 1;

    case (test_name)
      "workload":    run_workload();
      "latency": begin
        run_latency();
        bench_defaults();
        run_latency_beside();
        bench_defaults();
        run_latency_both();
      end
      "rate": begin
        run_half();
        bench_defaults();
        run_rate();
      end
      "replay":      run_replay();
      "stall": begin
        run_credit();
        bench_defaults();
        run_stall();
      end
      "single": begin
        run_single();
        bench_defaults();
        run_timeout();
      end
      "ring": begin
        run_ring();
        bench_defaults();
        run_ring_return();
      end
      "reset_each": begin
        run_reset_each();
        bench_defaults();
        run_retention();
        bench_defaults();
        run_ring_reset_stall();
      end
      "reset_cross": run_reset_cross();
      "reset_min": begin
        run_reset_min();
        bench_defaults();
        run_reset_stall();
      end
      default:       error($sformatf("unknown run %s", test_name));
    endcase

    found = int'(error_count);
    $display("RESULT %s: %0d halves, %0d new flits, %0d replays, %0d errors, at %t",
             test_name, halves_taken, model.new_flits, model.replays_started, found, $realtime);
    if (found == 0 && halves_taken > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
