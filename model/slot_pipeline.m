-- ============================================================================
-- slot_pipeline.m    Arbiter, window and credit pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

-- Two queues stand for three, a half of two slot positions for seven, and a
-- window of three positions fed by one lane for eight positions fed by two to
-- four lanes. Slot numbers are kept relative to the next slot that the partner
-- expects, and credits relative to the partner's limit, so that states which
-- differ only by a count are stored once.
const
  QUEUE_COUNT    : 2;
  WINDOW_DEPTH   : 3;
  HALF_SLOTS     : 2;
  SLOT_SIZE      : 8;
  PARTNER_BUFFER : 2;

  HOLD_REFILL    : true;
  SKID_REGISTER  : true;
  DEBIT_AT_TAKE  : true;

  EMPTY  : 0;
  HELD   : 1;
  TAKEN  : 2;

  CHOICE_COUNT : 8;
  NO_HALF      : 7;

type
  queue_t    : 0..QUEUE_COUNT-1;
  position_t : 0..WINDOW_DEPTH-1;
  index_t    : 0..HALF_SLOTS-1;
  slot_t     : 0..SLOT_SIZE-1;
  buffer_t   : 0..PARTNER_BUFFER;
  take_t     : 0..HALF_SLOTS;
  count_t    : 0..WINDOW_DEPTH;
  code_t     : 0..3;
  choice_t   : 0..CHOICE_COUNT-1;
  status_t   : 0..2;

  entry_t : record
    status : status_t;
    slot   : slot_t;
  end;

  lane_t : record
    valid    : boolean;
    slot     : slot_t;
    position : position_t;
  end;

  window_t : record
    entry     : array [position_t] of entry_t;
    head      : position_t;
    tail      : position_t;
    next_slot : slot_t;
    lane      : lane_t;
  end;

  -- the arbiter's registered decision, read by the packer
  decision_t : record
    valid : boolean;
    code  : code_t;
    take  : array [queue_t] of take_t;
    head  : array [queue_t] of position_t;
  end;

  position_slot_t : record
    filled : boolean;
    queue  : queue_t;
    slot   : slot_t;
  end;

  half_t : record
    valid    : boolean;
    position : array [index_t] of position_slot_t;
  end;

  -- room is the limit less the slots sent, lag the limit less its captured copy
  credit_state_t : record
    room : buffer_t;
    lag  : 0..1;
    held : buffer_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  window   : array [queue_t] of window_t;
  decision : decision_t;
  packed   : half_t;
  checked  : half_t;
  output   : half_t;
  skid     : half_t;
  advance  : boolean;
  credit   : array [queue_t] of credit_state_t;

  -- eligible slots of each queue, a function of the state above kept for speed
  eligible : array [queue_t] of count_t;

-- ----------------------------------------------------------------------------
-- Format table
-- ----------------------------------------------------------------------------

-- Code 0 is empty, 1 is two I/O slots, 2 is two .mem slots and 3 is one of
-- each, I/O first. A queue's group fills the first positions of the half.
function group_size(code : code_t; queue : queue_t) : take_t;
begin
  if code = 0 then
    return 0;
  elsif code = 1 then
    return (queue = 0 ? 2 : 0);
  elsif code = 2 then
    return (queue = 1 ? 2 : 0);
  else
    return 1;
  end;
end;

function group_queue(code : code_t; index : index_t) : queue_t;
begin
  if code = 1 then
    return 0;
  elsif code = 2 then
    return 1;
  else
    return index;
  end;
end;

-- rank of a position within its queue's group
function group_rank(code : code_t; index : index_t) : index_t;
begin
  if code = 3 then
    return 0;
  else
    return index;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arbiter choices
-- ----------------------------------------------------------------------------

-- The choices are listed below. A half with no slot is not modelled.
--
--   choice   code   I/O   .mem
--   0        1      1     0
--   1        1      2     0
--   2        2      0     1
--   3        2      0     2
--   4        3      1     0
--   5        3      0     1
--   6        3      1     1
--   7        no half
function choice_code(choice : choice_t) : code_t;
begin
  if choice <= 1 then
    return 1;
  elsif choice <= 3 then
    return 2;
  elsif choice <= 6 then
    return 3;
  else
    return 0;
  end;
end;

