-- SIZES

const
  BANKS: 2;
  TILES: 2;                 -- tiles of one bank, sharing its one combining line
  OUTSTANDING: 2;           -- limit of the outstanding-write counter
  BLOCK_BEATS: 1;           -- a block drain is one burst here
  TABLE_BEATS: 2;
  READ_BEATS: 3;            -- table and header
  MAX_BEATS: 2;

type
  bank_t: scalarset(BANKS);
  tile_t: scalarset(TILES);
  terminators_t: 0..TILES;
  outstanding_t: 0..OUTSTANDING;
  slot_t: 0..OUTSTANDING-1;
  beats_t: 0..MAX_BEATS;
  read_beats_t: 0..READ_BEATS;
  fill_t: enum { EMPTY, PARTIAL, FULL };

  command_t: enum { FRAME_INIT, FRAME_END, CHECKPOINT, RESUME, BIST_START };

  phase_t: enum {
    IDLE,
    DRAIN,
    INIT,
    BIST,
    CLOSE_BLOCK,
    FLUSH,
    WAIT_LISTS,
    TABLE,
    HEADER,
    WAIT_TABLE,
    RESUME_ADDRESS,
    RESUME_READ
  };

  flush_t: enum { FLUSH_IDLE, FLUSH_LINE, FLUSH_TERMINATORS, FLUSH_REPORT };

  write_t: enum { NO_WRITE, LIST_LINE, BLOCK_BURST, TABLE_BURST, HEADER_BEAT };

  update_t: record
    valid: boolean;
    tile: tile_t;
  end;

  line_t: record
    valid: boolean;
    owner: tile_t;
    stale: boolean;         -- left by a reset or BIST, not by the current state
  end;

  burst_t: record
    kind: write_t;
    bank: bank_t;           -- for a list line
    beats: beats_t;
  end;

var
  -- ENVIRONMENT
  quiet: boolean;           -- no more resets, commands or preempts from here on
  core_reset: boolean;      -- core_rst_n low
  link_reset: boolean;      -- m_axi_aresetn low
  cfg_programmed: boolean;  -- registers hold software values, not reset values
  gpu_waiting: boolean;     -- the GPU has raised sb_preempt and waits for sb_done
  preempt_pin: boolean;

  -- SEQUENCER
  core_held: boolean;
  preempt_sample: boolean;
  phase: phase_t;
  operation: command_t;
  state_valid: boolean;
  preempt_pending: boolean;
  taken_config: boolean;    -- registers taken when the running command was accepted
  config_taken: boolean;    -- grid and bases of the current state, checkpoint base included
  read_error: boolean;
  read_count: read_beats_t;
  close_done: boolean;
  flush_start: array[bank_t] of boolean;
  flush_done: array[bank_t] of boolean;
  table_staged: write_t;

  -- BANKS
  queue: array[bank_t] of update_t;
  line: array[bank_t] of line_t;
  write_out: array[bank_t] of boolean;
  flush: array[bank_t] of flush_t;
  terminators: array[bank_t] of terminators_t;

  -- BUILDER
  open_fill: fill_t;
  draining: boolean;        -- the other buffer offers its burst to the port
  closing: boolean;

  -- LINK TRACKER
  aw_valid: boolean;
  aw: burst_t;
  w_order: array[slot_t] of burst_t;
  w_count: outstanding_t;
  outstanding: outstanding_t;
  ar_valid: boolean;
  read_expected: read_beats_t;

  -- L2
  l2_aw: array[slot_t] of burst_t;
  l2_aw_count: outstanding_t;
  l2_w: burst_t;
  l2_w_early: burst_t;
  l2_b_count: outstanding_t;
  l2_read: read_beats_t;


-- FUNCTIONS

function ingress_ready(): boolean;
begin
  return state_valid & phase = IDLE & !core_held & !preempt_pending;
end;

function banks_drained(): boolean;
begin
  return forall b: bank_t do !queue[b].valid end;
end;

function writes_staged(): boolean;
begin
  for b: bank_t do
    if write_out[b] then
      return true;
    end;
  end;
  -- a full open block is written whatever follows
  return draining | open_fill = FULL | table_staged != NO_WRITE;
end;

function link_idle(): boolean;
begin
  return !aw_valid & w_count = 0 & outstanding = 0 & !ar_valid & read_expected = 0;
end;

