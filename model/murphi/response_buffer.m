-- ============================================================================
-- response_buffer.m: memory engine buffer reservation, cycle by cycle
-- ============================================================================

const
  SLOTS: 2;
  BLOCKS: 3;
  ENTRIES: 2;
  LANDING: 1;
  OUTPUT_QUEUE: 3;

  -- A read stream has three bursts. Its first burst may be a single entry,
  -- so that every later pair straddles two blocks and the stream ends with
  -- a half beat.
  READ_BURSTS: 3;
  READ_ENTRIES: READ_BURSTS * ENTRIES;
  READ_BEATS: READ_BURSTS;
  WRITE_BURSTS: 1;

  -- A slot reserves a block only if one free block then remains for every
  -- other slot that holds none. Without it a stalled stream can take them all.
  STARVATION_RULE: true;

  -- A slot holds at most (blocks - idle slots) / busy slots blocks. With two
  -- slots this alone leaves a block for the other slot, so the variant that
  -- shows the deadlock clears both rules and the share check.
  SHARE_CAP: true;
  SHARE_CHECK: true;

type
  Slot: 0..SLOTS-1;
  Block: 0..BLOCKS-1;
  BlockCount: 0..BLOCKS;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Burst: 0..READ_BURSTS-1;
  BurstCount: 0..READ_BURSTS;
  Position: 0..READ_ENTRIES-1;
  PositionCount: 0..READ_ENTRIES;
  Beat: 0..READ_BEATS-1;
  BeatCount: 0..READ_BEATS;
  QueueCount: 0..OUTPUT_QUEUE;
  SupplyCount: 0..WRITE_BURSTS*ENTRIES;
  Credit: 0..LANDING;
  Kind: enum { Idle, Reading, Writing };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- streams
  stream: array [Slot] of record
    kind: Kind;
    short_first: boolean;
    target_stalled: boolean;
    reserved: BurstCount;
    read_position: PositionCount;
    delivered: BeatCount;
    completed: BurstCount;
    supplied: SupplyCount;
    supply: SupplyCount;
    credit_held: boolean;
  end;

  -- block table and reservation order per slot
  block: array [Block] of record
    owned: boolean;
    owner: Slot;
    burst: Burst;
    length: EntryCount;
    written: EntryCount;
    read: EntryCount;
    announced: boolean;
  end;
  order: array [Slot] of record
    count: BlockCount;
    list: array [0..BLOCKS-1] of Block;
  end;

  -- read port pipeline
  read_stage: record
    valid: boolean;
    feed: boolean;
    slot: Slot;
    position: Position;
    burst: Burst;
    entry: Entry;
  end;

  -- per-slot low register
  low: array [Slot] of record
    valid: boolean;
    position: Position;
  end;

  -- shared output queue toward the crossbar
  queue: record
    count: QueueCount;
    slot: array [0..OUTPUT_QUEUE-1] of Slot;
    beat: array [0..OUTPUT_QUEUE-1] of Beat;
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

  -- arbitration state
  feed_pointer: Slot;
  w_turn: boolean;
  r_turn: boolean;
  reserve_pointer: Slot;

  -- feed targets, one per slot
  credit: array [Slot] of Credit;
  landing: array [Slot] of Credit;

  -- Set when a stream is dispatched while another busy stream holds no
  -- block, cleared when a stream finishes.
  together: boolean;

  -- AXI4 channels
  ar: record valid: boolean; id: Slot; burst: Burst; end;
  aw: record valid: boolean; id: Slot; burst: Burst; end;
  r: record valid: boolean; id: Slot; burst: Burst; entry: Entry; end;
  b: record valid: boolean; id: Slot; end;

  -- L2 slave
  slave_read: array [Slot] of record
    count: BurstCount;
    list: array [0..READ_BURSTS-1] of Burst;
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
-- Stream shape
-- ----------------------------------------------------------------------------

function burst_length(s: Slot; k: Burst): EntryCount;
begin
  if stream[s].kind = Reading & stream[s].short_first & k = 0 then
    return 1;
  endif;
  return ENTRIES;
end;

function burst_first(s: Slot; k: Burst): PositionCount;
begin
  if stream[s].short_first & k > 0 then
    return k * ENTRIES - 1;
  endif;
  return k * ENTRIES;
end;

function stream_entries(s: Slot): PositionCount;
begin
  if stream[s].short_first then
    return READ_ENTRIES - 1;
  endif;
  return READ_ENTRIES;