function choice_take(choice : choice_t; queue : queue_t) : take_t;
begin
  if choice = 0 | choice = 4 then
    return (queue = 0 ? 1 : 0);
  elsif choice = 1 then
    return (queue = 0 ? 2 : 0);
  elsif choice = 2 | choice = 5 then
    return (queue = 1 ? 1 : 0);
  elsif choice = 3 then
    return (queue = 1 ? 2 : 0);
  elsif choice = 6 then
    return 1;
  else
    return 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function held_count(queue : queue_t) : count_t;
var
  count : count_t;
begin
  count := 0;
  for position : position_t do
    if window[queue].entry[position].status = HELD then
      count := count + 1;
    end;
  end;
  return count;
end;

-- credit of the captured limit
function available(queue : queue_t) : buffer_t;
begin
  return (credit[queue].room > credit[queue].lag ? credit[queue].room - credit[queue].lag : 0);
end;

procedure count_eligible();
begin
  for queue : queue_t do
    eligible[queue] := (held_count(queue) < available(queue) ? held_count(queue) : available(queue));
  end;
end;

-- the eligible slots fill a code
function code_fills(code : code_t) : boolean;
begin
  return code != 0 & group_size(code, 0) <= eligible[0] & group_size(code, 1) <= eligible[1];
end;

-- a full half is possible when the eligible slots fill some code
function full_possible() : boolean;
var
  possible : boolean;
begin
  possible := false;
  for code : code_t do
    if code_fills(code) then
      possible := true;
    end;
  end;
  return possible;
end;

-- A half that is not full may go when no code is filled, or when some queue
-- with an eligible slot is in no filled code and that slot has waited for the
-- age limit. The model has no age counter, so any such queue may be the aged
-- one.
function not_full_allowed() : boolean;
var
  carried : boolean;
begin
  if !full_possible() then
    return true;
  end;
  for queue : queue_t do
    if eligible[queue] > 0 then
      carried := false;
      for code : code_t do
        if code_fills(code) & group_size(code, queue) > 0 then
          carried := true;
        end;
      end;
      if !carried then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The half is full whenever the eligible slots fill a code that carries every
-- queue with an aged slot. Otherwise the arbiter may wait, as it does until the
-- age limit, or send what is eligible.
function choice_allowed(choice : choice_t) : boolean;
var
  total : 0..2 * HALF_SLOTS;
begin
  if choice = NO_HALF then
    return !full_possible();
  end;
  total := 0;
  for queue : queue_t do
    if choice_take(choice, queue) > eligible[queue] then
      return false;
    end;
    total := total + choice_take(choice, queue);
  end;
  if total < HALF_SLOTS & !not_full_allowed() then
    return false;
  end;
  return true;
end;

-- window position of the slot that fills position index of the decided half
function source_position(index : index_t) : position_t;
var
  queue : queue_t;
begin
  queue := group_queue(decision.code, index);
  return (decision.head[queue] + group_rank(decision.code, index)) % WINDOW_DEPTH;
end;

function index_filled(index : index_t) : boolean;
var
  queue : queue_t;
begin
  queue := group_queue(decision.code, index);
  return decision.valid & group_rank(decision.code, index) < decision.take[queue];
end;

procedure clear_half(var half : half_t);
begin
  half.valid := false;
  undefine half.position;
end;

-- slots of a queue that are in flight from A to the partner
function in_flight(queue : queue_t) : 0..2 * PARTNER_BUFFER;
var
  count : 0..2 * PARTNER_BUFFER;
begin
  count := 0;
  for position : position_t do
    if window[queue].entry[position].status = TAKEN then
      count := count + 1;
    end;
  end;
  for index : index_t do
    if packed.valid & packed.position[index].filled & packed.position[index].queue = queue then
      count := count + 1;
    end;
    if checked.valid & checked.position[index].filled & checked.position[index].queue = queue then
      count := count + 1;
    end;
    if output.valid & output.position[index].filled & output.position[index].queue = queue then
      count := count + 1;
    end;
    if skid.valid & skid.position[index].filled & skid.position[index].queue = queue then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure shift_half(var half : half_t; queue : queue_t; count : take_t);
begin
  if half.valid then
    for index : index_t do
      if half.position[index].filled & half.position[index].queue = queue then
        half.position[index].slot := (half.position[index].slot + SLOT_SIZE - count) % SLOT_SIZE;
      end;
    end;
  end;
end;

