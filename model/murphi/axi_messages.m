-- ============================================================================
-- axi_messages.m: AXI4 messages between memory engine and L2
-- ============================================================================

const
  SLOTS: 2;
  BURSTS: 2;
  BEATS: 2;

  -- Set to true to hold W until the slave has taken the burst's AW. A slave
  -- that waits for W before AWREADY then hangs the write channel.
  W_WAITS_FOR_AW: false;

type
  Slot: 0..SLOTS-1;
  Burst: 0..BURSTS-1;
  BurstCount: 0..BURSTS;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  SupplyCount: 0..BURSTS*BEATS;
  Kind: enum { Idle, Reading, Writing };

  Address: record
    id: Slot;
    burst: Burst;
  end;

  Data: record
    id: Slot;
    burst: Burst;
    beat: Beat;
    last: boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- memory engine
  stream: array [Slot] of record
    kind: Kind;
    issued: BurstCount;
    completed: BurstCount;
    beat: BeatCount;
    staged: BeatCount;
    sent: BurstCount;
    supplied: SupplyCount;
    supply: SupplyCount;
  end;
  write_order: array [0..SLOTS-1] of Address;
  write_order_count: 0..SLOTS;
  write_beat: BeatCount;

  -- channels
  ar: record valid: boolean; address: Address; end;
  aw: record valid: boolean; address: Address; end;
  w: record valid: boolean; data: Data; end;
  r: record valid: boolean; data: Data; end;
  b: record valid: boolean; id: Slot; end;

  -- L2 slave
  slave_waits_for_w: boolean;
  read_queue: array [Slot] of record
    count: BurstCount;
    burst: array [0..BURSTS-1] of Burst;
    beat: BeatCount;
  end;
  write_queue: array [0..SLOTS-1] of Address;
  write_queue_count: 0..SLOTS;
  write_data: array [0..BEATS-1] of Data;
  write_data_count: BeatCount;
  slave_write_beat: BeatCount;
  responses: array [Slot] of BurstCount;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_stream(s: Slot);
begin
  stream[s].kind := Idle;
  undefine stream[s].issued;
  undefine stream[s].completed;
  undefine stream[s].beat;
  undefine stream[s].staged;
  undefine stream[s].sent;
  undefine stream[s].supplied;
  undefine stream[s].supply;
end;

procedure start_stream(s: Slot; kind: Kind; supply: SupplyCount);
begin
  stream[s].kind := kind;
  stream[s].issued := 0;
  stream[s].completed := 0;
  stream[s].supply := supply;
  if kind = Reading then
    stream[s].beat := 0;
  else
    stream[s].staged := 0;
    stream[s].sent := 0;
    stream[s].supplied := 0;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------------

-- A write source gives `supply` beats and then stalls for good. The stall is
-- chosen at dispatch, so that the liveness check cannot reach it later.
ruleset s: Slot; kind: Kind; supply: SupplyCount do
  rule "dispatch stream"
    stream[s].kind = Idle & kind != Idle
    & (kind = Writing | supply = BURSTS * BEATS)
  ==>
  begin
    start_stream(s, kind, supply);
  end;
end;

ruleset s: Slot do

  rule "issue AR"
    stream[s].kind = Reading & stream[s].issued < BURSTS & !ar.valid
  ==>
  begin
    ar.valid := true;
    ar.address.id := s;
    ar.address.burst := stream[s].issued;
    stream[s].issued := stream[s].issued + 1;
  end;

  -- Staging holds one burst per slot, and is released when its W is sent.
  rule "stage drain beat"
    stream[s].kind = Writing & stream[s].supplied < stream[s].supply
    & stream[s].issued < BURSTS & stream[s].sent = stream[s].issued
    & stream[s].staged < BEATS
  ==>
  begin
    stream[s].staged := stream[s].staged + 1;
    stream[s].supplied := stream[s].supplied + 1;
  end;

  rule "issue AW"
    stream[s].kind = Writing & stream[s].staged = BEATS & !aw.valid
  ==>
  begin
    aw.valid := true;
    aw.address.id := s;
    aw.address.burst := stream[s].issued;
    write_order[write_order_count].id := s;
    write_order[write_order_count].burst := stream[s].issued;
    write_order_count := write_order_count + 1;
    stream[s].issued := stream[s].issued + 1;
    stream[s].staged := 0;
  end;

end;

rule "send W beat"
  write_order_count > 0 & !w.valid
  & !(W_WAITS_FOR_AW & aw.valid & aw.address = write_order[0])
==>
var
  head: Address;
begin
  head := write_order[0];
  w.valid := true;
  w.data.id := head.id;
  w.data.burst := head.burst;
  w.data.beat := write_beat;
  w.data.last := write_beat = BEATS - 1;
  if write_beat = BEATS - 1 then
    for i: 0..SLOTS-1 do
      if i + 1 < write_order_count then
        write_order[i] := write_order[i + 1];
      else
        undefine write_order[i];
      endif;
    end;
    write_order_count := write_order_count - 1;
    write_beat := 0;
    stream[head.id].sent := stream[head.id].sent + 1;
  else
    write_beat := write_beat + 1;
  endif;
end;

rule "take R beat"
  r.valid
==>
var
  s: Slot;
