-- SIZES

const
  TILES: 2;                 -- two tiles of one bank sharing its one combining line
  QUEUE: 2;                 -- update queue entries
  LINE_ENTRIES: 2;          -- entries of a combining line
  WRITE_OUT: 2;             -- write-out buffer entries
  PORT_SLOTS: 2;            -- landing entries in the memory port, one credit each
  DATA_SLOTS: 3;            -- data lines of a list block, then its link line
  BLOCK_SLOTS: DATA_SLOTS + 1;
  SHARE: 2;                 -- overflow blocks of the bank; two, so that link lines meet
  BLOCKS: TILES + SHARE;
  SLOTS: BLOCKS * BLOCK_SLOTS;
  MAX_ENTRIES: 6;           -- entries accepted for one tile

type
  tile_t: 0..TILES-1;
  arrival_t: 0..TILES;      -- TILES: no update this cycle
  entry_t: 1..MAX_ENTRIES;
  count_t: 0..MAX_ENTRIES;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  share_t: 0..SHARE;
  word_t: 1..LINE_ENTRIES;
  line_count_t: 0..LINE_ENTRIES;
  queue_count_t: 0..QUEUE;
  write_out_count_t: 0..WRITE_OUT;
  port_count_t: 0..PORT_SLOTS;

  kind_t: enum { NONE, DATA_LINE, LINK_LINE, TERMINATOR };

  -- A combining line (NONE: invalid) or a line on its way to memory. The tag
  -- names the owner tile; a link line carries the slot of the next block.
  line_t: record
    kind: kind_t;
    tag: tile_t;
    count: line_count_t;
    entries: array[word_t] of entry_t;
    slot: slot_t;
    next: slot_t;
  end;

  pointer_t: record
    tail: slot_t;
    overflowed: boolean;
    count: count_t;
  end;

  update_t: record
    tile: tile_t;
    entry: entry_t;
  end;

  op_t: enum { OP_NONE, FLUSH_LINE, FLUSH_TERMINATORS, FLUSH_WAIT };

var
  -- MACROS
  pointer: array[tile_t] of pointer_t;
  combining: line_t;
  blocks_taken: share_t;

  -- EXPANSION AND TRANSPORT
  queue_credits: queue_count_t;
  stage: update_t;          -- undefined when empty
  transport: update_t;

  -- PIPELINE
  read_edge: boolean;       -- the edge that ends this cycle is a read edge
  queue: array[0..QUEUE-1] of update_t;
  queue_count: queue_count_t;
  reading: boolean;         -- this cycle is a read cycle
  read_update: update_t;
  forward_pointer: boolean; -- registered at the read edge
  forward_line: boolean;
  pending: boolean;         -- merged values wait for the next write edge
  pending_tile: tile_t;
  pending_pointer: pointer_t;
  pending_line_write: boolean;
  pending_line: line_t;

  -- WRITE-OUT AND LINE CHANNEL
  write_out: array[0..WRITE_OUT-1] of line_t;
  write_out_count: write_out_count_t;
  link: line_t;
  channel: line_t;
  credits: port_count_t;

  -- OPERATION
  op: op_t;
  op_tile: tile_t;

  -- MEMORY PORT AND MEMORY
  port: array[0..PORT_SLOTS-1] of line_t;
  port_count: port_count_t;
  memory: array[slot_t] of line_t;

  -- GHOST
  accepted: array[tile_t] of count_t;
  block_owner: array[block_t] of tile_t;
  flushed: boolean;


-- FUNCTIONS

procedure clear_line(var l: line_t);
begin
  l.kind := NONE;
  undefine l.tag;
  undefine l.count;
  undefine l.entries;
  undefine l.slot;
  undefine l.next;
end;

function first_slot(b: block_t): slot_t;
begin
  return b * BLOCK_SLOTS;
end;

function is_link_slot(s: slot_t): boolean;
begin
  return s % BLOCK_SLOTS = DATA_SLOTS;
end;

function is_last_data_slot(s: slot_t): boolean;
begin
  return s % BLOCK_SLOTS = DATA_SLOTS - 1;