-- Renumber a queue's slots after delivery, so that 0 is again the next slot
-- that the partner expects.
procedure shift_queue(queue : queue_t; count : take_t);
begin
  for position : position_t do
    if window[queue].entry[position].status != EMPTY then
      window[queue].entry[position].slot :=
        (window[queue].entry[position].slot + SLOT_SIZE - count) % SLOT_SIZE;
    end;
  end;
  if window[queue].lane.valid then
    window[queue].lane.slot := (window[queue].lane.slot + SLOT_SIZE - count) % SLOT_SIZE;
  end;
  window[queue].next_slot := (window[queue].next_slot + SLOT_SIZE - count) % SLOT_SIZE;
  shift_half(packed, queue, count);
  shift_half(checked, queue, count);
  shift_half(output, queue, count);
  shift_half(skid, queue, count);
end;

-- Rotate a window so that its head is position 0, the same for every register
-- that names a position. States that differ only by the rotation are stored
-- once.
procedure rotate_window(queue : queue_t);
var
  shift : position_t;
  entry : array [position_t] of entry_t;
begin
  shift := window[queue].head;
  if shift != 0 then
    entry := window[queue].entry;
    for position : position_t do
      window[queue].entry[position] := entry[(position + shift) % WINDOW_DEPTH];
    end;
    window[queue].head := 0;
    window[queue].tail := (window[queue].tail + WINDOW_DEPTH - shift) % WINDOW_DEPTH;
    if window[queue].lane.valid then
      window[queue].lane.position := (window[queue].lane.position + WINDOW_DEPTH - shift) % WINDOW_DEPTH;
    end;
    if decision.valid then
      decision.head[queue] := (decision.head[queue] + WINDOW_DEPTH - shift) % WINDOW_DEPTH;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for queue : queue_t do
    for position : position_t do
      window[queue].entry[position].status := EMPTY;
      undefine window[queue].entry[position].slot;
    end;
    window[queue].head := 0;
    window[queue].tail := 0;
    window[queue].next_slot := 0;
    window[queue].lane.valid := false;
    undefine window[queue].lane.slot;
    undefine window[queue].lane.position;
    credit[queue].room := PARTNER_BUFFER;
    credit[queue].lag := 0;
    credit[queue].held := 0;
  end;
  decision.valid := false;
  undefine decision.code;
  undefine decision.take;
  undefine decision.head;
  clear_half(packed);
  clear_half(checked);
  clear_half(output);
  clear_half(skid);
  advance := true;
  count_eligible();
end;

-- ----------------------------------------------------------------------------
-- One link clock edge
-- ----------------------------------------------------------------------------

-- Every register takes its next value at once. Stages are updated from the
-- output backwards, so that each one reads its source before the source takes
-- its next value. The inputs of an edge are PHY ready, whether each lane RAM
-- holds a slot to read, and the arbiter's choice among the halves that the
-- choice rules allow.
ruleset phy_ready : boolean; slot_ready_0 : boolean; slot_ready_1 : boolean;
        choice : choice_t do
rule "clock edge"
  (advance ? choice_allowed(choice) : choice = NO_HALF)
==>
var
  delivered   : array [queue_t] of take_t;
  moving      : boolean;
  transfer    : boolean;
  arriving    : boolean;
  output_free : boolean;
  queue       : queue_t;
  position    : position_t;
  lane_free   : boolean;
  slot_ready  : boolean;
