-- ============================================================================
-- ack_replay.m    Acknowledge and replay protocol, block and link partner
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

-- The design uses 1024 sequence numbers, 128 rows and a limit of 128. These
-- sizes keep the wrap and the ratio of rows to limit, and make the limit half
-- the sequence space, the largest value at which duplicates and gaps are told
-- apart.
const
  SEQUENCE_SIZE  : 8;
  ROW_COUNT      : 4;
  FLIT_LIMIT     : 4;
  DATA_SIZE      : 16;
  PIPELINE_DEPTH : 2;
  LINK_DEPTH     : 3;

  REPLAY_TIMEOUT : true;
  COUNT_NUMBERED : true;
  PARTNER_ONCE   : true;
  SILENT_LOSS    : true;

type
  sequence_t : 0..SEQUENCE_SIZE-1;
  row_t      : 0..ROW_COUNT-1;
  data_t     : 0..DATA_SIZE-1;

  payload_t : record
    sequence : sequence_t;
    data     : data_t;
  end;

  flit_t : record
    corrupt  : boolean;
    sequence : sequence_t;
    data     : data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- block
  next_sequence  : sequence_t;
  next_data      : data_t;
  acked          : sequence_t;
  replay_level   : boolean;
  replay_request : boolean;
  replaying      : boolean;
  replay_next    : sequence_t;
  pipeline       : array [0..PIPELINE_DEPTH-1] of payload_t;
  pipeline_count : 0..PIPELINE_DEPTH;
  rows           : array [row_t] of data_t;

  -- link to the partner
  link           : array [0..LINK_DEPTH-1] of flit_t;
  link_count     : 0..LINK_DEPTH;

  -- partner and return levels
  expected       : sequence_t;
  expected_data  : data_t;
  nak_pending    : boolean;
  ack_seq        : sequence_t;
  ack_replay     : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(origin : sequence_t; target : sequence_t) : sequence_t;
begin
  return (target + SEQUENCE_SIZE - origin) % SEQUENCE_SIZE;
end;

function increment(value : sequence_t) : sequence_t;
begin
  return (value + 1) % SEQUENCE_SIZE;
end;

-- flits numbered and not yet acknowledged, the pipeline included
function numbered() : sequence_t;
begin
  return (next_sequence + 2 * SEQUENCE_SIZE - acked - 1) % SEQUENCE_SIZE;
end;

-- flits in the replay RAM and not yet acknowledged
function written() : sequence_t;
begin
  return numbered() - pipeline_count;
end;

function block_idle() : boolean;
begin
  return !replay_request & !replaying & pipeline_count = 0;
end;

procedure send(sequence : sequence_t; data : data_t);
begin
  link[link_count].corrupt := false;
  link[link_count].sequence := sequence;
  link[link_count].data := data;
  link_count := link_count + 1;
end;

procedure remove_flit(index : 0..LINK_DEPTH-1);
begin
  for i : 0..LINK_DEPTH-2 do
    if i >= index & i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

-- A row is freed once its flit is acknowledged and no replay can read it.
procedure free_rows();
begin
  for row : row_t do
    if !isundefined(rows[row]) then
      if distance(acked, rows[row] % SEQUENCE_SIZE) > written() |
         rows[row] % SEQUENCE_SIZE = acked then
        undefine rows[row];
      end;
    end;
  end;
end;

procedure end_replay();
begin
  replaying := false;
  undefine replay_next;
  free_rows();
end;

procedure toggle_replay();
begin
  if !(PARTNER_ONCE & nak_pending) then
    ack_replay := !ack_replay;
    nak_pending := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  next_sequence := 0;
  next_data := 0;
  acked := SEQUENCE_SIZE - 1;
  replay_level := false;
  replay_request := false;
  replaying := false;
  undefine replay_next;
  undefine pipeline;
  pipeline_count := 0;
  undefine rows;
  undefine link;
  link_count := 0;
  expected := 0;
  expected_data := 0;
  nak_pending := false;
  ack_seq := SEQUENCE_SIZE - 1;
  ack_replay := false;
end;

-- ----------------------------------------------------------------------------
-- Block, new flits
-- ----------------------------------------------------------------------------

-- A new flit takes its sequence number in stage A and is written into its
-- replay row in stage O, so the limit must count the flits in between.
rule "number new flit"
  !replay_request & !replaying & pipeline_count < PIPELINE_DEPTH &
  (COUNT_NUMBERED ? numbered() < FLIT_LIMIT : written() < FLIT_LIMIT)
==>
begin
  pipeline[pipeline_count].sequence := next_sequence;
  pipeline[pipeline_count].data := next_data;
  pipeline_count := pipeline_count + 1;
  next_sequence := increment(next_sequence);
  next_data := (next_data + 1) % DATA_SIZE;
