-- Walker pipeline, scheduler, completions and translation epoch, one rule a cycle

-- Each firing of "clock cycle" is one core clock edge. Its parameters pick the
-- single outside event of that cycle (a driver post or doorbell, a returning
-- beat, a stream beat, a write response, an IOMMU answer or an APB write); all
-- units then update from the state at the start of the cycle.

const
  QUEUES: 2;
  CONTEXTS: 2;
  DESCRIPTORS: 3;
  OTHER_DESCRIPTORS: 1;
  BUDGET: 2;
  WINDOW: 2;
  FLIGHT: 2;
  TRANSLATE: true;
  INVALIDATIONS: false;

type
  QueueNumber: 0 .. QUEUES - 1;
  ContextNumber: 0 .. CONTEXTS - 1;
  Requester: 0 .. CONTEXTS;
  DescriptorCount: 0 .. DESCRIPTORS;
  DescriptorNumber: 0 .. DESCRIPTORS - 1;
  Length: 0 .. 2;
  Generation: 0 .. 1;
  Version: 0 .. 2;
  WindowCount: 0 .. WINDOW;
  WindowPosition: 0 .. WINDOW - 1;
  FlightCount: 0 .. FLIGHT;
  FlightPosition: 0 .. FLIGHT - 1;

  Phase: enum { FREE, WALKING, DRAINING };
  Lookup: enum { NO_LOOKUP, RING_LOOKUP, BUFFER_LOOKUP };
  Stage: enum { READING, RETURNED, SENT, WRITING };
  Sweep: enum { LOOKUPS_RUN, LOOKUPS_HELD, SWEEPING };

  Event: enum { NOTHING, POST_ONE, POST_TWO, DOORBELL, BEAT, BEAT_ERROR, DATA,
                STREAM, RESPONSE, FILL, EVICT, COMMIT, INVALIDATE };
  Target: 0 .. 1;

  -- A read in flight carries where it came from, so a beat taken by the
  -- wrong reader shows up as an error
  Beat: record
    queue: QueueNumber;
    descriptor: DescriptorNumber;
    epoch: boolean;
    version: Version;
  end;

  Entry: record
    descriptor: DescriptorNumber;
    filled: boolean;
    failed: boolean;
    available: boolean;
    next: boolean;
  end;

  Packet: record
    queue: QueueNumber;
    head: DescriptorNumber;
    length: Length;
    generation: Generation;
    failure: boolean;
    epoch: boolean;
    version: Version;
    stage: Stage;
  end;

  QueueState: record
    pending: boolean;
    enabled: boolean;
    ring_index: DescriptorCount;
    generation: Generation;
    posted: DescriptorCount;
    next: array [DescriptorNumber] of boolean;
    doorbell_due: boolean;
    sent_next: DescriptorCount;
    used_next: DescriptorCount;
    in_flight: FlightCount;
  end;

  Context: record
    phase: Phase;
    queue: QueueNumber;
    generation: Generation;
    walk: DescriptorCount;
    fetch: DescriptorCount;
    window: array [WindowPosition] of Entry;
    window_count: WindowCount;
    drops: WindowCount;
    started: boolean;
    walked: 0 .. BUDGET + 1;
    in_chain: boolean;
    head: DescriptorNumber;
    chain_length: Length;
    chain_done: boolean;
    chain_failed: boolean;
    lookup: Lookup;
    segment_valid: boolean;
    segment: Packet;
  end;

  PipeEntry: record
    valid: boolean;
    requester: Requester;
    kind: Lookup;
    queue: QueueNumber;
    hit: boolean;
    epoch: boolean;
    version: Version;
  end;

var
  queues: array [QueueNumber] of QueueState;
  contexts: array [ContextNumber] of Context;

  -- descriptor reads in flight on each context's read ID, oldest first
  beats: array [ContextNumber] of array [WindowPosition] of Beat;
  beat_count: array [ContextNumber] of WindowCount;
  next_queue: QueueNumber;

  -- between the splitter and the write response, in stream order
  flight: array [FlightPosition] of Packet;
  flight_count: FlightCount;
  completion_lookup: Lookup;

  -- translation: one cache entry stands for every page
  epoch: boolean;
  mapping: Version;
  entry_valid: boolean;
  entry_version: Version;
  pipe: PipeEntry;
  pipe_out: PipeEntry;
  miss_valid: boolean;
  miss: PipeEntry;
  sweep: Sweep;
  invalidate_busy: boolean;