end;

function stream_beats(s: Slot): BeatCount;
begin
  return (stream_entries(s) + 1) / 2;
end;

function stream_limit(s: Slot): BurstCount;
begin
  if stream[s].kind = Reading then
    return READ_BURSTS;
  endif;
  return WRITE_BURSTS;
end;

-- ----------------------------------------------------------------------------
-- Block counts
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

function busy_slots(): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for t: Slot do
    if stream[t].kind != Idle then
      count := count + 1;
    endif;
  end;
  return count;
end;

function share(): BlockCount;
begin
  if busy_slots() = 0 then
    return BLOCKS;
  endif;
  return (BLOCKS - (SLOTS - busy_slots())) / busy_slots();
end;

function may_reserve(s: Slot): boolean;
var
  empty_slots: 0..SLOTS;
begin
  if free_blocks() = 0 then
    return false;
  endif;
  if SHARE_CAP & held(s) >= share() then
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

-- oldest block of slot s that is still filling, or BLOCKS if none
function filling_block(s: Slot): BlockCount;
begin
  for i: 0..BLOCKS-1 do
    if i < order[s].count then
      if block[order[s].list[i]].written < block[order[s].list[i]].length then
        return order[s].list[i];
      endif;
    endif;
  end;
  return BLOCKS;
end;

-- ----------------------------------------------------------------------------
-- Read-out
-- ----------------------------------------------------------------------------

-- Beats completed by the read port and not yet taken by the crossbar.
function outstanding(): QueueCount;
begin
  if read_stage.valid & read_stage.feed then
    if read_stage.position % 2 = 1 | read_stage.position = stream_entries(read_stage.slot) - 1 then
      return queue.count + 1;
    endif;
  endif;
  return queue.count;
end;

function queued_beats(s: Slot): QueueCount;
var
  count: QueueCount;
begin
  count := 0;
  for i: 0..OUTPUT_QUEUE-1 do
    if i < queue.count then
      if queue.slot[i] = s then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function feed_request(s: Slot): boolean;
var
  head: Block;
  position: PositionCount;
  high: boolean;
  complete: boolean;
begin
  if stream[s].kind != Reading | order[s].count = 0 then
    return false;
  endif;
  head := order[s].list[0];
  if block[head].read >= block[head].written then
    return false;
  endif;
  position := stream[s].read_position;
  high := position % 2 = 1;
  complete := high | position = stream_entries(s) - 1;
  if !high & credit[s] = 0 then
    return false;
  endif;
  if complete & outstanding() >= OUTPUT_QUEUE then
    return false;
  endif;
  return true;
end;

function w_request(): boolean;
begin
  return write_order.count > 0 & !w.valid & !(read_stage.valid & !read_stage.feed);
end;

-- ----------------------------------------------------------------------------
-- Block release
-- ----------------------------------------------------------------------------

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
  undefine block[k].length;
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
  undefine stream[s].short_first;
  undefine stream[s].target_stalled;
  undefine stream[s].reserved;
  undefine stream[s].read_position;
  undefine stream[s].delivered;
  undefine stream[s].completed;
  undefine stream[s].supplied;
  undefine stream[s].supply;
  undefine stream[s].credit_held;
  together := false;
end;

procedure note_dispatch(s: Slot);
begin
  for t: Slot do
    if t != s & stream[t].kind != Idle & held(t) = 0 then
      together := true;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Dispatch
-- ----------------------------------------------------------------------------

-- The target stall and the source supply are fixed at dispatch, so that the
-- liveness check cannot reach them later and call the stream finished.
ruleset s: Slot; stalled: boolean; short_first: boolean do
  rule "dispatch read stream"
    stream[s].kind = Idle
  ==>
  begin
    note_dispatch(s);
    stream[s].kind := Reading;
    stream[s].short_first := short_first;
    stream[s].target_stalled := stalled;
    stream[s].reserved := 0;
    stream[s].read_position := 0;
    stream[s].delivered := 0;
    stream[s].credit_held := false;
  end;
end;

-- Only the last slot writes. Two write streams at once are left to the AXI4
-- message model.
ruleset supply: SupplyCount do
  rule "dispatch write stream"
    stream[SLOTS-1].kind = Idle & (supply = 1 | supply = WRITE_BURSTS * ENTRIES)
  ==>
  begin
    note_dispatch(SLOTS-1);
    stream[SLOTS-1].kind := Writing;
    stream[SLOTS-1].short_first := false;
    stream[SLOTS-1].reserved := 0;
    stream[SLOTS-1].completed := 0;
    stream[SLOTS-1].supplied := 0;
    stream[SLOTS-1].supply := supply;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine clock edge
