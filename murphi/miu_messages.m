-- ----------------------------------------------------------------------
-- miu_messages.m    Message model of credits, returns and reorder
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  LANES            : 2;
  SLICES           : 2;
  PORTS            : 2;
  SUBBANKS         : 4;
  SECTORS          : 4;
  QUEUE_DEPTH      : 2;
  RETURN_CREDITS   : 2;
  REORDER_BEATS    : 2;
  DESCRIPTOR_SLOTS : 2;
  WRITE_BEAT_SLOTS : 2;
  READ_OUT_SLOTS   : 2;
  CHANNEL_SLOTS    : 6;
  RUN_LENGTH       : 3;
  MAX_SECTORS      : 4;
  MAX_BEATS        : 2;
  MENU_SIZE        : 7;

type
  lane_t         : 0 .. LANES - 1;
  slice_t        : 0 .. SLICES - 1;
  port_t         : 0 .. PORTS - 1;
  subbank_t      : 0 .. SUBBANKS - 1;
  sector_t       : 0 .. SECTORS - 1;
  slot_t         : 0 .. REORDER_BEATS - 1;
  slot_count_t   : 0 .. REORDER_BEATS;
  index_t        : 0 .. RUN_LENGTH - 1;
  position_t     : 0 .. RUN_LENGTH;
  beat_t         : 0 .. MAX_BEATS - 1;
  sector_index_t : 0 .. MAX_SECTORS - 1;
  value_t        : 0 .. RUN_LENGTH * MAX_SECTORS;
  menu_t         : 0 .. MENU_SIZE - 1;
  credit_t       : 0 .. QUEUE_DEPTH;
  return_count_t : 0 .. RETURN_CREDITS;

  descriptor_t : record
    write  : boolean;
    base   : sector_t;
    stride : sector_t;
    rows   : 0 .. 1;
    cols   : 0 .. 1;
  end;

  entry_t : record
    write  : boolean;
    sector : sector_t;
    lane   : lane_t;
    slot   : slot_t;
    value  : value_t;
  end;

  -- Sub-request on its way to a slice
  request_t : record
    subbank : subbank_t;
    entry   : entry_t;
  end;

  request_channel_t : record
    count : 0 .. CHANNEL_SLOTS;
    entry : array [0 .. CHANNEL_SLOTS - 1] of request_t;
  end;

  queue_t : record
    count : credit_t;
    entry : array [0 .. QUEUE_DEPTH - 1] of entry_t;
  end;

  -- Read sector on its way back, and in a return buffer
  sector_data_t : record
    lane  : lane_t;
    slot  : slot_t;
    value : value_t;
  end;

  return_fifo_t : record
    count : return_count_t;
    entry : array [0 .. RETURN_CREDITS - 1] of sector_data_t;
  end;

  beat_register_t : record
    valid   : boolean;
    index   : index_t;
    beat    : beat_t;
    pending : array [lane_t] of boolean;
    slot    : slot_t;
  end;

  beat_info_t : record
    index : index_t;
    beat  : beat_t;
  end;

  write_beat_t : record
    index : index_t;
    beat  : beat_t;
  end;

  write_fifo_t : record
    count : 0 .. WRITE_BEAT_SLOTS;
    entry : array [0 .. WRITE_BEAT_SLOTS - 1] of write_beat_t;
  end;

  read_beat_t : record
    index : index_t;
    beat  : beat_t;
    value : array [lane_t] of value_t;
  end;

  read_out_t : record
    count : 0 .. READ_OUT_SLOTS;
    entry : array [0 .. READ_OUT_SLOTS - 1] of read_beat_t;
  end;

var
  -- Cluster program and checks
  program          : array [index_t] of menu_t;
  chosen           : position_t;
  accepted         : position_t;
  send_index       : position_t;
  send_beat        : beat_t;
  expect_index     : position_t;
  expect_beat      : beat_t;
  completion_index : position_t;

  -- Expander
  walk_index       : position_t;
  walk_beat        : beat_t;
  write_fifo       : write_fifo_t;
  beat             : beat_register_t;
  request_credit   : array [subbank_t] of credit_t;
  request_channel  : array [slice_t] of request_channel_t;

  -- Slices
  queue            : array [subbank_t] of queue_t;
  memory           : array [sector_t] of value_t;
  queue_credits    : array [subbank_t] of credit_t;
  return_credit    : array [slice_t] of array [port_t] of return_count_t;

  -- Return crossbar
  return_buffer    : array [slice_t] of array [port_t] of return_fifo_t;
  return_credits   : array [slice_t] of array [port_t] of return_count_t;

  -- Reorder banks and read output
  scoreboard       : array [lane_t] of array [slot_t] of boolean;
  reorder_data     : array [lane_t] of array [slot_t] of value_t;
  beat_info        : array [slot_t] of beat_info_t;
  head             : slot_t;
  tail             : slot_t;
  allocated        : slot_count_t;
  read_out         : read_out_t;