function same_burst(a: burst_t; b: burst_t): boolean;
begin
  if a.kind != b.kind | a.beats != b.beats then
    return false;
  end;
  if a.kind = LIST_LINE then
    return a.bank = b.bank;
  end;
  return true;
end;

procedure clear_update(var u: update_t);
begin
  u.valid := false;
  undefine u.tile;
end;

procedure clear_burst(var s: burst_t);
begin
  s.kind := NO_WRITE;
  undefine s.bank;
  undefine s.beats;
end;

procedure clear_line(var l: line_t);
begin
  l.valid := false;
  l.stale := false;
  undefine l.owner;
end;

procedure stage(b: bank_t);
begin
  assert !write_out[b] "write-out entry overwritten";
  write_out[b] := true;
end;

procedure finish();
begin
  phase := IDLE;
  undefine operation;
end;

-- sb_done rises; the GPU takes the rising edge, not the level
procedure checkpoint_done();
begin
  gpu_waiting := false;
end;

procedure start(c: command_t);
begin
  switch c
  case FRAME_INIT, RESUME:
    operation := c;
    phase := DRAIN;
    taken_config := cfg_programmed;
  case BIST_START:
    operation := c;
    phase := DRAIN;
  case CHECKPOINT:
    if state_valid then
      operation := c;
      phase := DRAIN;
    else
      checkpoint_done();
    end;
  case FRAME_END:
    if state_valid then
      operation := c;
      phase := DRAIN;
    end;
  end;
end;

-- A command or a preempt edge reaching the sequencer.
procedure request(c: command_t);
begin
  if phase = IDLE & !preempt_pending then
    start(c);
  elsif c = CHECKPOINT & !preempt_pending & phase != IDLE & operation != CHECKPOINT then
    -- held, so that the GPU gets its sb_done when the running command ends
    preempt_pending := true;
  else
    -- ignored, sets IGNORED; a checkpoint request during a checkpoint is
    -- answered by that checkpoint's sb_done
  end;
end;

procedure reset_core();
begin
  core_held := true;
  preempt_sample := false;
  phase := IDLE;
  undefine operation;
  state_valid := false;
  preempt_pending := false;
  taken_config := false;
  config_taken := false;
  read_error := false;
  undefine read_count;
  close_done := false;
  table_staged := NO_WRITE;
  for b: bank_t do
    flush_start[b] := false;
    flush_done[b] := false;
    clear_update(queue[b]);
    write_out[b] := false;
    flush[b] := FLUSH_IDLE;
    undefine terminators[b];
    -- the combining macro keeps its lines
    if line[b].valid then
      line[b].stale := true;
    end;
  end;
  open_fill := EMPTY;
  draining := false;
  closing := false;
end;

procedure reset_link();
begin
  aw_valid := false;
  clear_burst(aw);
  for i: slot_t do
    clear_burst(w_order[i]);
    clear_burst(l2_aw[i]);
  end;
  w_count := 0;
  outstanding := 0;
  ar_valid := false;
  read_expected := 0;
  l2_aw_count := 0;
  clear_burst(l2_w);
  clear_burst(l2_w_early);
  l2_b_count := 0;
  l2_read := 0;
end;

-- An AW request and a complete W burst meet in the L2.
procedure l2_match(a: burst_t; w: burst_t);
begin
  assert same_burst(a, w) "W burst does not follow AW order";
  l2_b_count := l2_b_count + 1;
end;

procedure grant(burst: burst_t);
begin
  assert state_valid "write while the state-valid flag is clear";
  assert !aw_valid & outstanding < OUTSTANDING "grant without a free AW slot";
  aw_valid := true;
  aw := burst;
  w_order[w_count] := burst;
  w_count := w_count + 1;
  outstanding := outstanding + 1;
end;


-- START

startstate
begin
  quiet := false;
  core_reset := false;
  link_reset := false;
  cfg_programmed := false;
  gpu_waiting := false;
  preempt_pin := false;
  preempt_sample := false;
  for b: bank_t do
    clear_line(line[b]);
  end;
  reset_link();
  reset_core();
  core_held := false;
end;


-- ENVIRONMENT

rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "core_rst_n asserted"
  !quiet & !core_reset
==>
begin
  core_reset := true;
  -- the GPU that resets the core abandons its preempt
  gpu_waiting := false;
  reset_core();
end;

rule "core_rst_n released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "m_axi_aresetn asserted"
  !quiet & !link_reset
==>
begin
  link_reset := true;
  gpu_waiting := false;
  reset_link();
  reset_core();