-- ----------------------------------------------------------------------------

rule "clock"
  true
==>
var
  feed_any: boolean;
  feed_slot: Slot;
  w_wanted: boolean;
  read_feed: boolean;
  read_w: boolean;
  stage_wanted: boolean;
  write_r: boolean;
  write_stage: boolean;
  reserve_winner: 0..SLOTS;
  announce_slot: 0..SLOTS;
  candidate: Slot;
  k: Block;
  target: BlockCount;
  head: Block;
  position: Position;
  announced: boolean;
begin

  -- feed arbitration, round robin over slots
  feed_any := false;
  for step: 0..SLOTS-1 do
    candidate := (feed_pointer + step) % SLOTS;
    if !feed_any & feed_request(candidate) then
      feed_any := true;
      feed_slot := candidate;
    endif;
  end;

  -- read port: feed and W alternate when both ask
  w_wanted := w_request();
  read_feed := feed_any & (!w_wanted | !w_turn);
  read_w := w_wanted & (!feed_any | w_turn);
  if feed_any & w_wanted then
    w_turn := !w_turn;
  endif;

  -- write port: R and drain staging alternate when both ask
  stage_wanted := false;
  if stream[SLOTS-1].kind = Writing then
    if stream[SLOTS-1].supplied < stream[SLOTS-1].supply & filling_block(SLOTS-1) != BLOCKS then
      stage_wanted := true;
    endif;
  endif;
  write_r := r.valid & (!stage_wanted | r_turn);
  write_stage := stage_wanted & !write_r;
  if r.valid & stage_wanted then
    r_turn := !r_turn;
  endif;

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
    for s: Slot do
      if announce_slot = SLOTS & stream[s].kind = Writing then
        for i: 0..BLOCKS-1 do
          if i < order[s].count then
            k := order[s].list[i];
            if block[k].written = block[k].length & !block[k].announced then
              announce_slot := s;
            endif;
          endif;
        end;
      endif;
    end;
  endif;

  -- read data from the macro, one cycle after the read
  if read_stage.valid then
    if !read_stage.feed then
      w.valid := true;
      w.id := read_stage.slot;
      w.burst := read_stage.burst;
      w.entry := read_stage.entry;
    else
      alias s: read_stage.slot do
        position := read_stage.position;
        if position % 2 = 0 & position != stream_entries(s) - 1 then
          if low[s].valid then
            error "low register overwritten";
          endif;
          low[s].valid := true;
          low[s].position := position;
        else
          if position % 2 = 1 then
            if !low[s].valid then
              error "high entry without its low entry";
            endif;
            if low[s].position + 1 != position then
              error "beat pairs entries that are not consecutive";
            endif;
            low[s].valid := false;
            undefine low[s].position;
          endif;
          if queue.count = OUTPUT_QUEUE then
            error "output queue overflow";
          endif;
          if !stream[s].credit_held then
            error "beat reaches the output queue without a credit";
          endif;
          stream[s].credit_held := false;
          queue.slot[queue.count] := s;
          queue.beat[queue.count] := position / 2;
          queue.count := queue.count + 1;
        endif;
      end;
    endif;
    read_stage.valid := false;
    undefine read_stage.feed;
    undefine read_stage.slot;
    undefine read_stage.position;
    undefine read_stage.burst;
    undefine read_stage.entry;
  endif;

  -- feed read; the credit is taken with the low entry
  if read_feed then
    head := order[feed_slot].list[0];
    position := stream[feed_slot].read_position;
    if burst_first(feed_slot, block[head].burst) + block[head].read != position then
      error "read-out out of stream order";
    endif;
    if position % 2 = 0 then
      if stream[feed_slot].credit_held then
        error "second credit taken for one beat";
      endif;
      credit[feed_slot] := credit[feed_slot] - 1;
      stream[feed_slot].credit_held := true;
    endif;
    read_stage.valid := true;
    read_stage.feed := true;
    read_stage.slot := feed_slot;
    read_stage.position := position;
    stream[feed_slot].read_position := position + 1;
    block[head].read := block[head].read + 1;
    if block[head].read = block[head].length then
      free_head_block(feed_slot);
    endif;
    feed_pointer := (feed_slot + 1) % SLOTS;
  endif;

  -- W read; the block is free once its last entry is read
  if read_w then
    head := write_order.list[0];
    read_stage.valid := true;
    read_stage.feed := false;
    read_stage.slot := block[head].owner;
    read_stage.burst := block[head].burst;
    read_stage.entry := block[head].read;
    block[head].read := block[head].read + 1;
    if block[head].read = block[head].length then
      for i: 0..BLOCKS-1 do
        if i + 1 < write_order.count then
          write_order.list[i] := write_order.list[i + 1];
        else
          undefine write_order.list[i];
        endif;
      end;
      write_order.count := write_order.count - 1;
      if order[block[head].owner].list[0] != head then
        error "block freed out of its slot's order";
      endif;
      free_head_block(block[head].owner);
    endif;
  endif;

  -- buffer write: R data or drain staging
  if write_r then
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
  elsif write_stage then
    target := filling_block(SLOTS-1);
    block[target].written := block[target].written + 1;
    stream[SLOTS-1].supplied := stream[SLOTS-1].supplied + 1;
  endif;

  if reserve_winner != SLOTS then
    k := BLOCKS - 1;
    for free_block: Block do
      if !block[free_block].owned & free_block < k then
        k := free_block;
      endif;
    end;
    if block[k].owned then
      error "reservation without a free block";
    endif;
    block[k].owned := true;
    block[k].owner := reserve_winner;
    block[k].burst := stream[reserve_winner].reserved;
    block[k].length := burst_length(reserve_winner, stream[reserve_winner].reserved);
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
        if block[k].written = block[k].length & !block[k].announced then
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
  queue.count > 0
