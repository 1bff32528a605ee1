// ============================================================================
// ftx_reference_model.sv
// Reference model of the flit stream at the PHY port
// ============================================================================

`timescale 1ns / 1ps

package ftx_reference_model;

  // ==========================================================================
  // Constants of the flit format
  // ==========================================================================

  localparam int QUEUES       = 3;
  localparam int IO           = 0;
  localparam int MEM          = 1;
  localparam int CACHE        = 2;
  localparam int FLIT_BYTES   = 256;
  localparam int HALF_BYTES   = 128;
  localparam int SEQUENCES    = 1024;
  localparam int CREDIT_SPACE = 4096;

  // slots per queue of each format code
  localparam int FORMAT_SLOTS [16][3] = '{
    '{0, 0, 0}, '{7, 0, 0}, '{0, 7, 0}, '{0, 0, 7},
    '{4, 3, 0}, '{3, 4, 0}, '{4, 0, 3}, '{3, 0, 4},
    '{0, 4, 3}, '{0, 3, 4}, '{3, 2, 2}, '{2, 3, 2},
    '{2, 2, 3}, '{3, 3, 1}, '{3, 1, 3}, '{1, 3, 3}
  };

  localparam logic [63:0] CRC_POLY_REFLECTED = 64'hC96C5795D7870F42;
  localparam logic [63:0] CRC_CHECK_VALUE    = 64'h995DC9BBDF1939FA;

  typedef logic [127:0] slot_t;
  typedef logic [7:0]   flit_t [FLIT_BYTES];

  // ==========================================================================
  // Error log
  // ==========================================================================

  int unsigned error_count;
  int unsigned error_print_limit = 30;

  bit          error_quiet;

  function automatic void fail(string unit, string message);
    error_count++;
    if (error_quiet)
      return;
    if (error_count <= error_print_limit)
      $display("ERROR %t %s: %s", $realtime, unit, message);
    else if (error_count == error_print_limit + 1)
      $display("ERROR further errors not printed");
  endfunction

  // ==========================================================================
  // CRC-64/XZ and FEC arithmetic
  // ==========================================================================

  logic [63:0] crc_table [256];
  logic [7:0]  gf_exp [512];
  int          gf_log [256];

  function automatic void build_tables();
    logic [63:0] value;
    int          element;
    for (int i = 0; i < 256; i++) begin
      value = 64'(i);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? ((value >> 1) ^ CRC_POLY_REFLECTED) : (value >> 1);
      crc_table[i] = value;
    end
    element = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i]       = 8'(element);
      gf_exp[i + 255] = 8'(element);
      gf_log[element] = i;
      element = element << 1;
      if (element & 256)
        element = element ^ 'h11D;
    end
  endfunction

  function automatic logic [63:0] crc64_update(logic [63:0] crc, logic [7:0] data);
    return crc_table[(crc[7:0] ^ data)] ^ (crc >> 8);
  endfunction

  function automatic logic [63:0] flit_crc(const ref flit_t flit);
    logic [63:0] crc = '1;
    for (int i = 0; i < 242; i++)
      crc = crc64_update(crc, flit[i]);
    return ~crc;
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0)
      return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // check bytes P(c) and Q(c) at bytes 250+2c and 251+2c
  function automatic void flit_fec(const ref flit_t flit, output logic [7:0] check [6]);
    for (int c = 0; c < 6; c++)
      check[c] = 8'h00;
    for (int i = 0; i < 250; i++) begin
      int code  = i % 3;
      int index = i / 3;
      check[2 * code]     ^= flit[i];
      check[2 * code + 1] ^= gf_multiply(gf_exp[index % 255], flit[i]);
    end
  endfunction

  // fills bytes 242 to 255 of a flit whose bytes 0 to 241 are set
  function automatic void close_flit(ref flit_t flit);
    logic [63:0] crc;
    logic [7:0]  check [6];
    crc = flit_crc(flit);
    for (int i = 0; i < 8; i++)
      flit[242 + i] = crc[8 * i +: 8];
    flit_fec(flit, check);
    for (int i = 0; i < 6; i++)
      flit[250 + i] = check[i];
  endfunction

  // ==========================================================================
  // Slot positions of a half
  // ==========================================================================

  // queue that a slot position (0 to 6) of a half belongs to under a code
  function automatic int position_queue(int code, int position);
    int first = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (position < first + FORMAT_SLOTS[code][queue])
        return queue;
      first += FORMAT_SLOTS[code][queue];
    end
    return -1;
  endfunction

  // rank of a slot position within its queue's group
  function automatic int position_rank(int code, int position);
    int first = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (position < first + FORMAT_SLOTS[code][queue])
        return position - first;
      first += FORMAT_SLOTS[code][queue];
    end
    return -1;
  endfunction

  // ==========================================================================
  // Checker of the PHY stream
  // ==========================================================================

  typedef struct {
    slot_t data;
    bit    droppable;
    longint dropped_mark;
  } pending_slot_t;

  typedef struct {
    int    queue;
    slot_t data;
  } sent_slot_t;

  // Each queue's stream is an object of its own, reached only through its
  // methods: the simulator mishandles pushes into an array of queues.
  class slot_stream;
    pending_slot_t items [$];
    slot_t         recent [$];

    function void push(slot_t data);
      pending_slot_t entry;
      entry.data         = data;
      entry.droppable    = 0;
      entry.dropped_mark = 0;
      items.push_back(entry);
    endfunction

    function int size();
      return items.size();
    endfunction

    function pending_slot_t head();
      return items[0];
    endfunction

    function void pop();
      pending_slot_t entry = items.pop_front();
      recent.push_back(entry.data);
      if (recent.size() > 512)
        void'(recent.pop_front());
    endfunction

    function bit sent_before(slot_t data);
      foreach (recent[i])
        if (recent[i] == data)
          return 1;
      return 0;
    endfunction

    function void clear();
      items.delete();
    endfunction

    // slots pending at a fabric reset, each reset keeping its own mark
    function void mark_droppable(longint mark);
      foreach (items[i])
        if (!items[i].droppable) begin
          items[i].droppable    = 1;
          items[i].dropped_mark = mark;
        end
    endfunction

    // drops the slots of the head's fabric reset, returning how many there were
    function int drop_prefix();
      int     count = 0;
      longint mark  = items[0].dropped_mark;
      while (items.size() > 0 && items[0].droppable && items[0].dropped_mark == mark) begin
        void'(items.pop_front());
        count++;
      end
      return count;
    endfunction

    function int kept();
      int count = 0;
      foreach (items[i])
        if (!items[i].droppable)
          count++;
      return count;
    endfunction
  endclass

  // counts sampled once a ring cycle
  class count_history;
    longint values [$];

    function void push(longint value);
      values.push_back(value);
    endfunction

    function int size();
      return values.size();
    endfunction

    function longint at(int index);
      return values[index];
    endfunction
  endclass

  class flit_checker;

    // ------------------------------------------------------------ partner view
    // Latest values that the partner launched; the block can only have sampled
    // these or older ones, and both only grow, so they bound what it may send.
    longint credit_limit [QUEUES];
    int     ack_latest;
    int     replay_limit_bound;
    bit     return_restarted;

    // ------------------------------------------------------------ state
    slot_stream    expected [QUEUES];
    longint        sent [QUEUES];
    int            next_sequence;
    int            half_index;
    flit_t         flit;
    bit            flit_is_replay;
    int            flit_sequence;
    int            flit_slots [QUEUES];
    flit_t         stored [SEQUENCES];
    bit            stored_valid [SEQUENCES];

    // replay tracking
    bit            toggle_pending;
    int            toggle_ack;
    int            new_flits_since_toggle;
    bit            in_replay;
    int            replay_next;
    int            replay_end;
    int            replay_limit_new_flits = 6;
    bit            flit_starts_replay;

    // replays that the block starts on its own
    bit            timeout_open;
    longint        timeout_quiet;
    bit            timeout_started;
    longint        timeout_replays;

    // statistics
    longint        halves_accepted;
    longint        full_halves;
    longint        new_flits;
    longint        flits_since_reset;
    longint        replayed_flits;
    longint        replays_started;
    longint        slots_received [QUEUES];
    longint        dropped_slots;
    int            fab_reset_drop_window = 16;

    // results of the last half
    sent_slot_t    half_slots [$];
    bit            half_full;
    bit            half_was_second;
    bit            flit_complete;
    int            half_queue_slots [QUEUES];

    // fairness: halves in a row without a slot of a backlogged queue
    bit            fairness_enable;
    bit            backlogged [QUEUES];
    int            skipped_halves [QUEUES];

    function new();
      for (int q = 0; q < QUEUES; q++)
        expected[q] = new();
      link_reset();
    endfunction

    // ------------------------------------------------------------ resets
    function void link_reset();
      for (int q = 0; q < QUEUES; q++) begin
        expected[q].clear();
        sent[q]           = 0;
        credit_limit[q]   = 0;
        skipped_halves[q] = 0;
      end
      for (int s = 0; s < SEQUENCES; s++)
        stored_valid[s] = 0;
      next_sequence          = 0;
      flits_since_reset      = 0;
      half_index             = 0;
      ack_latest             = SEQUENCES - 1;
      return_restarted       = 0;
      toggle_pending         = 0;
      in_replay              = 0;
      new_flits_since_toggle = 0;
      timeout_open           = 0;
    endfunction

    // the pending slots of every queue may be discarded, as a prefix
    function void fabric_reset();
      for (int q = 0; q < QUEUES; q++)
        expected[q].mark_droppable(halves_accepted);
    endfunction

    function void partner_restart(longint first_limit [QUEUES]);
      for (int q = 0; q < QUEUES; q++)
        credit_limit[q] = first_limit[q];
      ack_latest       = SEQUENCES - 1;
      return_restarted = 1;
    endfunction

    // ------------------------------------------------------------ writes
    function void write_slot(int queue, slot_t data);
      expected[queue].push(data);
    endfunction

    function longint new_flits_since_reset();
      return flits_since_reset;
    endfunction

    function int pending(int queue);
      return expected[queue].size();
    endfunction

    // ------------------------------------------------------------ replay request
    function void replay_requested(int ack_value);
      if (unacknowledged(ack_value) == 0)
        fail("model", "bench requested a replay with nothing outstanding");
      toggle_pending         = 1;
      toggle_ack             = ack_value;
      new_flits_since_toggle = 0;
    endfunction

    function int unacknowledged(int ack_value);
      return (next_sequence - 1 - ack_value + 2 * SEQUENCES) % SEQUENCES;
    endfunction

    // ------------------------------------------------------------ slot stream
    function void match_slot(int queue, slot_t data, int position);
      string         text;
      pending_slot_t head;
      slot_stream    stream = expected[queue];

      while (stream.size() > 0) begin
        head = stream.head();
        if (!head.droppable || head.data == data)
          break;
        dropped_slots += stream.drop_prefix();
      end
      if (stream.size() == 0) begin
        $sformat(text, "queue %0d position %0d carries %h, %s", queue, position, data,
                 stream.sent_before(data) ? "which was sent before (repeated)" : "which was never written");
        fail("model", text);
        return;
      end
      head = stream.head();
      if (head.data != data) begin
        $sformat(text, "queue %0d position %0d carries %h, expected %h (%s)",
                 queue, position, data, head.data,
                 stream.sent_before(data) ? "repeated" : "lost, reordered or corrupted");
        fail("model", text);
        stream.pop();
        return;
      end
      if (head.droppable && halves_accepted - head.dropped_mark > fab_reset_drop_window) begin
        $sformat(text, "queue %0d slot %h of a fabric reset sent %0d halves after the reset",
                 queue, data, halves_accepted - head.dropped_mark);
        fail("model", text);
      end
      stream.pop();
    endfunction

    // ------------------------------------------------------------ one half
    function void accept_half(logic [1023:0] data, logic last);
      logic [7:0] half [HALF_BYTES];
      int         base;
      int         code;
      int         mask;
      string      text;

      for (int j = 0; j < HALF_BYTES; j++)
        half[j] = data[8 * j +: 8];
      half_slots.delete();
      half_full       = 0;
      flit_complete   = 0;
      half_was_second = last;
      for (int q = 0; q < QUEUES; q++)
        half_queue_slots[q] = 0;
      halves_accepted++;

      if (last != 1'(half_index)) begin
        $sformat(text, "half with phy_last %0d where half %0d of a flit was due", last, half_index);
        fail("model", text);
        half_index = last;
        if (last)
          return;
      end

      base = half_index * HALF_BYTES;
      for (int j = 0; j < HALF_BYTES; j++)
        flit[base + j] = half[j];

      if (half_index == 0)
        start_flit();

      if (flit_is_replay) begin
        for (int j = 0; j < HALF_BYTES; j++)
          if (stored[flit_sequence][base + j] !== half[j]) begin
            $sformat(text, "replay of flit %0d differs at byte %0d: %h, first sent %h",
                     flit_sequence, base + j, half[j], stored[flit_sequence][base + j]);
            fail("model", text);
            break;
          end
        if (half_index == 0) begin
          code = flit[0][3:0];
          mask = flit[2][6:0];
        end else begin
          code = flit[240][3:0];
          mask = flit[241][6:0];
        end
        half_full = (mask == 7'h7F);
      end else begin
        check_half_slots(half_index);
        for (int q = 0; q < QUEUES; q++)
          if (sent[q] > credit_limit[q]) begin
            $sformat(text, "queue %0d slot count %0d passes the partner's limit %0d",
                     q, sent[q], credit_limit[q]);
            fail("model", text);
            credit_limit[q] = sent[q];
          end
      end

      check_fairness();

      if (half_index == 1) begin
        finish_flit();
        half_index    = 0;
        flit_complete = 1;
      end else
        half_index = 1;
    endfunction

    // ------------------------------------------------------------ first half
    // first flit of a replay, requested or on the timeout
    function void begin_replay(int number);
      in_replay          = 1;
      flit_starts_replay = 1;
      replays_started++;
      replay_end         = next_sequence;
      replay_next        = number;
      take_replayed(number);
    endfunction

    // a replayed flit, which must have been sent before
    function void take_replayed(int number);
      string text;
      flit_is_replay = 1;
      replayed_flits++;
      if (!stored_valid[number]) begin
        $sformat(text, "replay of flit %0d, which was never sent", number);
        fail("model", text);
        flit_is_replay = 0;
      end
    endfunction

    function void start_flit();
      logic [15:0] header;
      int          number;
      string       text;

      header   = {flit[1], flit[0]};
      number = header[13:4];
      if (header[15:14] != 0)
        fail("model", "flit header bits 15:14 are not zero");
      flit_sequence      = number;
      flit_starts_replay = 0;
      timeout_started    = 0;

      if (in_replay) begin
        // a request during a replay restarts it from the partner's ack_seq
        if (toggle_pending && number == (toggle_ack + 1) % SEQUENCES) begin
          toggle_pending = 0;
          replays_started++;
          replay_next        = number;
          flit_starts_replay = 1;
        end else if (toggle_pending) begin
          new_flits_since_toggle++;
          if (new_flits_since_toggle > replay_limit_new_flits) begin
            $sformat(text, "%0d replayed flits after a request during the replay without a restart",
                     new_flits_since_toggle);
            fail("model", text);
            toggle_pending = 0;
          end
        end
        if (number != replay_next) begin
          $sformat(text, "replay carries flit %0d where flit %0d was due", number, replay_next);
          fail("model", text);
        end
        take_replayed(number);
        return;
      end

      if (toggle_pending && number != next_sequence) begin
        if (number != (toggle_ack + 1) % SEQUENCES) begin
          $sformat(text, "replay starts at flit %0d, but the partner's ack_seq was %0d",
                   number, toggle_ack);
          fail("model", text);
        end
        toggle_pending = 0;
        begin_replay(number);
        return;
      end

      // the bench opens the timeout once ack_seq has been still long enough
      if (timeout_open && number != next_sequence) begin
        if (number != (ack_latest + 1) % SEQUENCES) begin
          $sformat(text, "replay on the timeout starts at flit %0d, but ack_seq was %0d", number, ack_latest);
          fail("model", text);
        end
        timeout_open    = 0;
        timeout_started = 1;
        timeout_replays++;
        begin_replay(number);
        return;
      end

      flit_is_replay = 0;
      if (number != next_sequence) begin
        $sformat(text, "flit %0d sent where new flit %0d was due (repeated, lost or unrequested replay, %0d link cycles after the last ack_seq change)",
                 number, next_sequence, timeout_quiet);
        fail("model", text);
        next_sequence = number;
      end
      if (!return_restarted)
        fail("model", "flit sent before the partner's return restart");
      if (toggle_pending) begin
        new_flits_since_toggle++;
        if (new_flits_since_toggle > replay_limit_new_flits) begin
          $sformat(text, "%0d new flits after a replay request without a replay",
                   new_flits_since_toggle);
          fail("model", text);
          toggle_pending = 0;
        end
      end
      if (unacknowledged(ack_latest) >= replay_limit_bound) begin
        $sformat(text, "new flit %0d starts with %0d flits unacknowledged (limit %0d)",
                 number, unacknowledged(ack_latest), replay_limit_bound);
        fail("model", text);
      end
      for (int q = 0; q < QUEUES; q++) begin
        logic [15:0] number;
        number = {flit[4 + 2 * q], flit[3 + 2 * q]};
        if (number != 16'(sent[q])) begin
          $sformat(text, "flit %0d queue %0d slot number %0d, expected %0d",
                   number, q, number, 16'(sent[q]));
          fail("model", text);
        end
        flit_slots[q] = 0;
      end
      if (flit[2][7] != 0)
        fail("model", "first-half mask bit 7 is not zero");
      for (int j = 9; j < 16; j++)
        if (flit[j] != 0) begin
          $sformat(text, "header slot byte %0d is %h, not zero", j, flit[j]);
          fail("model", text);
        end
    endfunction

    // ------------------------------------------------------------ slots of a half
    function void check_half_slots(int which);
      int    code;
      int    mask;
      int    first_position;
      int    next_rank [QUEUES];
      bit    group_ended [QUEUES];
      string text;

      if (which == 0) begin
        code = flit[0][3:0];
        mask = flit[2][6:0];
        first_position = 1;
      end else begin
        code = flit[240][3:0];
        mask = flit[241][6:0];
        first_position = 8;
        if (flit[240][7:4] != 0)
          fail("model", "second-half format byte bits 7:4 are not zero");
        if (flit[241][7] != 0)
          fail("model", "second-half mask bit 7 is not zero");
      end
      half_full = (mask == 7'h7F);
      if (half_full)
        full_halves++;
      if (code == 0 && mask != 0) begin
        $sformat(text, "flit %0d half %0d has code 0 with mask %h", flit_sequence, which, mask);
        fail("model", text);
      end
      for (int q = 0; q < QUEUES; q++) begin
        next_rank[q]   = 0;
        group_ended[q] = 0;
      end
      for (int p = 0; p < 7; p++) begin
        int    queue = position_queue(code, p);
        int    base  = 16 * (first_position + p);
        slot_t slot;
        for (int b = 0; b < 16; b++)
          slot[8 * b +: 8] = flit[base + b];
        if (mask[p]) begin
          if (queue < 0 || group_ended[queue]) begin
            $sformat(text, "flit %0d half %0d code %0d mask %h marks position %0d outside the filled start of a group",
                     flit_sequence, which, code, mask, first_position + p);
            fail("model", text);
            continue;
          end
          match_slot(queue, slot, first_position + p);
          begin
            sent_slot_t record;
            record.queue = queue;
            record.data  = slot;
            half_slots.push_back(record);
          end
          sent[queue]++;
          slots_received[queue]++;
          flit_slots[queue]++;
          half_queue_slots[queue]++;
        end else begin
          if (queue >= 0)
            group_ended[queue] = 1;
          if (slot != 0) begin
            $sformat(text, "flit %0d null position %0d holds %h", flit_sequence, first_position + p, slot);
            fail("model", text);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------ second half
    function void finish_flit();
      logic [63:0] crc;
      logic [7:0]  check [6];
      string       text;

      crc = flit_crc(flit);
      if ({flit[249], flit[248], flit[247], flit[246], flit[245], flit[244], flit[243], flit[242]} != crc) begin
        $sformat(text, "flit %0d CRC %h, expected %h", flit_sequence,
                 {flit[249], flit[248], flit[247], flit[246], flit[245], flit[244], flit[243], flit[242]}, crc);
        fail("model", text);
      end
      flit_fec(flit, check);
      for (int i = 0; i < 6; i++)
        if (flit[250 + i] != check[i]) begin
          $sformat(text, "flit %0d FEC byte %0d is %h, expected %h", flit_sequence, 250 + i,
                   flit[250 + i], check[i]);
          fail("model", text);
          break;
        end

      if (flit_is_replay) begin
        replay_next = (flit_sequence + 1) % SEQUENCES;
        if (replay_next == replay_end)
          in_replay = 0;
        return;
      end
      stored[flit_sequence]       = flit;
      stored_valid[flit_sequence] = 1;
      stored_valid[(flit_sequence + SEQUENCES / 2) % SEQUENCES] = 0;
      next_sequence = (flit_sequence + 1) % SEQUENCES;
      new_flits++;
      flits_since_reset++;
    endfunction

    // ------------------------------------------------------------ fairness
    function void check_fairness();
      string text;
      for (int q = 0; q < QUEUES; q++) begin
        if (!fairness_enable || !backlogged[q] || flit_is_replay || half_queue_slots[q] > 0) begin
          skipped_halves[q] = 0;
          continue;
        end
        skipped_halves[q]++;
        if (skipped_halves[q] > 2) begin
          $sformat(text, "backlogged queue %0d left out of %0d halves in a row", q, skipped_halves[q]);
          fail("model", text);
          skipped_halves[q] = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------ end of run
    function void check_drained(bit expect_empty);
      string text;
      if (half_index != 0)
        fail("model", "the last flit ends after its first half");
      if (in_replay || toggle_pending)
        fail("model", "a requested replay did not finish");
      if (!expect_empty)
        return;
      for (int q = 0; q < QUEUES; q++) begin
        int kept = expected[q].kept();
        if (kept > 0) begin
          $sformat(text, "queue %0d has %0d written slots that never left", q, kept);
          fail("model", text);
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Self-test of the checks on a flit built here
  // ==========================================================================

  // returns the number of errors that the stream reported on a good flit
  // followed by a flit with one corrupted byte; it must be 0 and then more
  function automatic bit self_test();
    flit_checker  stream;
    flit_t        flit;
    logic [63:0]  crc;
    logic [1023:0] half [2];
    slot_t        slot;
    int unsigned  errors_before;
    int unsigned  errors_good;
    int unsigned  errors_bad;

    build_tables();
    crc = '1;
    for (int i = 0; i < 9; i++)
      crc = crc64_update(crc, 8'h31 + 8'(i));
    if (~crc != CRC_CHECK_VALUE) begin
      fail("model", "CRC-64/XZ check value of 123456789 is wrong");
      return 0;
    end

    error_quiet       = 1;
    errors_before     = error_count;
    for (int pass = 0; pass < 2; pass++) begin
      stream = new();
      stream.return_restarted   = 1;
      stream.replay_limit_bound = 128;
      for (int q = 0; q < QUEUES; q++)
        stream.credit_limit[q] = 100;
      for (int i = 0; i < FLIT_BYTES; i++)
        flit[i] = 8'h00;
      flit[0] = 8'h0D;
      flit[2] = 8'h7F;
      for (int p = 0; p < 7; p++) begin
        int queue = position_queue(13, p);
        slot = {8'hA0 + 8'(queue), 88'h0, 32'(p)};
        stream.write_slot(queue, slot);
        for (int b = 0; b < 16; b++)
          flit[16 * (1 + p) + b] = slot[8 * b +: 8];
      end
      flit[240] = 8'h00;
      flit[241] = 8'h00;
      close_flit(flit);
      if (pass == 1)
        flit[100] = flit[100] ^ 8'h04;
      for (int j = 0; j < FLIT_BYTES; j++)
        half[j / HALF_BYTES][8 * (j % HALF_BYTES) +: 8] = flit[j];
      stream.accept_half(half[0], 1'b0);
      stream.accept_half(half[1], 1'b1);
      if (pass == 0)
        errors_good = error_count - errors_before;
      else
        errors_bad = error_count - errors_before - errors_good;
    end
    error_count       = errors_before;
    error_quiet       = 0;
    if (errors_good != 0 || errors_bad == 0) begin
      fail("model", "self-test of the flit checks did not pass a good flit and fail a bad one");
      return 0;
    end
    return 1;
  endfunction

endpackage