-- ======================================================================
-- Descriptors and address map
-- ======================================================================

-- Descriptors offered to the cluster
function descriptor(m : menu_t) : descriptor_t;
var
  d : descriptor_t;
begin
  d.rows   := 0;
  d.cols   := 0;
  d.stride := 0;
  switch m
    case 0: d.write := false; d.base := 0;
    case 1: d.write := true;  d.base := 0;
    case 2: d.write := false; d.base := 1;
    case 3: d.write := false; d.base := 0; d.cols := 1;
    case 4: d.write := true;  d.base := 3; d.cols := 1;
    case 5: d.write := false; d.base := 0; d.rows := 1;
    case 6: d.write := true;  d.base := 0; d.rows := 1;
  end;
  return d;
end;

function is_write(m : menu_t) : boolean;
var
  d : descriptor_t;
begin
  d := descriptor(m);
  return d.write;
end;

function sector_count(d : descriptor_t) : 1 .. MAX_SECTORS;
begin
  return (d.rows + 1) * (d.cols + 1);
end;

function beat_count(d : descriptor_t) : 1 .. MAX_BEATS;
begin
  return (sector_count(d) + LANES - 1) / LANES;
end;

function address(d : descriptor_t; k : sector_index_t) : sector_t;
begin
  return (d.base + (k / (d.cols + 1)) * d.stride + k % (d.cols + 1)) % SECTORS;
end;

function lane_used(d : descriptor_t; b : beat_t; l : lane_t) : boolean;
begin
  return b * LANES + l < sector_count(d);
end;

-- Stand-in for the hash, with three sub-banks in slice 0 and one in slice 1
function subbank_of(a : sector_t) : subbank_t;
begin
  switch a
    case 0: return 0;
    case 1: return 3;
    case 2: return 1;
  else
    return 2;
  end;
end;

function slice_of(b : subbank_t) : slice_t;
begin
  if b < 3 then
    return 0;
  end;
  return 1;
end;

function written_value(i : index_t; k : sector_index_t) : value_t;
begin
  return i * MAX_SECTORS + k + 1;
end;

-- Latest earlier write in acceptance order, later sector index wins
function expected_value(i : index_t; k : sector_index_t) : value_t;
var
  a : sector_t;
  v : value_t;
  d : descriptor_t;
begin
  a := address(descriptor(program[i]), k);
  v := 0;
  for w : index_t do
    if w < i then
      d := descriptor(program[w]);
      if d.write then
        for j : sector_index_t do
          if j < sector_count(d) & address(d, j) = a then
            v := written_value(w, j);
          end;
        end;
      end;
    end;
  end;
  return v;
end;

-- ======================================================================
-- Cluster pointers, idle and credit accounting
-- ======================================================================

procedure settle();
begin
  while send_index < chosen & !is_write(program[send_index]) do
    send_index := send_index + 1;
  end;
  while expect_index < chosen & is_write(program[expect_index]) do
    expect_index := expect_index + 1;
  end;
  while completion_index < chosen & !is_write(program[completion_index]) do
    completion_index := completion_index + 1;
  end;
end;

function requests_in_flight(b : subbank_t) : 0 .. CHANNEL_SLOTS;
var
  c : 0 .. CHANNEL_SLOTS;
begin
  c := 0;
  for l : slice_t do
    for t : 0 .. CHANNEL_SLOTS - 1 do
      if t < request_channel[l].count then
        if request_channel[l].entry[t].subbank = b then
          c := c + 1;
        end;
      end;
    end;
  end;
  return c;
end;

function block_idle() : boolean;
begin
  return walk_index = accepted
       & !beat.valid
       & write_fifo.count = 0
       & allocated = 0
       & read_out.count = 0
       & (forall b : subbank_t do
            request_credit[b] = QUEUE_DEPTH & queue[b].count = 0
          end)
       & (forall l : slice_t do
            request_channel[l].count = 0
            & forall p : port_t do return_credit[l][p] = RETURN_CREDITS end
          end);
end;

function accepted_complete() : boolean;
begin
  return expect_index >= accepted & completion_index >= accepted & block_idle();
end;

-- ======================================================================
-- Reset
-- ======================================================================