end;

rule "m_axi_aresetn released"
  link_reset
==>
begin
  link_reset := false;
end;

rule "cfg_rst_n pulse"
  !quiet & cfg_programmed
==>
begin
  cfg_programmed := false;
end;

rule "registers programmed"
  !quiet & !cfg_programmed
==>
begin
  cfg_programmed := true;
end;

-- Software programs the registers before a command. A write while the core
-- is in reset gets SLVERR.
ruleset c: command_t do
  rule "COMMAND write"
    !quiet & cfg_programmed & !core_held
  ==>
  begin
    request(c);
  end;
end;

-- sb_preempt must be seen low for a cycle before it rises again
rule "GPU raises sb_preempt"
  !quiet & !gpu_waiting & !preempt_pin & !preempt_sample
==>
begin
  preempt_pin := true;
  gpu_waiting := true;
end;

rule "GPU lowers sb_preempt"
  !gpu_waiting & preempt_pin
==>
begin
  preempt_pin := false;
end;


-- SIDEBAND AND RESET RELEASE

-- The pin register is held at 0 while the core is held in reset, so that a
-- preempt raised then is seen as an edge when the core leaves reset.
rule "sb_preempt sampled"
  !core_held & preempt_sample != preempt_pin
==>
begin
  if preempt_pin then
    request(CHECKPOINT);
  end;
  preempt_sample := preempt_pin;
end;

rule "core leaves reset"
  core_held & !core_reset & !link_reset & link_idle()
==>
begin
  core_held := false;
end;


-- INGRESS AND BANKS

ruleset b: bank_t; t: tile_t do
  rule "record accepted"
    ingress_ready() & !queue[b].valid
  ==>
  begin
    queue[b].valid := true;
    queue[b].tile := t;
  end;
end;

ruleset b: bank_t do
  -- A read-modify-write starts only with a free write-out entry.
  rule "read-modify-write"
    !core_held & queue[b].valid & !write_out[b]
  ==>
  var t: tile_t;
  begin
    assert phase != INIT & phase != BIST & phase != RESUME_ADDRESS & phase != RESUME_READ
      "update processed during frame init, resume or BIST";
    assert !line[b].stale "update merged into a stale line";
    t := queue[b].tile;
    if !line[b].valid then
      line[b].valid := true;
      line[b].owner := t;
    elsif line[b].owner = t then
      -- the second entry fills the line
      stage(b);
      clear_line(line[b]);
    else
      -- eviction
      stage(b);
      line[b].owner := t;
    end;
    clear_update(queue[b]);
  end;

  rule "flush op received"
    !core_held & flush_start[b]
  ==>
  begin
    assert flush[b] = FLUSH_IDLE "flush op while a flush runs";
    assert !queue[b].valid "flush op with updates in flight";
    flush_start[b] := false;
    flush[b] := FLUSH_LINE;
  end;

  rule "flush line"
    !core_held & flush[b] = FLUSH_LINE & !write_out[b]
  ==>
  begin
    if line[b].valid then
      assert !line[b].stale "stale line written";
      stage(b);
      clear_line(line[b]);
    end;
    flush[b] := FLUSH_TERMINATORS;
    terminators[b] := TILES;
  end;

  rule "flush terminator"
    !core_held & flush[b] = FLUSH_TERMINATORS & !write_out[b]
  ==>
  begin
    assert !line[b].valid "terminator before its line";
    stage(b);
    terminators[b] := terminators[b] - 1;
    if terminators[b] = 0 then
      flush[b] := FLUSH_REPORT;
      undefine terminators[b];
    end;
  end;

  -- op_done once every line's credit has returned, that is once its AW has
  -- been granted, so that the outstanding-write counter already holds it
  rule "flush op done"
    !core_held & flush[b] = FLUSH_REPORT & !write_out[b]
  ==>
  begin
    assert !flush_done[b] "second op_done";
    flush_done[b] := true;
    flush[b] := FLUSH_IDLE;
  end;
end;


-- BUILDER

-- The open block takes words until it is full; a full block swaps when the
-- other buffer has drained, and vtx_ready falls in between.
rule "vertex word opens a block"
  ingress_ready() & open_fill = EMPTY
==>
begin
  open_fill := PARTIAL;
end;

rule "vertex word fills the block"
  ingress_ready() & open_fill = PARTIAL
==>
begin
  open_fill := FULL;
end;

