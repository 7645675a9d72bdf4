-- ============================================================================
-- response_buffer.m: memory engine buffer reservation, cycle by cycle
-- ============================================================================

const
  SLOTS: 2;
  BLOCKS: 3;
  ENTRIES: 2;
  LANDING: 1;

  -- Five read bursts fill the landing entry, the assembly register and all
  -- three blocks.
  READ_BURSTS: 5;
  WRITE_BURSTS: 1;

  -- A slot reserves a block only if one free block then remains for every
  -- other slot that holds none. Without it a stalled stream can take them all.
  STARVATION_RULE: true;

type
  Slot: 0..SLOTS-1;
  Block: 0..BLOCKS-1;
  BlockCount: 0..BLOCKS;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Burst: 0..READ_BURSTS-1;
  BurstCount: 0..READ_BURSTS;
  SupplyCount: 0..WRITE_BURSTS*ENTRIES;
  Credit: 0..LANDING;
  Kind: enum { Idle, Reading, Writing };

  -- read port requesters: slot s reads out for its feed target, SLOTS is W
  ReadRequester: 0..SLOTS;
  -- write port requesters: slot s stages drain data, SLOTS is R
  WriteRequester: 0..SLOTS;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- streams
  stream: array [Slot] of record
    kind: Kind;
    reserved: BurstCount;
    completed: BurstCount;
    target_stalled: boolean;
    supplied: SupplyCount;
    supply: SupplyCount;
  end;

  -- block table and reservation order per slot
  block: array [Block] of record
    owned: boolean;
    owner: Slot;
    burst: Burst;
    written: EntryCount;
    read: EntryCount;
    announced: boolean;
  end;
  order: array [Slot] of record
    count: BlockCount;
    list: array [0..BLOCKS-1] of Block;
  end;

  -- read port pipeline and read-out registers
  read_stage: record
    valid: boolean;
    requester: ReadRequester;
    burst: Burst;
    entry: Entry;
    owner: Slot;
  end;
  assembly: array [Slot] of record
    halves: EntryCount;
    burst: Burst;
  end;
  output: record
    valid: boolean;
    slot: Slot;
    burst: Burst;
  end;

  -- write order and W register
  write_order: record
    count: BlockCount;
    list: array [0..BLOCKS-1] of Block;
  end;
  w: record
    valid: boolean;
    id: Slot;
    burst: Burst;
    entry: Entry;
  end;

  -- arbitration pointers
  read_pointer: ReadRequester;
  write_pointer: WriteRequester;
  reserve_pointer: Slot;
  output_pointer: Slot;

  -- feed targets
  credit: array [Slot] of Credit;
  landing: array [Slot] of Credit;

  -- AXI4 channels
  ar: record valid: boolean; id: Slot; burst: Burst; end;
  aw: record valid: boolean; id: Slot; burst: Burst; end;
  r: record valid: boolean; id: Slot; burst: Burst; entry: Entry; end;
  b: record valid: boolean; id: Slot; end;

  -- L2 slave
  slave_read: array [Slot] of record
    count: BurstCount;
    list: array [0..BLOCKS-1] of Burst;
    entry: EntryCount;
  end;
  -- A block is freed when its last W entry is read, so the slave can hold
  -- one AW more than there are blocks.
  slave_write: record
    count: 0..BLOCKS+1;
    id: array [0..BLOCKS] of Slot;
    burst: array [0..BLOCKS] of Burst;
    entry: EntryCount;
  end;
  responses: array [Slot] of BurstCount;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function held(s: Slot): BlockCount;
var
  count: BlockCount;
begin
  count := 0;
  for k: Block do
    if block[k].owned then
      if block[k].owner = s then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function free_blocks(): BlockCount;
var
  count: BlockCount;
begin
  count := 0;
  for k: Block do
    if !block[k].owned then
      count := count + 1;
    endif;
  end;
  return count;
end;

function may_reserve(s: Slot): boolean;
var
  empty_slots: 0..SLOTS;
begin
  if free_blocks() = 0 then
    return false;
  endif;
  if !STARVATION_RULE then
    return true;
  endif;
  empty_slots := 0;
  for t: Slot do
    if t != s & held(t) = 0 then
      empty_slots := empty_slots + 1;
    endif;
  end;
  return free_blocks() - 1 >= empty_slots;