-- Queue 0 can take more descriptors than the others, to keep the state space small
function capacity(queue: QueueNumber): DescriptorCount;
begin
  if queue = 0 then
    return DESCRIPTORS;
  endif;
  return OTHER_DESCRIPTORS;
end;

function held(queue: QueueNumber): boolean;
begin
  if queues[queue].in_flight > 0 then
    return true;
  endif;
  for w: ContextNumber do
    if contexts[w].phase != FREE & contexts[w].queue = queue then
      return true;
    endif;
  endfor;
  return false;
end;

function loading(): boolean;
begin
  for w: ContextNumber do
    if contexts[w].phase = WALKING & !contexts[w].started then
      return true;
    endif;
  endfor;
  return false;
end;

function others_loading(self: ContextNumber): boolean;
begin
  for w: ContextNumber do
    if w != self & contexts[w].phase = WALKING & !contexts[w].started then
      return true;
    endif;
  endfor;
  return false;
end;

-- Every access whose translation came from the epoch before the current one
function old_epoch_left(): boolean;
begin
  if miss_valid & miss.epoch != epoch then
    return true;
  endif;
  for w: ContextNumber do
    for position: WindowPosition do
      if position < beat_count[w] & beats[w][position].epoch != epoch then
        return true;
      endif;
    endfor;
    if contexts[w].segment_valid & !contexts[w].segment.failure
       & contexts[w].segment.epoch != epoch then
      return true;
    endif;
  endfor;
  for position: FlightPosition do
    if position < flight_count & !flight[position].failure
       & (flight[position].stage = READING | flight[position].stage = WRITING)
       & flight[position].epoch != epoch then
      return true;
    endif;
  endfor;
  return false;
end;

-- Every access in flight uses the mapping software has now
function all_current(): boolean;
begin
  if entry_valid & entry_version != mapping then
    return false;
  endif;
  for w: ContextNumber do
    for position: WindowPosition do
      if position < beat_count[w] & beats[w][position].version != mapping then
        return false;
      endif;
    endfor;
    if contexts[w].segment_valid & !contexts[w].segment.failure
       & contexts[w].segment.version != mapping then
      return false;
    endif;
  endfor;
  for position: FlightPosition do
    if position < flight_count & !flight[position].failure
       & (flight[position].stage = READING | flight[position].stage = WRITING)
       & flight[position].version != mapping then
      return false;
    endif;
  endfor;
  return true;
end;

function current_epoch_current(): boolean;
begin
  for w: ContextNumber do
    for position: WindowPosition do
      if position < beat_count[w] & beats[w][position].epoch = epoch
         & beats[w][position].version != mapping then
        return false;
      endif;
    endfor;
    if contexts[w].segment_valid & !contexts[w].segment.failure
       & contexts[w].segment.epoch = epoch & contexts[w].segment.version != mapping then
      return false;
    endif;
  endfor;
  for position: FlightPosition do
    if position < flight_count & !flight[position].failure
       & (flight[position].stage = READING | flight[position].stage = WRITING)
       & flight[position].epoch = epoch & flight[position].version != mapping then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_context(w: ContextNumber);
begin
  undefine contexts[w];
  contexts[w].phase := FREE;
  contexts[w].window_count := 0;
  contexts[w].drops := 0;
  contexts[w].lookup := NO_LOOKUP;
  contexts[w].segment_valid := false;
end;

procedure pop_window(w: ContextNumber);
begin
  for position: WindowPosition do
    if position + 1 < contexts[w].window_count then
      contexts[w].window[position] := contexts[w].window[position + 1];
    endif;
  endfor;
  undefine contexts[w].window[contexts[w].window_count - 1];
  contexts[w].window_count := contexts[w].window_count - 1;
end;

