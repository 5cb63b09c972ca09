-- SIZES

const
  TILES: 2;                 -- two tiles of one bank sharing its one combining line
  QUEUE: 2;                 -- update queue entries and their credits
  LINE_ENTRIES: 2;          -- entries of a combining line; a parked line holds this many
  WRITE_OUT: 2;             -- write-out buffer entries
  PORT_SLOTS: 2;            -- landing entries in the memory port, one line credit each
  DATA_SLOTS: 2;            -- data lines of a list block, then its link line
  BLOCK_SLOTS: DATA_SLOTS + 1;
  SHARE: 2;                 -- overflow blocks of the bank; two, so that link lines meet
  BLOCKS: TILES + SHARE;
  SLOTS: BLOCKS * BLOCK_SLOTS;
  MAX_ENTRIES: 5;           -- entries accepted for one tile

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

  op_t: enum { OP_NONE, FLUSH_LINE, FLUSH_TERMINATORS, FLUSH_DRAIN };

var
  -- MACROS
  pointer: array[tile_t] of pointer_t;
  combining: line_t;
  blocks_taken: share_t;

  -- EXPANSION AND TRANSPORT
  queue_credits: queue_count_t;
  update_credit: boolean;   -- credit register in the bank
  stage: update_t;          -- undefined when empty
  transport: update_t;

  -- PIPELINE
  read_phase: boolean;      -- the edge that ends this cycle may take a read
  queue: array[0..QUEUE-1] of update_t;
  queue_count: queue_count_t;
  update_cycle: boolean;    -- read cycle of the head update
  forward_pointer: boolean;
  forward_line: boolean;
  pending_pointer_valid: boolean;
  pending_line_valid: boolean;
  pending_tile: tile_t;
  pending_pointer: pointer_t;
  pending_line: line_t;

  -- WRITE-OUT AND LINE CHANNEL
  write_out: array[0..WRITE_OUT-1] of line_t;
  write_out_count: write_out_count_t;
  writeout_empty: boolean;  -- buffer and link register empty one cycle ago
  link: line_t;
  channel_valid: boolean;   -- line channel register, its line already in memory
  port_credits: port_count_t;

  -- OPERATION
  op: op_t;
  line_step: boolean;       -- flush: the line was read, clear it now
  op_tile: tile_t;          -- flush: next pointer entry to read
  terminator_line: line_t;  -- flush: terminator of the entry read last cycle

  -- MEMORY PORT AND MEMORY
  port_count: port_count_t; -- landing entries in use
  port_fresh: boolean;      -- the newest landing entry is not yet offered
  granted: boolean;         -- the oldest landing entry has its AW, its beat is owed
  line_credit: boolean;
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

function terminator(t: tile_t; s: slot_t): line_t;
var l: line_t;
begin
  clear_line(l);
  l.kind := TERMINATOR;
  l.tag := t;
  l.slot := s;
  return l;
end;

-- The bank as its idle output and the expansion's credit count see it.
function bank_idle(): boolean;
begin
  return isundefined(stage.tile) & isundefined(transport.tile)
         & queue_credits = QUEUE & !update_credit
         & queue_count = 0 & !update_cycle & !pending_pointer_valid
         & write_out_count = 0 & link.kind = NONE & op = OP_NONE;
end;

function memory_idle(): boolean;
begin
  return bank_idle() & !channel_valid & port_count = 0 & !line_credit;
end;