rule "builder swaps a full block"
  !core_held & open_fill = FULL & !draining
==>
begin
  draining := true;
  open_fill := EMPTY;
end;

rule "builder closes the open block"
  !core_held & closing & !draining & open_fill = PARTIAL
==>
begin
  draining := true;
  open_fill := EMPTY;
end;

rule "builder close done"
  !core_held & closing & !draining & open_fill = EMPTY
==>
begin
  assert !close_done "second close_done";
  closing := false;
  close_done := true;
end;


-- SEQUENCER

rule "pending preempt starts"
  !core_held & phase = IDLE & preempt_pending
==>
begin
  preempt_pending := false;
  start(CHECKPOINT);
end;

rule "drained"
  !core_held & phase = DRAIN & banks_drained()
  & (operation = CHECKPOINT | operation = FRAME_END)
==>
begin
  phase := CLOSE_BLOCK;
  assert !closing "close while closing";
  closing := true;
end;

-- Frame init, resume and BIST let the old state's staged writes finish first.
rule "drained and answered"
  !core_held & phase = DRAIN & banks_drained()
  & !(operation = CHECKPOINT | operation = FRAME_END)
  & !writes_staged() & outstanding = 0
==>
begin
  state_valid := false;
  switch operation
  case FRAME_INIT:
    phase := INIT;
  case BIST_START:
    phase := BIST;
  else
    phase := RESUME_ADDRESS;
  end;
end;

rule "close_done taken"
  !core_held & close_done
==>
begin
  assert phase = CLOSE_BLOCK "close_done outside block close";
  close_done := false;
  phase := FLUSH;
  for b: bank_t do
    flush_start[b] := true;
  end;
end;

rule "every flush done"
  !core_held & phase = FLUSH & forall b: bank_t do flush_done[b] end
==>
begin
  for b: bank_t do
    flush_done[b] := false;
  end;
  phase := WAIT_LISTS;
end;

rule "list writes answered"
  !core_held & phase = WAIT_LISTS & outstanding = 0
==>
begin
  if operation = FRAME_END then
    state_valid := false;
    finish();
  else
    phase := TABLE;
    table_staged := TABLE_BURST;
  end;
end;

rule "table answered"
  !core_held & phase = WAIT_TABLE & outstanding = 0
==>
begin
  state_valid := false;
  checkpoint_done();
  finish();
end;

rule "frame init done"
  !core_held & phase = INIT
==>
begin
  for b: bank_t do
    clear_line(line[b]);
  end;
  open_fill := EMPTY;
  config_taken := taken_config;
  assert config_taken "frame init takes reset values";
  assert !writes_staged() "frame init leaves writes of the old state staged";
  state_valid := true;
  finish();
end;

rule "BIST done"
  !core_held & phase = BIST
==>
begin
  -- every macro now holds a March pattern
  for b: bank_t do
    line[b].valid := true;
    undefine line[b].owner;
    line[b].stale := true;
  end;
  finish();
end;

rule "resume read issued"
  !core_held & phase = RESUME_ADDRESS & !ar_valid
==>
begin
  assert taken_config "resume reads from a reset checkpoint base";
  ar_valid := true;
  read_expected := read_expected + READ_BEATS;
  read_count := 0;
  read_error := false;
  phase := RESUME_READ;
end;

rule "resume complete"
  !core_held & phase = RESUME_READ & read_count = READ_BEATS
==>
begin
  undefine read_count;
  if !read_error then
    config_taken := taken_config;
    for b: bank_t do
      clear_line(line[b]);
    end;
    open_fill := EMPTY;
    assert !writes_staged() "resume leaves writes of the old state staged";
    state_valid := true;
  end;
  read_error := false;
  finish();
end;


-- MEMORY PORT

-- Whole bursts are granted at AW, only when staged, and W follows the AW order.
ruleset b: bank_t do
  rule "AW grant to a bank"
    !core_held & !aw_valid & outstanding < OUTSTANDING & write_out[b]
  ==>
  var burst: burst_t;
  begin
    assert phase != TABLE & phase != HEADER & phase != WAIT_TABLE "list write after the table";
    burst.kind := LIST_LINE;
    burst.bank := b;
    burst.beats := 1;
    write_out[b] := false;
    grant(burst);
  end;
end;

rule "AW grant to the builder"
  !core_held & !aw_valid & outstanding < OUTSTANDING & draining