procedure pop_flight();
begin
  for position: FlightPosition do
    if position + 1 < flight_count then
      flight[position] := flight[position + 1];
    endif;
  endfor;
  undefine flight[flight_count - 1];
  flight_count := flight_count - 1;
end;

-- Beats still owed to the window are dropped by count when they arrive
procedure release(w: ContextNumber; budget: boolean);
var
  queue: QueueNumber;
begin
  queue := contexts[w].queue;
  assert queues[queue].generation = contexts[w].generation
    "ring state written back over a newer configuration";
  queues[queue].ring_index := contexts[w].walk;
  if budget & queues[queue].enabled then
    queues[queue].pending := true;
  endif;
  for position: WindowPosition do
    if position < contexts[w].window_count & !contexts[w].window[position].filled then
      contexts[w].drops := contexts[w].drops + 1;
    endif;
    undefine contexts[w].window[position];
  endfor;
  contexts[w].window_count := 0;
  contexts[w].phase := DRAINING;
  contexts[w].in_chain := false;
  contexts[w].chain_done := false;
  undefine contexts[w].head;
  undefine contexts[w].chain_length;
  undefine contexts[w].chain_failed;
  undefine contexts[w].walked;
  undefine contexts[w].fetch;
end;

procedure disable(queue: QueueNumber);
begin
  queues[queue].enabled := false;
  queues[queue].pending := false;
end;

-- Translation answers from the pipe register
procedure deliver(result: PipeEntry);
var
  w: ContextNumber;
  queue: QueueNumber;
begin
  -- A context released meanwhile drops its answer
  if result.requester < CONTEXTS then
    if contexts[result.requester].phase != WALKING then
      contexts[result.requester].lookup := NO_LOOKUP;
      return;
    endif;
  endif;

  -- A miss is answered after the IOMMU fill. When the miss register is busy
  -- the requester looks up again.
  if !result.hit then
    if !miss_valid then
      miss_valid := true;
      miss := result;
      miss.version := mapping;
    elsif result.requester = CONTEXTS then
      completion_lookup := NO_LOOKUP;
    else
      contexts[result.requester].lookup := NO_LOOKUP;
    endif;
    return;
  endif;

  if result.requester = CONTEXTS then
    assert flight_count > 0 & flight[0].stage = SENT & flight[0].queue = result.queue
      "completion translation for another packet";
    queue := flight[0].queue;
    assert queues[queue].generation = flight[0].generation
      "used descriptor written into a replaced ring";
    assert queues[queue].used_next = flight[0].head "used descriptors out of ring order";
    queues[queue].used_next := flight[0].head + flight[0].length;
    flight[0].stage := WRITING;
    flight[0].epoch := result.epoch;
    flight[0].version := result.version;
    completion_lookup := NO_LOOKUP;
    return;
  endif;

  w := result.requester;
  assert contexts[w].queue = result.queue & contexts[w].lookup = result.kind
    "translation answer taken by another request";
  contexts[w].lookup := NO_LOOKUP;

  if result.kind = RING_LOOKUP then
    contexts[w].window[contexts[w].window_count].descriptor := contexts[w].fetch;
    contexts[w].window[contexts[w].window_count].filled := false;
    contexts[w].window_count := contexts[w].window_count + 1;
    beats[w][beat_count[w]].queue := contexts[w].queue;
    beats[w][beat_count[w]].descriptor := contexts[w].fetch;
    beats[w][beat_count[w]].epoch := result.epoch;
    beats[w][beat_count[w]].version := result.version;
    beat_count[w] := beat_count[w] + 1;
    contexts[w].fetch := contexts[w].fetch + 1;
  else
    contexts[w].segment_valid := true;
    contexts[w].segment.queue := contexts[w].queue;
    contexts[w].segment.head := contexts[w].head;
    contexts[w].segment.length := contexts[w].chain_length;
    contexts[w].segment.generation := contexts[w].generation;
    contexts[w].segment.failure := false;
    contexts[w].segment.epoch := result.epoch;
    contexts[w].segment.version := result.version;
    contexts[w].segment.stage := READING;
    contexts[w].started := true;
    contexts[w].in_chain := false;
    contexts[w].chain_done := false;
    contexts[w].walked := contexts[w].walked + contexts[w].chain_length;
    undefine contexts[w].head;
    undefine contexts[w].chain_length;
    undefine contexts[w].chain_failed;
  endif;