-- The landing entry that the arbiter may grant next, if it has been offered.
function port_candidate(): boolean;
var next_grant: port_count_t;
begin
  next_grant := (granted ? 1 : 0);
  return next_grant < port_count & !(port_fresh & next_grant = port_count - 1);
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
  update_credit := false;
  undefine stage;
  undefine transport;
  read_phase := true;
  undefine queue;
  queue_count := 0;
  update_cycle := false;
  forward_pointer := false;
  forward_line := false;
  pending_pointer_valid := false;
  pending_line_valid := false;
  undefine pending_tile;
  undefine pending_pointer;
  clear_line(pending_line);
  for i: 0..WRITE_OUT-1 do
    clear_line(write_out[i]);
  end;
  write_out_count := 0;
  writeout_empty := true;
  clear_line(link);
  channel_valid := false;
  port_credits := PORT_SLOTS;
  op := OP_NONE;
  line_step := false;
  undefine op_tile;
  clear_line(terminator_line);
  port_count := 0;
  port_fresh := false;
  granted := false;
  line_credit := false;
  for s: slot_t do
    clear_line(memory[s]);
  end;
  flushed := false;
end;


-- CLOCK

-- One core clock edge. Every register takes its next value from the state
-- before the edge. The inputs are an update that the expansion sends on a
-- queue credit, the start of a flush, and at the memory port the W beat of
-- the granted landing entry and the grant of the next one.
ruleset arrival: arrival_t; flush_start: boolean; pop: boolean; grant: boolean do
  rule "clock edge"
    (arrival < TILES -> (accepted[arrival] < MAX_ENTRIES & queue_credits > 0 & op = OP_NONE & !flush_start))
    & (flush_start -> bank_idle())
    & (pop -> granted)
    & (grant -> (port_candidate() & (!granted | pop)))
  ==>
  var link_valid: boolean;
  var can_send: boolean;
  var link_send: boolean;
  var fifo_pop: boolean;
  var link_held: boolean;
  var fifo_write: boolean;
  var fifo_space: boolean;
  var fifo_space_two: boolean;
  var link_spill: boolean;
  var read_room: boolean;
  var read_start: boolean;
  var flush_read: boolean;
  var flush_clear: boolean;
  var terminator_room: boolean;
  var terminator_read: boolean;
  var drain_done: boolean;
  var pushed: line_t;
  var head: update_t;
  var line_in: line_t;
  var entry_in: pointer_t;
  var merged_line: line_t;
  var merged_pointer: pointer_t;
  var line_write: boolean;
  var link_take: boolean;
  var new_link: line_t;
  var next_block: block_t;
  var was_empty: boolean;
  var forward_pointer_next: boolean;
  var forward_line_next: boolean;
  begin
    assert isundefined(transport.tile) | queue_count < QUEUE "queue overrun";
    assert !channel_valid | port_count < PORT_SLOTS "line lands on a full landing entry";

    -- WRITE-OUT CONTROL
    link_valid := link.kind != NONE;
    can_send := port_credits > 0;
    link_send := can_send & link_valid;
    fifo_pop := can_send & !link_valid & write_out_count > 0;
    link_held := link_valid & !link_send;
    fifo_write := update_cycle | (op = FLUSH_LINE & line_step) | terminator_line.kind != NONE;
    fifo_space := write_out_count != WRITE_OUT | fifo_pop;
    fifo_space_two := write_out_count < WRITE_OUT - 1 | (write_out_count = WRITE_OUT - 1 & fifo_pop);
    link_spill := link_held & !fifo_write & fifo_space;
    read_room := (link_held ? fifo_space_two : fifo_space);
    read_start := read_phase & op = OP_NONE & !flush_start & queue_count > 0 & read_room;
    was_empty := write_out_count = 0 & !link_valid;

    -- The forward selects compare the head with the pending registers at the
    -- read edge: the whole index for the pointer entry, the line index for
    -- the combining line, which both tiles share here.
    forward_pointer_next := read_start & pending_pointer_valid & queue[0].tile = pending_tile;
    forward_line_next := read_start & pending_line_valid;

    -- Every read cycle, line step and terminator cycle writes the entry at
    -- the buffer's tail whether or not it pushes, and the link register is
    -- reloaded in every read cycle.
    assert !fifo_write | write_out_count < WRITE_OUT | fifo_pop "write-out tail entry overwritten";
    assert !update_cycle | !link_valid "link register reloaded while it holds a line";

    -- OPERATION CONTROL
    flush_read := op = FLUSH_LINE & !line_step & fifo_space;
    flush_clear := op = FLUSH_LINE & line_step;
    terminator_room := (terminator_line.kind != NONE ? write_out_count < WRITE_OUT - 1 : write_out_count != WRITE_OUT);
    terminator_read := op = FLUSH_TERMINATORS & terminator_room;
    drain_done := op = FLUSH_DRAIN & terminator_line.kind = NONE & write_out_count = 0 & !link_valid;

    -- READ CYCLE
    clear_line(pushed);
    clear_line(new_link);
    line_write := false;
    link_take := false;
    if update_cycle then
      head := queue[0];
      line_in := (forward_line ? pending_line : combining);
      entry_in := (forward_pointer ? pending_pointer : pointer[head.tile]);
      merged_line := line_in;
      merged_pointer := entry_in;
      merged_pointer.count := entry_in.count + 1;

      if line_in.kind = DATA_LINE & line_in.tag = head.tile & line_in.count < LINE_ENTRIES then
        -- hit; a line that fills leaves only into an empty write-out path,
        -- otherwise it stays in the macro as a parked line
        line_write := true;
        merged_line.count := line_in.count + 1;
        merged_line.entries[merged_line.count] := head.entry;
        if merged_line.count = LINE_ENTRIES & writeout_empty then
          pushed := merged_line;
          clear_line(merged_line);
        end;
      elsif !entry_in.overflowed then
        -- miss, a parked line included: the old line leaves, a new line takes the tail
        line_write := true;
        if line_in.kind = DATA_LINE then
          pushed := line_in;
        end;
        clear_line(merged_line);
        merged_line.kind := DATA_LINE;
        merged_line.tag := head.tile;
        merged_line.count := 1;
        merged_line.entries[1] := head.entry;
        merged_line.slot := entry_in.tail;
        if !is_last_data_slot(entry_in.tail) then
          merged_pointer.tail := entry_in.tail + 1;
        elsif blocks_taken < SHARE then
          link_take := true;
          next_block := TILES + blocks_taken;
          new_link.kind := LINK_LINE;
          new_link.tag := head.tile;
          new_link.slot := entry_in.tail + 1;
          new_link.next := first_slot(next_block);
          merged_pointer.tail := first_slot(next_block);
        else
          merged_pointer.overflowed := true;
          merged_pointer.tail := entry_in.tail + 1;
        end;
      else
        -- miss on an overflowed list: counted, not stored, line not written
        merged_line := line_in;
      end;
    end;

    -- FLUSH LINE
    if flush_clear & combining.kind = DATA_LINE then
      pushed := combining;
    end;

    -- LINE CHANNEL
    -- The port passes each bank's lines on in order and unchanged, so a line
    -- is written to memory as it leaves the bank, and the landing entries
    -- keep only their timing.
    if link_send then
      memory_write(link);
    elsif fifo_pop then
      memory_write(write_out[0]);
    end;

    -- MEMORY PORT
    port_count := port_count - (pop ? 1 : 0) + (channel_valid ? 1 : 0);
    granted := grant | (granted & !pop);
    port_fresh := channel_valid;
    port_credits := port_credits - (link_send | fifo_pop ? 1 : 0) + (line_credit ? 1 : 0);
    line_credit := pop;
    channel_valid := link_send | fifo_pop;

    -- WRITE-OUT BUFFER
    if fifo_pop then
      for i: 0..WRITE_OUT-2 do
        write_out[i] := write_out[i + 1];
      end;
      clear_line(write_out[WRITE_OUT - 1]);
      write_out_count := write_out_count - 1;
    end;
    if link_spill then
      assert pushed.kind = NONE & terminator_line.kind = NONE "two lines pushed in one cycle";
      pushed := link;
    end;
    if terminator_line.kind != NONE then
      assert pushed.kind = NONE "two lines pushed in one cycle";
      pushed := terminator_line;
    end;
    if pushed.kind != NONE then
      assert write_out_count < WRITE_OUT "write-out buffer overrun";
      write_out[write_out_count] := pushed;
      write_out_count := write_out_count + 1;
    end;
    writeout_empty := was_empty;

    -- LINK REGISTER
    if link_take then
      assert !link_held | link_spill "link register overrun";
      link := new_link;
    elsif !link_held | link_spill then
      clear_line(link);
    end;

    -- MACRO WRITES AND PENDING REGISTERS
    -- The merged values of a read cycle are written at the write edge after
    -- the next read edge.
    if !read_phase then
      if pending_pointer_valid then
        pointer[pending_tile] := pending_pointer;
      end;
      if pending_line_valid then
        combining := pending_line;
      end;
    end;
    if flush_clear then
      clear_line(combining);
    end;
    if update_cycle then
      pending_tile := head.tile;
      pending_pointer := merged_pointer;
      if line_write then
        pending_line := merged_line;
      else
        clear_line(pending_line);
      end;
      if link_take then
        assert isundefined(block_owner[next_block]) "overflow block taken twice";
        block_owner[next_block] := head.tile;
        blocks_taken := blocks_taken + 1;
      end;
    end;
    if !read_phase then
      pending_pointer_valid := update_cycle;
      pending_line_valid := update_cycle & line_write;
      if !update_cycle then
        undefine pending_tile;
        undefine pending_pointer;
        clear_line(pending_line);
      end;
    end;

    -- READ SCHEDULE
    forward_pointer := forward_pointer_next;
    forward_line := forward_line_next;
    if update_cycle then
      for i: 0..QUEUE-2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE - 1];
      queue_count := queue_count - 1;
    end;
    update_cycle := read_start;
    read_phase := !read_phase;

    -- OPERATION
    if flush_clear then
      op := FLUSH_TERMINATORS;
      op_tile := 0;
    end;
    line_step := flush_read | (line_step & !flush_clear);
    if terminator_read then
      terminator_line := terminator(op_tile, pointer[op_tile].tail);
      if op_tile = TILES - 1 then
        op := FLUSH_DRAIN;
        undefine op_tile;
      else
        op_tile := op_tile + 1;
      end;
    else
      clear_line(terminator_line);
    end;
    if drain_done then
      op := OP_NONE;
      flushed := true;
    end;
    if flush_start then
      op := FLUSH_LINE;
      line_step := false;
    end;

    -- EXPANSION, STAGE AND TRANSPORT
    queue_credits := queue_credits - (arrival < TILES ? 1 : 0) + (update_credit ? 1 : 0);
    update_credit := read_start;
    if !isundefined(transport.tile) then
      queue[queue_count] := transport;
      queue_count := queue_count + 1;
    end;
    transport := stage;
    undefine stage;
    if arrival < TILES then
      accepted[arrival] := accepted[arrival] + 1;
      stage.tile := arrival;
      stage.entry := accepted[arrival];
      flushed := false;
    end;
  end;
end;


-- PROPERTIES

invariant "line credits conserved"
  port_credits + (channel_valid ? 1 : 0) + port_count + (line_credit ? 1 : 0) = PORT_SLOTS;

invariant "queue credits conserved"
  queue_credits + (update_credit ? 1 : 0) + (isundefined(stage.tile) ? 0 : 1)
    + (isundefined(transport.tile) ? 0 : 1) + queue_count - (update_cycle ? 1 : 0) = QUEUE;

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
  assert !flushed | (memory[s].kind = TERMINATOR & memory[s].tag = t)
    "flushed list without its terminator";
  return true;
end;

invariant "every accepted entry is in its list, in order, or counted"
  memory_idle() -> forall t: tile_t do list_correct(t) end;

liveness "bank drains when the port grants"
  memory_idle();
