  // SHARED STEPS

  // A preempt while the state-valid flag is clear completes at once and
  // writes nothing.
  task automatic preempt_without_state(string what);
    longint unsigned rises;
    longint unsigned bursts;
    rises = done_rises;
    bursts = u_l2.burst_count;
    u_l2.writes_allowed = 0;
    sb_preempt = 1;
    step(2);
    sb_preempt = 0;
    wait_done(what, rises, 16);
    step(16);
    if (u_l2.burst_count != bursts)
      report_error($sformatf("%s: %0d write bursts", what, u_l2.burst_count - bursts));
    expect_status(STATE_VALID, 0, what);
    expect_events(6'b000001, 6'b000000, what);
    clear_events();
  endtask

  // One 2x2 rectangle on every origin of even column and row, so that every
  // tile of the 64 x 32 grid has an entry.
  function automatic void push_every_tile();
    int unsigned origins [$];
    for (int i = 0; i < 512; i++)
      origins.push_back(i);
    origins.shuffle();
    foreach (origins[i])
      record_queue.push_back(make_record(2 * (origins[i] % 32), 2 * (origins[i] / 32), 1, 1));
  endfunction

  function automatic bit covers(bit [127:0] record, int unsigned x, int unsigned y);
    return (x == record[37:32] || (record[43] && x == record[37:32] + 1)) &&
           (y == record[42:38] || (record[44] && y == record[42:38] + 1));
  endfunction

  // Records on one rectangle, one every two cycles. Each read-modify-write
  // of a combining line must merge into the line that the one before it
  // wrote, which has not reached the macro yet, or an entry is lost.
  task automatic peak_rate_run(int unsigned x, int unsigned y, bit wide, bit tall, int unsigned count);
    longint unsigned start;
    record_gap = 1;
    record_gap_random = 0;
    record_cycles.delete();
    log_records = 1;
    repeat (count)
      record_queue.push_back(make_record(x, y, wide, tall));
    start = cycle;
    while (record_cycles.size() < count && cycle - start < 4 * count + 100)
      step();
    log_records = 0;
    record_gap = 0;
    if (record_cycles.size() < count)
      report_error($sformatf("peak rate on (%0d, %0d): %0d of %0d records taken", x, y, record_cycles.size(), count));
    else if (record_cycles[count - 1] - record_cycles[0] != 2 * (count - 1))
      report_error($sformatf("peak rate on (%0d, %0d): %0d records took %0d cycles, expected %0d", x, y, count,
                             record_cycles[count - 1] - record_cycles[0], 2 * (count - 1)));
    step(8);
  endtask

  // A core reset alone in mid-traffic. The tiler withdraws its offers once
  // ingress is closed, and the frame is lost.
  task automatic core_reset_alone(int unsigned length);
    longint unsigned start;
    logic [31:0]     value;
    core_rst_n = 0;
    u_l2.core_reset_begin();
    record_queue.delete();
    words_to_send = 0;
    step(4);
    ingress_closed = 1;
    model = null;
    prim_valid = 0;
    vtx_valid = 0;
    step(length);
    core_rst_n = 1;
    start = cycle;
    value = 32'h1 << CORE_RESET;
    while (value[CORE_RESET] && cycle - start < 4000)
      read_register(STATUS, value);
    if (value[CORE_RESET])
      report_error($sformatf("STATUS 0x%08h: core still in reset %0d cycles after the release", value, cycle - start));
    if (!u_l2.idle())
      report_error($sformatf("core out of reset with %0d link transfers open", u_l2.outstanding()));
    expect_status(STATE_VALID, 0, "after a core reset");
    expect_events(6'b000000, 6'b111111, "after a core reset");
    u_l2.zero_strobe_allowed = 0;
  endtask

  // Beats that a frame wrote in the 16 MB window of another context's base.
  function automatic int unsigned writes_in_window(int frame, longint unsigned base);
    int unsigned total = 0;
    foreach (u_l2.memory.writer[key])
      if (u_l2.memory.writer[key] == frame && (key << 5) >> 24 == base >> 24)
        total++;
    return total;
  endfunction

  task automatic print_workload_share(longint unsigned beats, longint unsigned cycles);
    $display("write channel: %0.3f beats a cycle; model: %0d full lines, %0d evicted lines, %0d link lines",
             real'(beats) / real'(cycles), model.full_lines, model.evicted_lines, model.link_lines);
  endtask

  // WORKLOAD
  // Four-tile records every two cycles in a window of 32 columns by 4 rows,
  // which maps onto distinct combining lines and moves right or left by two
  // columns every 64 records, with a few stray records elsewhere on the
  // grid. The strays and the tiles they displace make the evictions that
  // fill the write channel beside the vertex stream and the full lines.
  // +records=FILE takes the 2,800 records from a file in place of the draws.
  task automatic test_workload();
    int unsigned     x_origin;
    int              direction;
    int unsigned     stray_percent;
    string           records_file;
    bit [127:0]      records [2800];
    longint unsigned window_start;
    longint unsigned updates_start;
    longint unsigned beats_start;
    longint unsigned window_cycles;
    real             updates_per_cycle;

    reset_all();
    set_link(32, 100);
    configure(64, 32, region(1), 256, region(2), region(3));
    frame_init();

    x_origin = 0;
    direction = 1;
    stray_percent = 8;
    if ($value$plusargs("records=%s", records_file)) begin
      // All ones marks a record that the file did not give.
      foreach (records[i])
        records[i] = '1;
      $readmemh(records_file, records);
      foreach (records[i])
        record_queue.push_back(records[i]);
      if (records[2799] == '1)
        report_error($sformatf("%s holds fewer than 2800 records", records_file));
      else
        $display("2800 records from %s", records_file);
    end else begin
      for (int i = 0; i < 2800; i++) begin
        int unsigned draw;
        int unsigned x;
        int unsigned y;
        draw = $urandom % 100;
        if (draw < stray_percent) begin
          y = $urandom % 31;
          x = $urandom % 63;
        end else begin
          y = 12 + $urandom % 3;
          x = x_origin + $urandom % 31;
        end
        record_queue.push_back(make_record(x, y, 1, 1));
        if (i % 64 == 63) begin
          x_origin += 2 * direction;
          if (x_origin == 32)
            direction = -1;
          if (x_origin == 0)
            direction = 1;
        end
      end
    end
    record_gap = 1;
    words_to_send = 5800;

    // warm-up, then the measured window
    step(1200);
    window_cycles = 4000;
    window_start = cycle;
    updates_start = model.tile_updates;
    beats_start = u_l2.beat_count;
    window_open = 1;
    step(window_cycles);
    window_open = 0;
    updates_per_cycle = real'(model.tile_updates - updates_start) / real'(cycle - window_start);
    print_workload_share(u_l2.beat_count - beats_start, cycle - window_start);

    $display("FIGURE tile_updates_per_cycle %0.3f", updates_per_cycle);
    wait_tiler("workload", 4000);
    frame_end();
    if (prim_low_cycles > 0 || vtx_low_cycles > 0)
      report_error($sformatf("in the measured window prim_ready was low in %0d cycles and vtx_ready in %0d",
                             prim_low_cycles, vtx_low_cycles));
  endtask

  // RANDOM
  // Two frames with their own configurations, each checkpointed, resumed
  // and ended, under L2 latency and back-pressure.
  task automatic test_random();
    longint unsigned heap_a;
    longint unsigned heap_b;
    longint unsigned blocks_a;
    longint unsigned buffer_a;
    longint unsigned buffer_b;
    longint unsigned blocks_b;
    bit              full_width;
    bit              full_height;
    int unsigned     width;
    int unsigned     height;
    int unsigned     x;
    int unsigned     y;
    longint unsigned cycles;

    reset_all();
    set_link(400, 75);
    record_gap_random = 3;
    word_gap_random = 2;

    // frame A, with records that cross block boundaries in all banks at once
    heap_a = region(1);
    blocks_a = region(2);
    buffer_a = region(3);
    full_width = $urandom % 2;
    width = 24 + $urandom % 40;
    if (full_width)
      width = 64;
    full_height = $urandom % 2;
    height = 12 + $urandom % 20;
    if (full_height)
      height = 32;
    configure(width, height, heap_a, 48, blocks_a, buffer_a);
    frame_init();
    push_mixed_records(600);
    x = $urandom % (width - 1);
    y = $urandom % (height - 1);
    for (int i = 0; i < 110; i++) begin
      int unsigned offset;
      push_block_crossing(x, y, 1);
      offset = 2 + 2 * ($urandom % 8);
      push_block_crossing((x + offset) % (width - 1), y, 1);
    end
    push_mixed_records(400);
    words_to_send = 1500;
    wait_tiler("frame A", 60000);

    // heavy back-pressure with records back to back, so that every queue fills
    u_l2.aw_ready_percent = 20;
    u_l2.w_ready_percent = 15;
    record_gap_random = 0;
    word_gap_random = 0;
    push_mixed_records(300);
    words_to_send = 300;
    wait_tiler("frame A under back-pressure", 60000);
    set_link(400, 75);
    record_gap_random = 3;
    word_gap_random = 2;
    expect_block_status();
    checkpoint(cycles);

    // frame B
    heap_b = region(4);
    buffer_b = region(6);
    blocks_b = region(5);
    height = 8 + $urandom % 25;
    width = 16 + $urandom % 49;
    configure(width, height, heap_b, 24, blocks_b, buffer_b);
    frame_init();
    traffic(500, 600, 40000);
    u_l2.w_ready_percent = 5;
    checkpoint(cycles);
    u_l2.w_ready_percent = 75;

    // back to frame A; the grid comes from the header, not the register
    height = 1 + $urandom % 32;
    width = 1 + $urandom % 64;
    write_grid(width, height);
    write_heap(heap_a, 64);
    write_block_base(blocks_a);
    write_checkpoint_base(buffer_a);
    resume(1);
    traffic(600, 700, 40000);
    frame_end();

    // back to frame B, with new primitive blocks in another region
    write_heap(heap_b, 24);
    write_block_base(region(7));
    write_checkpoint_base(buffer_b);
    resume(1);
    traffic(300, 400, 30000);
    frame_end();
  endtask

  // FRAME END
  task automatic test_frame_end();
    longint unsigned bursts;
    int unsigned     hot_x;
    int unsigned     hot_y;
    int unsigned     stale;
    int unsigned     width;
    int unsigned     height;
    bit [127:0]      kept [$];
    pbc_reference    first;

    reset_all();
    set_link(64, 100);
    configure(64, 32, region(1), 16, region(2), region(3));
    frame_init();

    // one tile, then one 2x2 rectangle on it, at the peak rate
    hot_x = $urandom % 20;
    hot_y = $urandom % 10;
    peak_rate_run(hot_x, hot_y, 0, 0, 24);
    peak_rate_run(hot_x, hot_y, 1, 1, 24);
    for (int i = 0; i < 12; i++) begin
      record_queue.push_back(make_record(hot_x, hot_y, i % 2, i % 2));
      record_queue.push_back(make_record(hot_x + 1, hot_y + 1, 0, 0));
    end
    wait_tiler("back to back on one tile", 2000);

    set_link(64, 90);
    record_gap_random = 2;
    word_gap_random = 1;
    traffic(800, 1100, 30000);
    expect_block_status();
    frame_end();
    first = model;

    // Stale lists: the next frame on the same heap, with a smaller grid and
    // no primitive on the hot tile, must end every list of its grid and
    // write nothing outside it.
    height = 10 + $urandom % 20;
    width = 20 + $urandom % 40;
    write_grid(width, height);
    frame_init();
    push_mixed_records(600);
    foreach (record_queue[i])
      if (!covers(record_queue[i], hot_x, hot_y))
        kept.push_back(record_queue[i]);
    record_queue = kept;
    words_to_send = 200;
    wait_tiler("frame over stale lists", 30000);
    frame_end();
    stale = 0;
    for (int t = 0; t < 2048; t++)
      if (t % 64 < grid_width && t / 64 < grid_height && model.count[t] == 0 && first.count[t] != 0)
        stale++;
    $display("stale lists: %0d tiles of the %0d x %0d grid had a list in the frame before and no entry now",
             stale, grid_width, grid_height);
    if (model.count[64 * hot_y + hot_x] != 0 || stale == 0)
      report_error("the frame over stale lists has an entry on the hot tile or no stale list");

    // an empty frame writes one terminator for each tile of its grid
    bursts = u_l2.burst_count;
    frame_init();
    frame_end();
    if (u_l2.burst_count - bursts != grid_width * grid_height)
      report_error($sformatf("an empty frame of %0d x %0d tiles wrote %0d bursts", grid_width, grid_height,
                             u_l2.burst_count - bursts));

    // vertex words alone, an odd count, so the last beat is half filled
    frame_init();
    words_to_send = 301;
    wait_tiler("vertex words", 2000);
    expect_block_status();
    frame_end();

    // a frame end with the state-valid flag clear completes at once
    bursts = u_l2.burst_count;
    issue_command(FRAME_END);
    step(16);
    if (sb_busy)
      report_error("a frame end with no state still busy after 16 cycles");
    expect_events(6'b000001, 6'b010000, "after a frame end with no state");
    if (u_l2.burst_count != bursts)
      report_error($sformatf("a frame end with no state wrote %0d bursts", u_l2.burst_count - bursts));
  endtask

  // CHECKPOINT
  // Every list open, L2 latency 400 with no back-pressure. The figure leaves
  // out the L2's response time at each of the two waits. Context A is
  // preempted in the middle of a primitive block and resumed after another
  // context has run with its own bases, once after that context's frame end
  // and once after a core reset.
  task automatic test_checkpoint();
    longint unsigned cycles;
    longint signed   figure;
    longint unsigned heap_a;
    longint unsigned blocks_a;
    longint unsigned buffer_a;
    longint unsigned heap_b;
    longint unsigned blocks_b;
    longint unsigned buffer_b;
    longint unsigned regions_b [3];
    int              frame_a;
    int unsigned     width;
    int unsigned     height;

    reset_all();
    set_link(400, 100);
    heap_a = region(1);
    blocks_a = region(2);
    buffer_a = region(3);
    heap_b = region(4);
    blocks_b = region(5);
    buffer_b = region(6);
    configure(64, 32, heap_a, 32, blocks_a, buffer_a);
    frame_init();
    frame_a = model.frame;
    push_every_tile();
    push_random_records(700, 0, 63, 0, 31);
    words_to_send = 2 * 256 + 101;
    wait_tiler("filling every list", 20000);
    for (int t = 0; t < 2048; t++)
      if (model.count[t] == 0)
        report_error($sformatf("tile %0d has no entry before the checkpoint", t));
    expect_block_status();

    checkpoint(cycles);
    figure = longint'(cycles) - 2 * longint'(u_l2.latency);
    $display("checkpoint: %0d cycles from preempt to sb_done, L2 latency %0d", cycles, u_l2.latency);
    $display("FIGURE checkpoint_cycles %0d", figure);

    // context B, whose vertex words pass through the buffers that held block 2
    height = 8 + $urandom % 24;
    width = 24 + $urandom % 40;
    configure(width, height, heap_b, 16, blocks_b, buffer_b);
    frame_init();
    traffic(400, 600, 20000);
    frame_end();

    // A again from its own bases: block 2 goes on at word 101
    height = 1 + $urandom % 32;
    width = 1 + $urandom % 64;
    write_grid(width, height);
    write_heap(heap_a, 32);
    write_block_base(blocks_a);
    write_checkpoint_base(buffer_a);
    resume(1);
    expect_block_status();
    traffic(300, 155 + 256 + 63, 20000);
    expect_block_status();
    checkpoint(cycles);

    // context B again, cut short by a core reset; A resumes at word 63 of block 4
    height = 8 + $urandom % 24;
    width = 16 + $urandom % 48;
    configure(width, height, heap_b, 16, blocks_b, buffer_b);
    frame_init();
    push_mixed_records(2000);
    words_to_send = 2000;
    step(1500);
    core_reset_alone(40);
    write_heap(heap_a, 32);
    write_block_base(blocks_a);
    write_checkpoint_base(buffer_a);
    ingress_closed = 0;
    resume(1);
    expect_block_status();
    traffic(300, 101, 20000);
    frame_end();
    regions_b = '{heap_b, blocks_b, buffer_b};
    foreach (regions_b[i])
      if (writes_in_window(frame_a, regions_b[i]) != 0)
        report_error($sformatf("context A wrote %0d beats in the window of context B's base 0x%010h",
                               writes_in_window(frame_a, regions_b[i]), regions_b[i]));
  endtask

  // CHECKPOINT AT THE LIMIT
  // Three 2x2 records on every tile, so that every list and every combining
  // line is open, and 511 vertex words, which leave 255 in the open block.
  // The preempt finds the L2 with no back-pressure and +latency cycles of
  // response latency (1 by default), which the figure leaves out at each of
  // the two waits.
  task automatic test_checkpoint_limit();
    longint unsigned cycles;
    longint signed   figure;
    int unsigned     latency;

    latency = 1;
    void'($value$plusargs("latency=%d", latency));
    reset_all();
    set_link(latency, 100);
    configure(64, 32, region(1), 16, region(2), region(3));
    frame_init();
    repeat (3)
      push_every_tile();
    words_to_send = 511;
    wait_tiler("three records on every tile", 20000);
    for (int t = 0; t < 2048; t++)
      if (model.count[t] != 3)
        report_error($sformatf("tile %0d has %0d entries before the checkpoint, expected 3", t, model.count[t]));

    checkpoint(cycles);
    figure = longint'(cycles) - 2 * longint'(u_l2.latency);
    $display("checkpoint with every list open: %0d cycles from preempt to sb_done, %0d less twice the L2 latency of %0d, limit 4000",
             cycles, figure, u_l2.latency);
    $display("FIGURE checkpoint_cycles %0d", figure);
    if (figure > 4000)
      report_error($sformatf("checkpoint with every list open took %0d cycles beside the L2 latency, more than 4000", figure));
  endtask

  // PREEMPT
  // A checkpoint of a context with every list open, its resume, and at once
  // records whose every update evicts a line, one every two cycles, beside
  // the vertex stream at one word a cycle. AWREADY is held low until both
  // streams stall, so that every write-out buffer fills, and is released at
  // the preempt. The figure leaves out the L2 latency at the two waits.
  task automatic peak_resume_checkpoint();
    longint unsigned cycles;
    longint unsigned start;
    longint unsigned stall;
    longint signed   figure;

    configure(64, 32, region(8), 16, region(9), region(10));
    frame_init();
    push_every_tile();
    words_to_send = 2 * 256 + 101;
    wait_tiler("every list open", 20000);
    set_link(400, 100);
    checkpoint(cycles);
    resume(1);

    // Rows 0 and 2 open a line on every line index of every bank, and rows
    // 4 and 6 carry other tags on the same indices, so from the second
    // sweep on each update evicts.
    record_gap = 1;
    u_l2.aw_ready_percent = 0;
    for (int sweep = 0; sweep < 6; sweep++)
      for (int row = 0; row < 4; row += 2)
        for (int column = 0; column < 64; column += 2)
          record_queue.push_back(make_record(column, row + 4 * (sweep % 2), 1, 1));
    words_to_send = 1200;
    start = cycle;
    while ((prim_ready || vtx_ready) && cycle - start < 4000)
      step();
    stall = cycle - start;
    step(32);
    if (prim_ready || vtx_ready || tiler_idle())
      report_error($sformatf("after the resume: prim_ready %0d and vtx_ready %0d with AWREADY low, %0d records left",
                             prim_ready, vtx_ready, record_queue.size()));
    u_l2.aw_ready_percent = 100;
    checkpoint(cycles);
    figure = longint'(cycles) - 2 * longint'(u_l2.latency);
    $display("preempt at the peak, both streams stalled %0d cycles after the resume: %0d cycles to sb_done, %0d less twice the L2 latency of %0d, limit 4000",
             stall, cycles, figure, u_l2.latency);
    $display("FIGURE resume_checkpoint_cycles %0d", figure);
    if (figure > 4000)
      report_error($sformatf("checkpoint just after a resume at the peak took %0d cycles beside the L2 latency, more than 4000",
                             figure));

    record_gap = 0;
    set_link(48, 85);
    resume(1);
    wait_tiler("after the peak", 20000);
    frame_end();
  endtask

  task automatic test_preempt();
    longint unsigned cycles;
    longint unsigned first_buffer;
    longint unsigned start;

    reset_all();
    set_link(48, 85);
    record_gap_random = 1;
    configure(64, 32, region(1), 16, region(2), region(3));
    first_buffer = checkpoint_base;

    // during frame init: the checkpoint waits for the init to end
    start_frame_init();
    step(40);
    if (!sb_busy)
      report_error("frame init not busy after 40 cycles");
    u_l2.writes_allowed = 1;
    checkpoint(cycles);

    // during resume: the checkpoint waits for the resume to end, and goes
    // to the buffer that the resume took, whatever the register holds by then
    u_l2.clear_reads();
    u_l2.reads_allowed = 1;
    u_l2.writes_allowed = 0;
    model = new saved[first_buffer];
    issue_command(RESUME);
    write_checkpoint_base(region(4));
    if (!sb_busy)
      report_error("resume not busy after the register write");
    write_checkpoint_base(first_buffer);
    u_l2.writes_allowed = 1;
    resume_model();
    checkpoint(cycles);
    u_l2.reads_allowed = 0;
    if (u_l2.read_beats.size() != 513)
      report_error($sformatf("resume read %0d beats, expected 513", u_l2.read_beats.size()));

    // during a checkpoint: a second preempt and a command are ignored
    resume(1);
    traffic(400, 500, 20000);
    checkpoint(cycles, 1);

    // In the cycle after a frame end is taken, with every list of the grid
    // open: the checkpoint waits for the frame end and then completes at
    // once. The count leaves out the L2's response time at the frame end's
    // wait.
    resume(1);
    push_every_tile();
    traffic(300, 300, 20000);
    set_link(400, 100);
    frame_end(1);
    $display("preempt during a frame end: %0d cycles from the preempt to sb_done, %0d less the L2 latency of %0d",
             preempt_cycles, longint'(preempt_cycles) - longint'(u_l2.latency), u_l2.latency);
    if (longint'(preempt_cycles) - longint'(u_l2.latency) > 4000)
      report_error($sformatf("preempt during a frame end took %0d cycles beside the L2 latency, more than 4000",
                             longint'(preempt_cycles) - longint'(u_l2.latency)));
    set_link(48, 85);

    // in the cycle of a record and a word handshake
    frame_init();
    push_random_records(600, 0, 62, 0, 30);
    words_to_send = 800;
    step(200);
    start = cycle;
    while (!(prim_valid && prim_ready && vtx_valid && vtx_ready) && cycle - start < 2000)
      step();
    if (!(prim_valid && prim_ready && vtx_valid && vtx_ready))
      report_error("no cycle with both handshakes");
    checkpoint(cycles);
    if (tiler_idle())
      report_error("the tiler ran dry before the checkpoint");
    resume(1);
    wait_tiler("after resume", 20000);
    frame_end();

    // just after a resume at the peak, every write-out buffer full
    peak_resume_checkpoint();

    // with the state-valid flag clear
    preempt_without_state("preempt with no state");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    longint unsigned start;
    longint unsigned rises;
    longint unsigned cycles;
    logic [31:0]     value;
    int unsigned     pending;

    reset_all();
    set_link(300, 70);
    configure(64, 32, region(1), 32, region(2), region(3));
    frame_init();
    write_register(COMMAND, 0);
    push_mixed_records(3000);
    words_to_send = 4000;
    record_gap_random = 1;

    // in mid-burst, with responses outstanding
    start = cycle;
    while (!(u_l2.burst_open() && u_l2.responses.size() > 0) && cycle - start < 5000)
      step();
    if (!u_l2.burst_open())
      report_error("no open write burst to reset in");
    $display("core reset at cycle %0d with %0d responses outstanding", cycle, u_l2.outstanding());
    core_rst_n = 0;
    u_l2.core_reset_begin();
    record_queue.delete();
    words_to_send = 0;
    step(4);
    ingress_closed = 1;
    model = null;
    record_queue.push_back(make_record(5, 6, 1, 1));
    words_to_send = 1;

    // commands and event clears are refused during the reset
    write_register(COMMAND, 32'd1 << FRAME_INIT, SLVERR);
    write_register(EVENTS, 32'h3F, SLVERR);
    expect_status(CORE_RESET, 1, "during the core reset");
    while (cycle - start < 40)
      step();

    // release with a preempt and a record in the first cycle after
    rises = done_rises;
    core_rst_n = 1;
    sb_preempt = 1;
    pending = u_l2.outstanding();
    read_register(STATUS, value);
    if (pending > 0 && !u_l2.idle() && !value[CORE_RESET])
      report_error($sformatf("STATUS 0x%08h: core out of reset with the link busy", value));
    wait_done("preempt after the core reset", rises, u_l2.latency + 1000);
    sb_preempt = 0;
    if (!u_l2.idle())
      report_error($sformatf("sb_done with %0d link transfers still open", u_l2.outstanding()));
    expect_status(CORE_RESET, 0, "after the core reset");
    expect_status(STATE_VALID, 0, "after the core reset");
    expect_events(6'b000001, 6'b111110, "after the core reset");
    clear_events();
    u_l2.zero_strobe_allowed = 0;

    // normal traffic after a frame init, and an exact checkpoint
    ingress_closed = 0;
    record_gap_random = 0;
    frame_init();
    traffic(600, 800, 30000);
    checkpoint(cycles);
    resume(1);
    traffic(300, 300, 20000);
    frame_end();
  endtask

  // CONFIGURATION RESET
  task automatic test_cfg_reset();
    longint unsigned cycles;
    logic [31:0]     value;

    reset_all();
    set_link(64, 90);
    configure(64, 32, region(1), 32, region(2), region(3));
    write_register(IRQ_ENABLE, 32'h3F);
    frame_init();
    push_mixed_records(1500);
    words_to_send = 2000;
    record_gap_random = 1;
    word_gap_random = 1;
    step(500);

    cfg_rst_n = 0;
    step(6);
    cfg_reset_checking = 1;
    step(16);
    cfg_reset_checking = 0;
    cfg_rst_n = 1;

    // an access in the first cycle after, then every register at reset
    read_register(ID, value);
    if (value != ID_VALUE)
      report_error($sformatf("ID reads 0x%08h after the configuration reset", value));
    expect_register(TILE_GRID, 32'h2040);
    expect_register(HEAP_BASE_LO, 0);
    expect_register(HEAP_BASE_HI, 0);
    expect_register(HEAP_SHARE, 0);
    expect_register(BLOCK_BASE_LO, 0);
    expect_register(BLOCK_BASE_HI, 0);
    expect_register(CHECKPOINT_BASE_LO, 0);
    expect_register(CHECKPOINT_BASE_HI, 0);
    expect_register(IRQ_ENABLE, 0);
    expect_register(STATUS, 32'h1, 32'h1F, " (binning goes on, no command)");
    if (tiler_idle())
      report_error("the tiler ran dry during the configuration reset");

    // binning went on with the configuration that frame init took
    wait_tiler("after the configuration reset", 30000);
    checkpoint(cycles);
    write_heap(heap_base, heap_share);
    write_block_base(block_base);
    write_checkpoint_base(buffer_base);
    resume(1);
    traffic(400, 500, 20000);
    frame_end();
  endtask

  // LINK RESET
  task automatic test_link_reset();
    longint unsigned start;
    longint unsigned rises;
    longint unsigned cycles;
    logic [31:0]     value;

    reset_all();
    set_link(100, 80);
    configure(64, 32, region(1), 32, region(2), region(3));
    frame_init();
    push_mixed_records(3000);
    words_to_send = 4000;
    step(800);

    start = cycle;
    m_axi_aresetn = 0;
    u_l2.writes_allowed = 0;
    record_queue.delete();
    words_to_send = 0;
    step(3);
    ingress_closed = 1;
    model = null;
    record_queue.push_back(make_record(9, 3, 1, 0));
    words_to_send = 1;
    expect_status(CORE_RESET, 1, "during the link reset");
    write_register(COMMAND, 32'd1 << FRAME_INIT, SLVERR);
    while (cycle - start < 30)
      step();

    // release with a preempt and a register read in the first cycle after
    rises = done_rises;
    m_axi_aresetn = 1;
    sb_preempt = 1;
    read_register(STATUS, value);
    $display("STATUS 0x%08h in the first cycles after the link reset", value);
    wait_done("preempt after the link reset", rises, 200);
    sb_preempt = 0;
    step(8);
    expect_status(CORE_RESET, 0, "after the link reset");
    expect_status(STATE_VALID, 0, "after the link reset");
    expect_events(6'b000001, 6'b000000, "after the link reset");
    clear_events();

    ingress_closed = 0;
    frame_init();
    traffic(600, 800, 30000);
    checkpoint(cycles);
    resume(1);
    traffic(300, 300, 20000);
    frame_end();
  endtask

  // ERRORS
  // Heap share 0 and AWREADY held low. Entries 1 to 98 of tile (0, 0) fill
  // slots 0 to 13 of its first block and entry 99 opens slot 14, which
  // overflows the list. Entries 100 to 105 fill that line while its bank
  // holds lines for write-out, so the line is parked, and entry 106 is only
  // counted. Once AWREADY is released the L2 must hold exactly the 14 lines
  // that left. A frame end then writes the parked line to slot 14 and the
  // terminator to slot 15, while a frame init, resume or BIST run drops it
  // unwritten.
  task automatic parked_line_case(string ending, int unsigned window);
    longint unsigned cycles;
    longint unsigned bursts;
    longint unsigned start;
    longint unsigned heap;
    longint unsigned context_heap;
    longint unsigned context_blocks;
    longint unsigned context_buffer;
    int unsigned     ready_percent;
    int unsigned     lines;
    logic [31:0]     value;
    pbc_reference    parked;

    // a context to resume into
    if (ending == "resume") begin
      configure(64, 32, region(window + 3), 4, region(window + 4), region(window + 5));
      frame_init();
      traffic(100, 100, 10000);
      checkpoint(cycles);
      context_heap = heap_base;
      context_blocks = block_base;
      context_buffer = checkpoint_base;
    end

    heap = region(window);
    configure(64, 32, heap, 0, region(window + 1), region(window + 2));
    frame_init();
    parked = model;
    bursts = u_l2.burst_count;
    ready_percent = u_l2.aw_ready_percent;
    u_l2.aw_ready_percent = 0;
    for (int i = 0; i < 106; i++)
      record_queue.push_back(make_record(0, 0, 0, 0));
    wait_tiler("106 entries on tile (0, 0)", 2000);
    step(32);
    if (u_l2.burst_count != bursts)
      report_error($sformatf("parked line: %0d write bursts taken while AWREADY was low", u_l2.burst_count - bursts));
    u_l2.aw_ready_percent = ready_percent;
    wait_link_idle("parked line", 2000);
    expect_events(6'b001000, 6'b000110, "after tile (0, 0) overflowed");
    clear_events();
    lines = parked.lines_written(0);
    if (lines != 14 || parked.count[0] != 106 || !parked.overflowed[0])
      report_error($sformatf("parked line: the model has %0d lines written, %0d entries and overflowed %0d",
                             lines, parked.count[0], parked.overflowed[0]));
    if (u_l2.burst_count - bursts != lines)
      report_error($sformatf("parked line: %0d write bursts before the %s, expected %0d", u_l2.burst_count - bursts,
                             ending, lines));

    case (ending)
      "frame end": begin
        frame_end();
        lines++;
      end
      "frame init":
        frame_init();
      "resume": begin
        write_heap(context_heap, 4);
        write_block_base(context_blocks);
        write_checkpoint_base(context_buffer);
        resume(1);
        frame_end();
      end
      "BIST": begin
        u_l2.writes_allowed = 0;
        mbist_mode = 1;
        write_register(BIST_CONTROL, 1);
        start = cycle;
        value = 0;
        while (!value[1] && cycle - start < 8000)
          read_register(BIST_STATUS, value);
        if ((value & 32'h3FFF000F) != 32'h2)
          report_error($sformatf("BIST_STATUS 0x%08h after BIST over a parked line, expected DONE alone", value));
        model = null;
        mbist_mode = 0;
        expect_status(STATE_VALID, 0, "after BIST over a parked line");
        expect_events(6'b100000, 6'b001110, "after BIST over a parked line");
        clear_events();
      end
      default:
        report_error($sformatf("parked line: no ending %s", ending));
    endcase

    // first block of tile (0, 0)
    for (int slot = 0; slot < 16; slot++) begin
      longint unsigned key;
      bit [255:0]      expected;
      bit [255:0]      found;
      bit              written;
      key = (heap >> 5) + slot;
      found = u_l2.memory.read(key);
      expected = '0;
      written = slot < lines || (slot == 15 && ending == "frame end");
      if (slot < lines) begin
        expected[31:0] = {2'd1, 3'd7, 3'd0, 24'(slot)};
        for (int w = 1; w < 8; w++)
          expected[32*w +: 32] = parked.stored[0][7 * slot + w - 1];
      end else if (written)
        expected[31:0] = {2'd3, 3'd0, 3'd0, 24'(slot)};
      if (u_l2.memory.written_by(key, parked.frame) != written || found != expected)
        report_error($sformatf("parked line, then %s: slot %0d of tile (0, 0) %s with header 0x%08h, expected %s with 0x%08h",
                               ending, slot, u_l2.memory.written_by(key, parked.frame) ? "written" : "not written",
                               found[31:0], written ? "written" : "not written", expected[31:0]));
    end
    $display("parked line, then %s: the L2 holds %0d lines of tile (0, 0)", ending, lines);
  endtask

  task automatic test_errors();
    longint unsigned cycles;

    reset_all();
    set_link(64, 90);
    configure(64, 32, region(1), 1, region(2), region(3));
    frame_init();

    // Four lists, one in each bank, overflow a share of one block. Other
    // records keep to columns 16 and up, off those lists' combining lines.
    for (int i = 0; i < 250; i++) begin
      int unsigned x;
      int unsigned y;
      bit          wide;
      bit          tall;
      record_queue.push_back(make_record(10, 8, 1, 1));
      tall = $urandom % 2;
      wide = $urandom % 2;
      y = $urandom % 31;
      x = 16 + $urandom % 47;
      record_queue.push_back(make_record(x, y, wide, tall));
    end
    words_to_send = 800;
    wait_tiler("overflow traffic", 20000);
    if (model.overflow_events != 4)
      report_error($sformatf("model: %0d lists overflowed, expected 4", model.overflow_events));
    expect_events(6'b001000, 6'b000110, "after heap exhaustion");

    // a write error response during the checkpoint, which still completes
    u_l2.write_error_at = u_l2.response_count + 20;
    checkpoint(cycles, 0, 6'b001011);
    step(8);
    if (sb_error)
      report_error("sb_error high after WRITE_ERROR was cleared");

    // an error on a table beat during resume: no state, no ingress, no write
    u_l2.read_error_at = u_l2.read_beat_count + 100;
    resume(0);
    if (!sb_error)
      report_error("sb_error low after a read error");
    ingress_closed = 1;
    push_random_records(4, 0, 62, 0, 30);
    words_to_send = 4;
    step(200);
    preempt_without_state("preempt after a read error");

    // a wrong header word 0
    u_l2.memory.poke_word(checkpoint_base + 16384, 0, 32'h0BADF00D);
    resume(0);
    clear_events();
    u_l2.memory.poke_word(checkpoint_base + 16384, 0, ID_VALUE);

    // a good resume; the overflowed lists go on counting
    ingress_closed = 0;
    resume(1);
    for (int i = 0; i < 40; i++)
      record_queue.push_back(make_record(10, 8, 1, 1));
    traffic(200, 300, 20000);
    frame_end();

    // a parked line of an overflowed list at each way out of the frame
    parked_line_case("frame end", 16);
    parked_line_case("frame init", 24);
    parked_line_case("resume", 32);
    parked_line_case("BIST", 40);
  endtask

  // REGISTERS
  task automatic check_read_write(logic [11:0] address, logic [31:0] mask);
    logic [31:0] value;
    logic [31:0] expected;
    int unsigned order;
    order = $urandom % 3;
    write_register(address, 32'hFFFFFFFF, OKAY, 4'hF, order);
    expect_register(address, mask);
    order = $urandom % 3;
    write_register(address, 32'h0, OKAY, 4'hF, order);
    expect_register(address, 32'h0);
    expected = 0;
    for (int lane = 0; lane < 4; lane++) begin
      value = $urandom;
      order = $urandom % 3;
      write_register(address | 12'(lane % 4), value, OKAY, 4'b1 << lane, order);
      expected[8*lane +: 8] = value[8*lane +: 8];
      expect_register(address | 12'(3 - lane), expected & mask);
    end
    write_register(address, 32'hFFFFFFFF, OKAY, 4'h0);
    expect_register(address, expected & mask);
    write_register(address, 32'h0);
  endtask

  task automatic test_registers();
    logic [31:0]     value;
    logic [11:0]     unmapped [7];

    // scan shift: every register on scan_clk, with the resets held
    core_rst_n = 0;
    cfg_rst_n = 0;
    m_axi_aresetn = 0;
    u_l2.protocol_checks = 0;
    shift_phase = 1;
    test_mode = 1;
    scan_en = 1;
    scan_clock_on = 1;
    step(140);
    scan_clock_on = 0;
    scan_en = 0;
    test_mode = 0;
    step(4);
    u_l2.protocol_checks = 1;
    shift_phase = 0;
    reset_all();

    // reset values
    expect_register(ID, ID_VALUE);
    expect_register(COMMAND, 0);
    expect_register(STATUS, 0);
    expect_register(EVENTS, 0);
    expect_register(IRQ_ENABLE, 0);
    expect_register(TILE_GRID, 32'h2040);
    expect_register(HEAP_BASE_LO, 0);
    expect_register(HEAP_BASE_HI, 0);
    expect_register(HEAP_SHARE, 0);
    expect_register(BLOCK_BASE_LO, 0);
    expect_register(BLOCK_BASE_HI, 0);
    expect_register(CHECKPOINT_BASE_LO, 0);
    expect_register(CHECKPOINT_BASE_HI, 0);
    expect_register(BIST_CONTROL, 0);
    expect_register(BIST_STATUS, 0);

    // read-write fields, byte strobes and address bits 1:0, with the
    // responses back-pressured
    cfg_ready_percent = 50;
    check_read_write(IRQ_ENABLE, 32'h0000003F);
    check_read_write(TILE_GRID, 32'h00003F7F);
    check_read_write(HEAP_BASE_LO, 32'hFFFFF000);
    check_read_write(HEAP_BASE_HI, 32'h000000FF);
    check_read_write(HEAP_SHARE, 32'h0000FFFF);
    check_read_write(BLOCK_BASE_LO, 32'hFFFFF000);
    check_read_write(BLOCK_BASE_HI, 32'h000000FF);
    check_read_write(CHECKPOINT_BASE_LO, 32'hFFFFF000);
    check_read_write(CHECKPOINT_BASE_HI, 32'h000000FF);

    // read-only and unmapped offsets
    write_register(ID, 32'h0, SLVERR);
    write_register(STATUS, 32'hFFFFFFFF, SLVERR);
    write_register(BLOCK_STATUS, 32'hFFFFFFFF, SLVERR);
    write_register(BIST_STATUS, 32'hFFFFFFFF, SLVERR);
    expect_register(ID, ID_VALUE);
    expect_register(STATUS, 0);
    expect_register(BIST_STATUS, 0);
    unmapped = '{12'h038, 12'h03C, 12'h048, 12'h04C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], value, SLVERR);
      if (value != 0)
        report_error($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], value));
      write_register(unmapped[i], 32'hFFFFFFFF, SLVERR);
    end
    expect_register(STATUS, 0);
    expect_register(EVENTS, 0);
    cfg_ready_percent = 100;

    // commands without exactly one bit are ignored
    write_register(COMMAND, 0);
    step(8);
    if (sb_busy)
      report_error("a command with no bit started");
    expect_events(6'b010000, 6'b101111, "after a command with no bit");
    write_register(EVENTS, 6'b101111);
    expect_events(6'b010000, 6'b101111, "after clearing the other events");
    write_register(EVENTS, 6'b010000);
    expect_register(EVENTS, 0);
    write_register(COMMAND, 32'h3);
    step(8);
    if (sb_busy)
      report_error("a command with two bits started");
    expect_events(6'b010000, 6'b101111, "after a command with two bits");

    // interrupt
    write_register(IRQ_ENABLE, 32'h10);
    step(8);
    if (!sb_irq)
      report_error("sb_irq low with IGNORED set and enabled");
    write_register(IRQ_ENABLE, 32'h2F);
    step(8);
    if (sb_irq)
      report_error("sb_irq high with IGNORED disabled");
    write_register(IRQ_ENABLE, 32'h10);
    step(8);
    if (!sb_irq)
      report_error("sb_irq low after IGNORED was enabled again");
    write_register(EVENTS, 32'h10);
    step(8);
    if (sb_irq)
      report_error("sb_irq high after IGNORED was cleared");
    if (sb_error)
      report_error("sb_error high with no error");

    // a frame: the grid written during the frame init does not reach it
    write_register(IRQ_ENABLE, 32'h01);
    configure(40, 20, region(1), 8, region(2), region(3));
    start_frame_init();
    write_grid(64, 32);
    wait_command("frame init", 2000);
    u_l2.writes_allowed = 1;
    step(8);
    if (!sb_irq)
      report_error("sb_irq low with COMMAND_DONE set and enabled");
    expect_events(6'b000001, 6'b111110, "after frame init");
    expect_status(STATE_VALID, 1, "after frame init");
    expect_register(BLOCK_STATUS, 0);
    clear_events();
    step(8);
    if (sb_irq)
      report_error("sb_irq high after COMMAND_DONE was cleared");
    write_register(IRQ_ENABLE, 0);

    words_to_send = 300;
    push_random_records(200, 0, 63, 0, 31);
    wait_tiler("register frame", 5000);
    expect_register(BLOCK_STATUS, {8'd44, 24'd1});
    expect_register(STATUS, 32'h1);
    frame_end();
    expect_register(TILE_GRID, 32'h2040);
  endtask

  // BIST
  // BIST runs whose end moves by one core cycle from run to run, so that the
  // BIST_STATUS reads meet the end of RUNNING at every phase of cfg_clk. Each
  // start waits for one evicted line, whose response comes a cycle later in
  // every run.
  task automatic bist_end_phases(int unsigned runs);
    logic [31:0]     value;
    longint unsigned start;
    longint unsigned bursts;
    int unsigned     x;
    int unsigned     y;

    for (int i = 0; i < runs; i++) begin
      frame_init();
      u_l2.latency = 200 + i;
      x = $urandom % 64;
      y = $urandom % 28;
      bursts = u_l2.burst_count;
      record_queue.push_back(make_record(x, y, 0, 0));
      record_queue.push_back(make_record(x, y + 4, 0, 0));
      start = cycle;
      while (u_l2.burst_count == bursts && cycle - start < 200)
        step();
      if (u_l2.burst_count == bursts)
        report_error("no line evicted before BIST");

      mbist_mode = 1;
      write_register(BIST_CONTROL, 1);
      if (u_l2.outstanding() == 0)
        report_error("the evicted line was answered before BIST was started");
      // DONE of the run before stays until this one starts
      start = cycle;
      value = 0;
      while (!value[0] && cycle - start < 3000)
        read_register(BIST_STATUS, value);
      u_l2.writes_allowed = 0;
      while (value[0] && cycle - start < 8000) begin
        if (value[1])
          report_error($sformatf("BIST_STATUS 0x%08h: RUNNING and DONE together", value));
        read_register(BIST_STATUS, value);
      end
      if ((value & 32'h3FFF000F) != 32'h2)
        report_error($sformatf("BIST_STATUS 0x%08h after BIST at L2 latency %0d, expected DONE alone", value,
                               u_l2.latency));
      model = null;
      step(4);
      if (sb_busy)
        report_error("sb_busy high after BIST");
      expect_events(6'b100000, 6'b001110, "after BIST");
      clear_events();
      mbist_mode = 0;
    end
    u_l2.latency = 32;
  endtask

  // mbist_mode and a preempt rise together, one cycle later in each round,
  // around the arrival of a BIST start over a frame with nothing in flight.
  // The block either refuses the start and the preempt checkpoints the frame,
  // or runs BIST, which clears the state-valid flag before the held preempt
  // completes, so that nothing is written.
  task automatic bist_start_races(int unsigned offsets);
    logic [31:0]     value;
    logic [1:0]      response;
    logic [31:0]     ignored;
    longint unsigned rises;
    longint unsigned bursts;
    longint unsigned start;
    int unsigned     refused = 0;

    for (int offset = 0; offset < offsets; offset++) begin
      frame_init();
      u_l2.table_armed = 1;
      u_l2.table_base = buffer_base;
      u_l2.table_bursts = 0;
      rises = done_rises;
      bursts = u_l2.burst_count;

      start_register_access(1, BIST_CONTROL, 1, 4'hF, 0);
      step(offset);
      mbist_mode = 1;
      sb_preempt = 1;
      step(2);
      sb_preempt = 0;
      finish_register_access(response, ignored);
      if (response !== OKAY)
        report_error($sformatf("BIST start: response %0d", response));
      wait_done("preempt beside a BIST start", rises, 8000);
      start = cycle;
      while (sb_busy && cycle - start < 200)
        step();
      wait_link_idle("preempt beside a BIST start", 1000);
      u_l2.writes_allowed = 0;
      u_l2.table_armed = 0;

      read_register(BIST_STATUS, value);
      if (value[3]) begin
        refused++;
        model.checkpoint();
        check_image("after a checkpoint beside a refused BIST start", 1);
        expect_events(6'b000001, 6'b101110, "after a checkpoint beside a refused BIST start");
      end else begin
        if ((value & 32'h3FFF0007) != 32'h2)
          report_error($sformatf("BIST_STATUS 0x%08h: a start neither refused nor run to the end", value));
        if (u_l2.burst_count != bursts)
          report_error($sformatf("mbist_mode %0d cycles into a BIST start: BIST ran and the preempt wrote %0d bursts",
                                 offset, u_l2.burst_count - bursts));
        expect_events(6'b100001, 6'b001110, "after a preempt held by BIST");
        model = null;
      end
      expect_status(STATE_VALID, 0, "after a preempt beside a BIST start");
      clear_events();
      mbist_mode = 0;
    end
    $display("BIST start beside mbist_mode rising: %0d of %0d starts refused", refused, offsets);
  endtask

  task automatic test_bist();
    logic [31:0]     value;
    longint unsigned start;
    longint unsigned rises;

    reset_all();
    set_link(32, 100);
    configure(64, 32, region(1), 16, region(2), region(3));

    // refused while mbist_mode is low
    write_register(BIST_CONTROL, 1);
    step(8);
    expect_register(BIST_STATUS, 32'h8, 32'h3FFF000F, " (refused)");
    if (sb_busy)
      report_error("BIST started with mbist_mode low");

    // a frame with lines held on chip and writes unanswered, then BIST, which
    // starts only once every write has its response, and a second start
    // while the first waits, which is refused
    frame_init();
    u_l2.latency = 300;
    traffic(300, 300, 10000);
    mbist_mode = 1;
    write_register(BIST_CONTROL, 1);
    write_register(BIST_CONTROL, 1);
    if (u_l2.outstanding() == 0)
      report_error("no write outstanding when BIST was started");
    step(4);
    if (!sb_busy)
      report_error("sb_busy low after BIST was started");
    start = cycle;
    value = 0;
    while (!value[BIST_RUNNING] && cycle - start < 3000)
      read_register(STATUS, value);
    if (!value[BIST_RUNNING])
      report_error($sformatf("STATUS 0x%08h: BIST not running", value));
    if (!u_l2.idle())
      report_error($sformatf("BIST running with %0d writes unanswered", u_l2.outstanding()));
    u_l2.latency = 32;
    model = null;
    ingress_closed = 1;
    u_l2.writes_allowed = 0;
    push_random_records(4, 0, 62, 0, 30);
    words_to_send = 4;
    if (!sb_busy)
      report_error("sb_busy low while BIST runs");
    write_register(COMMAND, 32'd1 << FRAME_END);
    rises = done_rises;
    sb_preempt = 1;
    step(2);
    sb_preempt = 0;
    start = cycle;
    value = 0;
    while (!value[1] && cycle - start < 8000)
      read_register(BIST_STATUS, value);
    if (done_rises != rises + 1)
      wait_done("preempt during BIST", rises, 32);
    $display("BIST ended after about %0d cycles", cycle - start);
    if ((value & 32'h3FFF000F) != 32'h2)
      report_error($sformatf("BIST_STATUS 0x%08h after BIST, expected DONE alone", value));
    step(4);
    if (sb_busy)
      report_error("sb_busy high after BIST");
    expect_status(STATE_VALID, 0, "after BIST");
    expect_events(6'b110001, 6'b001110, "after BIST");
    clear_events();
    mbist_mode = 0;

    // the state that BIST overwrote is never written out
    preempt_without_state("preempt after BIST");

    // refused while a command runs
    mbist_mode = 1;
    start_frame_init();
    write_register(BIST_CONTROL, 1);
    expect_register(BIST_STATUS, 32'h8, 32'h0000000D, " (refused during a command)");
    wait_command("frame init", 2000);
    mbist_mode = 0;
    u_l2.writes_allowed = 1;
    ingress_closed = 0;
    expect_status(STATE_VALID, 1, "after frame init");
    clear_events();

    traffic(400, 500, 20000);
    frame_end();

    // RUNNING and DONE as BIST ends, at every phase of cfg_clk
    bist_end_phases(8);

    // mbist_mode rising as a start arrives, with a preempt beside it
    write_grid(4, 2);
    bist_start_races(12);
  endtask


  // RESET ENTRY
  // The tiler offers a record and a word in every cycle as a core or link
  // reset begins. prim_ready and vtx_ready must be low from the edge at which
  // the core hold register is set: the third core_clk edge after core_rst_n
  // falls, or the second after m_axi_aresetn falls. A transfer at any later
  // edge would be lost to the ingress reset.
  task automatic test_reset_entry();
    logic [31:0]     value;
    longint unsigned start;
    int unsigned     edges;

    reset_all();
    set_link(64, 100);
    configure(64, 32, region(1), 32, region(2), region(3));
    for (int trial = 0; trial < 8; trial++) begin
      bit link;
      bit after_rise;
      link = trial % 2;
      after_rise = (trial / 2) % 2;
      edges = link ? 2 : 3;

      // a record and a word in every cycle
      frame_init();
      u_l2.zero_strobe_allowed = 0;
      repeat (600) begin
        int unsigned x;
        int unsigned y;
        x = $urandom % 64;
        y = $urandom % 32;
        record_queue.push_back(make_record(x, y, 0, 0));
      end
      words_to_send = 600;
      step(40 + 13 * trial);
      start = cycle;
      while (!(prim_valid && prim_ready && vtx_valid && vtx_ready) && cycle - start < 200)
        step();
      if (!(prim_ready && vtx_ready))
        report_error($sformatf("reset entry %0d: the ingress never took a record and a word together", trial));

      // the reset, right after a falling or a rising edge of core_clk
      if (after_rise) begin
        @(posedge core_clk);
        #0.05;
      end
      if (link) begin
        m_axi_aresetn = 0;
        u_l2.writes_allowed = 0;
      end else begin
        core_rst_n = 0;
        u_l2.core_reset_begin();
      end
      repeat (edges)
        @(posedge core_clk);
      @(negedge core_clk);
      #0.05;
      if (prim_ready || vtx_ready)
        report_error($sformatf("%s reset: prim_ready %0d, vtx_ready %0d after the hold register was set",
                               link ? "link" : "core", prim_ready, vtx_ready));
      ingress_closed = 1;
      record_queue.delete();
      words_to_send = 0;
      model = null;
      step(30);

      // release, and wait for the core to leave reset
      m_axi_aresetn = 1;
      core_rst_n = 1;
      start = cycle;
      value = 32'd1 << CORE_RESET;
      while (value[CORE_RESET] && cycle - start < 3000)
        read_register(STATUS, value);
      if (value[CORE_RESET])
        report_error($sformatf("reset entry %0d: the core still in reset after %0d cycles", trial, cycle - start));
      ingress_closed = 0;
      clear_events();
    end
    $display("reset entry: ready low from the hold register's edge in 8 of 8 resets");

    frame_init();
    traffic(400, 400, 20000);
    frame_end();
  endtask

  // BIST START
  // One accepted start gives one busy period, from the drain to the end of
  // the run. A start the controller refuses, because mbist_mode fell during
  // the drain, ends it within a few cycles. A start written while the core
  // is in reset completes with SLVERR and has no effect.
  task automatic bist_run_busy(string what, int unsigned limit);
    logic [31:0]     value;
    longint unsigned start;
    longint unsigned rises;
    int unsigned     quiet;

    // the run ends once sb_busy has risen and stayed low for 16 cycles
    rises = busy_rises;
    write_register(BIST_CONTROL, 1);
    start = cycle;
    quiet = 0;
    while ((busy_rises == rises || quiet < 16) && cycle - start < limit) begin
      step();
      quiet = sb_busy ? 0 : quiet + 1;
    end
    read_register(BIST_STATUS, value);
    if ((value & 32'h3FFF000F) != 32'h2)
      report_error($sformatf("%s: BIST_STATUS 0x%08h, expected DONE alone", what, value));
    if (sb_busy || busy_rises != rises + 1)
      report_error($sformatf("%s: sb_busy rose %0d times for one run and reads %0d after it", what,
                             busy_rises - rises, sb_busy));
  endtask

  task automatic test_bist_start();
    logic [31:0]     value;
    logic [1:0]      response;
    longint unsigned start;
    longint unsigned rises;

    reset_all();
    set_link(32, 100);
    configure(64, 32, region(1), 16, region(2), region(3));
    mbist_mode = 1;

    // idle block, and after a frame with traffic
    bist_run_busy("BIST on an idle block", 8000);
    expect_events(6'b100000, 6'b010000, "after BIST on an idle block");
    clear_events();
    frame_init();
    traffic(300, 300, 10000);
    model = null;
    bist_run_busy("BIST after a frame", 8000);
    expect_events(6'b100000, 6'b010000, "after BIST after a frame");
    clear_events();

    // mbist_mode falls during the drain
    rises = busy_rises;
    start_register_access(1, BIST_CONTROL, 1, 4'hF, 0);
    start = cycle;
    while (!sb_busy && cycle - start < 64)
      step();
    mbist_mode = 0;
    finish_register_access(response, value);
    if (response !== OKAY)
      report_error($sformatf("BIST start before mbist_mode fell: response %0d", response));
    start = cycle;
    while (sb_busy && cycle - start < 200)
      step();
    step(8);
    if (sb_busy || busy_rises != rises + 1)
      report_error($sformatf("BIST start refused after its drain: sb_busy rose %0d times and reads %0d",
                             busy_rises - rises, sb_busy));
    expect_register(BIST_STATUS, 32'hA, 32'h3FFF000F, " (refused after the drain, DONE kept)");
    clear_events();

    // written while the core is in reset
    mbist_mode = 1;
    core_rst_n = 0;
    step(8);
    expect_status(CORE_RESET, 1, "during the core reset");
    rises = busy_rises;
    write_register(BIST_CONTROL, 1, SLVERR);
    step(8);
    core_rst_n = 1;
    start = cycle;
    value = 32'd1 << CORE_RESET;
    while (value[CORE_RESET] && cycle - start < 2000)
      read_register(STATUS, value);
    step(64);
    expect_register(BIST_STATUS, 32'h0, 32'h3FFF000F, " (start written during the core reset)");
    if (busy_rises != rises)
      report_error("a BIST start written during the core reset made sb_busy rise");
    mbist_mode = 0;
    clear_events();

    // the core works on afterwards
    ingress_closed = 0;
    frame_init();
    traffic(300, 300, 10000);
    frame_end();
  endtask

  // WRITE LIMIT
  // The L2 takes every AW and W beat and holds every write response. The
  // block may owe no more responses than its write counter holds (4,095), and
  // once the responses come, every list must still be written exactly.
  task automatic test_write_limit();
    longint unsigned start;
    longint unsigned still;
    longint unsigned unanswered;
    longint unsigned most = 0;
    longint unsigned bursts;
    longint unsigned dropped;

    // responses dropped by an earlier link reset are not owed
    reset_all();
    dropped = u_l2.burst_count - u_l2.response_count;
    set_link(1, 100);
    configure(64, 32, region(1), 32, region(2), region(3));
    frame_init();
    u_l2.b_valid_percent = 0;
    push_random_records(12000, 0, 63, 0, 31);
    words_to_send = 12000;

    // until no AW has been taken for 2,000 cycles
    start = cycle;
    still = cycle;
    bursts = u_l2.burst_count;
    while (cycle - still < 2000 && cycle - start < 60000) begin
      step();
      unanswered = u_l2.burst_count - u_l2.response_count - dropped;
      if (unanswered > most)
        most = unanswered;
      if (u_l2.burst_count != bursts) begin
        bursts = u_l2.burst_count;
        still = cycle;
      end
    end
    $display("write limit: %0d write responses owed at most, AWs stopped at cycle %0d", most, still - start);
    if (most > 4095)
      report_error($sformatf("write limit: %0d write responses owed, beyond the write counter's 4,095", most));
    if (most < 4000)
      report_error($sformatf("write limit: only %0d write responses owed, the case did not reach the limit", most));

    // the responses come
    u_l2.b_valid_percent = 100;
    wait_tiler("after the write responses", 60000);
    frame_end();
  endtask