end;

-- One descriptor a cycle from the head of the window
procedure examine(w: ContextNumber);
var
  entry: Entry;
  queue: QueueNumber;
begin
  queue := contexts[w].queue;

  -- Release at the budget, unless another context is loading
  if !contexts[w].in_chain & contexts[w].walked >= BUDGET & !others_loading(w) then
    release(w, true);
    return;
  endif;

  -- The modelled ring ends after DESCRIPTORS, which reads as an empty head
  if !contexts[w].in_chain & contexts[w].window_count = 0 & contexts[w].walk = capacity(queue)
     & contexts[w].lookup = NO_LOOKUP then
    release(w, false);
    return;
  endif;

  if contexts[w].chain_done | contexts[w].window_count = 0 then
    return;
  endif;
  if !contexts[w].window[0].filled then
    return;
  endif;
  entry := contexts[w].window[0];

  if entry.failed | !entry.available & contexts[w].in_chain then

    -- A chain abort closes the open packet; an unreadable head opens none
    if contexts[w].in_chain then
      if contexts[w].segment_valid then
        return;
      endif;
      contexts[w].segment_valid := true;
      contexts[w].segment.queue := queue;
      contexts[w].segment.head := contexts[w].head;
      contexts[w].segment.length := contexts[w].chain_length;
      contexts[w].segment.generation := contexts[w].generation;
      contexts[w].segment.failure := true;
      contexts[w].segment.stage := RETURNED;
      contexts[w].started := true;
    endif;
    disable(queue);
    release(w, false);
    return;
  endif;

  if !entry.available then
    release(w, false);
    return;
  endif;

  pop_window(w);
  if !contexts[w].in_chain then
    contexts[w].in_chain := true;
    contexts[w].head := entry.descriptor;
    contexts[w].chain_length := 0;
  endif;
  contexts[w].chain_length := contexts[w].chain_length + 1;
  contexts[w].walk := entry.descriptor + 1;
  if !entry.next then
    contexts[w].chain_done := true;
  endif;
end;

procedure reset_queue(queue: QueueNumber);
begin
  queues[queue].ring_index := 0;
  queues[queue].posted := 0;
  for descriptor: DescriptorNumber do
    undefine queues[queue].next[descriptor];
  endfor;
  queues[queue].doorbell_due := false;
  queues[queue].sent_next := 0;
  queues[queue].used_next := 0;
  queues[queue].enabled := true;
end;

startstate "reset"
begin
  for queue: QueueNumber do
    undefine queues[queue];
    queues[queue].pending := false;
    queues[queue].generation := 0;
    queues[queue].in_flight := 0;
    reset_queue(queue);
  endfor;
  for w: ContextNumber do
    clear_context(w);
    for position: WindowPosition do
      undefine beats[w][position];
    endfor;
    beat_count[w] := 0;
  endfor;
  next_queue := 0;
  for position: FlightPosition do
    undefine flight[position];
  endfor;
  flight_count := 0;
  completion_lookup := NO_LOOKUP;
  epoch := false;
  mapping := 0;
  entry_valid := false;
  undefine entry_version;
  undefine pipe;
  pipe.valid := false;
  undefine pipe_out;
  pipe_out.valid := false;
  miss_valid := false;
  undefine miss;
  sweep := LOOKUPS_RUN;
  invalidate_busy := false;
end;

function packets_in_flight(queue: QueueNumber): FlightCount;
var
  count: FlightCount;
begin
  count := 0;
  for position: FlightPosition do
    if position < flight_count & flight[position].queue = queue then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- The stream sends packets in flight order
function stream_position(): FlightCount;
begin
  for position: FlightPosition do
    if position < flight_count
       & (flight[position].stage = READING | flight[position].stage = RETURNED) then
      return position;
    endif;
  endfor;
  return flight_count;
end;

function possible(event: Event; target: Target): boolean;
var
  stream: FlightCount;
