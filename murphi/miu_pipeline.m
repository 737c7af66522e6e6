-- ----------------------------------------------------------------------
-- miu_pipeline.m    Cycle model of issue, return and reorder
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  LANES            : 2;
  SLICES           : 2;
  PORTS            : 2;
  SOURCES          : 4;
  SUBBANKS         : 4;
  SECTORS          : 4;
  QUEUE_DEPTH      : 2;
  RETURN_CREDITS   : 2;
  REORDER_BEATS    : 3;
  DESCRIPTOR_SLOTS : 2;
  WRITE_BEAT_SLOTS : 2;
  READS_PER_SLICE  : 2;
  ISSUE_PER_SLICE  : 2;
  RUN_LENGTH       : 3;
  MAX_SECTORS      : 4;
  MAX_BEATS        : 2;
  MENU_SIZE        : 12;

type
  lane_t         : 0 .. LANES - 1;
  slice_t        : 0 .. SLICES - 1;
  port_t         : 0 .. PORTS - 1;
  source_t       : 0 .. SOURCES - 1;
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

  -- Sub-request in the top port registers and slice input registers
  request_t : record
    valid   : boolean;
    subbank : subbank_t;
    entry   : entry_t;
  end;

  queue_t : record
    count : credit_t;
    entry : array [0 .. QUEUE_DEPTH - 1] of entry_t;
  end;

  -- Macro input register, with the return port of a granted read
  access_t : record
    valid : boolean;
    entry : entry_t;
    port  : port_t;
  end;

  sector_data_t : record
    lane  : lane_t;
    slot  : slot_t;
    value : value_t;
  end;

  read_data_t : record
    valid : boolean;
    port  : port_t;
    data  : sector_data_t;
  end;

  return_register_t : record
    valid : boolean;
    data  : sector_data_t;
  end;

  return_buffer_t : record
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

  lane_register_t : record
    valid : boolean;
    data  : sector_data_t;
  end;

  -- Reorder beat in the read stage, or at the register file read port
  beat_slot_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  read_port_t : record
    valid : boolean;
    beat  : read_beat_t;
  end;

  state_t : record
    -- Cluster program and checks
    drain             : boolean;
    program           : array [index_t] of menu_t;
    chosen            : position_t;
    accepted          : position_t;
    send_index        : position_t;
    send_beat         : beat_t;
    expect_index      : position_t;
    expect_beat       : beat_t;
    completion_index  : position_t;

    -- Expander
    walk_index        : position_t;
    walk_beat         : beat_t;
    write_fifo        : write_fifo_t;
    beat              : beat_register_t;
    request_credit    : array [subbank_t] of credit_t;
    port_register     : array [slice_t] of array [port_t] of request_t;

    -- Slices
    slice_input       : array [slice_t] of array [port_t] of request_t;
    queue             : array [subbank_t] of queue_t;
    macro_input       : array [subbank_t] of access_t;
    macro_output      : array [subbank_t] of read_data_t;
    memory            : array [sector_t] of value_t;
    return_register   : array [slice_t] of array [port_t] of return_register_t;
    credit_queue      : array [subbank_t] of boolean;
    return_credit     : array [slice_t] of array [port_t] of return_count_t;
    grant_pointer     : array [slice_t] of 0 .. 2;

    -- Return crossbar
    return_buffer     : array [slice_t] of array [port_t] of return_buffer_t;
    credit_return     : array [slice_t] of array [port_t] of boolean;
    lane_pointer      : array [lane_t] of source_t;

    -- Reorder banks and read output
    scoreboard        : array [lane_t] of array [slot_t] of boolean;
    reorder_data      : array [lane_t] of array [slot_t] of value_t;
    beat_info         : array [slot_t] of beat_info_t;
    head              : slot_t;
    tail              : slot_t;
    allocated         : slot_count_t;
    lane_register     : array [lane_t] of lane_register_t;
    read_stage        : beat_slot_t;
    read_address      : beat_slot_t;
    read_port         : read_port_t;
  end;

