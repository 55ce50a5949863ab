-- Packed-ring messages between a driver and one walker context

-- The driver publishes each chain continuation first and head last. Memory
-- takes each descriptor read's snapshot at any time after the read is issued,
-- but returns the beats of the context's ID in issue order. The context keeps
-- a list of the beats it expects and treats any other arrival as an error.

const
  RING_SIZE: 2;
  CHAINS: 4;
  WINDOW: 2;
  BUDGET: 2;
  READS: 5;
  INJECT_ERRORS: true;

type
  Index: 0 .. RING_SIZE - 1;
  Slots: 0 .. RING_SIZE;
  ChainId: 0 .. CHAINS - 1;
  ChainCount: 0 .. CHAINS;

  -- The last descriptor of a chain carries its chain number, the others CHAINS
  BufferId: 0 .. CHAINS;

  WindowCount: 0 .. WINDOW;
  WindowPosition: 0 .. WINDOW - 1;
  ReadCount: 0 .. READS;
  ReadPosition: 0 .. READS - 1;

  Descriptor: record
    id: BufferId;
    next: boolean;
    indirect: boolean;
    avail: boolean;
    used: boolean;
  end;

  Entry: record
    slot: Index;
    wrap: boolean;
    filled: boolean;
    failed: boolean;
    data: Descriptor;
  end;

  ReadKind: enum { RING_READ, TABLE_READ };
  Expectation: enum { EXPECT_RING, EXPECT_TABLE, EXPECT_DROP };

  Read: record
    kind: ReadKind;
    slot: Index;
    table: ChainId;
    served: boolean;
    failed: boolean;
    data: Descriptor;
    fresh: boolean;
  end;

  UsedWrite: record
    slot: Index;
    wrap: boolean;
    id: BufferId;
  end;

var
  -- guest memory
  ring: array [Index] of Descriptor;
  table_written: array [ChainId] of boolean;

  -- driver
  driver_index: Index;
  driver_wrap: boolean;
  driver_used_index: Index;
  driver_used_wrap: boolean;
  posted: ChainCount;
  reclaimed: ChainCount;
  posting: boolean;
  post_length: Slots;
  post_written: Slots;
  post_indirect: boolean;
  doorbell_due: boolean;
  chain_head: array [ChainId] of Index;
  chain_wrap: array [ChainId] of boolean;
  chain_length: array [ChainId] of Slots;

  -- queue state
  pending: boolean;
  enabled: boolean;
  queue_index: Index;
  queue_wrap: boolean;

  -- walker context
  walking: boolean;
  walk_index: Index;
  walk_wrap: boolean;
  fetch_index: Index;
  fetch_wrap: boolean;
  window: array [WindowPosition] of Entry;
  window_count: WindowCount;
  expect: array [ReadPosition] of Expectation;
  expect_count: ReadCount;
  in_chain: boolean;
  chain_slots: Slots;
  head_slot: Index;
  head_wrap: boolean;
  refetched: boolean;
  walked: 0 .. BUDGET + RING_SIZE;
  table_wait: boolean;
  table_id: BufferId;

  -- read channel, memory side
  reads: array [ReadPosition] of Read;
  read_count: ReadCount;

  -- stream and used-descriptor writes
  sent: ChainCount;
  writes: array [ChainId] of UsedWrite;
  write_count: ChainCount;
  responses: ChainCount;
  outstanding_writes: ChainCount;
  errors_left: 0 .. 1;

function next_index(index: Index): Index;
begin
  if index = RING_SIZE - 1 then
    return 0;
  endif;
  return index + 1;
end;

function slots_in_flight(): Slots;
var
  total: 0 .. CHAINS * RING_SIZE;
begin
  total := 0;
  for chain: ChainId do
    if chain >= reclaimed & chain < posted then
      total := total + chain_length[chain];
    endif;
  endfor;
  return total;
end;

function available(data: Descriptor; wrap: boolean): boolean;
begin
  return data.avail = wrap & data.used != wrap;
end;

procedure clear_window();
begin
  for position: WindowPosition do
    undefine window[position];
  endfor;
  window_count := 0;
end;

procedure pop_window();
begin
  for position: WindowPosition do
    if position + 1 < window_count then
      window[position] := window[position + 1];
    endif;
  endfor;
  undefine window[window_count - 1];
  window_count := window_count - 1;
end;