end;

function stream_limit(s: Slot): BurstCount;
begin
  if stream[s].kind = Reading then
    return READ_BURSTS;
  endif;
  return WRITE_BURSTS;
end;

-- oldest block of slot s that is still filling, or BLOCKS if none
function filling_block(s: Slot): BlockCount;
begin
  for i: 0..BLOCKS-1 do
    if i < order[s].count then
      if block[order[s].list[i]].written < ENTRIES then
        return order[s].list[i];
      endif;
    endif;
  end;
  return BLOCKS;
end;

procedure free_head_block(s: Slot);
var
  k: Block;
begin
  k := order[s].list[0];
  if !block[k].owned | block[k].owner != s then
    error "block freed by a slot that does not own it";
  endif;
  block[k].owned := false;
  undefine block[k].owner;
  undefine block[k].burst;
  undefine block[k].written;
  undefine block[k].read;
  undefine block[k].announced;
  for i: 0..BLOCKS-1 do
    if i + 1 < order[s].count then
      order[s].list[i] := order[s].list[i + 1];
    else
      undefine order[s].list[i];
    endif;
  end;
  order[s].count := order[s].count - 1;
end;

procedure clear_stream(s: Slot);
begin
  stream[s].kind := Idle;
  undefine stream[s].reserved;
  undefine stream[s].completed;
  undefine stream[s].target_stalled;
  undefine stream[s].supplied;
  undefine stream[s].supply;
end;

-- ----------------------------------------------------------------------------
-- Dispatch
-- ----------------------------------------------------------------------------

-- The target stall and the source supply are fixed at dispatch, so that the
-- liveness check cannot reach them later and call the stream finished.
ruleset s: Slot; stalled: boolean do
  rule "dispatch read stream"
    stream[s].kind = Idle
  ==>
  begin
    stream[s].kind := Reading;
    stream[s].reserved := 0;
    stream[s].completed := 0;
    stream[s].target_stalled := stalled;
  end;
end;

-- Only the last slot writes. Two write streams at once are left to the AXI4
-- message model, to keep this one under five minutes.
ruleset s: Slot; supply: SupplyCount do
  rule "dispatch write stream"
    s = SLOTS - 1 & stream[s].kind = Idle & (supply = 1 | supply = WRITE_BURSTS * ENTRIES)
  ==>
  begin
    stream[s].kind := Writing;
    stream[s].reserved := 0;
    stream[s].completed := 0;
    stream[s].supplied := 0;
    stream[s].supply := supply;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine clock edge
-- ----------------------------------------------------------------------------

rule "clock"
  true
==>
var
  load_slot: 0..SLOTS;
  read_winner: 0..SLOTS+1;
  write_winner: 0..SLOTS+1;
  reserve_winner: 0..SLOTS;
  announce_slot: 0..SLOTS;
  candidate: 0..SLOTS;
  k: Block;
  target: BlockCount;
  head: Block;
  in_flight: 0..1;
  announced: boolean;