==>
var burst: burst_t;
begin
  assert phase != TABLE & phase != HEADER & phase != WAIT_TABLE "block write after the table";
  assert phase != BIST "block buffer read during BIST";
  burst.kind := BLOCK_BURST;
  undefine burst.bank;
  burst.beats := BLOCK_BEATS;
  draining := false;
  grant(burst);
end;

rule "AW grant to the sequencer"
  !core_held & !aw_valid & outstanding < OUTSTANDING & table_staged != NO_WRITE
==>
var burst: burst_t;
begin
  burst.kind := table_staged;
  undefine burst.bank;
  if table_staged = TABLE_BURST then
    assert phase = TABLE "table burst outside the table step";
    assert config_taken "table written to a reset checkpoint base";
    assert l2_aw_count = 0 & l2_b_count = 0 & w_count = 0
      "table written before every earlier write response";
    assert forall b: bank_t do !write_out[b] end "table written before a list write";
    assert !draining & open_fill = EMPTY "table written before a block write";
    burst.beats := TABLE_BEATS;
    table_staged := HEADER_BEAT;
    phase := HEADER;
  else
    assert phase = HEADER "header outside the header step";
    burst.beats := 1;
    table_staged := NO_WRITE;
    phase := WAIT_TABLE;
  end;
  grant(burst);
end;


-- LINK TRACKER AND L2

rule "AW accepted by L2"
  aw_valid
==>
begin
  if l2_w_early.kind != NO_WRITE then
    assert l2_aw_count = 0 "early W burst behind an unmatched AW";
    l2_match(aw, l2_w_early);
    clear_burst(l2_w_early);
  else
    l2_aw[l2_aw_count] := aw;
    l2_aw_count := l2_aw_count + 1;
  end;
  aw_valid := false;
  clear_burst(aw);
end;

-- One W beat of the oldest granted burst. WSTRB is zero while the core is
-- held in reset, since the data went with the core units.
rule "W beat"
  w_count > 0 & l2_w_early.kind = NO_WRITE
==>
var head: burst_t;
begin
  head := w_order[0];
  if !core_held then
    assert state_valid "W data while the state-valid flag is clear";
  end;

  if l2_w.kind = NO_WRITE then
    l2_w := head;
    l2_w.beats := 1;
  else
    assert l2_w.kind = head.kind "W beats interleaved";
    l2_w.beats := l2_w.beats + 1;
  end;

  if head.beats > 1 then
    w_order[0].beats := head.beats - 1;
  else
    -- WLAST
    if l2_aw_count > 0 then
      l2_match(l2_aw[0], l2_w);
      for i: slot_t do
        if i < OUTSTANDING - 1 then
          l2_aw[i] := l2_aw[i + 1];
        end;
      end;
      clear_burst(l2_aw[OUTSTANDING - 1]);
      l2_aw_count := l2_aw_count - 1;
    else
      l2_w_early := l2_w;
    end;
    clear_burst(l2_w);
    for i: slot_t do
      if i < OUTSTANDING - 1 then
        w_order[i] := w_order[i + 1];
      end;
    end;
    clear_burst(w_order[OUTSTANDING - 1]);
    w_count := w_count - 1;
  end;
end;

-- In order. An error response only sets WRITE_ERROR, so it is not told apart.
rule "B response"
  l2_b_count > 0
==>
begin
  assert outstanding > 0 "B response with no write outstanding";
  outstanding := outstanding - 1;
  l2_b_count := l2_b_count - 1;
end;

rule "AR accepted by L2"
  ar_valid
==>
begin
  ar_valid := false;
  l2_read := l2_read + READ_BEATS;
end;

ruleset failed: boolean do
  rule "R beat"
    l2_read > 0
  ==>
  begin
    assert read_expected > 0 "R beat with no read outstanding";
    l2_read := l2_read - 1;
    read_expected := read_expected - 1;
    if !core_held then
      assert phase = RESUME_READ "R beat the sequencer does not expect";
      read_count := read_count + 1;
      if failed then
        read_error := true;
      end;
    end;
  end;
end;


-- PROPERTIES

invariant "ingress ready only with valid state"
  ingress_ready() -> (state_valid & config_taken & read_expected = 0);

invariant "nothing staged while the state is not valid"
  (!core_held & !state_valid) -> (!writes_staged() & banks_drained());

invariant "W order bounded by the counter"
  w_count <= outstanding;

liveness "every command completes"
  quiet & !core_held & phase = IDLE & !preempt_pending & !gpu_waiting;