begin
  moving := advance;

  -- O, PHY handshake and delivery to the partner
  for q : queue_t do
    delivered[q] := 0;
    credit[q].lag := 0;
  end;
  transfer := output.valid & phy_ready;
  if transfer then
    for index : index_t do
      if output.position[index].filled then
        queue := output.position[index].queue;
        assert output.position[index].slot = delivered[queue]
          "slot lost, repeated or out of queue order";
        assert credit[queue].held < PARTNER_BUFFER "credit overrun at the partner";
        delivered[queue] := delivered[queue] + 1;
        credit[queue].held := credit[queue].held + 1;
        if !DEBIT_AT_TAKE then
          assert credit[queue].room > 0 "credit limit passed";
          credit[queue].room := credit[queue].room - 1;
        end;
      end;
    end;
  end;

  -- O, output and skid registers
  arriving := moving & checked.valid;
  output_free := !output.valid | transfer;
  if SKID_REGISTER then
    if output_free then
      if skid.valid then
        output := skid;
        if arriving then
          skid := checked;
        else
          clear_half(skid);
        end;
      elsif arriving then
        output := checked;
      else
        clear_half(output);
      end;
    elsif arriving then
      assert !skid.valid "skid register overwritten";
      skid := checked;
    end;
    advance := !skid.valid;
  else
    if arriving then
      assert output_free "output register overwritten";
      output := checked;
    elsif output_free then
      clear_half(output);
    end;
    advance := phy_ready;
  end;

  -- C1
  if moving then
    checked := packed;
  end;

  -- P captures the slots of the last decision and frees their positions
  if moving then
    if decision.valid then
      packed.valid := true;
      for index : index_t do
        if index_filled(index) then
          queue := group_queue(decision.code, index);
          position := source_position(index);
          assert window[queue].entry[position].status = TAKEN "packer reads a position not taken";
          packed.position[index].filled := true;
          packed.position[index].queue := queue;
          packed.position[index].slot := window[queue].entry[position].slot;
          window[queue].entry[position].status := EMPTY;
          undefine window[queue].entry[position].slot;
        else
          packed.position[index].filled := false;
          undefine packed.position[index].queue;
          undefine packed.position[index].slot;
        end;
      end;
    else
      clear_half(packed);
    end;
  end;

  -- A, format choice, credit debit and head advance
  if moving then
    if choice = NO_HALF then
      decision.valid := false;
      undefine decision.code;
      undefine decision.take;
      undefine decision.head;
    else
      decision.valid := true;
      decision.code := choice_code(choice);
      for q : queue_t do
        decision.take[q] := choice_take(choice, q);
        decision.head[q] := window[q].head;
        for k : index_t do
          if k < choice_take(choice, q) then
            position := (window[q].head + k) % WINDOW_DEPTH;
            assert window[q].entry[position].status = HELD "arbiter takes a position not held";
            window[q].entry[position].status := TAKEN;
          end;
        end;
        window[q].head := (window[q].head + choice_take(choice, q)) % WINDOW_DEPTH;
        if DEBIT_AT_TAKE then
          assert choice_take(choice, q) <= credit[q].room "credit limit passed";
          credit[q].room := credit[q].room - choice_take(choice, q);
        end;
      end;
    end;
  end;

  -- W, refill landing and lane reads. A read may issue for a position that A
  -- takes at this edge, and its slot is written no earlier than P's capture.
  for q : queue_t do
    lane_free := !window[q].lane.valid;
    if window[q].lane.valid then
      position := window[q].lane.position;
      if !HOLD_REFILL | window[q].entry[position].status = EMPTY then
        assert window[q].entry[position].status = EMPTY
          "window position overwritten before P captured it";
        window[q].entry[position].status := HELD;
        window[q].entry[position].slot := window[q].lane.slot;
        window[q].lane.valid := false;
        undefine window[q].lane.slot;
        undefine window[q].lane.position;
        lane_free := true;
      end;
    end;

    slot_ready := (q = 0 ? slot_ready_0 : slot_ready_1);
    position := window[q].tail;
    if lane_free & slot_ready & window[q].entry[position].status != HELD then
      window[q].lane.valid := true;
      window[q].lane.slot := window[q].next_slot;
      window[q].lane.position := position;
      window[q].tail := (position + 1) % WINDOW_DEPTH;
      window[q].next_slot := (window[q].next_slot + 1) % SLOT_SIZE;
    end;
  end;

  for q : queue_t do
    if delivered[q] > 0 then
      shift_queue(q, delivered[q]);
    end;
    rotate_window(q);
  end;
  count_eligible();
end;
end;

-- ----------------------------------------------------------------------------
-- Credit return
-- ----------------------------------------------------------------------------

-- The partner raises a limit between two edges, at most one slot a queue
-- between edges, and the block captures the new level at the next edge
-- whether or not the pipeline moves.
ruleset queue : queue_t do
rule "partner frees a slot"
  credit[queue].held > 0 & credit[queue].lag = 0
==>
begin
  credit[queue].held := credit[queue].held - 1;
  credit[queue].room := credit[queue].room + 1;
  credit[queue].lag := 1;
  count_eligible();
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every debited slot is in flight or held by the partner"
  DEBIT_AT_TAKE ->
  forall q : queue_t do
    PARTNER_BUFFER - credit[q].room = credit[q].held + in_flight(q)
  end;

liveness "every slot can leave"
  !decision.valid & !packed.valid & !checked.valid & !output.valid & !skid.valid &
  forall q : queue_t do
    !window[q].lane.valid & credit[q].held = 0 &
    forall p : position_t do window[q].entry[p].status = EMPTY end
  end;