begin
  switch event
  case NOTHING, STREAM, RESPONSE, FILL, EVICT, INVALIDATE:
    if target != 0 then
      return false;
    endif;
  endswitch;

  switch event
  case NOTHING:
    return true;
  -- Software rewrites a queue once all its posts are used or an error stopped it
  case COMMIT:
    return target < QUEUES
           & (!queues[target].enabled | queues[target].used_next = queues[target].posted);
  case INVALIDATE:
    return TRANSLATE & INVALIDATIONS;
  case POST_ONE:
    return target < QUEUES & queues[target].posted + 1 <= capacity(target);
  case POST_TWO:
    return target < QUEUES & queues[target].posted + 2 <= capacity(target);
  case DOORBELL:
    return target < QUEUES & queues[target].doorbell_due;
  case BEAT, BEAT_ERROR:
    return target < CONTEXTS & beat_count[target] > 0;
  case DATA:
    return target < flight_count & flight[target].stage = READING;
  case STREAM:
    stream := stream_position();
    return stream < flight_count & flight[stream].stage = RETURNED;
  case RESPONSE:
    return flight_count > 0 & flight[0].stage = WRITING;
  case FILL:
    return miss_valid;
  case EVICT:
    return entry_valid;
  endswitch;
  return false;
end;

procedure take_beat(w: ContextNumber; failed: boolean);
var
  beat: Beat;
  queue: QueueNumber;
  filled: boolean;
begin
  beat := beats[w][0];
  for position: WindowPosition do
    if position + 1 < beat_count[w] then
      beats[w][position] := beats[w][position + 1];
    endif;
  endfor;
  undefine beats[w][beat_count[w] - 1];
  beat_count[w] := beat_count[w] - 1;

  if contexts[w].drops > 0 then
    contexts[w].drops := contexts[w].drops - 1;
    return;
  endif;

  assert contexts[w].phase = WALKING "beat for a context that is not walking";
  queue := contexts[w].queue;
  filled := false;
  for position: WindowPosition do
    if !filled & position < contexts[w].window_count & !contexts[w].window[position].filled then
      assert beat.queue = queue & beat.descriptor = contexts[w].window[position].descriptor
        "beat of another read taken into the window";
      contexts[w].window[position].filled := true;
      contexts[w].window[position].failed := failed;
      contexts[w].window[position].available := beat.descriptor < queues[queue].posted;
      if beat.descriptor < queues[queue].posted then
        contexts[w].window[position].next := queues[queue].next[beat.descriptor];
      else
        contexts[w].window[position].next := false;
      endif;
      filled := true;
    endif;
  endfor;
  assert filled "beat with no window entry waiting";
end;