procedure issue_read(kind: ReadKind; slot: Index; table: BufferId; expectation: Expectation);
begin
  assert read_count < READS "read channel full";
  undefine reads[read_count];
  reads[read_count].kind := kind;
  reads[read_count].slot := slot;
  if kind = TABLE_READ then
    reads[read_count].table := table;
  endif;
  reads[read_count].served := false;
  read_count := read_count + 1;
  expect[expect_count] := expectation;
  expect_count := expect_count + 1;
end;

-- Beats still owed to the window are dropped by count when they arrive
procedure drop_window();
begin
  for position: ReadPosition do
    if position < expect_count & expect[position] = EXPECT_RING then
      expect[position] := EXPECT_DROP;
    endif;
  endfor;
  clear_window();
end;

procedure release(budget: boolean);
begin
  drop_window();
  queue_index := walk_index;
  queue_wrap := walk_wrap;
  walking := false;
  in_chain := false;
  undefine walk_index;
  undefine walk_wrap;
  undefine fetch_index;
  undefine fetch_wrap;
  undefine walked;
  undefine refetched;
  undefine chain_slots;
  undefine head_slot;
  undefine head_wrap;
  if budget & enabled then
    pending := true;
  endif;
end;

procedure disable_queue();
begin
  enabled := false;
  pending := false;
end;

procedure finish_chain(id: BufferId);
begin
  assert id = sent "packet out of ring order";
  assert id < posted "packet for a chain never posted";
  assert chain_head[id] = head_slot & chain_wrap[id] = head_wrap "packet from the wrong head";
  assert chain_length[id] = chain_slots "packet with the wrong descriptor count";
  sent := sent + 1;
  writes[write_count].slot := head_slot;
  writes[write_count].wrap := head_wrap;
  writes[write_count].id := id;
  write_count := write_count + 1;
  outstanding_writes := outstanding_writes + 1;
  walked := walked + chain_slots;
  in_chain := false;
  undefine chain_slots;
  undefine head_slot;
  undefine head_wrap;
  if walked >= BUDGET then
    release(true);
  endif;
end;

procedure abort_chain();
begin
  assert sent < posted "aborted chain never posted";
  assert chain_head[sent] = head_slot & chain_wrap[sent] = head_wrap "abort at the wrong head";
  sent := sent + 1;
  disable_queue();
  release(false);
end;

-- Messages in flight are left alone
procedure reset_queue();
begin
  for slot: Index do
    clear ring[slot];
    ring[slot].id := 0;
  endfor;
  for chain: ChainId do
    table_written[chain] := false;
    undefine chain_head[chain];
    undefine chain_wrap[chain];
    undefine chain_length[chain];
  endfor;
  driver_index := 0;
  driver_wrap := true;
  driver_used_index := 0;
  driver_used_wrap := true;
  posted := 0;
  reclaimed := 0;
  posting := false;
  undefine post_length;
  undefine post_written;
  undefine post_indirect;
  doorbell_due := false;
  pending := false;
  enabled := true;
  queue_index := 0;
  queue_wrap := true;
  walking := false;
  undefine walk_index;
  undefine walk_wrap;
  undefine fetch_index;
  undefine fetch_wrap;
  clear_window();
  in_chain := false;
  undefine chain_slots;
  undefine head_slot;
  undefine head_wrap;
  undefine refetched;
  undefine walked;
  table_wait := false;
  undefine table_id;
  sent := 0;
  if INJECT_ERRORS then
    errors_left := 1;
  else
    errors_left := 0;
  endif;
end;

procedure clear_channels();
begin
  for position: ReadPosition do
    undefine expect[position];
    undefine reads[position];
  endfor;
  expect_count := 0;
  read_count := 0;
  for chain: ChainId do
    undefine writes[chain];
  endfor;
  write_count := 0;
  responses := 0;
  outstanding_writes := 0;
end;

startstate "empty ring"
begin
  clear_channels();
  reset_queue();
end;

-- Driver

ruleset length: 1 .. RING_SIZE; indirect: boolean do
  rule "driver starts a chain"
    !posting & posted < CHAINS & slots_in_flight() + length <= RING_SIZE
  ==>
  begin
    chain_head[posted] := driver_index;
    chain_wrap[posted] := driver_wrap;
    chain_length[posted] := length;
    posting := true;
    post_length := length;
    post_written := 0;
    post_indirect := indirect;
    if indirect then
      table_written[posted] := true;
    endif;
  end;
endruleset;

rule "driver writes a descriptor"
  posting
==>
var
  position: 0 .. RING_SIZE - 1;
  slot: Index;
  wrap: boolean;