begin

  -- output register load
  load_slot := SLOTS;
  if !output.valid then
    for step: 0..SLOTS-1 do
      candidate := (output_pointer + step) % SLOTS;
      if load_slot = SLOTS & assembly[candidate].halves = ENTRIES & credit[candidate] > 0 then
        load_slot := candidate;
      endif;
    end;
  endif;

  -- read port arbitration
  read_winner := SLOTS + 1;
  for step: 0..SLOTS do
    candidate := (read_pointer + step) % (SLOTS + 1);
    if read_winner = SLOTS + 1 then
      if candidate = SLOTS then
        if write_order.count > 0 & !w.valid
           & !(read_stage.valid & read_stage.requester = SLOTS) then
          read_winner := SLOTS;
        endif;
      elsif stream[candidate].kind = Reading & order[candidate].count > 0 then
        head := order[candidate].list[0];
        in_flight := (read_stage.valid & read_stage.requester = candidate) ? 1 : 0;
        if block[head].read < block[head].written
           & assembly[candidate].halves + in_flight < ENTRIES then
          read_winner := candidate;
        endif;
      endif;
    endif;
  end;

  -- write port arbitration
  write_winner := SLOTS + 1;
  for step: 0..SLOTS do
    candidate := (write_pointer + step) % (SLOTS + 1);
    if write_winner = SLOTS + 1 then
      if candidate = SLOTS then
        if r.valid then
          write_winner := SLOTS;
        endif;
      elsif stream[candidate].kind = Writing then
        if stream[candidate].supplied < stream[candidate].supply
           & filling_block(candidate) != BLOCKS then
          write_winner := candidate;
        endif;
      endif;
    endif;
  end;

  -- reservation, one block per cycle
  reserve_winner := SLOTS;
  for step: 0..SLOTS-1 do
    candidate := (reserve_pointer + step) % SLOTS;
    if reserve_winner = SLOTS & stream[candidate].kind != Idle then
      if stream[candidate].reserved < stream_limit(candidate) & may_reserve(candidate) then
        if stream[candidate].kind = Reading & !ar.valid then
          reserve_winner := candidate;
        elsif stream[candidate].kind = Writing & filling_block(candidate) = BLOCKS then
          reserve_winner := candidate;
        endif;
      endif;
    endif;
  end;

  -- AW for a staged block, lowest slot first
  announce_slot := SLOTS;
  if !aw.valid then
    for candidate_slot: Slot do
      if announce_slot = SLOTS & stream[candidate_slot].kind = Writing then
        for i: 0..BLOCKS-1 do
          if i < order[candidate_slot].count then
            k := order[candidate_slot].list[i];
            if block[k].written = ENTRIES & !block[k].announced & announce_slot = SLOTS then
              announce_slot := candidate_slot;
            endif;
          endif;
        end;
      endif;
    end;
  endif;

  -- read data from the macro, one cycle after the read
  if read_stage.valid then
    if read_stage.requester = SLOTS then
      w.valid := true;
      w.id := read_stage.owner;
      w.burst := read_stage.burst;
      w.entry := read_stage.entry;
    else
      alias a: assembly[read_stage.requester] do
        if a.halves = 0 then
          a.burst := read_stage.burst;
        elsif a.burst != read_stage.burst then
          error "read-out pairs entries of different bursts";
        endif;
        if read_stage.entry != a.halves then
          error "read-out entries out of order";
        endif;
        a.halves := a.halves + 1;
      end;
    endif;
    read_stage.valid := false;
    undefine read_stage.requester;
    undefine read_stage.burst;
    undefine read_stage.entry;
    undefine read_stage.owner;
  endif;

  if load_slot != SLOTS then
    output.valid := true;
    output.slot := load_slot;
    output.burst := assembly[load_slot].burst;
    credit[load_slot] := credit[load_slot] - 1;
    assembly[load_slot].halves := 0;
    undefine assembly[load_slot].burst;
    output_pointer := (load_slot + 1) % SLOTS;
  endif;

  -- read issue; the block is free again once its last entry is read
  if read_winner != SLOTS + 1 then
    if read_winner = SLOTS then
      head := write_order.list[0];
    else
      head := order[read_winner].list[0];
    endif;
    read_stage.valid := true;
    read_stage.requester := read_winner;
    read_stage.burst := block[head].burst;
    read_stage.entry := block[head].read;
    read_stage.owner := block[head].owner;
    block[head].read := block[head].read + 1;
    if block[head].read = ENTRIES then
      if read_winner = SLOTS then
        for i: 0..BLOCKS-1 do
          if i + 1 < write_order.count then
            write_order.list[i] := write_order.list[i + 1];
          else
            undefine write_order.list[i];
          endif;
        end;
        write_order.count := write_order.count - 1;
      endif;
      if order[block[head].owner].list[0] != head then
        error "block freed out of its slot's order";
      endif;
      free_head_block(block[head].owner);
    endif;
    read_pointer := (read_winner + 1) % (SLOTS + 1);
  endif;

  -- buffer write: R data or drain staging
  if write_winner = SLOTS then
    if stream[r.id].kind != Reading then
      error "R beat for a slot with no read stream";
    endif;
    target := filling_block(r.id);
    if target = BLOCKS then
      error "R beat with no reserved block";
    endif;
    if block[target].burst != r.burst | block[target].written != r.entry then
      error "R beat written to the wrong block or entry";
    endif;
    block[target].written := block[target].written + 1;
    r.valid := false;
    undefine r.id;
    undefine r.burst;
    undefine r.entry;
    write_pointer := 0;
  elsif write_winner != SLOTS + 1 then
    target := filling_block(write_winner);
    block[target].written := block[target].written + 1;
    stream[write_winner].supplied := stream[write_winner].supplied + 1;
    write_pointer := write_winner + 1;
  endif;

  if reserve_winner != SLOTS then
    for free_block: Block do
      if !block[free_block].owned then
        k := free_block;
      endif;
    end;
    block[k].owned := true;
    block[k].owner := reserve_winner;
    block[k].burst := stream[reserve_winner].reserved;
    block[k].written := 0;
    block[k].read := 0;
    block[k].announced := false;
    order[reserve_winner].list[order[reserve_winner].count] := k;
    order[reserve_winner].count := order[reserve_winner].count + 1;
    if stream[reserve_winner].kind = Reading then
      ar.valid := true;
      ar.id := reserve_winner;
      ar.burst := stream[reserve_winner].reserved;
    endif;
    stream[reserve_winner].reserved := stream[reserve_winner].reserved + 1;
    reserve_pointer := (reserve_winner + 1) % SLOTS;
  endif;

  if announce_slot != SLOTS then
    announced := false;
    for i: 0..BLOCKS-1 do
      if !announced & i < order[announce_slot].count then
        k := order[announce_slot].list[i];
        if block[k].written = ENTRIES & !block[k].announced then
          block[k].announced := true;
          aw.valid := true;
          aw.id := announce_slot;
          aw.burst := block[k].burst;
          write_order.list[write_order.count] := k;
          write_order.count := write_order.count + 1;
          announced := true;
        endif;
      endif;
    end;
  endif;

  -- B response, always taken
  if b.valid then
    if stream[b.id].kind != Writing then
      error "B response for a slot with no write stream";
    endif;
    stream[b.id].completed := stream[b.id].completed + 1;
    if stream[b.id].completed = WRITE_BURSTS then
      clear_stream(b.id);
    endif;
    b.valid := false;
    undefine b.id;
  endif;