==>
var
  s: Slot;
begin
  s := queue.slot[0];
  if landing[s] = LANDING then
    error "feed beat sent without landing space";
  endif;
  if stream[s].kind != Reading then
    error "feed beat for a slot with no read stream";
  endif;
  if queue.beat[0] != stream[s].delivered then
    error "feed beats out of order";
  endif;
  landing[s] := landing[s] + 1;
  stream[s].delivered := stream[s].delivered + 1;
  for i: 0..OUTPUT_QUEUE-1 do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
      queue.beat[i] := queue.beat[i + 1];
    else
      undefine queue.slot[i];
      undefine queue.beat[i];
    endif;
  end;
  queue.count := queue.count - 1;
  if stream[s].delivered = stream_beats(s) then
    if order[s].count != 0 | low[s].valid | stream[s].credit_held then
      error "stream completes with entries left";
    endif;
    clear_stream(s);
  endif;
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
      if q.entry = burst_length(s, q.list[0]) - 1 then
        for i: 0..READ_BURSTS-1 do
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
    low[s].valid := false;
    undefine low[s].position;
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
    undefine block[k].length;
    undefine block[k].written;
    undefine block[k].read;
    undefine block[k].announced;
  end;
  read_stage.valid := false;
  undefine read_stage.feed;
  undefine read_stage.slot;
  undefine read_stage.position;
  undefine read_stage.burst;
  undefine read_stage.entry;
  queue.count := 0;
  undefine queue.slot;
  undefine queue.beat;
  write_order.count := 0;
  undefine write_order.list;
  w.valid := false;
  undefine w.id;
  undefine w.burst;
  undefine w.entry;
  feed_pointer := 0;
  w_turn := false;
  r_turn := false;
  reserve_pointer := 0;
  together := false;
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

invariant "credits, held credits, queued beats and landing entries add up"
  forall s: Slot do
    credit[s] + landing[s]
    + (stream[s].kind = Reading ? (stream[s].credit_held ? 1 : 0) : 0)
    + queued_beats(s)
    = LANDING
  end;

invariant "W order holds only staged blocks"
  forall i: 0..BLOCKS-1 do
    i < write_order.count ->
      (block[write_order.list[i]].owned & block[write_order.list[i]].written = ENTRIES)
  end;

invariant "streams started together hold at most their share"
  SHARE_CHECK & together -> forall s: Slot do held(s) <= share() end;

ruleset s: Slot do
  liveness "every stream whose target and source run completes"
    stream[s].kind = Idle
    | (stream[s].kind = Reading & stream[s].target_stalled)
    | (stream[s].kind = Writing & stream[s].supply < WRITE_BURSTS * ENTRIES);
end;