procedure reset();
begin
  undefine program;
  chosen           := 0;
  accepted         := 0;
  send_index       := 0;
  send_beat        := 0;
  expect_index     := 0;
  expect_beat      := 0;
  completion_index := 0;
  walk_index       := 0;
  walk_beat        := 0;
  undefine write_fifo;
  write_fifo.count := 0;
  undefine beat;
  beat.valid       := false;
  undefine beat_info;
  undefine reorder_data;
  head             := 0;
  tail             := 0;
  allocated        := 0;
  undefine read_out;
  read_out.count   := 0;
  for b : subbank_t do
    request_credit[b] := QUEUE_DEPTH;
    queue_credits[b]  := 0;
    undefine queue[b];
    queue[b].count    := 0;
  end;
  for a : sector_t do
    memory[a] := 0;
  end;
  for l : slice_t do
    undefine request_channel[l];
    request_channel[l].count := 0;
    for p : port_t do
      return_credit[l][p]  := RETURN_CREDITS;
      return_credits[l][p] := 0;
      undefine return_buffer[l][p];
      return_buffer[l][p].count := 0;
    end;
  end;
  for j : lane_t do
    for t : slot_t do
      scoreboard[j][t] := false;
    end;
  end;
end;

startstate "reset"
begin
  reset();
end;

-- ======================================================================
-- Cluster
-- ======================================================================

ruleset m : menu_t do
  rule "cluster presents a descriptor"
    chosen = accepted & chosen < RUN_LENGTH
  ==>
  begin
    program[chosen] := m;
    chosen := chosen + 1;
    settle();
  end;
end;

rule "descriptor accepted"
  chosen > accepted & accepted - walk_index < DESCRIPTOR_SLOTS
==>
begin
  accepted := accepted + 1;
end;

rule "cluster sends a write beat"
  send_index < chosen & write_fifo.count < WRITE_BEAT_SLOTS
==>
var
  d : descriptor_t;
begin
  cover "write beat sent ahead of its descriptor" send_index >= accepted;
  write_fifo.entry[write_fifo.count].index := send_index;
  write_fifo.entry[write_fifo.count].beat  := send_beat;
  write_fifo.count := write_fifo.count + 1;
  d := descriptor(program[send_index]);
  if send_beat + 1 < beat_count(d) then
    send_beat := send_beat + 1;
  else
    send_index := send_index + 1;
    send_beat  := 0;
    settle();
  end;
end;

rule "cluster takes a read beat"
  read_out.count > 0
==>
var
  d : descriptor_t;
begin
  alias e : read_out.entry[0] do
    if e.index != expect_index | e.beat != expect_beat then
      error "read beat out of tensor order";
    end;
    d := descriptor(program[e.index]);
    for j : lane_t do
      if lane_used(d, e.beat, j) then
        if e.value[j] != expected_value(e.index, e.beat * LANES + j) then
          error "read returned a value other than the latest earlier write";
        end;
      end;
    end;
    if e.beat + 1 < beat_count(d) then
      expect_beat := e.beat + 1;
    else
      expect_index := e.index + 1;
      expect_beat  := 0;
      settle();
    end;
  end;
  for t : 0 .. READ_OUT_SLOTS - 2 do
    read_out.entry[t] := read_out.entry[t + 1];
  end;
  undefine read_out.entry[READ_OUT_SLOTS - 1];
  read_out.count := read_out.count - 1;
end;

-- ======================================================================
-- Expander
-- ======================================================================

rule "beat enters the expander"
  !beat.valid & walk_index < accepted
  & (is_write(program[walk_index]) -> write_fifo.count > 0)
  & (!is_write(program[walk_index]) -> allocated < REORDER_BEATS)
==>
var
  d : descriptor_t;
begin
  d := descriptor(program[walk_index]);
  beat.valid := true;
  beat.index := walk_index;
  beat.beat  := walk_beat;
  for j : lane_t do
    beat.pending[j] := lane_used(d, walk_beat, j);
  end;
  if d.write then
    if write_fifo.entry[0].index != walk_index | write_fifo.entry[0].beat != walk_beat then
      error "write beat does not belong to the beat being expanded";
    end;
    for t : 0 .. WRITE_BEAT_SLOTS - 2 do
      write_fifo.entry[t] := write_fifo.entry[t + 1];
    end;
    undefine write_fifo.entry[WRITE_BEAT_SLOTS - 1];
    write_fifo.count := write_fifo.count - 1;
  else
    if !isundefined(beat_info[tail].index)
     | exists j : lane_t do scoreboard[j][tail] end then
      error "reorder beat reused before retirement";
    end;
    beat.slot := tail;
    beat_info[tail].index := walk_index;
    beat_info[tail].beat  := walk_beat;
    tail := (tail + 1) % REORDER_BEATS;
    allocated := allocated + 1;
  end;
  if walk_beat + 1 < beat_count(d) then
    walk_beat := walk_beat + 1;
  else
    walk_index := walk_index + 1;
    walk_beat  := 0;
  end;