end;

-- ----------------------------------------------------------------------------
-- Crossbar and fabric
-- ----------------------------------------------------------------------------

rule "crossbar takes feed beat"
  output.valid
==>
var
  s: Slot;
begin
  s := output.slot;
  if landing[s] = LANDING then
    error "feed beat sent without landing space";
  endif;
  if stream[s].kind != Reading then
    error "feed beat for a slot with no read stream";
  endif;
  if output.burst != stream[s].completed then
    error "feed beats out of order";
  endif;
  landing[s] := landing[s] + 1;
  stream[s].completed := stream[s].completed + 1;
  if stream[s].completed = READ_BURSTS then
    clear_stream(s);
  endif;
  output.valid := false;
  undefine output.slot;
  undefine output.burst;
end;

-- The fabric drains a landing entry and its credit returns. A stalled
-- target's stream never comes back to Idle, so its flag stays set.
ruleset s: Slot do
  rule "fabric takes vector"
    landing[s] > 0
    & !(stream[s].kind = Reading & stream[s].target_stalled = true)
  ==>
  begin
    landing[s] := landing[s] - 1;
    credit[s] := credit[s] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- L2 slave
-- ----------------------------------------------------------------------------

rule "L2 accepts AR"
  ar.valid
==>
begin
  alias q: slave_read[ar.id] do
    q.list[q.count] := ar.burst;
    q.count := q.count + 1;
  end;
  ar.valid := false;
  undefine ar.id;
  undefine ar.burst;
end;

ruleset s: Slot do
  rule "L2 returns R beat"
    slave_read[s].count > 0 & !r.valid
  ==>
  begin
    alias q: slave_read[s] do
      r.valid := true;
      r.id := s;
      r.burst := q.list[0];
      r.entry := q.entry;
      if q.entry = ENTRIES - 1 then
        for i: 0..BLOCKS-1 do
          if i + 1 < q.count then
            q.list[i] := q.list[i + 1];
          else
            undefine q.list[i];
          endif;
        end;
        q.count := q.count - 1;
        q.entry := 0;
      else
        q.entry := q.entry + 1;
      endif;
    end;
  end;