begin
  position := post_length - 1 - post_written;
  slot := (driver_index + position) % RING_SIZE;
  wrap := driver_wrap;
  if driver_index + position >= RING_SIZE then
    wrap := !wrap;
  endif;
  if position = post_length - 1 then
    ring[slot].id := posted;
  else
    ring[slot].id := CHAINS;
  endif;
  ring[slot].next := position < post_length - 1;
  ring[slot].indirect := post_indirect & position = post_length - 1;
  ring[slot].avail := wrap;
  ring[slot].used := !wrap;
  post_written := post_written + 1;

  -- The head is written last and publishes the chain
  if position = 0 then
    if driver_index + post_length >= RING_SIZE then
      driver_wrap := !driver_wrap;
    endif;
    driver_index := (driver_index + post_length) % RING_SIZE;
    posted := posted + 1;
    posting := false;
    undefine post_length;
    undefine post_written;
    undefine post_indirect;
    doorbell_due := true;
  endif;
end;

rule "driver rings the doorbell"
  doorbell_due
==>
begin
  doorbell_due := false;
  if enabled then
    pending := true;
  endif;
end;

rule "driver reclaims a used chain"
  reclaimed < posted
  & ring[driver_used_index].avail = driver_used_wrap
  & ring[driver_used_index].used = driver_used_wrap
==>
begin
  assert ring[driver_used_index].id = reclaimed "used descriptor with the wrong buffer ID";
  if driver_used_index + chain_length[reclaimed] >= RING_SIZE then
    driver_used_wrap := !driver_used_wrap;
  endif;
  driver_used_index := (driver_used_index + chain_length[reclaimed]) % RING_SIZE;
  reclaimed := reclaimed + 1;
end;

-- Scheduler

-- A context is free only when no beat of its reads is still owed
rule "queue assigned to the free context"
  !walking & expect_count = 0 & pending & enabled
==>
begin
  pending := false;
  walking := true;
  walk_index := queue_index;
  walk_wrap := queue_wrap;
  fetch_index := queue_index;
  fetch_wrap := queue_wrap;
  walked := 0;
  refetched := false;
end;

-- Walker context

-- Fetches stop at the ring end. The window never spans more than one lap,
-- because a slot read two laps ahead can still hold the descriptor of two laps
-- back, whose wrap bit matches, while that descriptor's used write is in flight.
rule "context fetches descriptors"
  walking & window_count < WINDOW & window_count < RING_SIZE & read_count < READS
==>
var
  count: WindowCount;
begin
  count := 0;
  while window_count < WINDOW & window_count < RING_SIZE & read_count < READS
        & (count = 0 | fetch_index != 0) do
    undefine window[window_count];
    window[window_count].slot := fetch_index;
    window[window_count].wrap := fetch_wrap;
    window[window_count].filled := false;
    window_count := window_count + 1;
    issue_read(RING_READ, fetch_index, 0, EXPECT_RING);
    if fetch_index = RING_SIZE - 1 then
      fetch_wrap := !fetch_wrap;
    endif;
    fetch_index := next_index(fetch_index);
    count := count + 1;
  endwhile;
end;

rule "context examines the next descriptor"
  walking & !table_wait & window_count > 0 & window[0].filled
==>
var
  entry: Entry;
begin
  entry := window[0];
  if entry.failed then

    -- Error on the head: no packet is open
    if in_chain then
      abort_chain();
    else
      disable_queue();
      release(false);
    endif;

  elsif !available(entry.data, entry.wrap) then
    if !in_chain then
      release(false);
    elsif !refetched then
      refetched := true;
      drop_window();
      fetch_index := entry.slot;
      fetch_wrap := entry.wrap;
    else
      error "chain continuation unavailable after a refetch";
    endif;

  else
    pop_window();
    if !in_chain then
      in_chain := true;
      chain_slots := 0;
      head_slot := entry.slot;
      head_wrap := entry.wrap;
    endif;
    chain_slots := chain_slots + 1;
    refetched := false;
    if entry.slot = RING_SIZE - 1 then
      walk_wrap := !walk_wrap;
    endif;
    walk_index := next_index(entry.slot);

    if entry.data.next & entry.data.indirect then
      error "INDIRECT with NEXT from a correct driver";
    elsif entry.data.next & chain_slots = RING_SIZE then
      error "chain longer than the ring from a correct driver";
    elsif entry.data.indirect then
      table_wait := true;
      table_id := entry.data.id;
      issue_read(TABLE_READ, 0, entry.data.id, EXPECT_TABLE);
    elsif !entry.data.next then
      finish_chain(entry.data.id);
    endif;
  endif;