var
  s : state_t;

-- ======================================================================
-- Descriptors and address map
-- ======================================================================

-- Descriptors offered to the cluster
function descriptor(m : menu_t) : descriptor_t;
var
  d : descriptor_t;
begin
  d.write  := m >= 8;
  d.rows   := 0;
  d.cols   := 0;
  d.stride := 0;
  switch m
    case 0:  d.base := 0;
    case 1:  d.base := 1; d.rows := 1;
    case 2:  d.base := 2; d.cols := 1;
    case 3:  d.base := 3; d.cols := 1;
    case 4:  d.base := 0; d.cols := 1;
    case 5:  d.base := 0; d.rows := 1;
    case 6:  d.base := 2; d.rows := 1; d.cols := 1; d.stride := 1;
    case 7:  d.base := 2; d.rows := 1; d.cols := 1; d.stride := 2;
    case 8:  d.base := 0;
    case 9:  d.base := 3; d.cols := 1;
    case 10: d.base := 0; d.rows := 1;
    case 11: d.base := 2; d.rows := 1; d.cols := 1; d.stride := 1;
  end;
  return d;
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

function slice_size(l : slice_t) : 1 .. 3;
begin
  if l = 0 then
    return 3;
  end;
  return 1;
end;

function slice_first(l : slice_t) : subbank_t;
begin
  if l = 0 then
    return 0;
  end;
  return 3;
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
  a := address(descriptor(s.program[i]), k);
  v := 0;
  for w : index_t do
    if w < i then
      d := descriptor(s.program[w]);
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
-- Cluster pointers
-- ======================================================================

function is_write(m : menu_t) : boolean;
var
  d : descriptor_t;
begin
  d := descriptor(m);
  return d.write;
end;

procedure settle(var n : state_t);
begin
  while n.send_index < n.chosen & !is_write(n.program[n.send_index]) do
    n.send_index := n.send_index + 1;
  end;
  while n.expect_index < n.chosen & is_write(n.program[n.expect_index]) do
    n.expect_index := n.expect_index + 1;
  end;
  while n.completion_index < n.chosen & !is_write(n.program[n.completion_index]) do
    n.completion_index := n.completion_index + 1;
  end;
end;

function can_send_write() : boolean;
begin
  return s.send_index < s.chosen & s.write_fifo.count < WRITE_BEAT_SLOTS;
end;

-- ======================================================================
-- Idle and credit accounting
-- ======================================================================

function requests_in_flight(b : subbank_t) : 0 .. 4 * QUEUE_DEPTH;
var
  c : 0 .. 4 * QUEUE_DEPTH;
begin
  c := 0;
  for l : slice_t do
    for p : port_t do
      if s.port_register[l][p].valid & s.port_register[l][p].subbank = b then
        c := c + 1;
      end;
      if s.slice_input[l][p].valid & s.slice_input[l][p].subbank = b then
        c := c + 1;
      end;
    end;
  end;
  return c;
end;

function returns_in_flight(l : slice_t; p : port_t) : 0 .. 4 * RETURN_CREDITS;
var
  c : 0 .. 4 * RETURN_CREDITS;
begin
  c := s.return_buffer[l][p].count;
  if s.return_register[l][p].valid then
    c := c + 1;
  end;
  if s.credit_return[l][p] then
    c := c + 1;
  end;
  for b : subbank_t do
    if slice_of(b) = l then
      if s.macro_input[b].valid & !s.macro_input[b].entry.write & s.macro_input[b].port = p then
        c := c + 1;
      end;
      if s.macro_output[b].valid & s.macro_output[b].port = p then
        c := c + 1;
      end;
    end;
  end;
  return c;
end;

