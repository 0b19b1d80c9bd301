-- Bank read-modify-write loop

const
  WORD_COUNT : 2;
  LANE_COUNT : 2;
  QUEUE_DEPTH : 2;
  COUNT_MIN : -2;
  COUNT_MAX : 1;
  BACKGROUND_EVEN : 1;
  BACKGROUND_ODD : -2;
  DRAIN_LIMIT : 15;

  -- Keep 0 for the loop as specified. The others remove part of the forward
  -- qualification and must fail at 1, 2 and 6: 1 the valid never lapses and a
  -- bypass write leaves it set, 2 the valid never lapses and the readout writes
  -- past the write stage, 3 a bypass write leaves the valid set, 4 the valid
  -- never lapses, 5 the readout writes past the write stage, 6 no forward path.
  VARIANT : 0;

type
  word_t : 0 .. WORD_COUNT - 1;
  lane_t : 0 .. LANE_COUNT - 1;
  count_t : COUNT_MIN .. COUNT_MAX;
  queue_index_t : 0 .. QUEUE_DEPTH - 1;
  queue_count_t : 0 .. QUEUE_DEPTH;
  outstanding_t : 0 .. QUEUE_DEPTH + 2;
  sweep_index_t : 0 .. WORD_COUNT;
  arrival_t : 0 .. WORD_COUNT * LANE_COUNT * 2;
  control_t : 0 .. 3;
  choice_count_t : 1 .. 4;

  word_data_t : array [lane_t] of count_t;

  -- The expected count is ghost data, the counter value once this update
  -- has been applied in arrival order.
  update_t : record
    word : word_t;
    lane : lane_t;
    prompt : boolean;
    expected : count_t;
  end;

  access_t : enum { UPDATE_ACCESS, READOUT_ACCESS };

  stage_t : record
    busy : boolean;
    access : access_t;
    update : update_t;
    data : word_data_t;
  end;

  -- Busy marks the write still pending and valid the forward qualification.
  write_stage_t : record
    busy : boolean;
    valid : boolean;
    access : access_t;
    word : word_t;
    data : word_data_t;
  end;

  -- Zero write past the write stage, used only by variants 2 and 5
  sweep_write_t : record
    busy : boolean;
    word : word_t;
  end;

  owner_t : enum { OWNER_IDLE, OWNER_SWEEP, OWNER_BYPASS };
  request_t : enum { NO_REQUEST, SWEEP_REQUEST, BYPASS_REQUEST };

  -- Reference and outstanding are ghost state.
  bank_t : record
    memory : array [word_t] of word_data_t;
    reference : array [word_t] of word_data_t;
    outstanding : outstanding_t;
    queue : array [queue_index_t] of update_t;
    queue_count : queue_count_t;
    read_slot : boolean;
    read_stage : stage_t;
    capture : stage_t;
    write_stage : write_stage_t;
    sweep_write : sweep_write_t;
    owner : owner_t;
    request : request_t;
    tail_done : boolean;
    sweep_word : sweep_index_t;
  end;

var
  bank : bank_t;

-- Variant switches
function valid_lapses() : boolean;
begin
  return VARIANT != 1 & VARIANT != 2 & VARIANT != 4;
end;

function bypass_clears_valid() : boolean;
begin
  return VARIANT != 1 & VARIANT != 3;
end;

function sweep_through_write_stage() : boolean;
begin
  return VARIANT != 2 & VARIANT != 5;
end;

function forward_path() : boolean;
begin
  return VARIANT != 6;
end;

-- Counter arithmetic
function saturate(count : count_t; prompt : boolean) : count_t;
begin
  if prompt then
    if count = COUNT_MAX then
      return COUNT_MAX;
    end;
    return count + 1;
  end;

  if count = COUNT_MIN then
    return COUNT_MIN;
  end;
  return count - 1;
end;

function zero_word() : word_data_t;
var
  result : word_data_t;
begin
  for lane : lane_t do
    result[lane] := 0;
  end;
  return result;
end;

-- Use the short forms of the two BIST backgrounds
function background(pattern : 0 .. 1) : word_data_t;
var
  result : word_data_t;
begin
  for lane : lane_t do
    if pattern = 0 then
      result[lane] := BACKGROUND_EVEN;
    else
      result[lane] := BACKGROUND_ODD;
    end;
  end;
  return result;
end;

-- Occupancy
function pipeline_empty(var state : bank_t) : boolean;
begin
  return !state.read_stage.busy & !state.capture.busy & !state.write_stage.busy & !state.sweep_write.busy;
end;

function quiescent(var state : bank_t) : boolean;
begin
  return state.owner = OWNER_IDLE & state.queue_count = 0 & pipeline_empty(state);
end;