ruleset event: Event; target: Target do
  rule "clock cycle"
    possible(event, target)
  ==>
  var
    held_at_start: array [QueueNumber] of boolean;
    queues_at_start: array [QueueNumber] of QueueState;
    pending_at_start: array [QueueNumber] of boolean;
    loading_at_start: boolean;
    result: PipeEntry;
    stream: FlightCount;
    queue: QueueNumber;
    moved: boolean;
    granted: boolean;
    assigned: boolean;
    doorbell: boolean;
    commit: boolean;
    candidate: QueueNumber;
  begin
    for q: QueueNumber do
      held_at_start[q] := held(q);
      pending_at_start[q] := queues[q].pending;
    endfor;
    queues_at_start := queues;
    loading_at_start := loading();

    -- Lookups take two cycles and leave with the epoch of the cycle they leave in
    result := pipe_out;
    if result.valid then
      result.epoch := epoch;
    endif;
    pipe_out := pipe;
    undefine pipe;
    pipe.valid := false;
    doorbell := false;
    commit := false;

    -- Translation answers
    if result.valid then
      deliver(result);
    endif;

    -- Contexts
    for w: ContextNumber do
      if contexts[w].phase = WALKING then
        examine(w);
      endif;
    endfor;

    -- Splitter, one packet a cycle
    moved := false;
    for w: ContextNumber do
      if !moved & flight_count < FLIGHT & contexts[w].segment_valid then
        flight[flight_count] := contexts[w].segment;
        flight_count := flight_count + 1;
        queue := contexts[w].segment.queue;
        queues[queue].in_flight := queues[queue].in_flight + 1;
        contexts[w].segment_valid := false;
        undefine contexts[w].segment;
        moved := true;
      endif;
    endfor;

    -- Completion of a packet without a used descriptor
    if flight_count > 0 & flight[0].stage = SENT & flight[0].failure then
      queue := flight[0].queue;
      queues[queue].in_flight := queues[queue].in_flight - 1;
      pop_flight();
    endif;

    -- Outside event
    switch event
    case NOTHING:
    case POST_ONE, POST_TWO:
      queues[target].next[queues[target].posted] := event = POST_TWO;
      if event = POST_TWO then
        queues[target].next[queues[target].posted + 1] := false;
        queues[target].posted := queues[target].posted + 2;
      else
        queues[target].posted := queues[target].posted + 1;
      endif;
      queues[target].doorbell_due := true;
    case DOORBELL:
      queues[target].doorbell_due := false;
      if queues[target].enabled then
        queues[target].pending := true;
        doorbell := true;
      endif;
    case BEAT:
      take_beat(target, false);
    case BEAT_ERROR:
      take_beat(target, true);
    case DATA:
      flight[target].stage := RETURNED;
    case STREAM:
      stream := stream_position();
      queue := flight[stream].queue;
      assert queues[queue].generation = flight[stream].generation
        "packet of a replaced ring on the stream";
      assert queues[queue].sent_next = flight[stream].head "packets out of ring order";
      queues[queue].sent_next := flight[stream].head + flight[stream].length;
      flight[stream].stage := SENT;
    case RESPONSE:
      queue := flight[0].queue;
      queues[queue].in_flight := queues[queue].in_flight - 1;
      pop_flight();
    -- An old-epoch answer is dropped and its requester looks up again
    case FILL:
      miss_valid := false;
      if miss.epoch = epoch then
        entry_valid := true;
        entry_version := miss.version;
        miss.hit := true;
        deliver(miss);
      elsif miss.requester = CONTEXTS then
        completion_lookup := NO_LOOKUP;
      else
        contexts[miss.requester].lookup := NO_LOOKUP;
      endif;
      undefine miss;
    -- Other pages take the entry's way
    case EVICT:
      entry_valid := false;
      undefine entry_version;
    case COMMIT:
      if !held_at_start[target] then
        queues[target].generation := (queues[target].generation + 1) % 2;
        reset_queue(target);
        commit := true;
      endif;
    case INVALIDATE:
      if !invalidate_busy then
        mapping := (mapping + 1) % 3;
        invalidate_busy := true;
        sweep := LOOKUPS_HELD;
      endif;
    endswitch;

    -- Translation requests, the completion writer first
    granted := false;
    if sweep = LOOKUPS_RUN then
      if completion_lookup = NO_LOOKUP & flight_count > 0
         & flight[0].stage = SENT & !flight[0].failure then
        pipe.valid := true;
        pipe.requester := CONTEXTS;
        pipe.kind := RING_LOOKUP;
        pipe.queue := flight[0].queue;
        completion_lookup := RING_LOOKUP;
        granted := true;
      endif;
      for w: ContextNumber do
        if !granted & contexts[w].phase = WALKING & contexts[w].lookup = NO_LOOKUP then
          if contexts[w].chain_done & !contexts[w].segment_valid then
            pipe.valid := true;
            pipe.requester := w;
            pipe.kind := BUFFER_LOOKUP;
            pipe.queue := contexts[w].queue;
            contexts[w].lookup := BUFFER_LOOKUP;
            granted := true;
          elsif !contexts[w].chain_done & contexts[w].window_count < WINDOW
                & contexts[w].fetch < capacity(contexts[w].queue) then
            pipe.valid := true;
            pipe.requester := w;
            pipe.kind := RING_LOOKUP;
            pipe.queue := contexts[w].queue;
            contexts[w].lookup := RING_LOOKUP;
            granted := true;
          endif;
        endif;
      endfor;
      if granted then
        pipe.hit := entry_valid | !TRANSLATE;
        if entry_valid then
          pipe.version := entry_version;
        else
          pipe.version := mapping;
        endif;
      endif;
    endif;

    -- Invalidation: drain the pipe, flip the epoch, sweep, then wait for the old epoch
    switch sweep
    case LOOKUPS_HELD:
      if !pipe.valid & !pipe_out.valid then
        epoch := !epoch;
        sweep := SWEEPING;
      endif;
    case SWEEPING:
      entry_valid := false;
      undefine entry_version;
      sweep := LOOKUPS_RUN;
    case LOOKUPS_RUN:
    endswitch;
    if invalidate_busy & sweep = LOOKUPS_RUN & !old_epoch_left() then
      invalidate_busy := false;
    endif;

    -- Scheduler: one load at a time. The load reads the ring state as it was at
    -- the start of the cycle, so a commit in the same cycle keeps its queue back.
    assigned := false;
    if !loading_at_start then
      for offset: QueueNumber do
        candidate := (next_queue + offset) % QUEUES;
        if !assigned & pending_at_start[candidate] & queues[candidate].enabled
           & !held_at_start[candidate] & !(commit & candidate = target) then
          for w: ContextNumber do
            if !assigned & contexts[w].phase = FREE then
              contexts[w].phase := WALKING;
              contexts[w].queue := candidate;
              contexts[w].generation := queues_at_start[candidate].generation;
              contexts[w].walk := queues_at_start[candidate].ring_index;
              contexts[w].fetch := queues_at_start[candidate].ring_index;
              contexts[w].started := false;
              contexts[w].walked := 0;
              contexts[w].in_chain := false;
              contexts[w].chain_done := false;
              if !(doorbell & candidate = target) then
                queues[candidate].pending := false;
              endif;
              next_queue := (candidate + 1) % QUEUES;
              assigned := true;
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- A context is free once nothing it issued is outstanding
    for w: ContextNumber do
      if contexts[w].phase = DRAINING & beat_count[w] = 0
         & !contexts[w].segment_valid & contexts[w].lookup = NO_LOOKUP then
        clear_context(w);
      endif;
    endfor;
  end;