function block_idle() : boolean;
begin
  return s.walk_index = s.accepted
       & !s.beat.valid
       & s.write_fifo.count = 0
       & s.allocated = 0
       & !s.read_stage.valid
       & !s.read_port.valid
       & (forall j : lane_t do !s.lane_register[j].valid end)
       & (forall b : subbank_t do
            s.request_credit[b] = QUEUE_DEPTH & s.queue[b].count = 0
            & !s.credit_queue[b] & !s.macro_input[b].valid & !s.macro_output[b].valid
          end)
       & (forall l : slice_t do forall p : port_t do
            s.return_credit[l][p] = RETURN_CREDITS & !s.port_register[l][p].valid
            & !s.slice_input[l][p].valid & !s.return_register[l][p].valid
          end end);
end;

function oldest_beat() : slot_t;
begin
  if s.read_stage.valid then
    return s.read_stage.slot;
  end;
  return s.head;
end;

function accepted_complete() : boolean;
begin
  return s.expect_index >= s.accepted & s.completion_index >= s.accepted & block_idle();
end;

function run_complete() : boolean;
begin
  return s.accepted = RUN_LENGTH & accepted_complete();
end;

-- ======================================================================
-- Reset
-- ======================================================================

procedure reset();
begin
  undefine s;
  s.drain            := false;
  s.chosen           := 0;
  s.accepted         := 0;
  s.send_index       := 0;
  s.send_beat        := 0;
  s.expect_index     := 0;
  s.expect_beat      := 0;
  s.completion_index := 0;
  s.walk_index       := 0;
  s.walk_beat        := 0;
  s.write_fifo.count := 0;
  s.beat.valid       := false;
  s.head             := 0;
  s.tail             := 0;
  s.allocated        := 0;
  s.read_stage.valid   := false;
  s.read_address.valid := false;
  s.read_port.valid    := false;
  for b : subbank_t do
    s.request_credit[b]     := QUEUE_DEPTH;
    s.queue[b].count        := 0;
    s.macro_input[b].valid  := false;
    s.macro_output[b].valid := false;
    s.credit_queue[b]       := false;
  end;
  for a : sector_t do
    s.memory[a] := 0;
  end;
  for l : slice_t do
    s.grant_pointer[l] := 0;
    for p : port_t do
      s.port_register[l][p].valid   := false;
      s.slice_input[l][p].valid     := false;
      s.return_register[l][p].valid := false;
      s.return_buffer[l][p].count   := 0;
      s.credit_return[l][p]         := false;
      s.return_credit[l][p]         := RETURN_CREDITS;
    end;
  end;
  for j : lane_t do
    s.lane_pointer[j] := 0;
    s.lane_register[j].valid := false;
    for t : slot_t do
      s.scoreboard[j][t] := false;
    end;
  end;
end;

startstate "reset"
begin
  reset();
end;

-- ======================================================================
-- One core clock cycle
-- ======================================================================

procedure clock(present : 0 .. MENU_SIZE; write_valid : boolean; read_ready : boolean);
var
  n            : state_t;
  d            : descriptor_t;
  take         : boolean;
  port_load    : boolean;
  release      : boolean;
  head_ready   : boolean;
  head_read    : boolean;
  stalled      : boolean;
  t            : slot_t;
  allocate     : boolean;
  written      : array [lane_t] of array [slot_t] of boolean;
  head_valid   : array [source_t] of boolean;
  head_buffer  : array [source_t] of boolean;
  head_data    : array [source_t] of sector_data_t;
  popped       : array [source_t] of boolean;
  winner       : 0 .. SOURCES;
  source       : source_t;
  l            : slice_t;
  p            : port_t;
  b            : subbank_t;
  a            : sector_t;
  k            : sector_index_t;
  reads        : 0 .. 3;
  next_port    : 0 .. PORTS;
  last_grant   : 0 .. 3;
  port_grants  : array [port_t] of boolean;
  grant        : array [subbank_t] of boolean;
  read_port    : array [subbank_t] of port_t;
  available    : array [subbank_t] of 0 .. QUEUE_DEPTH + 1;
  used         : array [subbank_t] of 0 .. LANES;
  slice_issues : array [slice_t] of 0 .. LANES;
  issue        : array [lane_t] of boolean;
  ordered      : boolean;
  beat_done    : boolean;
  load         : boolean;
  sector_data  : sector_data_t;