begin
  s := r.data.id;
  if stream[s].kind != Reading then
    error "R beat for a slot with no read stream";
  endif;
  if stream[s].completed >= stream[s].issued then
    error "R beat with no outstanding AR";
  endif;
  if r.data.burst != stream[s].completed | r.data.beat != stream[s].beat then
    error "R beat out of order for its ID";
  endif;
  if r.data.last != (stream[s].beat = BEATS - 1) then
    error "RLAST on the wrong beat";
  endif;
  if r.data.last then
    stream[s].completed := stream[s].completed + 1;
    stream[s].beat := 0;
    if stream[s].completed = BURSTS then
      clear_stream(s);
    endif;
  else
    stream[s].beat := stream[s].beat + 1;
  endif;
  r.valid := false;
  undefine r.data;
end;

rule "take B response"
  b.valid
==>
var
  s: Slot;
begin
  s := b.id;
  if stream[s].kind != Writing then
    error "B response for a slot with no write stream";
  endif;
  if stream[s].completed >= stream[s].sent then
    error "B response before the burst's last W beat";
  endif;
  stream[s].completed := stream[s].completed + 1;
  if stream[s].completed = BURSTS then
    clear_stream(s);
  endif;
  b.valid := false;
  undefine b.id;
end;

-- ----------------------------------------------------------------------------
-- L2 slave
-- ----------------------------------------------------------------------------

rule "accept AR"
  ar.valid
==>
var
  s: Slot;
begin
  s := ar.address.id;
  read_queue[s].burst[read_queue[s].count] := ar.address.burst;
  read_queue[s].count := read_queue[s].count + 1;
  ar.valid := false;
  undefine ar.address;
end;

-- Any ID may return its next beat, so bursts of different IDs interleave.
ruleset s: Slot do
  rule "return R beat"
    read_queue[s].count > 0 & !r.valid
  ==>
  begin
    r.valid := true;
    r.data.id := s;
    r.data.burst := read_queue[s].burst[0];
    r.data.beat := read_queue[s].beat;
    r.data.last := read_queue[s].beat = BEATS - 1;
    if read_queue[s].beat = BEATS - 1 then
      for i: 0..BURSTS-1 do
        if i + 1 < read_queue[s].count then
          read_queue[s].burst[i] := read_queue[s].burst[i + 1];
        else
          undefine read_queue[s].burst[i];
        endif;
      end;
      read_queue[s].count := read_queue[s].count - 1;
      read_queue[s].beat := 0;
    else
      read_queue[s].beat := read_queue[s].beat + 1;
    endif;
  end;
end;

rule "accept AW"
  aw.valid & write_queue_count < SLOTS
  & (!slave_waits_for_w | write_data_count > 0)
==>
begin
  write_queue[write_queue_count] := aw.address;
  write_queue_count := write_queue_count + 1;
  aw.valid := false;
  undefine aw.address;
end;

rule "accept W beat"
  w.valid & write_data_count < BEATS
==>
begin
  write_data[write_data_count] := w.data;
  write_data_count := write_data_count + 1;
  w.valid := false;
  undefine w.data;
end;

-- W carries no ID, so each beat belongs to the oldest AW without its data.
rule "match W beat to AW"
  write_queue_count > 0 & write_data_count > 0
==>
var
  head: Address;
  data: Data;
begin
  head := write_queue[0];
  data := write_data[0];
  if data.id != head.id | data.burst != head.burst | data.beat != slave_write_beat then
    error "W beat does not belong to the oldest AW";
  endif;
  if data.last != (slave_write_beat = BEATS - 1) then
    error "WLAST on the wrong beat";
  endif;
  for i: 0..BEATS-1 do
    if i + 1 < write_data_count then
      write_data[i] := write_data[i + 1];
    else
      undefine write_data[i];
    endif;
  end;
  write_data_count := write_data_count - 1;
  if data.last then
    for i: 0..SLOTS-1 do
      if i + 1 < write_queue_count then
        write_queue[i] := write_queue[i + 1];
      else
        undefine write_queue[i];
      endif;
    end;
    write_queue_count := write_queue_count - 1;
    slave_write_beat := 0;
    responses[head.id] := responses[head.id] + 1;
  else
    slave_write_beat := slave_write_beat + 1;
  endif;
end;

ruleset s: Slot do
  rule "return B response"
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

ruleset waits_for_w: boolean do
  startstate "reset"
  begin
    for s: Slot do
      clear_stream(s);
      read_queue[s].count := 0;
      read_queue[s].beat := 0;
      undefine read_queue[s].burst;
      responses[s] := 0;
    end;
    undefine write_order;
    write_order_count := 0;
    write_beat := 0;
    ar.valid := false;
    undefine ar.address;
    aw.valid := false;
    undefine aw.address;
    w.valid := false;
    undefine w.data;
    r.valid := false;
    undefine r.data;
    b.valid := false;
    undefine b.id;
    slave_waits_for_w := waits_for_w;
    undefine write_queue;
    write_queue_count := 0;
    undefine write_data;
    write_data_count := 0;
    slave_write_beat := 0;
  end;
end;

invariant "a burst reaches AW only with all its data staged"
  forall s: Slot do
    stream[s].kind = Writing -> stream[s].issued - stream[s].sent <= 1
  end;

invariant "W order holds only bursts with AW issued"
  forall i: 0..SLOTS-1 do
    i < write_order_count ->
      (stream[write_order[i].id].kind = Writing
       & write_order[i].burst < stream[write_order[i].id].issued)
  end;

ruleset s: Slot do
  liveness "every stream whose source runs completes"
    stream[s].kind = Idle | stream[s].supply < BURSTS * BEATS;
end;