end;

-- Memory

ruleset position: ReadPosition; fail: boolean do
  rule "memory serves a read"
    position < read_count & !reads[position].served & (!fail | errors_left > 0)
  ==>
  begin
    reads[position].served := true;
    reads[position].failed := fail;
    if fail then
      errors_left := errors_left - 1;
    endif;
    if reads[position].kind = RING_READ then
      reads[position].data := ring[reads[position].slot];
    else
      reads[position].fresh := table_written[reads[position].table];
    endif;
  end;
endruleset;

rule "read beat returns"
  read_count > 0 & reads[0].served
==>
var
  beat: Read;
  expectation: Expectation;
  filled: boolean;
begin
  beat := reads[0];
  for position: ReadPosition do
    if position + 1 < read_count then
      reads[position] := reads[position + 1];
    endif;
  endfor;
  undefine reads[read_count - 1];
  read_count := read_count - 1;

  if expect_count = 0 then
    error "read beat with no read outstanding";
  endif;
  expectation := expect[0];
  for position: ReadPosition do
    if position + 1 < expect_count then
      expect[position] := expect[position + 1];
    endif;
  endfor;
  undefine expect[expect_count - 1];
  expect_count := expect_count - 1;

  switch expectation
  case EXPECT_DROP:
  case EXPECT_RING:
    if beat.kind != RING_READ then
      error "table beat taken as a ring descriptor";
    endif;
    filled := false;
    for position: WindowPosition do
      if !filled & position < window_count & !window[position].filled then
        if window[position].slot != beat.slot then
          error "ring beat for another slot";
        endif;
        window[position].filled := true;
        window[position].failed := beat.failed;
        window[position].data := beat.data;
        filled := true;
      endif;
    endfor;
    assert filled "ring beat with no window entry";
  case EXPECT_TABLE:
    if beat.kind != TABLE_READ | !table_wait then
      error "ring beat taken as an indirect table";
    endif;
    table_wait := false;
    if beat.failed then
      abort_chain();
    else
      assert beat.fresh "indirect table read before the driver wrote it";
      finish_chain(table_id);
    endif;
    undefine table_id;
  endswitch;
end;

rule "used descriptor lands"
  write_count > 0
==>
var
  write: UsedWrite;
  owned: boolean;
begin
  write := writes[0];
  for chain: ChainId do
    if chain + 1 < write_count then
      writes[chain] := writes[chain + 1];
    endif;
  endfor;
  undefine writes[write_count - 1];
  write_count := write_count - 1;

  -- The device may write only the head of a chain the driver has not reclaimed
  owned := false;
  for chain: ChainId do
    if chain >= reclaimed & chain < posted then
      if chain_head[chain] = write.slot & chain_wrap[chain] = write.wrap then
        owned := true;
      endif;
    endif;
  endfor;
  assert owned "used descriptor written to a slot the device does not own";

  ring[write.slot].id := write.id;
  ring[write.slot].next := false;
  ring[write.slot].indirect := false;
  ring[write.slot].avail := write.wrap;
  ring[write.slot].used := write.wrap;
  responses := responses + 1;
end;

rule "write response returns"
  responses > 0
==>
begin
  responses := responses - 1;
  if outstanding_writes = 0 then
    error "write response with no write outstanding";
  endif;
  outstanding_writes := outstanding_writes - 1;
end;

-- Software resets the queue once it is finished or disabled and no longer held
rule "software resets the queue"
  (reclaimed = CHAINS | !enabled) & !posting & !doorbell_due
  & !walking & expect_count = 0 & outstanding_writes = 0
==>
begin
  reset_queue();
end;

-- Properties

invariant "one chain in the table wait"
  table_wait -> walking & in_chain;

invariant "window beats match the expectations"
  window_count <= expect_count + WINDOW;

invariant "stream never runs ahead of the driver"
  sent <= posted & reclaimed <= sent;

liveness "every chain is used or the queue stops"
  reclaimed = CHAINS | !enabled;

-- A ring of one holds no chain, so nothing is fetched again there
cover "a continuation is fetched again"
  RING_SIZE = 1 | walking & refetched;

cover "a chain wraps the ring end"
  in_chain & head_slot = RING_SIZE - 1 & walk_index = 0;

cover "an indirect table is read"
  table_wait;

cover "the queue is disabled by an error"
  !enabled;

cover "a released context still owes beats"
  !walking & expect_count > 0;

cover "every chain is used"
  reclaimed = CHAINS;