end;

rule "send new flit"
  pipeline_count > 0 & link_count < LINK_DEPTH
==>
var
  row : row_t;
begin
  row := pipeline[0].sequence % ROW_COUNT;
  assert isundefined(rows[row]) "replay row overwritten while unacknowledged";
  rows[row] := pipeline[0].data;
  send(pipeline[0].sequence, pipeline[0].data);
  if pipeline_count = 2 then
    pipeline[0] := pipeline[1];
  end;
  pipeline_count := pipeline_count - 1;
  undefine pipeline[pipeline_count];
end;

-- ----------------------------------------------------------------------------
-- Block, return levels
-- ----------------------------------------------------------------------------

rule "sample ack_seq"
  ack_seq != acked
==>
var
  step : sequence_t;
begin
  step := distance(acked, ack_seq);
  assert step <= written() "ack_seq outside the outstanding range";
  acked := ack_seq;

  -- a replay still reads the rows of flits acknowledged during it
  if !replaying then
    free_rows();
  end;
end;

rule "sample ack_replay"
  ack_replay != replay_level
==>
begin
  replay_level := ack_replay;
  replay_request := true;
end;

-- A timer of any length: it may expire whenever flits are unacknowledged and
-- no replay is requested or running.
rule "replay timeout"
  REPLAY_TIMEOUT & !replay_request & !replaying & written() > 0
==>
begin
  replay_request := true;
end;

-- ----------------------------------------------------------------------------
-- Block, replay
-- ----------------------------------------------------------------------------

-- A request waits for the numbered flits to drain, and a request seen during
-- a replay restarts it from the flit after the latest ack_seq.
rule "start replay"
  replay_request & pipeline_count = 0
==>
begin
  replay_request := false;
  if written() > 0 then
    replaying := true;
    replay_next := increment(acked);
  else
    end_replay();
  end;
end;

rule "send replay flit"
  replaying & !replay_request & link_count < LINK_DEPTH
==>
var
  row : row_t;
begin
  row := replay_next % ROW_COUNT;
  assert !isundefined(rows[row]) "replay reads a free row";
  send(replay_next, rows[row]);
  replay_next := increment(replay_next);
  if replay_next = next_sequence then
    end_replay();
  end;
end;

-- ----------------------------------------------------------------------------
-- Link faults
-- ----------------------------------------------------------------------------

ruleset index : 0..LINK_DEPTH-1 do

  rule "corrupt flit"
    index < link_count & !link[index].corrupt
  ==>
  begin
    link[index].corrupt := true;
    undefine link[index].sequence;
    undefine link[index].data;
  end;

  rule "lose flit"
    SILENT_LOSS & index < link_count
  ==>
  begin
    remove_flit(index);
  end;

end;

-- ----------------------------------------------------------------------------
-- Partner
-- ----------------------------------------------------------------------------

-- The partner accepts only the next sequence number, drops duplicates, and
-- asks for a replay on a corrupted flit or a gap. With PARTNER_ONCE it asks
-- once and not again until it accepts the flit that it expects.
rule "partner receives flit"
  link_count > 0
==>
var
  flit  : flit_t;
  ahead : sequence_t;
begin
  flit := link[0];
  remove_flit(0);

  if flit.corrupt then
    toggle_replay();
  else
    assert flit.data % SEQUENCE_SIZE = flit.sequence "header and payload disagree";
    ahead := distance(expected, flit.sequence);
    if ahead = 0 then
      assert flit.data = expected_data "flit accepted out of order or twice";
      expected := increment(expected);
      expected_data := (expected_data + 1) % DATA_SIZE;
      nak_pending := false;
    elsif ahead < FLIT_LIMIT then
      toggle_replay();
    end;
  end;
end;

-- Acknowledges may be published late, so ack_seq can lag acceptance.
rule "partner publishes ack_seq"
  ack_seq != (expected + SEQUENCE_SIZE - 1) % SEQUENCE_SIZE
==>
begin
  ack_seq := (expected + SEQUENCE_SIZE - 1) % SEQUENCE_SIZE;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "limit held"
  numbered() <= FLIT_LIMIT + (COUNT_NUMBERED ? 0 : PIPELINE_DEPTH);

invariant "partner never ahead of the block"
  distance(acked, (expected + SEQUENCE_SIZE - 1) % SEQUENCE_SIZE) <= written();

liveness "every flit can be acknowledged"
  acked = (next_sequence + SEQUENCE_SIZE - 1) % SEQUENCE_SIZE & block_idle() & link_count = 0;

liveness "a new flit can start"
  !replay_request & !replaying & numbered() < FLIT_LIMIT;