begin
  n := s;

  -- Read channel handshake
  take := s.read_port.valid & read_ready;
  cover "read beat held while rd_ready is low" s.read_port.valid & !read_ready;
  if take then
    alias e : s.read_port.beat do
      assert e.index = s.expect_index & e.beat = s.expect_beat
        "read beat out of tensor order";
      d := descriptor(s.program[e.index]);
      for j : lane_t do
        if lane_used(d, e.beat, j) then
          k := e.beat * LANES + j;
          assert e.value[j] = expected_value(e.index, k)
            "read returned a value other than the latest earlier write";
        end;
      end;
      if e.beat + 1 < beat_count(d) then
        n.expect_beat := e.beat + 1;
      else
        n.expect_index := e.index + 1;
        n.expect_beat  := 0;
      end;
    end;
    undefine n.read_port;
    n.read_port.valid := false;
  end;

  -- Read port register takes the stage, whose beat was read at the last edge
  port_load := s.read_stage.valid & (!s.read_port.valid | read_ready);
  release := false;
  if port_load then
    t := s.read_stage.slot;
    assert s.read_address.valid & s.read_address.slot = t
      "read port register takes a beat that was not read";
    d := descriptor(s.program[s.beat_info[t].index]);
    undefine n.read_port;
    n.read_port.valid      := true;
    n.read_port.beat.index := s.beat_info[t].index;
    n.read_port.beat.beat  := s.beat_info[t].beat;
    for j : lane_t do
      if lane_used(d, s.beat_info[t].beat, j) then
        n.read_port.beat.value[j] := s.reorder_data[j][t];
        n.scoreboard[j][t] := false;
        undefine n.reorder_data[j][t];
      end;
    end;
    undefine n.beat_info[t];
    release := true;
  end;

  -- Reorder lane registers write the register files
  for j : lane_t do
    for t2 : slot_t do
      written[j][t2] := false;
    end;
    if s.lane_register[j].valid then
      sector_data := s.lane_register[j].data;
      assert !isundefined(s.beat_info[sector_data.slot].index)
        "return for a reorder beat that is not allocated";
      d := descriptor(s.program[s.beat_info[sector_data.slot].index]);
      assert lane_used(d, s.beat_info[sector_data.slot].beat, j)
        "return for a lane outside the beat";
      assert !s.scoreboard[j][sector_data.slot]
        "return for a reorder entry that is already filled";
      n.scoreboard[j][sector_data.slot]   := true;
      n.reorder_data[j][sector_data.slot] := sector_data.value;
      written[j][sector_data.slot] := true;
    end;
  end;

  -- Return crossbar heads, bypassing an empty buffer
  for l2 : slice_t do
    for p2 : port_t do
      source := l2 * PORTS + p2;
      popped[source] := false;
      head_buffer[source] := s.return_buffer[l2][p2].count > 0;
      if head_buffer[source] then
        head_valid[source] := true;
        head_data[source]  := s.return_buffer[l2][p2].entry[0];
      elsif s.return_register[l2][p2].valid then
        head_valid[source] := true;
        head_data[source]  := s.return_register[l2][p2].data;
      else
        head_valid[source] := false;
        undefine head_data[source];
      end;
    end;
  end;

  -- Lane arbitration into the lane registers, one sector a lane, round robin
  for j : lane_t do
    undefine n.lane_register[j];
    n.lane_register[j].valid := false;
    winner := SOURCES;
    for i : source_t do
      source := (s.lane_pointer[j] + i) % SOURCES;
      if winner = SOURCES & head_valid[source] then
        if head_data[source].lane = j then
          winner := source;
        end;
      end;
    end;
    cover "two sectors for one lane in a cycle"
      exists i : source_t do exists h : source_t do
        i < h & head_valid[i] & head_valid[h]
        & head_data[i].lane = j & head_data[h].lane = j
      end end;
    if winner < SOURCES then
      cover "sector bypasses an empty return buffer" !head_buffer[winner];
      n.lane_register[j].valid := true;
      n.lane_register[j].data  := head_data[winner];
      popped[winner] := true;
      n.lane_pointer[j] := (winner + 1) % SOURCES;
    end;
  end;

  -- Return buffers and credit return pulses
  for l2 : slice_t do
    for p2 : port_t do
      source := l2 * PORTS + p2;
      if head_buffer[source] & popped[source] then
        for t : 0 .. RETURN_CREDITS - 2 do
          n.return_buffer[l2][p2].entry[t] := s.return_buffer[l2][p2].entry[t + 1];
        end;
        undefine n.return_buffer[l2][p2].entry[RETURN_CREDITS - 1];
        n.return_buffer[l2][p2].count := s.return_buffer[l2][p2].count - 1;
      end;
      if s.return_register[l2][p2].valid & (head_buffer[source] | !popped[source]) then
        assert n.return_buffer[l2][p2].count < RETURN_CREDITS "return buffer overflow";
        cover "return buffer full" n.return_buffer[l2][p2].count = RETURN_CREDITS - 1;
        n.return_buffer[l2][p2].entry[n.return_buffer[l2][p2].count]
          := s.return_register[l2][p2].data;
        n.return_buffer[l2][p2].count := n.return_buffer[l2][p2].count + 1;
      end;
      n.credit_return[l2][p2] := popped[source];
    end;
  end;

  -- Reorder head check
  head_ready := false;
  if s.allocated > (s.read_stage.valid ? 1 : 0) then
    d := descriptor(s.program[s.beat_info[s.head].index]);
    head_ready := true;
    for j : lane_t do
      if lane_used(d, s.beat_info[s.head].beat, j) & !s.scoreboard[j][s.head] then
        head_ready := false;
      end;
    end;
  end;

  -- A full read stage reads its beat again each cycle, since the register
  -- file output holds no data without a read. rd_ready picks the address.
  stalled := s.read_stage.valid & s.read_port.valid;
  head_read := head_ready & (read_ready | !stalled);
  cover "head waits for the read output registers" head_ready & !head_read;
  undefine n.read_address;
  n.read_address.valid := false;
  if head_read then
    n.read_address.valid := true;
    n.read_address.slot  := s.head;
    n.read_stage.valid   := true;
    n.read_stage.slot    := s.head;
    n.head := (s.head + 1) % REORDER_BEATS;
  elsif stalled & !read_ready then
    n.read_address := s.read_stage;
  elsif port_load then
    undefine n.read_stage;
    n.read_stage.valid := false;
  end;
  if n.read_address.valid then
    for j : lane_t do
      assert !written[j][n.read_address.slot] "reorder entry read in the cycle it is written";
    end;
  end;

  -- Slice return registers take the macro read data
  for l2 : slice_t do
    for p2 : port_t do
      undefine n.return_register[l2][p2];
      n.return_register[l2][p2].valid := false;
    end;
  end;
  for b2 : subbank_t do
    if s.macro_output[b2].valid then
      l := slice_of(b2);
      p := s.macro_output[b2].port;
      assert !n.return_register[l][p].valid "macro output lost";
      n.return_register[l][p].valid := true;
      n.return_register[l][p].data  := s.macro_output[b2].data;
    end;
  end;

  -- Macro access
  for b2 : subbank_t do
    undefine n.macro_output[b2];
    n.macro_output[b2].valid := false;
    if s.macro_input[b2].valid then
      alias e : s.macro_input[b2].entry do
        if e.write then
          n.memory[e.sector] := e.value;
        else
          n.macro_output[b2].valid      := true;
          n.macro_output[b2].port       := s.macro_input[b2].port;
          n.macro_output[b2].data.lane  := e.lane;
          n.macro_output[b2].data.slot  := e.slot;
          n.macro_output[b2].data.value := s.memory[e.sector];
        end;
      end;
    end;
  end;

  -- Sub-bank grant, writes always and at most two reads a slice with credits
  for b2 : subbank_t do
    grant[b2] := s.queue[b2].count > 0 & s.queue[b2].entry[0].write;
    undefine read_port[b2];
  end;
  for l2 : slice_t do
    reads := 0;
    next_port := 0;
    last_grant := 3;
    for p2 : port_t do
      port_grants[p2] := false;
    end;
    for i : 0 .. 2 do
      if i < slice_size(l2) then
        b := slice_first(l2) + (s.grant_pointer[l2] + i) % slice_size(l2);
        if s.queue[b].count > 0 & !s.queue[b].entry[0].write then
          while next_port < PORTS & s.return_credit[l2][next_port] = 0 do
            next_port := next_port + 1;
          end;
          if next_port < PORTS & reads < READS_PER_SLICE then
            grant[b] := true;
            read_port[b] := next_port;
            port_grants[next_port] := true;
            reads := reads + 1;
            next_port := next_port + 1;
            last_grant := (s.grant_pointer[l2] + i) % slice_size(l2);
          end;
        end;
      end;
    end;
    assert reads <= 2 "more than two reads granted in one slice";
    cover "two reads granted in one slice" reads = 2;
    cover "three sub-banks of a slice hold a read at their head"
      l2 = 0 & forall h : 0 .. 2 do
        s.queue[h].count > 0 & !s.queue[h].entry[0].write
      end;
    cover "read held back for want of a return credit"
      exists h : subbank_t do
        slice_of(h) = l2 & s.queue[h].count > 0 & !s.queue[h].entry[0].write & !grant[h]
      end
      & exists p3 : port_t do s.return_credit[l2][p3] = 0 end;
    if last_grant < 3 then
      n.grant_pointer[l2] := (last_grant + 1) % slice_size(l2);
    end;
    for p2 : port_t do
      assert !port_grants[p2] | s.return_credit[l2][p2] > 0
        "read granted without a return credit";
      assert s.return_credit[l2][p2] < RETURN_CREDITS | !s.credit_return[l2][p2]
        "return credit for a counter that is full";
      n.return_credit[l2][p2] := s.return_credit[l2][p2]
        + (s.credit_return[l2][p2] ? 1 : 0) - (port_grants[p2] ? 1 : 0);
    end;
  end;
  for b2 : subbank_t do
    n.credit_queue[b2] := grant[b2];
    undefine n.macro_input[b2];
    n.macro_input[b2].valid := false;
    if grant[b2] then
      n.macro_input[b2].valid := true;
      n.macro_input[b2].entry := s.queue[b2].entry[0];
      if !s.queue[b2].entry[0].write then
        n.macro_input[b2].port := read_port[b2];
      end;
      for t : 0 .. QUEUE_DEPTH - 2 do
        n.queue[b2].entry[t] := s.queue[b2].entry[t + 1];
      end;
      undefine n.queue[b2].entry[QUEUE_DEPTH - 1];
      n.queue[b2].count := s.queue[b2].count - 1;
    end;
  end;

  -- Local crossbar into the queues, port 0 first
  for l2 : slice_t do
    for p2 : port_t do
      if s.slice_input[l2][p2].valid then
        b := s.slice_input[l2][p2].subbank;
        assert n.queue[b].count < QUEUE_DEPTH "sub-bank queue overflow";
        cover "two sub-requests enter one queue in a cycle"
          p2 = 1 & s.slice_input[l2][0].valid & s.slice_input[l2][0].subbank = b;
        n.queue[b].entry[n.queue[b].count] := s.slice_input[l2][p2].entry;
        n.queue[b].count := n.queue[b].count + 1;
      end;
    end;
  end;

  -- Slice input registers
  n.slice_input := s.port_register;

  -- Issue from the beat register, using an incoming queue credit at once
  for b2 : subbank_t do
    available[b2] := s.request_credit[b2] + (s.credit_queue[b2] ? 1 : 0);
    used[b2] := 0;
  end;
  for l2 : slice_t do
    slice_issues[l2] := 0;
    for p2 : port_t do
      undefine n.port_register[l2][p2];
      n.port_register[l2][p2].valid := false;
    end;
  end;
  beat_done := false;
  if s.beat.valid then
    d := descriptor(s.program[s.beat.index]);
    beat_done := true;
    for j : lane_t do
      issue[j] := false;
      if s.beat.pending[j] then
        k := s.beat.beat * LANES + j;
        a := address(d, k);
        b := subbank_of(a);
        l := slice_of(b);
        ordered := true;
        for i : lane_t do
          if i < j then
            if s.beat.pending[i] & !issue[i]
             & subbank_of(address(d, s.beat.beat * LANES + i)) = b then
              ordered := false;
            end;
          end;
        end;
        if available[b] > used[b] & slice_issues[l] < ISSUE_PER_SLICE & ordered then
          cover "sub-request issued on a queue credit that arrives in the cycle"
            s.request_credit[b] = used[b];
          issue[j] := true;
          used[b] := used[b] + 1;
          p := slice_issues[l];
          slice_issues[l] := slice_issues[l] + 1;
          alias r : n.port_register[l][p] do
            r.valid        := true;
            r.subbank      := b;
            r.entry.write  := d.write;
            r.entry.sector := a;
            r.entry.lane   := j;
            if d.write then
              r.entry.value := written_value(s.beat.index, k);
            else
              r.entry.slot  := s.beat.slot;
            end;
          end;
          n.beat.pending[j] := false;
        else
          cover "lane waits for a request credit" available[b] = used[b];
          beat_done := false;
        end;
      end;
    end;
    cover "beat issued over several cycles"
      !beat_done & exists i : lane_t do issue[i] end;

    -- Write completion pulse
    if beat_done & d.write & s.beat.beat + 1 = beat_count(d) then
      assert s.beat.index = s.completion_index "write completion out of order";
      n.completion_index := s.beat.index + 1;
    end;
  end;
  for b2 : subbank_t do
    assert used[b2] <= available[b2] "sub-request issued without a request credit";
    assert available[b2] - used[b2] <= QUEUE_DEPTH "request credit above the queue depth";
    n.request_credit[b2] := available[b2] - used[b2];
  end;

  -- Descriptor walk into the beat register
  allocate := false;
  if !s.beat.valid | beat_done then
    undefine n.beat;
    n.beat.valid := false;
    if s.walk_index < s.accepted then
      d := descriptor(s.program[s.walk_index]);
      if d.write then
        load := s.write_fifo.count > 0;
      else
        load := s.allocated < REORDER_BEATS;
        cover "read beat waits for a free reorder beat" !load;
      end;
      if load then
        n.beat.valid := true;
        n.beat.index := s.walk_index;
        n.beat.beat  := s.walk_beat;
        for j : lane_t do
          n.beat.pending[j] := lane_used(d, s.walk_beat, j);
        end;
        if d.write then
          assert s.write_fifo.entry[0].index = s.walk_index
               & s.write_fifo.entry[0].beat = s.walk_beat
            "write beat does not belong to the beat being expanded";
          for t : 0 .. WRITE_BEAT_SLOTS - 2 do
            n.write_fifo.entry[t] := s.write_fifo.entry[t + 1];
          end;
          undefine n.write_fifo.entry[WRITE_BEAT_SLOTS - 1];
          n.write_fifo.count := s.write_fifo.count - 1;
        else
          assert isundefined(s.beat_info[s.tail].index)
               & forall j : lane_t do !s.scoreboard[j][s.tail] end
            "reorder beat reused before retirement";
          allocate := true;
          n.beat.slot := s.tail;
          n.beat_info[s.tail].index := s.walk_index;
          n.beat_info[s.tail].beat  := s.walk_beat;
          n.tail := (s.tail + 1) % REORDER_BEATS;
        end;
        if s.walk_beat + 1 < beat_count(d) then
          n.walk_beat := s.walk_beat + 1;
        else
          n.walk_index := s.walk_index + 1;
          n.walk_beat  := 0;
        end;
      end;
    end;
  end;
  n.allocated := s.allocated + (allocate ? 1 : 0) - (release ? 1 : 0);

  -- Write beat channel
  if write_valid then
    cover "write beat sent ahead of its descriptor" s.send_index >= s.accepted;
    n.write_fifo.entry[n.write_fifo.count].index := s.send_index;
    n.write_fifo.entry[n.write_fifo.count].beat  := s.send_beat;
    n.write_fifo.count := n.write_fifo.count + 1;
    d := descriptor(s.program[s.send_index]);
    if s.send_beat + 1 < beat_count(d) then
      n.send_beat := s.send_beat + 1;
    else
      n.send_index := s.send_index + 1;
      n.send_beat  := 0;
    end;
  end;

  -- Request channel, ready from the registered queue count
  if present < MENU_SIZE then
    n.program[s.chosen] := present;
    n.chosen := s.chosen + 1;
  end;
  if n.chosen > s.accepted & s.accepted - s.walk_index < DESCRIPTOR_SLOTS then
    n.accepted := s.accepted + 1;
  end;

  settle(n);
  s := n;