function drained(var state : bank_t) : boolean;
begin
  return state.tail_done & state.queue_count = 0 & pipeline_empty(state);
end;

function port_open(var state : bank_t) : boolean;
begin
  return state.owner = OWNER_IDLE & (state.request = NO_REQUEST | !state.tail_done);
end;

-- Count the choices of the control input. It requests a readout (1) or a
-- bypass write (2) when idle, ends the sender's tail (1) while a request waits,
-- issues the next readout read (1), or picks the word and background of a
-- bypass write.
function control_choices(var state : bank_t) : choice_count_t;
begin
  if state.owner = OWNER_IDLE & state.request = NO_REQUEST then
    return 3;
  end;
  if state.owner = OWNER_IDLE & !state.tail_done then
    return 2;
  end;
  if state.owner = OWNER_SWEEP & state.read_slot & state.sweep_word < WORD_COUNT then
    return 2;
  end;
  if state.owner = OWNER_BYPASS then
    return WORD_COUNT * 2;
  end;
  return 1;
end;

-- Pick the control that ends the tail and never stalls the readout port
function quiet_control(var state : bank_t) : control_t;
begin
  if state.owner = OWNER_IDLE & state.request != NO_REQUEST & !state.tail_done then
    return 1;
  end;
  if state.owner = OWNER_SWEEP & state.read_slot & state.sweep_word < WORD_COUNT then
    return 1;
  end;
  return 0;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.busy := false;
end;

-- Read slot edge
procedure read_edge(var state : bank_t; control : control_t; checking : boolean);
var
  source : word_data_t;
  forward : boolean;
  update : update_t;
begin
  assert !checking | (!state.write_stage.busy & !state.sweep_write.busy) "write pending at a read-slot edge";

  -- Select the add stage source
  if state.capture.busy then
    forward := forward_path() & state.write_stage.valid & state.write_stage.word = state.capture.update.word;
    if forward then
      source := state.write_stage.data;
    else
      source := state.capture.data;
    end;

    -- Apply the update and load the write stage
    if state.capture.access = UPDATE_ACCESS then
      update := state.capture.update;
      source[update.lane] := saturate(source[update.lane], update.prompt);
      assert !checking | source[update.lane] = update.expected "update result differs from the arrival-order count";
      state.write_stage.busy := true;
      state.write_stage.valid := true;
      state.write_stage.access := UPDATE_ACCESS;
      state.write_stage.word := update.word;
      state.write_stage.data := source;

    -- Send the word and write zero back
    else
      assert !checking | source = state.reference[state.capture.update.word] "readout differs from the reference";
      state.reference[state.capture.update.word] := zero_word();

      if sweep_through_write_stage() then
        state.write_stage.busy := true;
        state.write_stage.valid := true;
        state.write_stage.access := READOUT_ACCESS;
        state.write_stage.word := state.capture.update.word;
        state.write_stage.data := zero_word();
      else
        state.sweep_write.busy := true;
        state.sweep_write.word := state.capture.update.word;
        if valid_lapses() then
          state.write_stage.valid := false;
        end;
      end;
    end;

    clear_stage(state.capture);

  -- Let the valid lapse after one read slot
  elsif valid_lapses() then
    state.write_stage.valid := false;
  end;

  -- Issue a readout read
  if state.owner = OWNER_SWEEP then
    if control = 1 then
      state.read_stage.busy := true;
      state.read_stage.access := READOUT_ACCESS;
      state.read_stage.update.word := state.sweep_word;
      state.read_stage.data := state.memory[state.sweep_word];
      state.sweep_word := state.sweep_word + 1;
    end;

  -- Issue the queue head
  elsif state.queue_count > 0 then
    state.read_stage.busy := true;
    state.read_stage.access := UPDATE_ACCESS;
    state.read_stage.update := state.queue[0];
    state.read_stage.data := state.memory[state.queue[0].word];

    for index : queue_index_t do
      if index < QUEUE_DEPTH - 1 then
        state.queue[index] := state.queue[index + 1];
      end;
    end;
    undefine state.queue[QUEUE_DEPTH - 1];
    state.queue_count := state.queue_count - 1;
  end;
end;

-- Write slot edge
procedure write_edge(var state : bank_t; checking : boolean);
begin
  assert !checking | !(state.write_stage.busy & state.sweep_write.busy) "two writes in one write slot";

  -- Write the SRAM
  if state.write_stage.busy then
    state.memory[state.write_stage.word] := state.write_stage.data;
    if state.write_stage.access = UPDATE_ACCESS then
      assert !checking | state.outstanding > 0 "update written twice";
      if state.outstanding > 0 then
        state.outstanding := state.outstanding - 1;
      end;
    end;
    state.write_stage.busy := false;
  end;
  if state.sweep_write.busy then
    state.memory[state.sweep_write.word] := zero_word();
    undefine state.sweep_write;
    state.sweep_write.busy := false;
  end;

  -- Capture the SRAM output
  if state.read_stage.busy then
    state.capture := state.read_stage;
  else
    clear_stage(state.capture);
  end;
  clear_stage(state.read_stage);