end;

rule "L2 accepts AW"
  aw.valid
==>
begin
  slave_write.id[slave_write.count] := aw.id;
  slave_write.burst[slave_write.count] := aw.burst;
  slave_write.count := slave_write.count + 1;
  aw.valid := false;
  undefine aw.id;
  undefine aw.burst;
end;

rule "L2 accepts W beat"
  w.valid & slave_write.count > 0
==>
begin
  if w.id != slave_write.id[0] | w.burst != slave_write.burst[0] | w.entry != slave_write.entry then
    error "W beat does not belong to the oldest AW";
  endif;
  if w.entry = ENTRIES - 1 then
    responses[w.id] := responses[w.id] + 1;
    for i: 0..BLOCKS do
      if i + 1 < slave_write.count then
        slave_write.id[i] := slave_write.id[i + 1];
        slave_write.burst[i] := slave_write.burst[i + 1];
      else
        undefine slave_write.id[i];
        undefine slave_write.burst[i];
      endif;
    end;
    slave_write.count := slave_write.count - 1;
    slave_write.entry := 0;
  else
    slave_write.entry := slave_write.entry + 1;
  endif;
  w.valid := false;
  undefine w.id;
  undefine w.burst;
  undefine w.entry;
end;

ruleset s: Slot do
  rule "L2 returns B response"
    responses[s] > 0 & !b.valid
  ==>
  begin
    b.valid := true;
    b.id := s;
    responses[s] := responses[s] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s: Slot do
    clear_stream(s);
    order[s].count := 0;
    undefine order[s].list;
    assembly[s].halves := 0;
    undefine assembly[s].burst;
    credit[s] := LANDING;
    landing[s] := 0;
    slave_read[s].count := 0;
    undefine slave_read[s].list;
    slave_read[s].entry := 0;
    responses[s] := 0;
  end;
  for k: Block do
    block[k].owned := false;
    undefine block[k].owner;
    undefine block[k].burst;
    undefine block[k].written;
    undefine block[k].read;
    undefine block[k].announced;
  end;
  read_stage.valid := false;
  undefine read_stage.requester;
  undefine read_stage.burst;
  undefine read_stage.entry;
  undefine read_stage.owner;
  output.valid := false;
  undefine output.slot;
  undefine output.burst;
  write_order.count := 0;
  undefine write_order.list;
  w.valid := false;
  undefine w.id;
  undefine w.burst;
  undefine w.entry;
  read_pointer := 0;
  write_pointer := 0;
  reserve_pointer := 0;
  output_pointer := 0;
  ar.valid := false;
  undefine ar.id;
  undefine ar.burst;
  aw.valid := false;
  undefine aw.id;
  undefine aw.burst;
  r.valid := false;
  undefine r.id;
  undefine r.burst;
  undefine r.entry;
  b.valid := false;
  undefine b.id;
  slave_write.count := 0;
  undefine slave_write.id;
  undefine slave_write.burst;
  slave_write.entry := 0;
end;

invariant "every owned block is listed once, by its owner"
  forall k: Block do
    forall s: Slot do
      (exists i: 0..BLOCKS-1 do i < order[s].count & order[s].list[i] = k end)
      = (block[k].owned & block[k].owner = s)
    end
  end;

invariant "a block is listed at most once"
  forall s: Slot do
    forall i: 0..BLOCKS-1 do
      forall j: 0..BLOCKS-1 do
        (i < j & j < order[s].count) -> order[s].list[i] != order[s].list[j]
      end
    end
  end;

invariant "credits, landing entries and the output register add up"
  forall s: Slot do
    credit[s] + landing[s] + ((output.valid & output.slot = s) ? 1 : 0) = LANDING
  end;

invariant "W order holds only staged blocks"
  forall i: 0..BLOCKS-1 do
    i < write_order.count ->
      (block[write_order.list[i]].owned & block[write_order.list[i]].written = ENTRIES)
  end;

ruleset s: Slot do
  liveness "every stream whose target and source run completes"
    stream[s].kind = Idle
    | (stream[s].kind = Reading & stream[s].target_stalled)
    | (stream[s].kind = Writing & stream[s].supply < WRITE_BURSTS * ENTRIES);
end;