end;

ruleset present : 0 .. MENU_SIZE do
ruleset write_valid : boolean do
ruleset read_ready : boolean do
rule "cycle"
  !s.drain
  & (present = MENU_SIZE | (s.chosen = s.accepted & s.chosen < RUN_LENGTH))
  & (!write_valid | can_send_write())
==>
begin
  clock(present, write_valid, read_ready);
end;
end;
end;
end;

-- From here on the cluster presents nothing new, sends every write beat it
-- can and holds rd_ready high, so a stall shows as a state that repeats.
rule "cluster cooperates"
  !s.drain & !accepted_complete()
==>
begin
  s.drain := true;
end;

rule "cooperative cycle"
  s.drain & !accepted_complete()
==>
begin
  clock(MENU_SIZE, can_send_write(), true);
end;

rule "cooperation ends"
  s.drain & accepted_complete()
==>
begin
  s.drain := false;
end;

rule "next run"
  !s.drain & run_complete()
==>
begin
  reset();
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "request credits conserved"
  forall b : subbank_t do
    s.request_credit[b] + requests_in_flight(b) + s.queue[b].count
      + (s.credit_queue[b] ? 1 : 0) = QUEUE_DEPTH
  end;

invariant "return credits conserved"
  forall l : slice_t do forall p : port_t do
    s.return_credit[l][p] + returns_in_flight(l, p) = RETURN_CREDITS
  end end;

invariant "read stage holds the beat before the head"
  s.read_stage.valid -> (s.read_stage.slot + 1) % REORDER_BEATS = s.head;

invariant "reorder beats allocated between the oldest and the tail"
  s.allocated = REORDER_BEATS & oldest_beat() = s.tail
  | s.allocated = (s.tail + REORDER_BEATS - oldest_beat()) % REORDER_BEATS;

invariant "scoreboard bits only in allocated beats"
  forall t : slot_t do
    (isundefined(s.beat_info[t].index)
       -> forall j : lane_t do !s.scoreboard[j][t] end)
    & (((t + REORDER_BEATS - oldest_beat()) % REORDER_BEATS < s.allocated)
       = !isundefined(s.beat_info[t].index))
  end;

liveness "every accepted descriptor completes"
  !s.drain | accepted_complete();