end;

function lane_subbank(j : lane_t) : subbank_t;
begin
  return subbank_of(address(descriptor(program[beat.index]), beat.beat * LANES + j));
end;

-- A lane issues after every earlier pending lane of its beat to the same
-- sub-bank, so the queue holds them in sector order.
function lane_ordered(j : lane_t) : boolean;
begin
  return forall i : lane_t do
    i < j -> !(beat.pending[i] & lane_subbank(i) = lane_subbank(j))
  end;
end;

ruleset j : lane_t do
  rule "sub-request issued"
    beat.valid & beat.pending[j]
    & request_credit[lane_subbank(j)] > 0 & lane_ordered(j)
  ==>
  var
    d : descriptor_t;
    k : sector_index_t;
    a : sector_t;
    b : subbank_t;
    l : slice_t;
  begin
    d := descriptor(program[beat.index]);
    k := beat.beat * LANES + j;
    a := address(d, k);
    b := subbank_of(a);
    l := slice_of(b);
    request_credit[b] := request_credit[b] - 1;
    alias r : request_channel[l].entry[request_channel[l].count] do
      r.subbank      := b;
      r.entry.write  := d.write;
      r.entry.sector := a;
      r.entry.lane   := j;
      if d.write then
        r.entry.value := written_value(beat.index, k);
      else
        r.entry.slot  := beat.slot;
      end;
    end;
    request_channel[l].count := request_channel[l].count + 1;
    beat.pending[j] := false;
    if forall i : lane_t do !beat.pending[i] end then
      if d.write & beat.beat + 1 = beat_count(d) then
        if beat.index != completion_index then
          error "write completion out of order";
        end;
        completion_index := beat.index + 1;
        settle();
      end;
      undefine beat;
      beat.valid := false;
    end;
  end;
end;

-- ======================================================================
-- Slices
-- ======================================================================

-- Both request ports of a slice have one latency, so they form one
-- ordered channel with port 0 ahead of port 1.
ruleset l : slice_t do
  rule "sub-request reaches its queue"
    request_channel[l].count > 0
  ==>
  var
    b : subbank_t;
  begin
    b := request_channel[l].entry[0].subbank;
    if queue[b].count = QUEUE_DEPTH then
      error "sub-request for a full queue";
    end;
    queue[b].entry[queue[b].count] := request_channel[l].entry[0].entry;
    queue[b].count := queue[b].count + 1;
    cover "queue filled" queue[b].count = QUEUE_DEPTH;
    for t : 0 .. CHANNEL_SLOTS - 2 do
      request_channel[l].entry[t] := request_channel[l].entry[t + 1];
    end;
    undefine request_channel[l].entry[CHANNEL_SLOTS - 1];
    request_channel[l].count := request_channel[l].count - 1;
  end;
end;

procedure dequeue(b : subbank_t);
begin
  for t : 0 .. QUEUE_DEPTH - 2 do
    queue[b].entry[t] := queue[b].entry[t + 1];
  end;
  undefine queue[b].entry[QUEUE_DEPTH - 1];
  queue[b].count := queue[b].count - 1;
  queue_credits[b] := queue_credits[b] + 1;
end;

ruleset b : subbank_t do
  rule "write granted"
    queue[b].count > 0 & queue[b].entry[0].write
  ==>
  begin
    memory[queue[b].entry[0].sector] := queue[b].entry[0].value;
    dequeue(b);
  end;

  ruleset p : port_t do
    rule "read granted"
      queue[b].count > 0 & !queue[b].entry[0].write
      & return_credit[slice_of(b)][p] > 0
    ==>
    var
      l : slice_t;
    begin
      l := slice_of(b);
      return_credit[l][p] := return_credit[l][p] - 1;
      cover "return credits of a port used up" return_credit[l][p] = 0;
      if return_buffer[l][p].count = RETURN_CREDITS then
        error "returned sector for a full return buffer";
      end;
      alias e : return_buffer[l][p].entry[return_buffer[l][p].count] do
        e.lane  := queue[b].entry[0].lane;
        e.slot  := queue[b].entry[0].slot;
        e.value := memory[queue[b].entry[0].sector];
      end;
      return_buffer[l][p].count := return_buffer[l][p].count + 1;
      dequeue(b);
    end;
  end;

  rule "queue credit reaches the expander"
    queue_credits[b] > 0
  ==>
  begin
    if request_credit[b] = QUEUE_DEPTH then
      error "queue credit for a counter that is full";
    end;
    cover "queue credit arrives while a lane waits for it"
      request_credit[b] = 0 & beat.valid
      & exists j : lane_t do beat.pending[j] & lane_subbank(j) = b end;
    request_credit[b] := request_credit[b] + 1;
    queue_credits[b]  := queue_credits[b] - 1;
  end;