end;

function bank_idle(): boolean;
begin
  return isundefined(stage.tile) & isundefined(transport.tile)
         & queue_count = 0 & !reading & !pending & write_out_count = 0
         & link.kind = NONE & channel.kind = NONE & op = OP_NONE;
end;

function memory_idle(): boolean;
begin
  return bank_idle() & port_count = 0;
end;

procedure push_write_out(l: line_t);
begin
  assert write_out_count < WRITE_OUT "write-out buffer overrun";
  write_out[write_out_count] := l;
  write_out_count := write_out_count + 1;
end;

procedure pop_write_out();
begin
  for i: 0..WRITE_OUT-2 do
    write_out[i] := write_out[i + 1];
  end;
  clear_line(write_out[WRITE_OUT - 1]);
  write_out_count := write_out_count - 1;
end;

function terminator(t: tile_t; s: slot_t): line_t;
var l: line_t;
begin
  clear_line(l);
  l.kind := TERMINATOR;
  l.tag := t;
  l.slot := s;
  return l;
end;

-- One line reaches memory; the slot must belong to the line's tile and hold
-- nothing yet, except a terminator that the tile's next line replaces.
procedure memory_write(l: line_t);
var s: slot_t;
var old: line_t;
begin
  s := l.slot;
  assert !isundefined(block_owner[s / BLOCK_SLOTS]) & block_owner[s / BLOCK_SLOTS] = l.tag
    "line written into another tile's block";
  old := memory[s];
  switch l.kind
  case DATA_LINE:
    assert !is_link_slot(s) "data line in a link slot";
    assert old.kind = NONE | old.kind = TERMINATOR "data line overwrites a written line";
  case LINK_LINE:
    assert is_link_slot(s) "link line outside a link slot";
    assert old.kind = NONE "link line overwrites a written line";
  case TERMINATOR:
    assert old.kind = NONE | old.kind = TERMINATOR "terminator overwrites a written line";
  end;
  memory[s] := l;
end;

-- The read cycle: merge one update into the line and pointer entry that were
-- read, or forwarded from the pending write.
procedure merge(u: update_t; line_in: line_t; entry_in: pointer_t);
var l: line_t;
var e: pointer_t;
var t: tile_t;
var next_block: block_t;
begin
  l := line_in;
  e := entry_in;
  t := u.tile;
  e.count := e.count + 1;
  pending := true;
  pending_tile := t;
  pending_line_write := true;

  if l.kind = DATA_LINE & l.tag = t then
    -- hit
    l.count := l.count + 1;
    l.entries[l.count] := u.entry;
    if l.count = LINE_ENTRIES then
      push_write_out(l);
      clear_line(l);
    end;
  elsif !e.overflowed then
    -- miss: the old line leaves and a new line takes the tail
    if l.kind = DATA_LINE then
      push_write_out(l);
    end;
    clear_line(l);
    l.kind := DATA_LINE;
    l.tag := t;
    l.count := 1;
    l.entries[1] := u.entry;
    l.slot := e.tail;
    if is_last_data_slot(e.tail) then
      if blocks_taken < SHARE then
        -- eager allocation, the link line waits in the link register
        next_block := TILES + blocks_taken;
        assert isundefined(block_owner[next_block]) "overflow block taken twice";
        block_owner[next_block] := t;
        blocks_taken := blocks_taken + 1;
        assert link.kind = NONE "link register overrun";
        link.kind := LINK_LINE;
        link.tag := t;
        link.slot := e.tail + 1;
        link.next := first_slot(next_block);
        e.tail := first_slot(next_block);
      else
        e.overflowed := true;
        e.tail := e.tail + 1;
      end;
    else
      e.tail := e.tail + 1;
    end;
  else
    -- miss on an overflowed list: counted, not stored, line not written
    pending_line_write := false;
  end;

  pending_pointer := e;
  if pending_line_write then
    pending_line := l;
  else
    clear_line(pending_line);
  end;
end;


-- START