end;

-- Clock edge
procedure clock_edge(var state : bank_t; arrival : arrival_t; control : control_t; checking : boolean);
var
  was_drained : boolean;
  sweep_done : boolean;
  update : update_t;
  word : word_t;
begin
  was_drained := drained(state);
  sweep_done := state.owner = OWNER_SWEEP & state.sweep_word = WORD_COUNT & pipeline_empty(state);

  -- Advance the pipeline
  if state.read_slot then
    read_edge(state, control, checking);
  else
    write_edge(state, checking);
  end;

  -- Accept an update from the dispatcher, applying it to the reference at once
  if arrival != 0 then
    update.word := (arrival - 1) / (LANE_COUNT * 2);
    update.lane := ((arrival - 1) / 2) % LANE_COUNT;
    update.prompt := (arrival - 1) % 2 = 1;
    update.expected := saturate(state.reference[update.word][update.lane], update.prompt);
    state.reference[update.word][update.lane] := update.expected;
    state.queue[state.queue_count] := update;
    state.queue_count := state.queue_count + 1;
    state.outstanding := state.outstanding + 1;
  end;

  -- Run the bank owner
  if state.owner = OWNER_IDLE then
    if state.request = NO_REQUEST then
      if control = 1 then
        state.request := SWEEP_REQUEST;
      elsif control = 2 then
        state.request := BYPASS_REQUEST;
      end;
    elsif !state.tail_done then
      if control = 1 then
        state.tail_done := true;
      end;
    elsif was_drained then
      if state.request = SWEEP_REQUEST then
        state.owner := OWNER_SWEEP;
        state.sweep_word := 0;
      else
        state.owner := OWNER_BYPASS;
      end;
      state.request := NO_REQUEST;
    end;

  elsif state.owner = OWNER_SWEEP then
    if sweep_done then
      state.owner := OWNER_IDLE;
      state.tail_done := false;
      undefine state.sweep_word;
    end;

  -- Write a background past the write stage, as a BIST write does
  else
    word := control % WORD_COUNT;
    state.memory[word] := background(control / WORD_COUNT);
    state.reference[word] := background(control / WORD_COUNT);
    if bypass_clears_valid() then
      state.write_stage.valid := false;
    end;
    state.owner := OWNER_IDLE;
    state.tail_done := false;
  end;

  -- Drop the write stage contents once nothing can use them
  if !state.write_stage.valid & !state.write_stage.busy then
    undefine state.write_stage.access;
    undefine state.write_stage.word;
    undefine state.write_stage.data;
  end;

  state.read_slot := !state.read_slot;
end;

-- Run the loop with a silent source and a ready readout port. The checks are
-- left to the explored states, so that a counterexample ends at its failing edge.
function drains_when_quiet(var state : bank_t) : boolean;
var
  future : bank_t;
begin
  future := state;
  for cycle : 0 .. DRAIN_LIMIT do
    if quiescent(future) & future.request = NO_REQUEST then
      return true;
    end;
    clock_edge(future, 0, quiet_control(future), false);
  end;
  return false;
end;

-- Start state
startstate "cleared banks"
begin
  undefine bank;
  for word : word_t do
    bank.memory[word] := zero_word();
    bank.reference[word] := zero_word();
  end;
  bank.outstanding := 0;
  bank.queue_count := 0;
  bank.read_slot := true;
  bank.read_stage.busy := false;
  bank.capture.busy := false;
  bank.write_stage.busy := false;
  bank.write_stage.valid := false;
  bank.sweep_write.busy := false;
  bank.owner := OWNER_IDLE;
  bank.request := NO_REQUEST;
  bank.tail_done := false;
end;

-- Clock with every input choice
ruleset arrival : arrival_t do
ruleset control : control_t do
rule "clock"
  (arrival = 0 | (port_open(bank) & bank.queue_count < QUEUE_DEPTH)) & control < control_choices(bank)
==>
begin
  clock_edge(bank, arrival, control, true);
end;
end;
end;

-- Checks
invariant "no update lost or counted twice"
  quiescent(bank) -> bank.outstanding = 0;

invariant "counters equal the saturating sums in arrival order"
  quiescent(bank) -> bank.memory = bank.reference;

-- Check read-slot states only, since the quiet successor of a write-slot state is one
invariant "bank drains and every request completes"
  bank.read_slot -> drains_when_quiet(bank);