end;

-- ======================================================================
-- Return crossbar and reorder banks
-- ======================================================================

ruleset l : slice_t do
  ruleset p : port_t do
    rule "reorder lane takes a returned sector"
      return_buffer[l][p].count > 0
    ==>
    var
      d : descriptor_t;
    begin
      alias e : return_buffer[l][p].entry[0] do
        if isundefined(beat_info[e.slot].index) then
          error "returned sector for a reorder beat that is not allocated";
        end;
        d := descriptor(program[beat_info[e.slot].index]);
        if !lane_used(d, beat_info[e.slot].beat, e.lane) then
          error "returned sector for a lane outside its beat";
        end;
        if scoreboard[e.lane][e.slot] then
          error "returned sector for a reorder entry that is already filled";
        end;
        cover "sector returns ahead of an older one" e.slot != head;
        scoreboard[e.lane][e.slot]   := true;
        reorder_data[e.lane][e.slot] := e.value;
      end;
      for t : 0 .. RETURN_CREDITS - 2 do
        return_buffer[l][p].entry[t] := return_buffer[l][p].entry[t + 1];
      end;
      undefine return_buffer[l][p].entry[RETURN_CREDITS - 1];
      return_buffer[l][p].count := return_buffer[l][p].count - 1;
      return_credits[l][p] := return_credits[l][p] + 1;
    end;

    rule "return credit reaches the slice"
      return_credits[l][p] > 0
    ==>
    begin
      if return_credit[l][p] = RETURN_CREDITS then
        error "return credit for a counter that is full";
      end;
      return_credit[l][p]  := return_credit[l][p] + 1;
      return_credits[l][p] := return_credits[l][p] - 1;
    end;
  end;
end;

rule "head beat retires"
  allocated > 0 & read_out.count < READ_OUT_SLOTS
  & forall j : lane_t do
      lane_used(descriptor(program[beat_info[head].index]), beat_info[head].beat, j)
        -> scoreboard[j][head]
    end
==>
var
  d : descriptor_t;
begin
  d := descriptor(program[beat_info[head].index]);
  alias e : read_out.entry[read_out.count] do
    e.index := beat_info[head].index;
    e.beat  := beat_info[head].beat;
    for j : lane_t do
      if lane_used(d, e.beat, j) then
        e.value[j] := reorder_data[j][head];
        scoreboard[j][head] := false;
        undefine reorder_data[j][head];
      end;
    end;
  end;
  read_out.count := read_out.count + 1;
  undefine beat_info[head];
  head := (head + 1) % REORDER_BEATS;
  allocated := allocated - 1;
end;

rule "next run"
  accepted = RUN_LENGTH & accepted_complete()
==>
begin
  cover "run completes" true;
  reset();
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "request credits conserved"
  forall b : subbank_t do
    request_credit[b] + requests_in_flight(b) + queue[b].count + queue_credits[b]
      = QUEUE_DEPTH
  end;

invariant "return credits conserved"
  forall l : slice_t do forall p : port_t do
    return_credit[l][p] + return_buffer[l][p].count
      + return_credits[l][p] = RETURN_CREDITS
  end end;

invariant "reorder beats allocated between head and tail"
  allocated = REORDER_BEATS & head = tail
  | allocated = (tail + REORDER_BEATS - head) % REORDER_BEATS;

invariant "scoreboard bits only in allocated beats"
  forall t : slot_t do
    (isundefined(beat_info[t].index) -> forall j : lane_t do !scoreboard[j][t] end)
    & (((t + REORDER_BEATS - head) % REORDER_BEATS < allocated)
       = !isundefined(beat_info[t].index))
  end;

cover "read beat waits for a free reorder beat"
  !beat.valid & walk_index < accepted & allocated = REORDER_BEATS
  & !is_write(program[walk_index]);

liveness "every accepted descriptor completes"
  accepted_complete();