startstate
begin
  for t: tile_t do
    pointer[t].tail := first_slot(t);
    pointer[t].overflowed := false;
    pointer[t].count := 0;
    accepted[t] := 0;
    block_owner[t] := t;
  end;
  for b: block_t do
    if b >= TILES then
      undefine block_owner[b];
    end;
  end;
  clear_line(combining);
  blocks_taken := 0;
  queue_credits := QUEUE;
  undefine stage;
  undefine transport;
  read_edge := true;
  undefine queue;
  queue_count := 0;
  reading := false;
  undefine read_update;
  forward_pointer := false;
  forward_line := false;
  pending := false;
  undefine pending_tile;
  undefine pending_pointer;
  pending_line_write := false;
  clear_line(pending_line);
  for i: 0..WRITE_OUT-1 do
    clear_line(write_out[i]);
  end;
  write_out_count := 0;
  clear_line(link);
  clear_line(channel);
  credits := PORT_SLOTS;
  op := OP_NONE;
  undefine op_tile;
  for i: 0..PORT_SLOTS-1 do
    clear_line(port[i]);
  end;
  port_count := 0;
  for s: slot_t do
    clear_line(memory[s]);
  end;
  flushed := false;
end;


-- CLOCK

-- One core clock edge. The inputs are an update that the expansion sends on a
-- queue credit, a grant of the memory port, and the start of a flush.
ruleset arrival: arrival_t; grant: boolean; flush_start: boolean do
  rule "clock edge"
    (arrival < TILES -> (accepted[arrival] < MAX_ENTRIES & queue_credits > 0 & op = OP_NONE & !flush_start))
    & (flush_start -> bank_idle())
    & (grant -> port_count > 0)
  ==>
  var sent: boolean;
  var returned: boolean;
  var link_free: boolean;
  var read_data: line_t;
  var read_entry: pointer_t;
  var u: update_t;
  begin
    -- memory port writes its oldest landing entry and frees its credit
    returned := false;
    if grant then
      memory_write(port[0]);
      for i: 0..PORT_SLOTS-2 do
        port[i] := port[i + 1];
      end;
      clear_line(port[PORT_SLOTS - 1]);
      port_count := port_count - 1;
      returned := true;
    end;

    -- line channel register lands in the port
    if channel.kind != NONE then
      assert port_count < PORT_SLOTS "line sent without a landing entry";
      port[port_count] := channel;
      port_count := port_count + 1;
      clear_line(channel);
    end;

    -- the link register goes first, then the write-out head
    sent := false;
    if credits > 0 then
      if link.kind != NONE then
        channel := link;
        clear_line(link);
        sent := true;
      elsif write_out_count > 0 then
        channel := write_out[0];
        pop_write_out();
        sent := true;
      end;
    end;
    if sent then
      assert credits > 0 "credit count below zero";
      credits := credits - 1;
    end;
    if returned then
      credits := credits + 1;
    end;

    if read_edge then
      -- READ EDGE

      -- a link line without a credit moves into the buffer
      if link.kind != NONE & write_out_count < WRITE_OUT then
        push_write_out(link);
        clear_line(link);
      end;

      -- a read starts only with a free write-out entry and a free link register
      if op = OP_NONE & queue_count > 0 & write_out_count < WRITE_OUT & link.kind = NONE then
        reading := true;
        read_update := queue[0];
        forward_pointer := pending & pending_tile = queue[0].tile;
        forward_line := pending & pending_line_write;
        -- the queue credit goes back as the read starts
        queue_credits := queue_credits + 1;
      end;

    else
      -- WRITE EDGE

      -- the read cycle sees the macros before the pending write
      if reading then
        u := read_update;
        if forward_line then
          read_data := pending_line;
        else
          read_data := combining;
        end;
        if forward_pointer then
          read_entry := pending_pointer;
        else
          read_entry := pointer[u.tile];
        end;
      end;

      if pending then
        pointer[pending_tile] := pending_pointer;
        if pending_line_write then
          combining := pending_line;
        end;
        pending := false;
        undefine pending_tile;
        undefine pending_pointer;
        pending_line_write := false;
        clear_line(pending_line);
      end;

      if reading then
        merge(u, read_data, read_entry);
        -- the head leaves the queue as its read cycle ends
        for i: 0..QUEUE-2 do
          queue[i] := queue[i + 1];
        end;
        undefine queue[QUEUE - 1];
        queue_count := queue_count - 1;
        reading := false;
        undefine read_update;
        forward_pointer := false;
        forward_line := false;
      end;

      -- flush: the line, then a terminator for every list with entries
      if op = FLUSH_LINE & write_out_count < WRITE_OUT then
        if combining.kind = DATA_LINE then
          push_write_out(combining);
          clear_line(combining);
        end;
        op := FLUSH_TERMINATORS;
        op_tile := 0;
      end;
    end;

    if op = FLUSH_TERMINATORS & write_out_count < WRITE_OUT then
      if pointer[op_tile].count > 0 then
        push_write_out(terminator(op_tile, pointer[op_tile].tail));
      end;
      if op_tile = TILES - 1 then
        op := FLUSH_WAIT;
        undefine op_tile;
      else
        op_tile := op_tile + 1;
      end;
    end;

    -- op_done once every line has left and every credit has returned
    if op = FLUSH_WAIT & write_out_count = 0 & link.kind = NONE & channel.kind = NONE
       & credits = PORT_SLOTS then
      op := OP_NONE;
      flushed := true;
    end;

    if flush_start then
      op := FLUSH_LINE;
    end;

    -- transport register into the queue, stage register into transport
    if !isundefined(transport.tile) then
      assert queue_count < QUEUE "queue overrun";
      queue[queue_count] := transport;
      queue_count := queue_count + 1;
    end;
    transport := stage;
    undefine stage;
    if arrival < TILES then
      queue_credits := queue_credits - 1;
      accepted[arrival] := accepted[arrival] + 1;
      stage.tile := arrival;
      stage.entry := accepted[arrival];
      flushed := false;
    end;

    read_edge := !read_edge;
  end;