endruleset;

-- Properties

invariant "one context per queue"
  forall w1: ContextNumber do forall w2: ContextNumber do
    w1 != w2 & contexts[w1].phase != FREE & contexts[w2].phase != FREE
    -> contexts[w1].queue != contexts[w2].queue
  endforall endforall;

invariant "held count matches the packets in flight"
  forall q: QueueNumber do queues[q].in_flight = packets_in_flight(q) endforall;

invariant "every access uses the current mapping once the invalidation is done"
  !invalidate_busy -> all_current();

invariant "no access of the new epoch uses a removed mapping"
  sweep = LOOKUPS_RUN -> current_epoch_current();

liveness "the pipeline drains"
  flight_count = 0
  & forall w: ContextNumber do contexts[w].phase = FREE endforall
  & forall q: QueueNumber do
      !queues[q].doorbell_due & !queues[q].pending
      & (queues[q].enabled -> queues[q].used_next = queues[q].posted)
    endforall;

cover "a budget release"
  exists w: ContextNumber do contexts[w].phase = DRAINING & queues[contexts[w].queue].pending endexists;

cover "a context drops beats"
  exists w: ContextNumber do contexts[w].drops > 0 endexists;

cover "a commit waits for a held queue"
  exists q: QueueNumber do queues[q].in_flight > 0 & !exists w: ContextNumber do
    contexts[w].phase != FREE & contexts[w].queue = q endexists endexists;

cover "an invalidation waits for the old epoch"
  !INVALIDATIONS | invalidate_busy & sweep = LOOKUPS_RUN;

-- Walking past the budget needs two contexts and a budget of two
cover "a context at its budget walks on while another loads"
  CONTEXTS < 2 | BUDGET < 2 | exists w: ContextNumber do
    contexts[w].phase = WALKING & contexts[w].started & !contexts[w].in_chain
    & contexts[w].walked >= BUDGET & others_loading(w) endexists;