end;


-- PROPERTIES

invariant "credits conserved"
  credits + port_count + (channel.kind != NONE ? 1 : 0) = PORT_SLOTS;

invariant "tail names a free data slot unless overflowed"
  forall t: tile_t do
    pointer[t].overflowed
      ? is_link_slot(pointer[t].tail)
      : (!is_link_slot(pointer[t].tail)
         & (memory[pointer[t].tail].kind = NONE | memory[pointer[t].tail].kind = TERMINATOR))
  end;

-- With the bank and the port empty, a tile's list read from memory, with the
-- combining line standing in for its own slot, gives the stored entries in
-- acceptance order and ends at the tail; entries are lost only from an
-- overflowed list, and after a flush the tail holds a terminator.
function list_correct(t: tile_t): boolean;
var s: slot_t;
var collected: count_t;
var steps: 0..SLOTS;
var l: line_t;
begin
  s := first_slot(t);
  collected := 0;
  steps := 0;
  while s != pointer[t].tail do
    assert steps < SLOTS "list does not reach its tail";
    steps := steps + 1;
    if combining.kind = DATA_LINE & combining.slot = s then
      l := combining;
    else
      l := memory[s];
    end;
    assert l.kind = DATA_LINE | l.kind = LINK_LINE "list broken before its tail";
    assert l.tag = t "list runs into another tile's line";
    if l.kind = DATA_LINE then
      for w: word_t do
        if w <= l.count then
          assert collected < MAX_ENTRIES & l.entries[w] = collected + 1
            "entry missing, repeated or out of order";
          collected := collected + 1;
        end;
      end;
      s := s + 1;
    else
      s := l.next;
    end;
  end;
  assert pointer[t].count = accepted[t] "primitive count differs from entries accepted";
  assert collected = pointer[t].count | pointer[t].overflowed "entry lost from a list that did not overflow";
  assert !flushed | pointer[t].count = 0 | (memory[s].kind = TERMINATOR & memory[s].tag = t)
    "flushed list without its terminator";
  return true;
end;

invariant "every accepted entry is in its list, in order, or counted"
  memory_idle() -> forall t: tile_t do list_correct(t) end;

liveness "bank drains when the port grants"
  memory_idle();
